// ----------------------------------------------------------------------------
// mmtp_eth.sv  Ethernet unit with its counters and registers
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_eth
    import mmtp_pkg::*;
    import mmtp_eth_pkg::*;
#(
    parameter bit          IO_CELLS         = 1'b1,
    parameter int          PHY_RESET_CYCLES = 1_250_000,
    parameter int          PHY_WAKE_CYCLES  = 6_250_000,
    parameter int          MDC_HALF         = 32,
    parameter logic [15:0] LOCAL_PORT       = 16'd50001
) (
    input  wire         eth_clk,
    input  wire         eth_clk90,
    input  wire         eth_rst,

    // RGMII
    input  wire         rgmii_rxc,
    input  wire         rgmii_rx_ctl,
    input  wire  [3:0]  rgmii_rxd,
    output wire         rgmii_txc,
    output wire         rgmii_tx_ctl,
    output wire  [3:0]  rgmii_txd,

    // PHY management
    output logic        phy_mdc,
    inout  wire         phy_mdio,
    output logic        phy_reset_n,
    input  wire         phy_int_n,
    output logic        link_up,

    // Board addresses
    input  logic [47:0] board_mac,
    input  logic [31:0] board_ip,

    // Datagrams received
    output logic        urx_valid,
    output logic [7:0]  urx_data,
    output logic        urx_last,
    output udp_meta_t   urx_meta,
    input  logic        urx_ready,

    // Datagrams to send
    input  logic        utx0_valid,
    input  logic [7:0]  utx0_data,
    input  logic        utx0_last,
    input  udp_meta_t   utx0_meta,
    output logic        utx0_ready,
    input  logic        utx1_valid,
    input  logic [7:0]  utx1_data,
    input  logic        utx1_last,
    input  udp_meta_t   utx1_meta,
    output logic        utx1_ready,
    output logic        utx1_sent,
    output logic        utx1_discarded,

    // Register target
    input  bus_req_t    bus_req,
    output bus_rsp_t    bus_rsp = '0,
    input  logic        snapshot_toggle,
    input  logic        clear_toggle
);

    localparam int ADDR_W = 12;

    // ------------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------------
    logic        configured;
    logic [15:0] basic_status;
    logic        partner_1000;
    logic        interrupt;
    logic        mdio_drive;
    logic        mdio_out;
    logic [4:0]  phy_addr     = 5'd1;
    logic        restart      = '0;
    logic        access_start = '0;
    logic        access_write = '0;
    logic [4:0]  access_reg   = '0;
    logic [15:0] access_data  = '0;
    logic        access_busy;
    logic [15:0] access_result;

    mmtp_eth_mdio #(
        .RESET_CYCLES (PHY_RESET_CYCLES),
        .WAKE_CYCLES  (PHY_WAKE_CYCLES),
        .MDC_HALF     (MDC_HALF)
    ) u_mdio (
        .clk           (eth_clk),
        .rst           (eth_rst),
        .phy_reset_n   (phy_reset_n),
        .phy_mdc       (phy_mdc),
        .mdio_drive    (mdio_drive),
        .mdio_out      (mdio_out),
        .mdio_in       (phy_mdio),
        .phy_int_n     (phy_int_n),
        .phy_addr      (phy_addr),
        .restart       (restart),
        .access_start  (access_start),
        .access_write  (access_write),
        .access_reg    (access_reg),
        .access_data   (access_data),
        .access_busy   (access_busy),
        .access_result (access_result),
        .configured    (configured),
        .basic_status  (basic_status),
        .partner_1000  (partner_1000),
        .link_1000     (link_up),
        .interrupt     (interrupt)
    );

    if (IO_CELLS) begin : io_mdio
        assign phy_mdio = mdio_drive ? mdio_out : 1'bz;
    end else begin : fabric_mdio
        // Out-of-context builds have no tristate pad
        assign phy_mdio = mdio_out;
    end

    // ------------------------------------------------------------------------
    // Receive path
    // ------------------------------------------------------------------------
    logic [ADDR_W-1:0] read_addr;
    logic [7:0]        read_data;
    logic [6:0]        frame_count;
    logic [ADDR_W-1:0] release_ptr;
    logic              fcs_error;
    logic              length_error;
    logic              overflow;

    mmtp_eth_rx #(
        .IO_CELLS (IO_CELLS),
        .ADDR_W   (ADDR_W)
    ) u_rx (
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .clk          (eth_clk),
        .rst          (eth_rst),
        .link_up      (link_up),
        .read_addr    (read_addr),
        .read_data    (read_data),
        .frame_count  (frame_count),
        .release_ptr  (release_ptr),
        .fcs_error    (fcs_error),
        .length_error (length_error),
        .overflow     (overflow)
    );

    logic        reply_valid;
    logic        reply_arp;
    logic [47:0] reply_mac;
    logic [31:0] reply_ip;
    logic [15:0] reply_length;
    logic [15:0] reply_checksum;
    logic [7:0]  reply_data;
    logic        reply_take;
    logic        reply_done;
    logic        frame_good;
    logic        frame_dropped;
    logic        udp_delivered;
    logic        udp_dropped;
    logic        ip_dropped;

    mmtp_eth_parse #(
        .ADDR_W     (ADDR_W),
        .LOCAL_PORT (LOCAL_PORT)
    ) u_parse (
        .clk            (eth_clk),
        .rst            (eth_rst),
        .board_mac      (board_mac),
        .board_ip       (board_ip),
        .read_addr      (read_addr),
        .read_data      (read_data),
        .frame_count    (frame_count),
        .release_ptr    (release_ptr),
        .urx_valid      (urx_valid),
        .urx_data       (urx_data),
        .urx_last       (urx_last),
        .urx_meta       (urx_meta),
        .urx_ready      (urx_ready),
        .reply_valid    (reply_valid),
        .reply_arp      (reply_arp),
        .reply_mac      (reply_mac),
        .reply_ip       (reply_ip),
        .reply_length   (reply_length),
        .reply_checksum (reply_checksum),
        .reply_data     (reply_data),
        .reply_take     (reply_take),
        .reply_done     (reply_done),
        .frame_good     (frame_good),
        .frame_dropped  (frame_dropped),
        .udp_delivered  (udp_delivered),
        .udp_dropped    (udp_dropped),
        .ip_dropped     (ip_dropped)
    );

    // ------------------------------------------------------------------------
    // Transmit path
    // ------------------------------------------------------------------------
    logic frame_sent;
    logic arp_sent;
    logic icmp_sent;

    mmtp_eth_tx #(
        .IO_CELLS (IO_CELLS)
    ) u_tx (
        .clk            (eth_clk),
        .clk90          (eth_clk90),
        .rst            (eth_rst),
        .link_up        (link_up),
        .board_mac      (board_mac),
        .board_ip       (board_ip),
        .utx0_valid     (utx0_valid),
        .utx0_data      (utx0_data),
        .utx0_last      (utx0_last),
        .utx0_meta      (utx0_meta),
        .utx0_ready     (utx0_ready),
        .utx1_valid     (utx1_valid),
        .utx1_data      (utx1_data),
        .utx1_last      (utx1_last),
        .utx1_meta      (utx1_meta),
        .utx1_ready     (utx1_ready),
        .utx1_sent      (utx1_sent),
        .utx1_discarded (utx1_discarded),
        .reply_valid    (reply_valid),
        .reply_arp      (reply_arp),
        .reply_mac      (reply_mac),
        .reply_ip       (reply_ip),
        .reply_length   (reply_length),
        .reply_checksum (reply_checksum),
        .reply_data     (reply_data),
        .reply_take     (reply_take),
        .reply_done     (reply_done),
        .rgmii_txc      (rgmii_txc),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_txd      (rgmii_txd),
        .frame_sent     (frame_sent),
        .arp_sent       (arp_sent),
        .icmp_sent      (icmp_sent)
    );

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------
    logic                snapshot;
    logic                clear;
    logic [NCOUNTER-1:0] counter_event;

    mmtp_sync_toggle snapshot_sync (
        .clk    (eth_clk),
        .rst    (eth_rst),
        .toggle (snapshot_toggle),
        .pulse  (snapshot)
    );

    mmtp_sync_toggle clear_sync (
        .clk    (eth_clk),
        .rst    (eth_rst),
        .toggle (clear_toggle),
        .pulse  (clear)
    );

    always_comb begin
        counter_event                  = '0;
        counter_event[CNT_RX_GOOD]     = frame_good;
        counter_event[CNT_RX_FCS]      = fcs_error;
        counter_event[CNT_RX_LENGTH]   = length_error;
        counter_event[CNT_RX_DROPPED]  = frame_dropped;
        counter_event[CNT_ARP]         = arp_sent;
        counter_event[CNT_ICMP]        = icmp_sent;
        counter_event[CNT_UDP]         = udp_delivered;
        counter_event[CNT_UDP_DROPPED] = udp_dropped;
        counter_event[CNT_IP_DROPPED]  = ip_dropped;
        counter_event[CNT_TX_FRAMES]   = frame_sent;
        counter_event[CNT_RX_OVERFLOW] = overflow;
    end

    // ------------------------------------------------------------------------
    // Counter store
    // ------------------------------------------------------------------------
    // Running counts sit in words 0 to 15 of a block RAM and snapshot copies
    // in words 16 to 31. One adder visits the counters in turn, one every
    // two cycles, and adds the events held for each. A snapshot or clear
    // applies to the next NCOUNTER visits, so it is complete 27 cycles after
    // its pulse. A reset starts with a clear, because the RAM has no reset.
    logic        second     = '0;
    logic [3:0]  index      = '0;
    logic [3:0]  index_add  = '0;
    logic [3:0]  index_copy = '0;
    logic [1:0]  held  [NCOUNTER];
    logic [1:0]  taken      = '0;
    logic [31:0] loaded     = '0;
    logic [31:0] total      = '0;
    logic [3:0]  snap_left  = '0;
    logic [3:0]  clear_left = 4'(NCOUNTER);
    logic        snap_load  = '0;
    logic        clear_load = '0;
    logic        snap_add   = '0;
    logic        snap_copy  = '0;
    logic        load_valid = '0;
    logic        add_valid  = '0;
    logic        copy_busy;

    initial
        for (int i = 0; i < NCOUNTER; i++) held[i] = '0;

    (* ram_style = "block", no_rw_check *) logic [31:0] counter_ram [32];

    logic        ram_write      = '0;
    logic [4:0]  ram_write_addr = '0;
    logic [31:0] ram_write_data = '0;
    logic [4:0]  ram_read_addr;
    logic [31:0] ram_q          = '0;
    logic        read_waiting   = '0;
    logic [3:0]  read_word      = '0;

    assign ram_read_addr = second ? {1'b1, read_word} : {1'b0, index};
    assign copy_busy     = snap_left != '0 || clear_left != '0 || snap_load || snap_add || snap_copy;

    always_ff @(posedge eth_clk) begin
        if (ram_write)
            counter_ram[ram_write_addr] <= ram_write_data;
        ram_q <= counter_ram[ram_read_addr];
    end

    // Events wait in a two-bit count until their counter comes round
    always_ff @(posedge eth_clk) begin
        for (int i = 0; i < NCOUNTER; i++) begin
            if (eth_rst)
                held[i] <= '0;
            else if (second && index == 4'(i))
                held[i] <= {1'b0, counter_event[i]};
            else if (counter_event[i] && held[i] != '1)
                held[i] <= held[i] + 1'b1;
        end
    end

    always_ff @(posedge eth_clk) begin
        ram_write <= 1'b0;

        if (eth_rst) begin
            second     <= 1'b0;
            index      <= '0;
            snap_left  <= '0;
            clear_left <= 4'(NCOUNTER);
            load_valid <= 1'b0;
            add_valid  <= 1'b0;
            snap_load  <= 1'b0;
            clear_load <= 1'b0;
            snap_add   <= 1'b0;
            snap_copy  <= 1'b0;
        end else begin
            second <= !second;

            if (!second) begin
                // Read slot: flags of this counter, sum of the one before,
                // snapshot copy of the one before that
                snap_load  <= snap_left != '0 || clear_left != '0;
                clear_load <= clear_left != '0;
                if (snap_left != '0)
                    snap_left <= snap_left - 1'b1;
                if (clear_left != '0)
                    clear_left <= clear_left - 1'b1;

                total     <= clear_load ? '0 : loaded + {30'd0, taken};
                index_add <= index_copy;
                add_valid <= load_valid;
                snap_add  <= snap_load;

                if (snap_copy) begin
                    ram_write      <= 1'b1;
                    ram_write_addr <= {1'b1, index_add};
                    ram_write_data <= total;
                end
            end else begin
                // Write slot: take this counter, store the sum of the one before
                loaded     <= ram_q;
                taken      <= held[index];
                index_copy <= index;
                load_valid <= 1'b1;
                index      <= index == 4'(NCOUNTER - 1) ? '0 : index + 1'b1;
                snap_copy  <= snap_add;

                if (add_valid) begin
                    ram_write      <= 1'b1;
                    ram_write_addr <= {1'b0, index_add};
                    ram_write_data <= total;
                end
            end

            if (snapshot)
                snap_left <= 4'(NCOUNTER);
            if (clear)
                clear_left <= 4'(NCOUNTER);
        end
    end

    // ------------------------------------------------------------------------
    // Register target, 0x000320 to 0x00033F
    // ------------------------------------------------------------------------
    // A counter read waits for a cycle in which the update round leaves the
    // RAM read port free, and for the end of a snapshot or clear
    localparam logic [4:0] A_PHY_STATUS  = 5'h10;
    localparam logic [4:0] A_MDIO_CONFIG = 5'h11;
    localparam logic [4:0] A_MDIO_ACCESS = 5'h12;

    logic [4:0]  word;
    logic        in_range;
    logic        read_issued = '0;
    logic        read_loaded = '0;
    logic [31:0] read_value  = '0;

    assign word     = bus_req.addr[4:0];
    assign in_range = bus_req.addr[23:5] == 19'(24'h000320 >> 5);

    always_ff @(posedge eth_clk) begin
        bus_rsp.done <= 1'b0;
        restart      <= 1'b0;
        access_start <= 1'b0;
        read_issued  <= 1'b0;

        if (eth_rst) begin
            read_loaded   <= 1'b0;
            bus_rsp.err   <= 1'b0;
            bus_rsp.rdata <= '0;
            phy_addr      <= 5'd1;
            read_waiting  <= 1'b0;
        end else begin
            if (read_waiting && second && !copy_busy) begin
                read_waiting <= 1'b0;
                read_issued  <= 1'b1;
            end

            read_loaded <= read_issued;
            read_value  <= ram_q;
            if (read_loaded) begin
                bus_rsp.done  <= 1'b1;
                bus_rsp.err   <= 1'b0;
                bus_rsp.rdata <= read_value;
            end

            if (bus_req.req) begin
                bus_rsp.done  <= 1'b1;
                bus_rsp.err   <= 1'b0;
                bus_rsp.rdata <= '0;

                if (!in_range)
                    bus_rsp.err <= 1'b1;
                else if (word < 5'(NCOUNTER)) begin
                    if (bus_req.write)
                        bus_rsp.err <= 1'b1;
                    else begin
                        bus_rsp.done <= 1'b0;
                        read_waiting <= 1'b1;
                        read_word    <= word[3:0];
                    end
                end else if (word == A_PHY_STATUS) begin
                    if (bus_req.write)
                        bus_rsp.err <= 1'b1;
                    else
                        bus_rsp.rdata <= {basic_status, 6'd0, link_up ? 2'b10 : 2'b00,
                                          2'd0, interrupt, configured, link_up, partner_1000,
                                          basic_status[5], basic_status[2]};
                end else if (word == A_MDIO_CONFIG) begin
                    if (bus_req.write) begin
                        phy_addr <= bus_req.wdata[4:0];
                        restart  <= bus_req.wdata[8];
                    end
                    bus_rsp.rdata <= {27'd0, phy_addr};
                end else if (word == A_MDIO_ACCESS) begin
                    if (bus_req.write) begin
                        if (access_busy)
                            bus_rsp.err <= 1'b1;
                        else begin
                            access_start <= 1'b1;
                            access_write <= bus_req.wdata[24];
                            access_reg   <= bus_req.wdata[20:16];
                            access_data  <= bus_req.wdata[15:0];
                        end
                    end
                    bus_rsp.rdata <= {access_busy, 15'd0, access_result};
                end else
                    bus_rsp.err <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
