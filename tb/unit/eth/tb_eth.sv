// ----------------------------------------------------------------------------
// tb_eth.sv  Ethernet unit testbench with RGMII PHY and MDIO models
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

module tb_eth;
    import mmtp_pkg::*;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam int RESET_CYCLES = 200;
    localparam int WAKE_CYCLES  = 100;
    localparam int ETH_HALF     = 4000;
    localparam int RXC_HALF     = 3996;
    localparam int QUIET_CYCLES = 3000;
    localparam int TIMEOUT      = 200000;

    localparam logic [47:0] BOARD_MAC = 48'h02_4D_4D_54_50_01;
    localparam logic [31:0] BOARD_IP  = {8'd192, 8'd168, 8'd1, 8'd10};

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // The receive clock runs 0.1 % fast against eth_clk unless +rxc_half
    // sets its half period in ps, and the PHY model delays it by 2 ns
    // against its own data
    int   rxc_half  = RXC_HALF;
    logic eth_clk   = 1'b0;
    logic eth_clk90 = 1'b0;
    logic phy_clk   = 1'b0;
    logic rgmii_rxc = 1'b0;
    logic eth_rst   = 1'b1;

    always #ETH_HALF eth_clk = !eth_clk;
    initial begin
        void'($value$plusargs("rxc_half=%d", rxc_half));
        forever #(rxc_half) phy_clk = !phy_clk;
    end

    initial begin
        #2000;
        forever #ETH_HALF eth_clk90 = !eth_clk90;
    end

    initial begin
        #2000;
        forever #(rxc_half) rgmii_rxc = !rgmii_rxc;
    end

    // ------------------------------------------------------------------------
    // Unit
    // ------------------------------------------------------------------------
    logic        rgmii_rx_ctl = 1'b0;
    logic [3:0]  rgmii_rxd    = '0;
    wire         rgmii_txc;
    wire         rgmii_tx_ctl;
    wire  [3:0]  rgmii_txd;
    wire         phy_mdc;
    wire         phy_mdio;
    wire         phy_reset_n;

    logic        urx_valid;
    logic [7:0]  urx_data;
    logic        urx_last;
    udp_meta_t   urx_meta;
    logic        urx_ready = 1'b0;

    logic        utx_valid [2];
    logic [7:0]  utx_data  [2];
    logic        utx_last  [2];
    udp_meta_t   utx_meta  [2];
    logic        utx_ready [2];
    logic        utx1_sent;
    logic        utx1_discarded;

    bus_req_t    bus_req;
    bus_rsp_t    bus_rsp;
    logic        snapshot_toggle = 1'b0;
    logic        clear_toggle    = 1'b0;

    mmtp_eth #(
        .PHY_RESET_CYCLES (RESET_CYCLES),
        .PHY_WAKE_CYCLES  (WAKE_CYCLES)
    ) dut (
        .eth_clk         (eth_clk),
        .eth_clk90       (eth_clk90),
        .eth_rst         (eth_rst),
        .rgmii_rxc       (rgmii_rxc),
        .rgmii_rx_ctl    (rgmii_rx_ctl),
        .rgmii_rxd       (rgmii_rxd),
        .rgmii_txc       (rgmii_txc),
        .rgmii_tx_ctl    (rgmii_tx_ctl),
        .rgmii_txd       (rgmii_txd),
        .phy_mdc         (phy_mdc),
        .phy_mdio        (phy_mdio),
        .phy_reset_n     (phy_reset_n),
        .phy_int_n       (1'b1),
        .board_mac       (BOARD_MAC),
        .board_ip        (BOARD_IP),
        .urx_valid       (urx_valid),
        .urx_data        (urx_data),
        .urx_last        (urx_last),
        .urx_meta        (urx_meta),
        .urx_ready       (urx_ready),
        .utx0_valid      (utx_valid[0]),
        .utx0_data       (utx_data[0]),
        .utx0_last       (utx_last[0]),
        .utx0_meta       (utx_meta[0]),
        .utx0_ready      (utx_ready[0]),
        .utx1_valid      (utx_valid[1]),
        .utx1_data       (utx_data[1]),
        .utx1_last       (utx_last[1]),
        .utx1_meta       (utx_meta[1]),
        .utx1_ready      (utx_ready[1]),
        .utx1_sent       (utx1_sent),
        .utx1_discarded  (utx1_discarded),
        .bus_req         (bus_req),
        .bus_rsp         (bus_rsp),
        .snapshot_toggle (snapshot_toggle),
        .clear_toggle    (clear_toggle)
    );

    int log_file;
    int cycle = 0;
    int last_activity = 0;

    always @(posedge eth_clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // PHY receive side
    // ------------------------------------------------------------------------
    // Each symbol is {RX_DV, RX_ER, byte}, low nibble on the rising edge
    logic [9:0] rx_symbols [$];
    logic [9:0] rx_now = '0;

    always @(posedge phy_clk) begin
        rx_now = rx_symbols.size() != 0 ? rx_symbols.pop_front() : 10'h000;
        rgmii_rxd    <= rx_now[3:0];
        rgmii_rx_ctl <= rx_now[9];
    end

    always @(negedge phy_clk) begin
        rgmii_rxd    <= rx_now[7:4];
        rgmii_rx_ctl <= rx_now[9] ^ rx_now[8];
    end

    // ------------------------------------------------------------------------
    // PHY transmit side
    // ------------------------------------------------------------------------
    logic [3:0] tx_low;
    logic       tx_en;
    logic [7:0] tx_frame [$];
    int         tx_gap     = 0;
    int         tx_gap_min = 1 << 30;
    int         tx_frames  = 0;

    always @(posedge rgmii_txc) begin
        tx_low = rgmii_txd;
        tx_en  = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        if (phy_reset_n) begin
            if (tx_en) begin
                if (tx_frame.size() == 0 && tx_frames != 0 && tx_gap < tx_gap_min)
                    tx_gap_min = tx_gap;
                if (rgmii_tx_ctl != tx_en)
                    $fdisplay(log_file, "! TX_ER asserted in frame %0d", tx_frames);
                tx_frame.push_back({rgmii_txd, tx_low});
                last_activity = cycle;
            end else if (tx_frame.size() != 0) begin
                log_frame();
                tx_frame.delete();
                tx_frames++;
                tx_gap = 1;
            end else
                tx_gap++;
        end
    end

    task automatic log_frame();
        string text;
        text = "";
        for (int i = 0; i < 8; i++) begin
            if (tx_frame[i] != (i == 7 ? 8'hD5 : 8'h55))
                $fdisplay(log_file, "! preamble byte %0d of frame %0d is %02x", i, tx_frames, tx_frame[i]);
        end
        for (int i = 8; i < tx_frame.size(); i++)
            text = {text, $sformatf("%02x", tx_frame[i])};
        $fdisplay(log_file, "T %0d %s", tx_frame.size() - 8, text);
    endtask

    // ------------------------------------------------------------------------
    // MDIO slave at PHY address 1
    // ------------------------------------------------------------------------
    logic        mdio_drive = 1'b0;
    logic        mdio_out   = 1'b1;
    logic        phy_link   = 1'b1;
    logic [15:0] phy_regs [32];
    int          mdc_last   = 0;
    int          mdc_min    = 1 << 30;

    assign phy_mdio = mdio_drive ? mdio_out : 1'bz;
    assign (weak0, weak1) phy_mdio = 1'b1;

    initial begin
        for (int i = 0; i < 32; i++)
            phy_regs[i] = 16'h0000;
        phy_regs[2] = 16'h001C;
    end

    function automatic logic [15:0] phy_read(input int register);
        if (register == 1)
            return phy_link ? 16'h796D : 16'h7949;
        if (register == 10)
            return phy_link ? 16'h3800 : 16'h0000;
        return phy_regs[register];
    endfunction

    always @(posedge phy_mdc) begin
        if (mdc_last != 0 && $time - mdc_last < mdc_min)
            mdc_min = int'($time) - mdc_last;
        mdc_last = int'($time);
    end

    // Frames are decoded on the rising MDC edges and read data is driven
    // from the falling ones. A PHY reset drops any frame in progress.
    int          mdio_phase = 0;
    int          mdio_ones  = 0;
    int          mdio_count = 0;
    logic [12:0] mdio_head;
    logic [15:0] mdio_value;

    always @(posedge phy_mdc or negedge phy_reset_n) begin
        if (!phy_reset_n) begin
            mdio_phase = 0;
            mdio_ones  = 0;
        end else begin
            case (mdio_phase)
                0: begin
                    if (!phy_mdio && mdio_ones >= 32) begin
                        mdio_phase = 1;
                        mdio_count = 0;
                    end
                    mdio_ones = phy_mdio ? mdio_ones + 1 : 0;
                end

                // Start bit 1, opcode, PHY and register addresses
                1: begin
                    mdio_head = {mdio_head[11:0], phy_mdio};
                    mdio_count++;
                    if (mdio_count == 13) begin
                        if (mdio_head[12] != 1'b1)
                            $fdisplay(log_file, "! management frame with a bad start field");
                        mdio_count = 0;
                        mdio_value = '0;
                        if (mdio_head[11:10] == 2'b10) begin
                            mdio_phase = 2;
                            mdio_value = mdio_head[9:5] == 5'd1 ? phy_read(int'(mdio_head[4:0])) : 16'hFFFF;
                        end else
                            mdio_phase = 3;
                    end
                end

                // Turnaround and data
                default: begin
                    mdio_count++;
                    if (mdio_phase == 3)
                        mdio_value = {mdio_value[14:0], phy_mdio};
                    if (mdio_count == 18) begin
                        if (mdio_phase == 3 && mdio_head[9:5] == 5'd1)
                            phy_regs[mdio_head[4:0]] = mdio_value;
                        $fdisplay(log_file, "M %s %0d %0d %04x", mdio_phase == 2 ? "R" : "W",
                                  mdio_head[9:5], mdio_head[4:0], mdio_value);
                        mdio_phase = 0;
                        mdio_ones  = 0;
                    end
                end
            endcase
        end
    end

    always @(negedge phy_mdc or negedge phy_reset_n) begin
        if (!phy_reset_n || mdio_phase != 2 || mdio_head[9:5] != 5'd1)
            mdio_drive = 1'b0;
        else if (mdio_count == 1) begin
            mdio_drive = 1'b1;
            mdio_out   = 1'b0;
        end else if (mdio_count >= 2 && mdio_count < 18)
            mdio_out = mdio_value[17 - mdio_count];
    end

    // PHY reset width
    int reset_low = 0;

    always @(posedge eth_clk)
        if (!eth_rst && !phy_reset_n)
            reset_low <= reset_low + 1;

    // ------------------------------------------------------------------------
    // Datagram consumer
    // ------------------------------------------------------------------------
    int        ready_mode = 0;
    logic [7:0] rx_bytes [$];
    udp_meta_t rx_meta;

    always @(posedge eth_clk) begin
        case (ready_mode)
            0:       urx_ready <= 1'b1;
            1:       urx_ready <= ($urandom % 4) != 0;
            default: urx_ready <= 1'b0;
        endcase
    end

    always @(negedge eth_clk) begin
        if (urx_valid) begin
            last_activity = cycle;
            if (urx_ready) begin
                if (rx_bytes.size() == 0)
                    rx_meta = urx_meta;
                else if (urx_meta != rx_meta)
                    $fdisplay(log_file, "! urx_meta changed inside a datagram");
                rx_bytes.push_back(urx_data);
                if (urx_last) begin
                    log_datagram();
                    rx_bytes.delete();
                end
            end
        end
    end

    task automatic log_datagram();
        string text;
        text = "";
        foreach (rx_bytes[i])
            text = {text, $sformatf("%02x", rx_bytes[i])};
        if (rx_meta.length != 16'(rx_bytes.size()))
            $fdisplay(log_file, "! urx_meta.length %0d for %0d bytes", rx_meta.length, rx_bytes.size());
        $fdisplay(log_file, "U %012x %08x %0d %0d %0d %s", rx_meta.remote_mac, rx_meta.remote_ip,
                  rx_meta.remote_port, rx_meta.local_port, rx_bytes.size(), text);
    endtask

    // ------------------------------------------------------------------------
    // Datagram senders, one process per port
    // ------------------------------------------------------------------------
    // One queue per port of plain vectors, because Icarus takes neither
    // arrays of queues nor queues of structures
    localparam int META_W = $bits(udp_meta_t);

    logic [META_W-1:0] send_meta_0  [$];
    logic [META_W-1:0] send_meta_1  [$];
    logic [8:0]        send_bytes_0 [$];
    logic [8:0]        send_bytes_1 [$];

    function automatic int meta_waiting(input int port);
        return port == 0 ? send_meta_0.size() : send_meta_1.size();
    endfunction

    // Each pop is a statement of its own, since a conditional operator may
    // evaluate both of its arms
    function automatic udp_meta_t meta_next(input int port);
        if (port == 0)
            return send_meta_0.pop_front();
        return send_meta_1.pop_front();
    endfunction

    function automatic logic [8:0] byte_next(input int port);
        if (port == 0)
            return send_bytes_0.pop_front();
        return send_bytes_1.pop_front();
    endfunction

    for (genvar p = 0; p < 2; p++) begin : g_sender
        initial begin
            logic [8:0] entry;
            utx_valid[p] = 1'b0;
            utx_data[p]  = '0;
            utx_last[p]  = 1'b0;
            utx_meta[p]  = '0;
            // A datagram waiting behind another follows its last byte at once
            forever begin
                @(negedge eth_clk);
                while (meta_waiting(p) != 0) begin
                    utx_meta[p] = meta_next(p);
                    do begin
                        entry = byte_next(p);
                        utx_valid[p] = 1'b1;
                        utx_data[p]  = entry[7:0];
                        utx_last[p]  = entry[8];
                        last_activity = cycle;
                        while (!utx_ready[p])
                            @(negedge eth_clk);
                        @(negedge eth_clk);
                        if ($urandom % 8 == 0 && !entry[8]) begin
                            utx_valid[p] = 1'b0;
                            @(negedge eth_clk);
                        end
                    end while (!entry[8]);
                end
                utx_valid[p] = 1'b0;
                utx_last[p]  = 1'b0;
            end
        end
    end

    // Port 1 outcome. A port 1 byte presented during a discard pulse may be
    // withdrawn in the next cycle, so ready must stay low then.
    int   port1_sent      = 0;
    int   port1_discarded = 0;
    int   port1_held      = 0;
    logic discard_seen    = 1'b0;

    always @(posedge eth_clk) begin
        discard_seen <= utx1_discarded && !eth_rst;
        if (utx1_sent)
            port1_sent <= port1_sent + 1;
        if (utx1_discarded)
            port1_discarded <= port1_discarded + 1;
        if (utx1_discarded && utx_valid[1])
            port1_held <= port1_held + 1;
        if (discard_seen && utx_ready[1])
            $fdisplay(log_file, "! port 1 ready in the cycle after its discard pulse");
    end

    // ------------------------------------------------------------------------
    // Register master
    // ------------------------------------------------------------------------
    task automatic bus_access(input logic write, input logic [23:0] address, input logic [31:0] wdata,
                              output logic error, output logic [31:0] rdata);
        int waited;
        @(negedge eth_clk);
        bus_req.req   = 1'b1;
        bus_req.write = write;
        bus_req.addr  = address;
        bus_req.wdata = wdata;
        @(negedge eth_clk);
        bus_req.req = 1'b0;
        waited = 0;
        while (!bus_rsp.done && waited < 64) begin
            @(negedge eth_clk);
            waited++;
        end
        if (!bus_rsp.done)
            $fdisplay(log_file, "! no answer at %06x", address);
        error = bus_rsp.err;
        rdata = bus_rsp.rdata;
    endtask

    task automatic bus_log(input logic write, input logic [23:0] address, input logic [31:0] wdata);
        logic        error;
        logic [31:0] rdata;
        bus_access(write, address, wdata, error, rdata);
        $fdisplay(log_file, "B %06x %0d %08x", address, error, write ? wdata : rdata);
    endtask

    // Reads PHY_STATUS until its low bits are as wanted and logs that read
    task automatic wait_status(input logic [7:0] mask, input logic [7:0] want);
        logic        error;
        logic [31:0] rdata;
        int          tries;
        tries = 0;
        do begin
            repeat (200) @(posedge eth_clk);
            bus_access(1'b0, 24'h000330, '0, error, rdata);
            tries++;
        end while ((rdata[7:0] & mask) != want && tries < 1000);
        $fdisplay(log_file, "B %06x %0d %08x", 24'h000330, error, rdata);
    endtask

    // ------------------------------------------------------------------------
    // Command file
    // ------------------------------------------------------------------------
    initial begin
        string       stim_name;
        string       log_name;
        int          stim;
        byte         command;
        int          count;
        int          error_at;
        int          value;
        int          port;
        logic [47:0] mac;
        logic [31:0] ip;
        int          remote_port;
        int          local_port;
        logic        error;
        logic [31:0] rdata;
        logic [23:0] address;
        logic [31:0] wdata;
        udp_meta_t   meta;

        bus_req = '0;
        if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("log=%s", log_name)) begin
            $display("tb_eth: +stim and +log are needed");
            $finish;
        end
        stim = $fopen(stim_name, "r");
        log_file = $fopen(log_name, "w");
        if (stim == 0 || log_file == 0) begin
            $display("tb_eth: cannot open the command or log file");
            $finish;
        end

        repeat (20) @(negedge eth_clk);
        eth_rst = 1'b0;

        while ($fscanf(stim, " %c", command) == 1) begin
            case (command)
                // F waits until the frame has gone out, G returns at once
                "F", "G": begin
                    void'($fscanf(stim, "%d %d", error_at, count));
                    for (int i = 0; i < 7; i++)
                        rx_symbols.push_back(10'h255);
                    rx_symbols.push_back(10'h2D5);
                    for (int i = 0; i < count; i++) begin
                        void'($fscanf(stim, "%h", value));
                        rx_symbols.push_back({1'b1, i == error_at, 8'(value)});
                    end
                    for (int i = 0; i < 12; i++)
                        rx_symbols.push_back(10'h000);
                    while (command == "F" && rx_symbols.size() != 0)
                        @(posedge phy_clk);
                    last_activity = cycle;
                end

                "Z": begin
                    @(negedge eth_clk);
                    eth_rst = 1'b1;
                    repeat (20) @(negedge eth_clk);
                    eth_rst = 1'b0;
                end

                "S": begin
                    void'($fscanf(stim, "%d %h %h %d %d %d", port, mac, ip, remote_port, local_port, count));
                    meta.remote_mac  = mac;
                    meta.remote_ip   = ip;
                    meta.remote_port = 16'(remote_port);
                    meta.local_port  = 16'(local_port);
                    meta.length      = 16'(count);
                    if (port == 0)
                        send_meta_0.push_back(meta);
                    else
                        send_meta_1.push_back(meta);
                    for (int i = 0; i < count; i++) begin
                        void'($fscanf(stim, "%h", value));
                        if (port == 0)
                            send_bytes_0.push_back({i == count - 1, 8'(value)});
                        else
                            send_bytes_1.push_back({i == count - 1, 8'(value)});
                    end
                end

                "Q": begin
                    last_activity = cycle;
                    while (cycle - last_activity < QUIET_CYCLES || meta_waiting(0) != 0
                           || meta_waiting(1) != 0)
                        @(posedge eth_clk);
                end

                "W": begin
                    void'($fscanf(stim, "%d", count));
                    repeat (count) @(posedge eth_clk);
                end

                "Y": void'($fscanf(stim, "%d", ready_mode));

                "L": begin
                    void'($fscanf(stim, "%d", value));
                    phy_link = value != 0;
                end

                "K": wait_status(8'h08, 8'h08);
                "D": begin
                    void'($fscanf(stim, "%h %h", address, wdata));
                    wait_status(address[7:0], wdata[7:0]);
                end

                "R": begin
                    void'($fscanf(stim, "%h", address));
                    bus_log(1'b0, address, '0);
                end

                "X": begin
                    void'($fscanf(stim, "%h %h", address, wdata));
                    bus_log(1'b1, address, wdata);
                end

                "A": begin
                    count = 0;
                    do begin
                        repeat (100) @(posedge eth_clk);
                        bus_access(1'b0, 24'h000332, '0, error, rdata);
                        count++;
                    end while (rdata[31] && count < 1000);
                    $fdisplay(log_file, "B %06x %0d %08x", 24'h000332, error, rdata);
                end

                "N": begin
                    @(negedge eth_clk);
                    snapshot_toggle = !snapshot_toggle;
                    repeat (8) @(posedge eth_clk);
                end

                "C": begin
                    @(negedge eth_clk);
                    clear_toggle = !clear_toggle;
                    repeat (8) @(posedge eth_clk);
                end

                "E": begin
                    $fdisplay(log_file, "GAP %0d", tx_gap_min);
                    $fdisplay(log_file, "MDC %0d", mdc_min);
                    $fdisplay(log_file, "RESET %0d", reset_low);
                    $fdisplay(log_file, "RXC %0d", 2 * rxc_half);
                    $fdisplay(log_file, "SENT %0d", port1_sent);
                    $fdisplay(log_file, "DISCARDED %0d", port1_discarded);
                    $fdisplay(log_file, "HELD %0d", port1_held);
                    $fdisplay(log_file, "END");
                    $fclose(log_file);
                    $finish;
                end

                default: begin
                    $fdisplay(log_file, "! unknown command %c", command);
                    $finish;
                end
            endcase
        end
        $fdisplay(log_file, "! command file ended without E");
        $fclose(log_file);
        $finish;
    end

    // Watchdog
    initial begin
        #(64'd5_000_000_000);
        $fdisplay(log_file, "! time-out");
        $fclose(log_file);
        $finish;
    end

endmodule

`default_nettype wire
