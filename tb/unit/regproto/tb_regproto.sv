// ----------------------------------------------------------------------------
// tb_regproto.sv  Protocol engine testbench with a bus model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps
`default_nettype none

module tb_regproto;
    import mmtp_pkg::*;

    localparam int          TIMEOUT_CYCLES = 1024;
    localparam longint      CONFIG_GAP     = 10;
    localparam int          TARGET_LIMIT   = 64;
    localparam longint      STUCK_CYCLES   = 2_000_000;
    localparam logic [15:0] LOCAL_PORT     = 16'd50001;
    localparam logic [23:0] COUNTER_BASE   = 24'h000340;
    localparam logic [23:0] ERROR_BASE     = 24'hE00000;
    localparam logic [23:0] TIMEOUT_BASE   = 24'hF00000;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic       clk = 1'b0;
    logic       rst = 1'b1;
    logic       urx_valid = 1'b0;
    logic [7:0] urx_data  = '0;
    logic       urx_last  = 1'b0;
    udp_meta_t  urx_meta  = '0;
    logic       urx_ready;
    logic       utx_valid;
    logic [7:0] utx_data;
    logic       utx_last;
    udp_meta_t  utx_meta;
    logic       utx_ready = 1'b0;
    bus_req_t   bus_req;
    bus_rsp_t   bus_rsp = '0;
    bus_req_t   cnt_req;
    bus_rsp_t   cnt_rsp;
    bus_req_t   forward_req = '0;
    bus_req_t   bench_req   = '0;
    logic       snapshot_toggle = 1'b0;
    logic       clear_toggle    = 1'b0;

    always #4 clk = ~clk;

    assign cnt_req = forward_req | bench_req;

    mmtp_regproto dut (
        .clk             (clk),
        .rst             (rst),
        .urx_valid       (urx_valid),
        .urx_data        (urx_data),
        .urx_last        (urx_last),
        .urx_meta        (urx_meta),
        .urx_ready       (urx_ready),
        .utx_valid       (utx_valid),
        .utx_data        (utx_data),
        .utx_last        (utx_last),
        .utx_meta        (utx_meta),
        .utx_ready       (utx_ready),
        .bus_req         (bus_req),
        .bus_rsp         (bus_rsp),
        .cnt_req         (cnt_req),
        .cnt_rsp         (cnt_rsp),
        .snapshot_toggle (snapshot_toggle),
        .clear_toggle    (clear_toggle)
    );

    // ------------------------------------------------------------------------
    // Log
    // ------------------------------------------------------------------------
    int     log_fd;
    longint cycle = 0;
    int     failures = 0;

    task automatic fail(input string text);
        $fdisplay(log_fd, "fail %0d %s", cycle, text);
        failures++;
    endtask

    // ------------------------------------------------------------------------
    // Bus fabric and targets
    // ------------------------------------------------------------------------
    // Memory from address 0, an err range, a range that never answers and
    // the engine's own counters. The fabric's time-out gives err after
    // TIMEOUT_CYCLES without done.
    typedef enum int { T_MEMORY, T_ERROR, T_TIMEOUT, T_COUNTERS } target_t;

    logic [31:0] memory      [int];
    bit          error_set   [int];
    bit          outstanding = 1'b0;
    target_t     target;
    bus_req_t    held;
    int          waited;
    int          latency;
    longint      config_done = -1000;

    always @(posedge clk) begin
        cycle       <= cycle + 1;
        bus_rsp     <= '0;
        forward_req <= '0;

        if (bus_req.req) begin
            if (outstanding)
                fail("bus: request while one is outstanding");
            if (cycle - 1 - config_done < CONFIG_GAP)
                fail($sformatf("bus: access %06x %0d cycles after a configuration write",
                               bus_req.addr, cycle - 1 - config_done));
            outstanding = 1'b1;
            held        = bus_req;
            waited      = 0;
            latency     = ($urandom % 16 == 0) ? 20 + $urandom % 45 : 1 + $urandom % 5;
            if (bus_req.addr >= COUNTER_BASE && bus_req.addr < COUNTER_BASE + 24'h20) begin
                target      = T_COUNTERS;
                forward_req <= bus_req;
            end else if (bus_req.addr >= TIMEOUT_BASE)
                target = T_TIMEOUT;
            else if (bus_req.addr >= ERROR_BASE || error_set.exists(int'(bus_req.addr)))
                target = T_ERROR;
            else
                target = T_MEMORY;
        end else if (outstanding) begin
            waited++;
            case (target)
                T_COUNTERS:
                    if (cnt_rsp.done) begin
                        bus_rsp     <= cnt_rsp;
                        outstanding = 1'b0;
                    end else if (waited > TARGET_LIMIT)
                        fail("bus: counter target did not answer in time");
                T_TIMEOUT:
                    if (waited == TIMEOUT_CYCLES) begin
                        bus_rsp     <= '{done: 1'b1, err: 1'b1, rdata: 32'hDEAD_0000};
                        outstanding = 1'b0;
                    end
                T_ERROR:
                    if (waited == latency) begin
                        bus_rsp     <= '{done: 1'b1, err: 1'b1, rdata: 32'hBAD0_0000};
                        outstanding = 1'b0;
                    end
                default:
                    if (waited == latency) begin
                        if (held.write) begin
                            memory[int'(held.addr)] = held.wdata;
                            if (held.addr < 24'h000100)
                                config_done = cycle;
                            bus_rsp <= '{done: 1'b1, err: 1'b0, rdata: $urandom};
                        end else begin
                            bus_rsp <= '{done: 1'b1, err: 1'b0,
                                         rdata: memory.exists(int'(held.addr)) ? memory[int'(held.addr)] : '0};
                        end
                        outstanding = 1'b0;
                    end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Block memory collisions
    // ------------------------------------------------------------------------
    // The memories are built without collision logic, so a read whose data is
    // used must never meet a write to the same word. Reads are used in the
    // states below and by the counter target.
    always @(posedge clk) begin
        string name;
        name = dut.state.name();
        if (dut.reply_we && dut.reply_waddr == dut.reply_raddr
                && (name == "S_LOOKUP" || name == "S_LOAD" || name == "S_SEND_PREPARE" || name == "S_SEND"))
            fail($sformatf("reply memory: read of %03x meets a write in %s", dut.reply_raddr, name));
        if (dut.u_counters.ram_we && dut.u_counters.ram_waddr == dut.u_counters.ram_raddr
                && dut.u_counters.target_wanted)
            fail($sformatf("counter memory: target read of %0d meets a write", dut.u_counters.ram_raddr));
    end

    // ------------------------------------------------------------------------
    // Transmit capture
    // ------------------------------------------------------------------------
    logic [7:0] reply_bytes [$];
    udp_meta_t  reply_meta;

    always @(negedge clk)
        utx_ready <= $urandom % 4 != 0;

    always @(posedge clk)
        if (rst) begin
            reply_bytes.delete();
        end else if (utx_valid && utx_ready) begin
            if (reply_bytes.size() == 0)
                reply_meta = utx_meta;
            else if (utx_meta != reply_meta)
                fail("utx: meta changed inside a reply");
            reply_bytes.push_back(utx_data);
            if (utx_last) begin
                string line;
                line = $sformatf("reply %012x %08x %04x %04x %0d", reply_meta.remote_mac,
                                 reply_meta.remote_ip, reply_meta.remote_port,
                                 reply_meta.local_port, reply_bytes.size());
                foreach (reply_bytes[i])
                    line = {line, $sformatf(" %02x", reply_bytes[i])};
                $fdisplay(log_fd, "%s", line);
                if (reply_meta.length != 16'(reply_bytes.size()))
                    fail($sformatf("utx: length %0d for %0d bytes", reply_meta.length, reply_bytes.size()));
                if (reply_meta.local_port != LOCAL_PORT)
                    fail("utx: local port");
                reply_bytes.delete();
            end
        end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    task automatic wait_ready();
        longint start;
        start = cycle;
        while (!urx_ready) begin
            @(negedge clk);
            if (cycle - start > STUCK_CYCLES) begin
                fail("engine stuck");
                $fdisplay(log_fd, "end");
                $finish;
            end
        end
    endtask

    task automatic send_bytes(input udp_meta_t meta, input logic [7:0] bytes [$]);
        foreach (bytes[i]) begin
            if ($urandom % 8 == 0) begin
                urx_valid = 1'b0;
                repeat (1 + $urandom % 3) @(negedge clk);
            end
            urx_valid = 1'b1;
            urx_data  = bytes[i];
            urx_last  = i == bytes.size() - 1;
            urx_meta  = meta;
            wait_ready();
            @(negedge clk);
        end
        urx_valid = 1'b0;
        urx_last  = 1'b0;
    endtask

    // The clear toggle changes during the reset, as from a source that
    // returns it to zero, and must not clear the counters
    task automatic pulse_reset();
        @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        clear_toggle = !clear_toggle;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        wait_ready();
    endtask

    task automatic read_packet(input int fd, output udp_meta_t meta, output logic [7:0] bytes [$]);
        logic [31:0] ip;
        logic [15:0] port;
        logic [47:0] mac;
        int          length;
        int          value;
        meta = '0;
        bytes.delete();
        if ($fscanf(fd, "%h %h %h %d", ip, port, mac, length) != 4) begin
            fail("bad packet line");
            return;
        end
        meta.remote_ip   = ip;
        meta.remote_port = port;
        meta.remote_mac  = mac;
        meta.local_port  = LOCAL_PORT;
        meta.length      = 16'(length);
        for (int i = 0; i < length; i++) begin
            void'($fscanf(fd, "%h", value));
            bytes.push_back(8'(value));
        end
    endtask

    task automatic target_access(input logic write, input logic [23:0] address,
                                 output logic [31:0] value, output logic err);
        int waited_here;
        @(negedge clk);
        bench_req = '{req: 1'b1, write: write, addr: address, wdata: '0};
        @(negedge clk);
        bench_req  = '0;
        waited_here = 1;
        while (!cnt_rsp.done) begin
            @(negedge clk);
            if (++waited_here > TARGET_LIMIT) begin
                fail("counter target did not answer");
                break;
            end
        end
        value = cnt_rsp.rdata;
        err   = cnt_rsp.err;
    endtask

    initial begin
        string      stim_path;
        string      log_path;
        string      tag;
        int         stim_fd;
        int         value;
        logic [31:0] word;
        logic        err;
        logic        write_err;
        udp_meta_t   meta;
        logic [7:0]  bytes [$];

        if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("log=%s", log_path)) begin
            $display("tb_regproto: +stim= and +log= are required");
            $fatal(1);
        end
        stim_fd = $fopen(stim_path, "r");
        log_fd  = $fopen(log_path, "w");
        if (stim_fd == 0 || log_fd == 0) begin
            $display("tb_regproto: cannot open %s or %s", stim_path, log_path);
            $fatal(1);
        end

        repeat (8) @(negedge clk);
        rst = 1'b0;
        wait_ready();

        forever begin
            if ($fscanf(stim_fd, "%s", tag) != 1) begin
                fail("stimulus ends without Q");
                break;
            end

            case (tag)
                "P": begin
                    read_packet(stim_fd, meta, bytes);
                    send_bytes(meta, bytes);
                    @(negedge clk);
                    wait_ready();
                end

                // Reset a given number of cycles after the last request byte
                "I": begin
                    void'($fscanf(stim_fd, "%d", value));
                    read_packet(stim_fd, meta, bytes);
                    send_bytes(meta, bytes);
                    repeat (value) @(negedge clk);
                    pulse_reset();
                end

                // Reset a given number of cycles after the first reply byte
                "X": begin
                    void'($fscanf(stim_fd, "%d", value));
                    read_packet(stim_fd, meta, bytes);
                    send_bytes(meta, bytes);
                    for (int i = 0; !(utx_valid && utx_ready); i++) begin
                        if (i == STUCK_CYCLES) begin
                            fail("no reply to interrupt");
                            break;
                        end
                        @(negedge clk);
                    end
                    repeat (value) @(negedge clk);
                    pulse_reset();
                end

                "R":
                    pulse_reset();

                "E": begin
                    void'($fscanf(stim_fd, "%h", value));
                    error_set[value] = 1'b1;
                end

                "S": begin
                    @(negedge clk);
                    snapshot_toggle = !snapshot_toggle;
                    repeat (100) @(negedge clk);
                end

                // Snapshot with reads after a given delay, for the collision
                // check only
                "Z": begin
                    void'($fscanf(stim_fd, "%d", value));
                    @(negedge clk);
                    snapshot_toggle = !snapshot_toggle;
                    repeat (value) @(negedge clk);
                    for (int i = 0; i < 24; i++)
                        target_access(1'b0, COUNTER_BASE + 24'(i % 12), word, err);
                    repeat (50) @(negedge clk);
                end

                "C": begin
                    @(negedge clk);
                    clear_toggle = !clear_toggle;
                    repeat (100) @(negedge clk);
                end

                "K": begin
                    for (int i = 0; i < 12; i++) begin
                        target_access(1'b0, COUNTER_BASE + 24'(i), word, err);
                        if (err)
                            fail($sformatf("counter %0d answered err", i));
                        $fdisplay(log_fd, "counter %0d %08x", i, word);
                    end
                    target_access(1'b0, COUNTER_BASE + 24'd12, word, err);
                    target_access(1'b1, COUNTER_BASE, word, write_err);
                    $fdisplay(log_fd, "counter_err %0d %0d", err, write_err);
                end

                "M": begin
                    void'($fscanf(stim_fd, "%h", value));
                    $fdisplay(log_fd, "reg %06x %08x", value,
                              memory.exists(value) ? memory[value] : 32'd0);
                end

                "Q":
                    break;

                default: begin
                    fail($sformatf("unknown stimulus tag %s", tag));
                    break;
                end
            endcase
        end

        repeat (20) @(negedge clk);
        $fdisplay(log_fd, "end");
        $fclose(log_fd);
        $display("tb_regproto: %0d cycles, %0d testbench failures", cycle, failures);
        $finish;
    end

endmodule
