// ----------------------------------------------------------------------------
// tb_bus.sv  Register bus testbench with target and core models
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

module tb_bus;
    import mmtp_pkg::*;

    parameter string TABLE_P1    = "";
    parameter string TABLE_P8    = "";
    parameter int    STALE_LIMIT = 4096;

    localparam int ENTRY_W = 1 + ROAD_W + SLOPE_W;

    localparam logic [31:0] ERR_NONE     = 32'd1;
    localparam logic [31:0] ERR_TIMEOUT  = 32'd2;
    localparam logic [31:0] ERR_STALE    = 32'd3;
    localparam logic [31:0] ERR_DOWN     = 32'd4;
    localparam logic [31:0] ERR_MET      = 32'd5;
    localparam logic [31:0] ERR_UNMAPPED = 32'd6;
    localparam logic [31:0] ERR_HELD     = 32'd7;
    localparam logic [31:0] ERR_NO_READ  = 32'd8;

    int break_check;

    initial begin
        if (!$value$plusargs("break=%d", break_check))
            break_check = 0;
    end

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 40)
                $display("FAIL %0s at %0.3f us", what, $realtime / 1.0e6);
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks, unrelated
    // ------------------------------------------------------------------------
    logic eth_clk  = 1'b0;
    logic core_clk = 1'b0;
    logic rxl_clk  = 1'b0;
    logic rxr_clk  = 1'b0;
    logic tx_clk   = 1'b0;

    always #4000 eth_clk = ~eth_clk;
    initial begin #1234; forever #4167 core_clk = ~core_clk; end
    initial begin #555;  forever #3571 rxl_clk  = ~rxl_clk;  end
    initial begin #2913; forever #3577 rxr_clk  = ~rxr_clk;  end
    initial begin #777;  forever #3566 tx_clk   = ~tx_clk;   end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic eth_hold  = 1'b1;
    logic core_hold = 1'b1;
    logic rxl_hold  = 1'b1;
    logic rxr_hold  = 1'b1;
    logic tx_hold   = 1'b1;
    logic eth_rst, core_rst, rxl_rst, rxr_rst, tx_rst;

    mmtp_sync_reset eth_sync  (.clk(eth_clk),  .rst_in(eth_hold),  .rst_out(eth_rst));
    mmtp_sync_reset core_sync (.clk(core_clk), .rst_in(core_hold), .rst_out(core_rst));
    mmtp_sync_reset rxl_sync  (.clk(rxl_clk),  .rst_in(rxl_hold),  .rst_out(rxl_rst));
    mmtp_sync_reset rxr_sync  (.clk(rxr_clk),  .rst_in(rxr_hold),  .rst_out(rxr_rst));
    mmtp_sync_reset tx_sync   (.clk(tx_clk),   .rst_in(tx_hold),   .rst_out(tx_rst));

    // ------------------------------------------------------------------------
    // Fabric and its Ethernet-domain targets
    // ------------------------------------------------------------------------
    bus_req_t master_req = '0;
    bus_rsp_t master_rsp;
    bus_req_t regs_req, readout_req, eth_req, proto_req, core_req, tx_req;
    bus_rsp_t regs_rsp, readout_rsp, eth_rsp, proto_rsp, core_rsp, tx_rsp;


    mmtp_bus_fabric #(
        .STALE_LIMIT (STALE_LIMIT)
    ) fabric (
        .clk         (eth_clk),
        .rst         (eth_rst),
        .req         (master_req),
        .rsp         (master_rsp),
        .regs_req    (regs_req),
        .regs_rsp    (regs_rsp),
        .readout_req (readout_req),
        .readout_rsp (readout_rsp),
        .eth_req     (eth_req),
        .eth_rsp     (eth_rsp),
        .proto_req   (proto_req),
        .proto_rsp   (proto_rsp),
        .core_req    (core_req),
        .core_rsp    (core_rsp),
        .tx_req      (tx_req),
        .tx_rsp      (tx_rsp)
    );

    // Register files standing in for the readout, Ethernet and protocol
    // counters. Readout word 0x31F answers after 1,100 cycles and 0x31E
    // never, to reach the time-out.
    tb_bus_target #(.DELAY(2), .FILL(32'h3000_0000), .LATE(1)) readout_target (
        .clk (eth_clk),
        .req (readout_req),
        .rsp (readout_rsp)
    );

    tb_bus_target #(.DELAY(1), .FILL(32'h3200_0000)) eth_target (
        .clk (eth_clk),
        .req (eth_req),
        .rsp (eth_rsp)
    );

    tb_bus_target #(.DELAY(5), .FILL(32'h3400_0000)) proto_target (
        .clk (eth_clk),
        .req (proto_req),
        .rsp (proto_rsp)
    );

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    logic [3:0]  pll_lock        = 4'b1111;
    logic        bc_present      = 1'b1;
    logic        ref_local       = 1'b0;
    logic        tx_accepted     = 1'b1;
    logic        trigger_running = 1'b0;

    logic        core_toggle, rxl_toggle, rxr_toggle, tx_toggle, readout_toggle;
    logic        snapshot_toggle, clear_toggle;
    logic [47:0] board_mac, readout_mac;
    logic [31:0] board_ip, readout_ip;
    logic [15:0] readout_dst_port, readout_src_port;
    logic [8:0]  l1a_latency;
    logic [5:0]  busy_high, busy_low;
    trig_cfg_t   trig_cfg;
    logic [7:0]  plane_enable;
    logic [11:0] bcr_offset;
    logic        trigger_enable;
    logic [1:0]  tx_marker_tick;
    logic        tx_phase;
    logic [3:0]  mask_bad;
    logic [7:0]  unmask_good;

    mmtp_regs #(
        .VERSION (32'h0001_0203)
    ) regs (
        .clk                  (eth_clk),
        .rst                  (eth_rst),
        .req                  (regs_req),
        .rsp                  (regs_rsp),
        .pll_lock             (pll_lock),
        .bc_present           (bc_present),
        .ref_local            (ref_local),
        .tx_accepted          (tx_accepted),
        .trigger_running      (trigger_running),
        .core_reset_toggle    (core_toggle),
        .rxl_reset_toggle     (rxl_toggle),
        .rxr_reset_toggle     (rxr_toggle),
        .tx_reset_toggle      (tx_toggle),
        .readout_reset_toggle (readout_toggle),
        .snapshot_toggle      (snapshot_toggle),
        .clear_toggle         (clear_toggle),
        .board_mac            (board_mac),
        .board_ip             (board_ip),
        .l1a_latency          (l1a_latency),
        .busy_high            (busy_high),
        .busy_low             (busy_low),
        .readout_mac          (readout_mac),
        .readout_ip           (readout_ip),
        .readout_dst_port     (readout_dst_port),
        .readout_src_port     (readout_src_port),
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .trig_cfg             (trig_cfg),
        .plane_enable         (plane_enable),
        .bcr_offset           (bcr_offset),
        .trigger_enable       (trigger_enable),
        .tx_marker_tick       (tx_marker_tick),
        .tx_phase             (tx_phase),
        .mask_bad             (mask_bad),
        .unmask_good          (unmask_good)
    );

    // ------------------------------------------------------------------------
    // Core bridge, core bus and the core model
    // ------------------------------------------------------------------------
    bus_req_t    core_far_req, monitor_req, align_req;
    bus_rsp_t    core_far_rsp, align_rsp;
    bus_rsp_t    monitor_rsp = '0;
    table_wr_t   table_wr;
    table_rd_t   table_rd;
    logic [31:0] table_rdata;
    logic        table_rvalid;
    logic        datapath_live;

    mmtp_bus_bridge core_bridge (
        .clk      (eth_clk),
        .rst      (eth_rst),
        .req      (core_req),
        .rsp      (core_rsp),
        .far_clk  (core_clk),
        .far_rst  (core_rst),
        .far_down (core_hold),
        .far_req  (core_far_req),
        .far_rsp  (core_far_rsp)
    );

    mmtp_core_bus core_bus (
        .clk           (core_clk),
        .rst           (core_rst),
        .datapath_live (datapath_live),
        .req           (core_far_req),
        .rsp           (core_far_rsp),
        .table_wr      (table_wr),
        .table_rd      (table_rd),
        .table_rdata   (table_rdata),
        .table_rvalid  (table_rvalid),
        .monitor_req   (monitor_req),
        .monitor_rsp   (monitor_rsp),
        .align_req     (align_req),
        .align_rsp     (align_rsp)
    );

    // Tick phase and datapath reset. The datapath starts LIVE_CROSSINGS
    // crossing edges after the core reset, later than in mmtp_core, so that
    // requests meet a core that is out of reset with its datapath held.
    localparam int LIVE_CROSSINGS = 4;

    logic [1:0] phase       = 2'd0;
    logic [1:0] phase_next;
    int         edges_seen  = 0;
    logic       live_rst    = 1'b1;

    assign phase_next    = phase == 2'd2 ? 2'd0 : phase + 2'd1;
    assign datapath_live = !live_rst;

    always_ff @(posedge core_clk) begin
        phase <= phase_next;
        if (core_rst)
            edges_seen <= 0;
        else if (phase_next == 2'd0 && edges_seen < LIVE_CROSSINGS)
            edges_seen <= edges_seen + 1;
        if (core_rst || edges_seen < LIVE_CROSSINGS - 1)
            live_rst <= 1'b1;
        else if (phase_next == 2'd0)
            live_rst <= 1'b0;
    end

    // Translators of planes 1 and 8, plane 1 with lookups every crossing
    logic [FRAME_W-1:0] frame    = '0;
    logic               frame_ok = 1'b0;
    hit_t               hits_p1 [2];
    hit_t               hits_p8 [2];
    logic [31:0]        rdata_p1, rdata_p8;
    logic               rvalid_p1, rvalid_p8;

    /* verilator lint_off PINCONNECTEMPTY */
    mmtp_hit_translator #(
        .PLANE      (1),
        .TABLE_FILE (TABLE_P1)
    ) translator_p1 (
        .clk           (core_clk),
        .rst           (live_rst),
        .phase         (phase),
        .bc            (12'd0),
        .frame         (frame),
        .frame_ok      (frame_ok),
        .table_wr      (table_wr),
        .table_rd      (table_rd),
        .rdata         (rdata_p1),
        .rvalid        (rvalid_p1),
        .out_phase     (),
        .out_bc        (),
        .hit           (hits_p1),
        .parity_errors (),
        .out_of_range  ()
    );

    mmtp_hit_translator #(
        .PLANE      (8),
        .TABLE_FILE (TABLE_P8)
    ) translator_p8 (
        .clk           (core_clk),
        .rst           (live_rst),
        .phase         (phase),
        .bc            (12'd0),
        .frame         ('0),
        .frame_ok      (1'b0),
        .table_wr      (table_wr),
        .table_rd      (table_rd),
        .rdata         (rdata_p8),
        .rvalid        (rvalid_p8),
        .out_phase     (),
        .out_bc        (),
        .hit           (hits_p8),
        .parity_errors (),
        .out_of_range  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Fitter tables: held write and read, both in tick 2, dropped by the
    // datapath reset as in mmtp_track_fitter
    logic [31:0] fit_mem [logic [23:0]];
    logic        fit_write_pending = 1'b0;
    table_wr_t   fit_write_hold;
    logic        fit_read_pending = 1'b0;
    logic [23:0] fit_read_addr;
    logic        fit_rvalid = 1'b0;
    logic [31:0] fit_rdata  = '0;
    logic        fit_read_done = 1'b0;

    function automatic logic fit_page(input logic [23:0] addr);
        return addr[23:7] == 17'h00400 || addr[23:6] == 18'h00804 || addr[23:12] == 12'h021;
    endfunction

    always @(posedge core_clk) begin
        if (table_wr.we && fit_page(table_wr.addr)) begin
            fit_write_hold    <= table_wr;
            fit_write_pending <= 1'b1;
        end else if (phase == 2'd2) begin
            fit_write_pending <= 1'b0;
            if (fit_write_pending)
                fit_mem[fit_write_hold.addr] = fit_write_hold.data;
        end
        if (table_rd.re && fit_page(table_rd.addr)) begin
            fit_read_pending <= 1'b1;
            fit_read_addr    <= table_rd.addr;
        end else if (phase == 2'd2) begin
            fit_read_pending <= 1'b0;
        end
        fit_read_done <= phase == 2'd2 && fit_read_pending;
        fit_rvalid    <= fit_read_done;
        fit_rdata     <= fit_read_done ? (fit_mem.exists(fit_read_addr) ? fit_mem[fit_read_addr] : '0) : '0;
        if (live_rst) begin
            fit_write_pending <= 1'b0;
            fit_read_pending  <= 1'b0;
        end
    end

    assign table_rvalid = rvalid_p1 || rvalid_p8 || fit_rvalid;
    assign table_rdata  = rdata_p1 | rdata_p8 | fit_rdata;

    // Monitor target: data from the address, 0x0320FF slow. A request
    // launched while the core was in reset would break the rule that no port
    // takes a transfer while the logic behind it is in reset.
    localparam logic [23:0] MONITOR_SLOW = 24'h0320FF;

    int   monitor_seen     = 0;
    int   monitor_in_reset = 0;
    logic core_rst_last    = 1'b1;

    always @(posedge core_clk)
        core_rst_last <= core_rst;

    initial begin
        forever begin
            @(posedge core_clk);
            if (monitor_req.req) begin
                automatic bus_req_t taken = monitor_req;
                automatic int delay = taken.addr == MONITOR_SLOW ? 300 : 3;
                monitor_seen++;
                if (core_rst_last)
                    monitor_in_reset++;
                for (int i = 0; i < delay && !core_rst; i++)
                    @(posedge core_clk);
                if (!core_rst) begin
                    monitor_rsp <= '{done: 1'b1, err: 1'b0, rdata: {8'hA5, taken.addr}};
                    @(posedge core_clk);
                    monitor_rsp <= '0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Receive and transmit status
    // ------------------------------------------------------------------------
    logic [7:0]   rx_aligned     = '0;
    logic [223:0] rx_delay_tap   = '0;
    logic [127:0] rx_word_offset = '0;
    logic [4:0]   tx_status      = '0;
    bus_req_t     tx_far_req;
    bus_rsp_t     tx_far_rsp;

    mmtp_bus_align align_target (
        .clk         (core_clk),
        .rst         (core_rst),
        .req         (align_req),
        .rsp         (align_rsp),
        .aligned     (rx_aligned),
        .delay_tap   (rx_delay_tap),
        .word_offset (rx_word_offset)
    );

    // Alignment requests that reach the target while the core or its
    // datapath is held, whose link monitors would be in reset
    int align_seen = 0;
    int align_held = 0;

    always @(posedge core_clk)
        if (align_req.req) begin
            align_seen++;
            if (core_rst_last || !datapath_live)
                align_held++;
        end

    function automatic logic [31:0] taps_word(input int plane);
        logic [31:0] word = '0;
        for (int l = 0; l < NLANE; l++)
            word[8 * l +: 8] = {1'b0, rx_delay_tap[7 * (NLANE * plane + l) +: 7]};
        return word;
    endfunction

    function automatic logic [31:0] offsets_word(input int plane);
        logic [31:0] word = '0;
        for (int l = 0; l < NLANE; l++)
            word[8 * l +: 8] = {4'd0, rx_word_offset[4 * (NLANE * plane + l) +: 4]};
        return word;
    endfunction

    mmtp_bus_bridge tx_bridge (
        .clk      (eth_clk),
        .rst      (eth_rst),
        .req      (tx_req),
        .rsp      (tx_rsp),
        .far_clk  (tx_clk),
        .far_rst  (tx_rst),
        .far_down (tx_hold),
        .far_req  (tx_far_req),
        .far_rsp  (tx_far_rsp)
    );

    mmtp_bus_tx_status tx_status_target (
        .clk       (tx_clk),
        .rst       (tx_rst),
        .req       (tx_far_req),
        .rsp       (tx_far_rsp),
        .tx_status (tx_status)
    );

    // ------------------------------------------------------------------------
    // Master port rule: one done per request
    // ------------------------------------------------------------------------
    int outstanding = 0;
    int requests    = 0;
    int answers     = 0;
    int extra_done  = 0;

    always @(posedge eth_clk) begin
        if (eth_rst) begin
            outstanding = 0;
        end else begin
            if (master_rsp.done) begin
                answers++;
                if (outstanding == 0)
                    extra_done++;
                else
                    outstanding--;
            end
            if (master_req.req) begin
                requests++;
                outstanding++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Master
    // ------------------------------------------------------------------------
    logic        last_err;
    logic [31:0] last_rdata;
    int          last_cycles;
    bit          abandon = 1'b0;

    task automatic access(input bit write, input logic [23:0] addr, input logic [31:0] wdata);
        int cycles;
        @(posedge eth_clk);
        master_req <= '{req: 1'b1, write: write, addr: addr, wdata: wdata};
        @(posedge eth_clk);
        master_req <= '0;
        cycles = 0;
        last_err   = 1'b1;
        last_rdata = 32'hFFFF_FFFF;
        while (1) begin
            @(posedge eth_clk);
            cycles++;
            if (master_rsp.done) begin
                last_err   = master_rsp.err;
                last_rdata = master_rsp.rdata;
                break;
            end
            if (abandon || eth_rst)
                break;
            if (cycles > 4000) begin
                check(1'b0, $sformatf("answer to %0s of 0x%06h", write ? "write" : "read", addr));
                break;
            end
        end
        last_cycles = cycles;
    endtask

    task automatic write_ok(input logic [23:0] addr, input logic [31:0] wdata);
        access(1'b1, addr, wdata);
        check(!last_err, $sformatf("write 0x%06h ok (err code %0d)", addr, last_rdata));
    endtask

    task automatic read_expect(input logic [23:0] addr, input logic [31:0] expected);
        access(1'b0, addr, '0);
        check(!last_err && last_rdata == expected,
              $sformatf("read 0x%06h: %0s 0x%08h, expected 0x%08h", addr,
                        last_err ? "err" : "ok", last_rdata, expected));
    endtask

    task automatic expect_err(input bit write, input logic [23:0] addr, input logic [31:0] code);
        access(write, addr, 32'h1234_5678);
        check(last_err && last_rdata == code,
              $sformatf("%0s 0x%06h: %0s code %0d, expected err code %0d", write ? "write" : "read",
                        addr, last_err ? "err" : "ok", last_rdata, code));
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge eth_clk);
    endtask

    // ------------------------------------------------------------------------
    // Translation table shadow of plane 1
    // ------------------------------------------------------------------------
    // Between the issue of a write and 40 ns after its answer a lookup may
    // return the old or the new entry, afterwards only the new one. After
    // an error the entry stays open until a read settles it.
    logic [ENTRY_W-1:0] shadow_old [1024];
    logic [ENTRY_W-1:0] shadow_new [1024];
    realtime            settled_at [1024];
    logic [ENTRY_W-1:0] shadow_p8  [1024];
    realtime            open_forever = 1.0e18;

    initial begin
        $readmemh(TABLE_P1, shadow_new);
        $readmemh(TABLE_P8, shadow_p8);
        for (int i = 0; i < 1024; i++) begin
            shadow_old[i] = shadow_new[i];
            settled_at[i] = 0.0;
        end
    end

    task automatic table_write(input int plane, input logic [9:0] entry, input logic [ENTRY_W-1:0] value);
        logic [23:0] addr;
        addr = 24'h010000 + 24'(plane - 1) * 24'h400 + 24'(entry);
        if (plane == 1) begin
            shadow_old[entry] = $realtime < settled_at[entry] ? shadow_old[entry] : shadow_new[entry];
            shadow_new[entry] = value;
            settled_at[entry] = open_forever;
        end
        access(1'b1, addr, 32'(value) | 32'hE000_0000);
        if (plane == 1 && !last_err)
            settled_at[entry] = $realtime + 40000.0;

        // A refused write never reached the table
        if (plane == 1 && last_err && (last_rdata == ERR_NONE || last_rdata == ERR_STALE
                                       || last_rdata == ERR_DOWN || last_rdata == ERR_HELD)) begin
            shadow_new[entry] = shadow_old[entry];
            settled_at[entry] = 0.0;
        end
        if (plane == 8 && !last_err)
            shadow_p8[entry] = value;
    endtask

    task automatic table_read(input int plane, input logic [9:0] entry);
        logic [23:0]        addr;
        logic [ENTRY_W-1:0] known;
        addr = 24'h010000 + 24'(plane - 1) * 24'h400 + 24'(entry);
        access(1'b0, addr, '0);
        if (last_err)
            return;
        check(last_rdata[31:ENTRY_W] == '0, $sformatf("read 0x%06h has zero upper bits", addr));
        if (plane == 8) begin
            check(last_rdata[ENTRY_W-1:0] == shadow_p8[entry],
                  $sformatf("plane 8 entry %0d read 0x%08h, expected 0x%08h", entry, last_rdata,
                            shadow_p8[entry]));
        end else if ($realtime >= settled_at[entry]) begin
            known = shadow_new[entry];
            check(last_rdata[ENTRY_W-1:0] == known,
                  $sformatf("plane 1 entry %0d read 0x%08h, expected 0x%08h", entry, last_rdata, known));
        end else begin
            check(last_rdata[ENTRY_W-1:0] == shadow_new[entry] || last_rdata[ENTRY_W-1:0] == shadow_old[entry],
                  $sformatf("plane 1 entry %0d read 0x%08h, expected old 0x%08h or new 0x%08h", entry,
                            last_rdata, shadow_old[entry], shadow_new[entry]));
            shadow_new[entry] = last_rdata[ENTRY_W-1:0];
            shadow_old[entry] = last_rdata[ENTRY_W-1:0];
            settled_at[entry] = $realtime + 40000.0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Lookups on plane 1, four hits per crossing
    // ------------------------------------------------------------------------
    logic [9:0] strip      [4];
    logic [9:0] strip_prev [4];
    logic       lookups_on   = 1'b0;
    logic       lookup_valid = 1'b0;
    int         live_run     = 0;
    int         lookups_checked = 0;

    function automatic logic [10:0] field_of(input logic [9:0] address);
        return {address, ^address[5:0]};
    endfunction

    function automatic bit hit_matches(input hit_t hit, input logic [9:0] entry);
        logic [ENTRY_W-1:0] candidates [2];
        bit                 any;
        candidates[0] = shadow_new[entry];
        candidates[1] = $realtime < settled_at[entry] ? shadow_old[entry] : shadow_new[entry];
        any = 1'b0;
        for (int c = 0; c < 2; c++) begin
            if (!candidates[c][ENTRY_W-1])
                any |= !hit.valid;
            else
                any |= hit.valid && hit.road == candidates[c][SLOPE_W +: ROAD_W]
                       && hit.slope == candidates[c][SLOPE_W-1:0];
        end
        return any;
    endfunction

    always @(posedge core_clk) begin
        // Outputs of the crossing before, slots 0 and 1 in tick 0, 2 and 3 in tick 1
        if (lookup_valid && !live_rst && phase == 2'd0) begin
            check(hit_matches(hits_p1[0], strip_prev[0]) && hit_matches(hits_p1[1], strip_prev[1]),
                  "lookup of slots 0 and 1");
            lookups_checked += 2;
        end
        if (lookup_valid && !live_rst && phase == 2'd1) begin
            check(hit_matches(hits_p1[0], strip_prev[2]) && hit_matches(hits_p1[1], strip_prev[3]),
                  "lookup of slots 2 and 3");
            lookups_checked += 2;
        end

        // New frame from the edge that starts tick 0
        if (phase == 2'd2) begin
            strip_prev   = strip;
            live_run     = live_rst ? 0 : live_run + 1;
            lookup_valid <= lookups_on && frame_ok && live_run >= 3;
            for (int i = 0; i < 4; i++)
                strip[i] = 10'($urandom_range(1023));
            frame    <= {3'd4, 9'd0, field_of(strip[0]), field_of(strip[1]), field_of(strip[2]),
                         field_of(strip[3])};
            frame_ok <= lookups_on;
        end
        if (live_rst) begin
            lookup_valid <= 1'b0;
            live_run = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Scenario steps
    // ------------------------------------------------------------------------
    task automatic wait_live();
        int cycles;
        cycles = 0;
        while (!datapath_live && cycles < 1000) begin
            @(posedge eth_clk);
            cycles++;
        end
        check(datapath_live, "datapath running");
    endtask

    task automatic configuration_block();
        logic [31:0] id_expected;
        id_expected = break_check != 0 ? 32'h4D4D5451 : 32'h4D4D5450;

        // Reset values
        read_expect(24'h000000, id_expected);
        read_expect(24'h000001, 32'h0001_0203);
        read_expect(24'h000002, 32'h0000_0001);
        read_expect(24'h000003, 32'h0000_005F);
        read_expect(24'h000010, 32'h0000_0022);
        read_expect(24'h000011, 32'h0000_0072);
        read_expect(24'h000012, 32'd3932);
        read_expect(24'h000013, 32'h0000_00FF);
        read_expect(24'h000014, 32'd0);
        read_expect(24'h000015, 32'd400);
        read_expect(24'h000016, 32'h0000_0001);
        read_expect(24'h000017, 32'h0000_1018);
        read_expect(24'h000018, 32'h0000_4004);
        read_expect(24'h000020, 32'h0000_024D);
        read_expect(24'h000021, 32'h4D54_5001);
        read_expect(24'h000022, 32'hC0A8_010A);
        read_expect(24'h000028, 32'h0000_FFFF);
        read_expect(24'h000029, 32'hFFFF_FFFF);
        read_expect(24'h00002A, 32'hC0A8_0101);
        read_expect(24'h00002B, {16'd50002, 16'd50002});
        check(board_mac == 48'h02_4D_4D_54_50_01 && board_ip == 32'hC0A8_010A, "board address outputs");
        check(readout_mac == '1 && readout_ip == 32'hC0A8_0101
              && readout_dst_port == 16'd50002 && readout_src_port == 16'd50002, "readout outputs");

        // Status follows its inputs
        pll_lock        = 4'b1010;
        ref_local       = 1'b1;
        trigger_running = 1'b1;
        idle(4);
        read_expect(24'h000003, 32'h0000_00FA);
        pll_lock        = 4'b1111;
        ref_local       = 1'b0;
        trigger_running = 1'b0;

        // Writes, clamps and read-back
        write_ok(24'h000010, 32'h0000_0107);
        read_expect(24'h000010, 32'h0000_0114);
        write_ok(24'h000010, 32'h0000_0000);
        read_expect(24'h000010, 32'h0000_0012);
        write_ok(24'h000010, 32'h0000_0043);
        read_expect(24'h000010, 32'h0000_0043);
        write_ok(24'h000011, 32'hFFFF_FFFF);
        read_expect(24'h000011, 32'h0000_00F3);
        write_ok(24'h000012, 32'h0000_0FFF);
        read_expect(24'h000012, 32'd3932);
        write_ok(24'h000012, 32'd600);
        read_expect(24'h000012, 32'd600);
        write_ok(24'h000013, 32'h0000_015A);
        read_expect(24'h000013, 32'h0000_005A);
        write_ok(24'h000014, 32'h0000_1ABC);
        read_expect(24'h000014, 32'h0000_0ABC);
        write_ok(24'h000015, 32'h0000_0FFF);
        read_expect(24'h000015, 32'h0000_01FF);
        write_ok(24'h000016, 32'h0000_0013);
        read_expect(24'h000016, 32'h0000_0012);
        write_ok(24'h000017, 32'h0000_3F3F);
        read_expect(24'h000017, 32'h0000_3F3F);
        write_ok(24'h000018, 32'h0000_0000);
        read_expect(24'h000018, 32'h0000_0101);
        write_ok(24'h000018, 32'h0000_FF0F);
        read_expect(24'h000018, 32'h0000_FF0F);
        write_ok(24'h000020, 32'hABCD_1234);
        read_expect(24'h000020, 32'h0000_1234);
        write_ok(24'h000021, 32'h5678_9ABC);
        read_expect(24'h000021, 32'h5678_9ABC);
        write_ok(24'h000022, 32'h0A00_0002);
        read_expect(24'h000022, 32'h0A00_0002);
        write_ok(24'h000028, 32'h0000_0011);
        read_expect(24'h000028, 32'h0000_0011);
        write_ok(24'h000029, 32'h2233_4455);
        read_expect(24'h000029, 32'h2233_4455);
        write_ok(24'h00002A, 32'h0A00_0001);
        read_expect(24'h00002A, 32'h0A00_0001);
        write_ok(24'h00002B, 32'hC351_C352);
        read_expect(24'h00002B, 32'hC351_C352);
        check(board_mac == 48'h1234_5678_9ABC && board_ip == 32'h0A00_0002, "board address outputs written");
        check(readout_mac == 48'h0011_2233_4455 && readout_ip == 32'h0A00_0001
              && readout_dst_port == 16'hC351 && readout_src_port == 16'hC352, "readout outputs written");
        check(l1a_latency == 9'h1FF && busy_high == 6'h3F && busy_low == 6'h3F, "readout settings written");

        // Core copy after the toggle
        repeat (8) @(posedge core_clk);
        check(trig_cfg.thr_x == 3'd3 && trig_cfg.thr_uv == 3'd4 && trig_cfg.both_uv == 1'b0
              && trig_cfg.w_prec == 2'd3 && trig_cfg.w_stereo == 4'd15 && trig_cfg.dt_limit == 12'd600,
              "trigger configuration in the core");
        check(plane_enable == 8'h5A && bcr_offset == 12'hABC && tx_marker_tick == 2'd2 && tx_phase
              && mask_bad == 4'd15 && unmask_good == 8'hFF, "core values");

        // Writes are spaced for the toggles
        write_ok(24'h000013, 32'h0000_00FF);
        check(last_cycles >= 12, $sformatf("configuration write answered after %0d cycles", last_cycles));

        // Read-only and unmapped words
        write_ok(24'h000000, 32'h0000_0000);
        read_expect(24'h000000, id_expected);
        write_ok(24'h000003, 32'hFFFF_FFFF);
        expect_err(1'b0, 24'h000004, ERR_UNMAPPED);
        expect_err(1'b1, 24'h000019, ERR_UNMAPPED);
        expect_err(1'b0, 24'h0000FF, ERR_UNMAPPED);
    endtask

    task automatic control_commands();
        logic [6:0] toggles_before;
        logic [6:0] toggles_after;
        toggles_before = {clear_toggle, snapshot_toggle, readout_toggle, tx_toggle, rxr_toggle, rxl_toggle, core_toggle};
        write_ok(24'h000002, 32'h0000_0320);
        toggles_after = {clear_toggle, snapshot_toggle, readout_toggle, tx_toggle, rxr_toggle, rxl_toggle, core_toggle};
        check((toggles_before ^ toggles_after) == 7'b111_0000, "snapshot, clear and readout reset toggle once");
        read_expect(24'h000002, 32'h0000_0000);
        repeat (8) @(posedge core_clk);
        check(!trigger_enable, "trigger enable cleared in the core");
        write_ok(24'h000002, 32'h0000_0201);
        toggles_after = {clear_toggle, snapshot_toggle, readout_toggle, tx_toggle, rxr_toggle, rxl_toggle, core_toggle};
        check((toggles_before ^ toggles_after) == 7'b011_0000, "clear toggles again");
        read_expect(24'h000002, 32'h0000_0001);
        write_ok(24'h000002, 32'h0000_001F);
        toggles_after = {clear_toggle, snapshot_toggle, readout_toggle, tx_toggle, rxr_toggle, rxl_toggle, core_toggle};
        check((toggles_before ^ toggles_after) == 7'b011_1111, "four reset commands toggle");
    endtask

    task automatic other_targets();
        read_expect(24'h000300, 32'h3000_0000);
        write_ok(24'h000301, 32'hCAFE_0301);
        read_expect(24'h000301, 32'hCAFE_0301);
        read_expect(24'h00033F, 32'h3200_001F);
        write_ok(24'h000342, 32'hCAFE_0342);
        read_expect(24'h000342, 32'hCAFE_0342);
        expect_err(1'b0, 24'h000370, ERR_NONE);
        expect_err(1'b0, 24'h000260, ERR_NONE);
        expect_err(1'b1, 24'h012000, ERR_NONE);
        expect_err(1'b0, 24'h020080, ERR_NONE);
        expect_err(1'b0, 24'h032100, ERR_NONE);
        expect_err(1'b0, 24'hFFFFFF, ERR_NONE);
    endtask

    task automatic monitor_and_tables();
        read_expect(24'h000100, 32'hA500_0100);
        read_expect(24'h00025F, 32'hA500_025F);
        write_ok(24'h030000, 32'h0);
        read_expect(24'h031FFF, 32'hA503_1FFF);
        read_expect(24'h032000, 32'hA503_2000);

        // Translation pages of planes 1 and 8
        for (int i = 0; i < 16; i++) begin
            automatic logic [9:0] entry = 10'($urandom_range(1023));
            table_read(1, entry);
            check(!last_err, "plane 1 read answered");
            table_write(1, entry, ENTRY_W'($urandom));
            check(!last_err, "plane 1 write answered");
            table_read(1, entry);
            table_write(8, entry, ENTRY_W'($urandom));
            check(!last_err, "plane 8 write answered");
            table_read(8, entry);
            check(!last_err, "plane 8 read answered");
        end
        table_read(1, 10'd0);
        table_read(8, 10'd1023);

        // No translator on plane 2 in this bench, so its read is never answered
        expect_err(1'b0, 24'h010400, ERR_NO_READ);

        // Fitter pages
        write_ok(24'h020000, 32'h0001_2345);
        write_ok(24'h02007F, 32'h0000_001F);
        write_ok(24'h020100, 32'h0001_0001);
        write_ok(24'h02013F, 32'h0000_7777);
        write_ok(24'h021000, 32'h0000_00AB);
        write_ok(24'h021FFF, 32'h0000_00CD);
        read_expect(24'h020000, 32'h0001_2345);
        read_expect(24'h02007F, 32'h0000_001F);
        read_expect(24'h020100, 32'h0001_0001);
        read_expect(24'h02013F, 32'h0000_7777);
        read_expect(24'h021000, 32'h0000_00AB);
        read_expect(24'h021FFF, 32'h0000_00CD);
    endtask

    task automatic receive_status();
        for (int p = 0; p < 8; p++) begin
            rx_aligned[p] = p % 3 != 1;
            for (int l = 0; l < NLANE; l++) begin
                rx_delay_tap[7 * (NLANE * p + l) +: 7]   = 7'(13 * p + 29 * l + 3);
                rx_word_offset[4 * (NLANE * p + l) +: 4] = 4'(3 * p + l);
            end
        end
        idle(8);
        for (int p = 0; p < 8; p++) begin
            automatic logic [23:0] base = 24'h000180 + 24'(16 * p);
            automatic logic [31:0] taps = '0;
            automatic logic [31:0] offsets = '0;
            for (int l = 0; l < NLANE; l++) begin
                taps[8 * l +: 8]    = {1'b0, 7'(13 * p + 29 * l + 3)};
                offsets[8 * l +: 8] = {4'd0, 4'(3 * p + l)};
            end
            read_expect(base, {31'd0, rx_aligned[p]});
            read_expect(base + 24'd1, taps);
            read_expect(base + 24'd2, offsets);
        end
        expect_err(1'b0, 24'h000183, ERR_UNMAPPED);
        expect_err(1'b1, 24'h0001C0, ERR_UNMAPPED);

        // Receive holds refuse nothing. The receivers of a held side drop
        // their aligned flags and keep their taps and offsets.
        rxl_hold = 1'b1;
        rx_aligned[3:0] = 4'b0000;
        idle(4);
        read_expect(24'h000180, 32'd0);
        read_expect(24'h000181, taps_word(0));
        read_expect(24'h0001B2, offsets_word(3));
        read_expect(24'h0001C0, {31'd0, rx_aligned[4]});
        rxr_hold = 1'b1;
        rx_aligned[7:4] = 4'b0000;
        idle(4);
        read_expect(24'h0001D0, 32'd0);
        read_expect(24'h0001F1, taps_word(7));
        @(negedge eth_clk);
        rxl_hold = 1'b0;
        read_expect(24'h000191, taps_word(1));
        @(negedge eth_clk);
        rxr_hold = 1'b0;
        read_expect(24'h0001E2, offsets_word(6));
        for (int p = 0; p < 8; p++)
            rx_aligned[p] = p % 3 != 1;
        idle(10);
        read_expect(24'h000190, {31'd0, rx_aligned[1]});
        read_expect(24'h0001C0, {31'd0, rx_aligned[4]});
    endtask

    // Alignment words across core holds: code 4 while the core is held and
    // in the first cycles after, code 7 from then until the datapath runs,
    // then the words. A hold that meets a read in flight ends it with code 5.
    task automatic align_core_holds();
        int      outcome;
        int      last_outcome;
        int      held_answers;
        int      met;
        int      answered;
        bit      live_at_request;
        string   codes;

        core_hold = 1'b1;
        idle(4);
        expect_err(1'b0, 24'h000180, ERR_DOWN);
        check(last_cycles < 8, $sformatf("refusal of the alignment words in a core hold after %0d cycles",
                                         last_cycles));
        expect_err(1'b0, 24'h0001F1, ERR_DOWN);

        // The first read 0 to 15 cycles after the release, then reads until
        // the words answer. The bridge sees the core up at the latest four
        // core and three eth_clk cycles after the release, so a read from
        // 60 ns on is no longer refused with code 4.
        held_answers = 0;
        for (int round = 0; round < 16; round++) begin
            realtime released;
            core_hold = 1'b1;
            idle(20 + 7 * round);
            @(negedge eth_clk);
            core_hold = 1'b0;
            released = $realtime;
            idle(round);
            codes        = "";
            last_outcome = 0;
            for (int i = 0; i < 40; i++) begin
                realtime asked;
                asked           = $realtime;
                live_at_request = datapath_live;
                access(1'b0, 24'h000180, '0);
                outcome = !last_err ? 2 : last_rdata == ERR_DOWN ? 0 : last_rdata == ERR_HELD ? 1 : 3;
                codes = {codes, !last_err ? " ok" : $sformatf(" %0d", last_rdata)};
                if (round == 0 && i == 0)
                    check(outcome == 0, $sformatf("alignment read in the first cycle after a core hold: code %0d",
                                                  last_rdata));
                check(outcome != 3 && outcome >= last_outcome,
                      $sformatf("alignment reads after core hold %0d out of order:%0s", round, codes));
                check(outcome != 0 || asked - released < 60000.0,
                      $sformatf("alignment read %0.0f ns after core hold %0d refused with code 4",
                                (asked - released) / 1000.0, round));
                check(outcome == 2 || !live_at_request,
                      $sformatf("alignment read after core hold %0d refused in a running datapath, code %0d",
                                round, last_rdata));
                check(outcome != 2 || datapath_live,
                      $sformatf("alignment read after core hold %0d answered before the datapath runs", round));
                check(outcome != 2 || last_rdata == {31'd0, rx_aligned[0]},
                      $sformatf("alignment flag after core hold %0d: 0x%08h", round, last_rdata));
                if (outcome == 1)
                    held_answers++;
                last_outcome = outcome;
                if (outcome == 2)
                    break;
            end
            $display("alignment reads %0d cycles after core hold %0d:%0s", round, round, codes);
            check(last_outcome == 2, $sformatf("alignment words answered after core hold %0d:%0s", round, codes));
        end
        check(held_answers > 0, "alignment reads refused with code 7 after a core hold");

        // Hold raised 0 to 15 cycles after the bridge has taken the read
        met      = 0;
        answered = 0;
        codes    = "";
        for (int delay = 0; delay < 16; delay++) begin
            wait_live();
            fork
                access(1'b0, 24'h0001C0, '0);
                begin
                    @(posedge eth_clk iff core_req.req);
                    repeat (delay) @(posedge eth_clk);
                    core_hold = 1'b1;
                end
            join
            codes = {codes, !last_err ? " ok" : $sformatf(" %0d", last_rdata)};
            if (delay == 0)
                check(last_err && last_rdata == ERR_MET,
                      $sformatf("alignment read met by a core hold: %0s code %0d", last_err ? "err" : "ok", last_rdata));
            check(last_err ? last_rdata == ERR_MET : last_rdata == {31'd0, rx_aligned[4]},
                  $sformatf("alignment read with a core hold %0d cycles after it: %0s 0x%08h", delay,
                            last_err ? "err" : "ok", last_rdata));
            if (last_err)
                met++;
            else
                answered++;
            idle(10);
            core_hold = 1'b0;
        end
        $display("alignment reads with a core hold 0 to 15 cycles after the bridge took them:%0s", codes);
        check(met > 0 && answered > 0, "core holds met alignment reads in flight and after their answer");
        wait_live();
    endtask

    task automatic transmit_status();
        tx_status = 5'b0_1011;
        idle(4);
        read_expect(24'h000360, 32'h0000_000B);
        read_expect(24'h000361, 32'd0);
        for (int i = 0; i < 3; i++) begin
            @(posedge tx_clk);
            tx_status[4] <= 1'b1;
            repeat (3) @(posedge tx_clk);
            tx_status[4] <= 1'b0;
            repeat (5) @(posedge tx_clk);
        end
        read_expect(24'h000361, 32'd3);
        expect_err(1'b0, 24'h000362, ERR_UNMAPPED);
        expect_err(1'b1, 24'h000360, ERR_UNMAPPED);
        tx_hold = 1'b1;
        idle(4);
        expect_err(1'b0, 24'h000360, ERR_DOWN);
        tx_hold = 1'b0;
        idle(10);
        read_expect(24'h000361, 32'd0);
    endtask

    task automatic time_out();
        int late_before;

        // Late answer: the time-out answers, the target is stale until its
        // late done, which is dropped
        late_before = readout_target.late_sent;
        expect_err(1'b0, 24'h00031F, ERR_TIMEOUT);
        check(last_cycles >= 1024 && last_cycles < 1032, $sformatf("time-out after %0d cycles", last_cycles));
        expect_err(1'b0, 24'h000300, ERR_STALE);
        read_expect(24'h000320, 32'h3200_0000);
        while (readout_rsp.done == 1'b0)
            @(posedge eth_clk);
        idle(2);
        check(readout_target.late_sent == late_before + 1, "late answer sent");
        read_expect(24'h000302, 32'h3000_0002);

        // No answer at all: stale until STALE_LIMIT cycles have passed
        expect_err(1'b0, 24'h00031E, ERR_TIMEOUT);
        expect_err(1'b1, 24'h000301, ERR_STALE);
        idle(STALE_LIMIT + 8);
        read_expect(24'h000301, 32'hCAFE_0301);
    endtask

    // A request in flight when the far domain is reset ends with one
    // answer and never reaches the target in reset
    task automatic far_reset_in_flight();
        int seen_before;
        seen_before = monitor_seen;
        fork
            access(1'b0, MONITOR_SLOW, '0);
            begin
                idle(100);
                core_hold = 1'b1;
            end
        join
        check(last_err && last_rdata == ERR_MET,
              $sformatf("request met by a core reset: %0s code %0d", last_err ? "err" : "ok", last_rdata));
        check(monitor_seen == seen_before + 1, "slow request reached the monitor once");
        idle(60);
        expect_err(1'b0, 24'h000100, ERR_DOWN);
        expect_err(1'b1, 24'h010000, ERR_DOWN);
        core_hold = 1'b0;
    endtask

    // Table traffic with core resets across it, and accesses in the first
    // cycle after the hold ends and after the datapath starts
    task automatic core_resets_in_traffic();
        int ok_writes, err_writes, hold_accesses;
        ok_writes     = 0;
        err_writes    = 0;
        hold_accesses = 0;
        for (int round = 0; round < 6; round++) begin
            fork
                begin
                    for (int i = 0; i < 40; i++) begin
                        automatic logic [9:0] entry = 10'(200 + 40 * round + i);
                        table_write(1, entry, ENTRY_W'($urandom));
                        if (last_err)
                            err_writes++;
                        else
                            ok_writes++;
                        table_read(1, entry);
                        access(1'b0, 24'h000140, '0);
                        check(last_err || last_rdata == 32'hA500_0140, "monitor data in traffic");
                    end
                end
                begin
                    idle(200 + 97 * round);
                    core_hold = 1'b1;
                    idle(30 + 11 * round);
                    core_hold = 1'b0;
                end
            join

            // First cycle after the hold ends: the bridge still sees the
            // domain down and refuses
            core_hold = 1'b1;
            idle(20 + round);
            @(negedge eth_clk);
            core_hold = 1'b0;
            table_write(1, 10'(round), ENTRY_W'(32'h0ABC_0000 + round));
            check(last_err && last_rdata == ERR_DOWN,
                  $sformatf("write in the first cycle after the hold: %0s code %0d", last_err ? "err" : "ok", last_rdata));
            table_read(1, 10'(round));
            check(!last_err || last_rdata == ERR_DOWN || last_rdata == ERR_HELD,
                  $sformatf("read after the hold: code %0d", last_rdata));
            hold_accesses += 2;

            // First cycle after the datapath starts
            while (!datapath_live)
                @(posedge eth_clk);
            table_write(1, 10'(100 + round), ENTRY_W'(32'h0DEF_0000 + round));
            check(!last_err, $sformatf("write in the first cycle of the running datapath, code %0d", last_rdata));
            table_read(1, 10'(100 + round));
            table_read(1, 10'(round));
        end
        $display("core resets: %0d writes acknowledged, %0d refused, %0d accesses at hold release",
                 ok_writes, err_writes, hold_accesses);
        check(err_writes > 0 && ok_writes > 0, "traffic saw both outcomes");
    endtask

    // An Ethernet reset drops the open request, and the late answer of the
    // bridge never answers a later one
    task automatic eth_reset_in_flight();
        fork
            begin
                abandon = 1'b0;
                access(1'b0, MONITOR_SLOW, '0);
            end
            begin
                idle(50);
                eth_hold = 1'b1;
                abandon  = 1'b1;
                idle(10);
                eth_hold = 1'b0;
            end
        join
        abandon = 1'b0;
        while (eth_rst)
            @(posedge eth_clk);
        idle(2);
        expect_err(1'b0, 24'h000104, ERR_STALE);
        idle(400);
        read_expect(24'h000104, 32'hA500_0104);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        #200000;
        eth_hold = 1'b0;
        #50000;
        tx_hold = 1'b0;
        #50000;
        core_hold = 1'b0;
        #50000;
        rxl_hold = 1'b0;
        rxr_hold = 1'b0;
        while (eth_rst)
            @(posedge eth_clk);
        idle(20);

        // Accesses to a held core are refused before the core runs
        wait_live();
        lookups_on = 1'b1;

        configuration_block();
        control_commands();
        other_targets();
        monitor_and_tables();
        receive_status();
        align_core_holds();
        transmit_status();
        time_out();
        far_reset_in_flight();
        wait_live();
        core_resets_in_traffic();
        eth_reset_in_flight();

        idle(100);
        check(extra_done == 0, $sformatf("%0d answers without a request", extra_done));
        check(outstanding == 0, "no request left open");
        check(monitor_in_reset == 0, $sformatf("%0d monitor requests during a core reset", monitor_in_reset));
        check(align_held == 0 && align_seen > 0,
              $sformatf("%0d of %0d alignment requests while the core or its datapath was held", align_held,
                        align_seen));
        check(lookups_checked > 1000, $sformatf("%0d lookups checked", lookups_checked));
        $display("requests %0d, answers %0d, lookups checked %0d", requests, answers, lookups_checked);
        $display("tb_bus: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200ms;
        $display("FAIL simulation time limit");
        $display("tb_bus: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

// ----------------------------------------------------------------------------
// Register file target in the Ethernet domain
// ----------------------------------------------------------------------------
module tb_bus_target
    import mmtp_pkg::*;
#(
    parameter int          DELAY = 2,
    parameter logic [31:0] FILL  = '0,
    parameter bit          LATE  = 1'b0
) (
    input  wire      clk,
    input  bus_req_t req,
    output bus_rsp_t rsp
);

    localparam int LATE_CYCLES = 1100;

    logic [31:0] mem [32];
    int          late_sent = 0;

    initial begin
        for (int i = 0; i < 32; i++)
            mem[i] = FILL + 32'(i);
        rsp = '0;
        forever begin
            @(posedge clk);
            if (req.req && !(LATE && req.addr[4:0] == 5'h1E)) begin
                automatic bus_req_t taken = req;
                automatic int delay = LATE && taken.addr[4:0] == 5'h1F ? LATE_CYCLES : DELAY;
                if (delay == LATE_CYCLES)
                    late_sent++;
                repeat (delay - 1) @(posedge clk);
                rsp <= '{done: 1'b1, err: 1'b0, rdata: mem[taken.addr[4:0]]};
                if (taken.write)
                    mem[taken.addr[4:0]] = taken.wdata;
                @(posedge clk);
                rsp <= '0;
            end
        end
    end

endmodule

`default_nettype wire
