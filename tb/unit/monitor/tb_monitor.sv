// ----------------------------------------------------------------------------
// tb_monitor.sv  Monitor unit test against counts of the stimulus
// ----------------------------------------------------------------------------

`default_nettype none

module tb_monitor;
    import mmtp_pkg::*;

    // Plus arguments: +seed=N, +crossings=N, +saturate=0 to skip the
    // full-scale run, +bad=1 to add one hit that the model does not see
    int unsigned seed;
    int          crossings;
    int          saturate;
    int          bad;

    localparam int FULL = 262143;

    // ------------------------------------------------------------------------
    // Clock, reset and ports
    // ------------------------------------------------------------------------
    logic clk = 1'b0;
    logic rst = 1'b1;

    always #4.1667 clk = !clk;

    logic                             snapshot_toggle = 1'b0;
    logic                             clear_toggle    = 1'b0;
    logic                             tap_frame_stb   = 1'b0;
    logic [11:0]                      tap_frame_bc    = '0;
    logic [NPLANE-1:0]                tap_frame_ok    = '0;
    logic [NPLANE*FRAME_W-1:0]        tap_frames      = '0;
    logic                             tap_word_stb    = 1'b0;
    logic [111:0]                     tap_words       = '0;
    logic [NPLANE*32-1:0]             mon_good        = '0;
    logic [NPLANE*32-1:0]             mon_bad         = '0;
    logic [NPLANE*32-1:0]             mon_tags        = '0;
    logic [NPLANE*32-1:0]             mon_realigns    = '0;
    logic [NPLANE*32-1:0]             mon_parity      = '0;
    logic [NPLANE*32-1:0]             mon_range       = '0;
    logic [NPLANE-1:0]                mon_masked      = '1;
    logic [NPLANE-1:0]                mon_aligned     = '0;
    logic [NQUARTER*8-1:0]            mon_overflow    = '0;
    logic [1:0]                       mon_fit_phase   = '0;
    logic [NQUARTER*$bits(fit_t)-1:0] mon_fits        = '0;
    logic [NQUARTER-1:0]              mon_fit_cut     = '0;
    logic [3:0]                       loss_gray       = '0;
    bus_req_t                         bus_req         = '0;
    bus_rsp_t                         bus_rsp;

    mmtp_monitor dut (
        .clk             (clk),
        .rst             (rst),
        .snapshot_toggle (snapshot_toggle),
        .clear_toggle    (clear_toggle),
        .tap_frame_stb   (tap_frame_stb),
        .tap_frame_bc    (tap_frame_bc),
        .tap_frame_ok    (tap_frame_ok),
        .tap_frames      (tap_frames),
        .tap_word_stb    (tap_word_stb),
        .tap_words       (tap_words),
        .mon_good        (mon_good),
        .mon_bad         (mon_bad),
        .mon_tags        (mon_tags),
        .mon_realigns    (mon_realigns),
        .mon_parity      (mon_parity),
        .mon_range       (mon_range),
        .mon_masked      (mon_masked),
        .mon_aligned     (mon_aligned),
        .mon_overflow    (mon_overflow),
        .mon_fit_phase   (mon_fit_phase),
        .mon_fits        (mon_fits),
        .mon_fit_cut     (mon_fit_cut),
        .loss_gray       (loss_gray),
        .bus_req         (bus_req),
        .bus_rsp         (bus_rsp)
    );

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    int passed = 0;
    int failed = 0;

    task automatic check(input string what, input longint got, input longint want);
        if (got == want) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 40)
                $display("FAIL %s: read %0d, expected %0d", what, got, want);
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // Modes: quiet sends empty crossings, traffic sends random frames and
    // events, saturate sends fixed strips and one delta-theta bin
    typedef enum int { M_QUIET, M_TRAFFIC, M_SATURATE } mode_t;

    mode_t       mode = M_QUIET;
    int          phase = 0;
    logic [9:0]  last_strip = '0;
    logic [9:0]  hot_strip  = 10'h155;
    logic        extra_hit  = 1'b0;
    logic        extra_now  = 1'b0;

    function automatic logic [10:0] hit_field(input logic [9:0] strip, input logic good_parity);
        logic [10:0] field;
        field    = {strip, 1'b0};
        field[0] = ^field[6:1] ^ !good_parity;
        return field;
    endfunction

    function automatic logic [FRAME_W-1:0] random_frame(input bit quiet);
        logic [FRAME_W-1:0] frame;
        int                 count;
        logic [9:0]         strip [NSLOT];
        frame = '0;
        count = quiet ? 0 : $urandom_range(0, 4);
        for (int i = 0; i < NSLOT; i++) begin
            case ($urandom_range(0, 9))
                0, 1:    strip[i] = i > 0 ? strip[i - 1] : last_strip;
                2:       strip[i] = hot_strip;
                default: strip[i] = 10'($urandom_range(0, 1023));
            endcase
        end
        frame[55:53] = 3'(count);
        frame[52]    = !quiet && $urandom_range(0, 9) == 0;
        frame[51]    = !quiet && $urandom_range(0, 9) == 0;
        frame[50:44] = 7'($urandom);
        for (int i = 0; i < count; i++)
            frame[43 - 11 * i -: 11] = hit_field(strip[i], $urandom_range(0, 19) != 0);
        if (count > 0)
            last_strip = strip[count - 1];
        return frame;
    endfunction

    always @(posedge clk) begin
        phase = phase == 2 ? 0 : phase + 1;

        tap_frame_stb <= phase == 0;
        tap_word_stb  <= phase == 1;
        mon_fit_phase <= 2'(phase == 0 ? 2 : phase - 1);

        if (phase == 0) begin
            for (int p = 0; p < NPLANE; p++) begin
                logic [FRAME_W-1:0] frame;
                logic               ok;
                if (mode == M_SATURATE) begin
                    // Plane 1 hits one strip in slots 0 to 2, plane 2 four
                    // strips, one per port
                    frame = '0;
                    frame[55:53] = p == 0 ? 3'd3 : 3'd4;
                    for (int i = 0; i < NSLOT; i++)
                        frame[43 - 11 * i -: 11] = hit_field(p == 0 ? hot_strip : hot_strip + 10'(i + 1), 1'b1);
                    ok = p < 2;
                end else begin
                    frame = random_frame(mode == M_QUIET);
                    ok    = mode == M_TRAFFIC && $urandom_range(0, 9) != 0;
                end
                if (extra_hit && p == 3) begin
                    frame[55:53] = 3'd1;
                    frame[43:33] = hit_field(10'd77, 1'b1);
                    ok = 1'b1;
                end
                tap_frames[FRAME_W * p +: FRAME_W] <= frame;
                tap_frame_ok[p] <= ok;
            end
            tap_frame_bc <= tap_frame_bc + 12'd1;
            extra_now    <= extra_hit;
        end else begin
            tap_frame_ok <= '0;
            tap_frames   <= {NPLANE * FRAME_W{1'b1}};
        end

        if (phase == 1) begin
            for (int c = 0; c < 2; c++) begin
                logic [55:0] word;
                word       = {$urandom, $urandom};
                word[55]   = mode == M_SATURATE || (mode == M_TRAFFIC && $urandom_range(0, 1) == 1);
                if (mode == M_SATURATE)
                    word[23:16] = 8'h85;
                else if ($urandom_range(0, 3) == 0)
                    word[23:16] = 8'h00;
                tap_words[56 * c +: 56] <= word;
            end
        end

        // Road overflow holds the count of one crossing from fit phase 0
        if (phase == 1) begin
            for (int q = 0; q < NQUARTER; q++)
                mon_overflow[8 * q +: 8] <= mode == M_TRAFFIC && $urandom_range(0, 2) == 0
                                            ? 8'($urandom_range(0, 125)) : 8'd0;
        end

        for (int q = 0; q < NQUARTER; q++) begin
            fit_t fit;
            fit       = fit_t'($bits(fit_t)'({$urandom, $urandom}));
            fit.valid = mode == M_TRAFFIC && $urandom_range(0, 3) == 0;
            mon_fits[$bits(fit_t) * q +: $bits(fit_t)] <= fit;
            mon_fit_cut[q] <= mode == M_TRAFFIC && $urandom_range(0, 4) == 0;
        end

        if (mode == M_TRAFFIC) begin
            for (int p = 0; p < NPLANE; p++) begin
                if (phase == 0) begin
                    mon_good[32 * p +: 32]  <= mon_good[32 * p +: 32] + 32'($urandom_range(0, 1));
                    mon_bad[32 * p +: 32]   <= mon_bad[32 * p +: 32] + 32'($urandom_range(0, 3) == 0);
                    mon_tags[32 * p +: 32]  <= mon_tags[32 * p +: 32] + 32'($urandom_range(0, 7) == 0);
                end
                mon_parity[32 * p +: 32] <= mon_parity[32 * p +: 32] + 32'($urandom_range(0, 3) == 0 ? $urandom_range(0, 2) : 0);
                mon_range[32 * p +: 32]  <= mon_range[32 * p +: 32] + 32'($urandom_range(0, 3) == 0 ? $urandom_range(0, 2) : 0);
                if ($urandom_range(0, 199) == 0)
                    mon_realigns[32 * p +: 32] <= mon_realigns[32 * p +: 32] + 32'd1;
                if ($urandom_range(0, 99) == 0)
                    mon_masked[p] <= !mon_masked[p];
                if ($urandom_range(0, 99) == 0)
                    mon_aligned[p] <= !mon_aligned[p];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------
    // Slot numbers follow the counter block. Totals are kept per clock edge,
    // and a snapshot or clear takes them at the latency of each source.
    localparam int NSLOTS = 128;

    typedef int unsigned totals_t [NSLOTS];

    totals_t     total;
    totals_t     hist1;
    totals_t     hist2;
    totals_t     base;
    totals_t     shot;
    int unsigned losses = 0;
    int unsigned losses_made = 0;
    int unsigned losses_base = 0;
    int unsigned losses_shot = 0;

    int unsigned strip_a [NPLANE][1024];
    int unsigned strip_b [NPLANE][1024];
    int unsigned dt_bins [256];
    logic [8:0]  flags = '0;

    logic [NPLANE-1:0] masked_last = '1;
    logic              frame_seen  = 1'b0;
    logic              word_seen   = 1'b0;
    logic [9:0]        seen_strip [NPLANE][NSLOT];
    logic [3:0]        seen_valid [NPLANE];
    logic [7:0]        seen_dt    [2];
    logic [1:0]        seen_word;

    function automatic int latency(input int slot);
        int k;
        k = slot % 16;
        if (slot < 128 && k >= 0 && k <= 5)
            return 1;
        if (k == 8)
            return 1;
        return 2;
    endfunction

    function automatic bit unit_slot(input int slot);
        return slot % 16 <= 5;
    endfunction

    function automatic int unsigned add_one(input int unsigned bin);
        return bin == FULL ? bin : bin + 1;
    endfunction

    initial begin
        for (int i = 0; i < NSLOTS; i++) begin
            total[i] = 0;
            hist1[i] = 0;
            hist2[i] = 0;
            base[i]  = 0;
            shot[i]  = 0;
        end
    end

    always @(posedge clk) begin
        // Histograms take the hits of the previous edge, while counting
        if (frame_seen && dut.counting) begin
            for (int p = 0; p < NPLANE; p++)
                for (int i = 0; i < NSLOT; i++)
                    if (seen_valid[p][i]) begin
                        if (i < 2) begin
                            flags[p] |= strip_a[p][seen_strip[p][i]] == FULL;
                            strip_a[p][seen_strip[p][i]] = add_one(strip_a[p][seen_strip[p][i]]);
                        end else begin
                            flags[p] |= strip_b[p][seen_strip[p][i]] == FULL;
                            strip_b[p][seen_strip[p][i]] = add_one(strip_b[p][seen_strip[p][i]]);
                        end
                    end
        end
        if (word_seen && dut.counting) begin
            for (int c = 0; c < 2; c++)
                if (seen_word[c]) begin
                    flags[8] |= dt_bins[{!seen_dt[c][7], seen_dt[c][6:0]}] == FULL;
                    dt_bins[{!seen_dt[c][7], seen_dt[c][6:0]}] = add_one(dt_bins[{!seen_dt[c][7], seen_dt[c][6:0]}]);
                end
        end

        frame_seen = 1'b0;
        word_seen  = 1'b0;

        if (!rst) begin
            // Events sampled at this edge
            if (tap_frame_stb) begin
                frame_seen = 1'b1;
                for (int p = 0; p < NPLANE; p++) begin
                    logic [FRAME_W-1:0] frame;
                    logic               ok;
                    frame = tap_frames[FRAME_W * p +: FRAME_W];
                    ok    = tap_frame_ok[p];
                    seen_valid[p] = '0;
                    if (ok) begin
                        total[16 * p + 6] += int'(frame[52]);
                        total[16 * p + 7] += int'(frame[51]);
                        for (int i = 0; i < NSLOT; i++) begin
                            logic [10:0] field;
                            field = frame[43 - 11 * i -: 11];
                            seen_strip[p][i] = field[10:1];
                            if (i < int'(frame[55:53]) && !(^field[6:0])) begin
                                seen_valid[p][i] = 1'b1;
                                total[16 * p + 9]++;
                            end
                        end
                        // The bad run adds one hit that the model does not know
                        if (bad != 0 && extra_now && p == 3) begin
                            seen_valid[p][0] = 1'b0;
                            total[16 * p + 9]--;
                        end
                    end
                end
            end
            if (tap_word_stb) begin
                word_seen = 1'b1;
                for (int c = 0; c < 2; c++) begin
                    seen_word[c] = tap_words[56 * c + 55];
                    seen_dt[c]   = tap_words[56 * c + 16 +: 8];
                    total[76] += int'(tap_words[56 * c + 55]);
                end
            end
            for (int q = 0; q < NQUARTER; q++) begin
                if (mon_fit_phase == 2'd0)
                    total[16 * q + 12] += mon_overflow[8 * q +: 8];
                total[16 * q + 13] += int'(mon_fits[$bits(fit_t) * q + $bits(fit_t) - 1]);
                total[16 * q + 14] += int'(mon_fit_cut[q]);
            end
            for (int p = 0; p < NPLANE; p++) begin
                total[16 * p + 0] = mon_good[32 * p +: 32];
                total[16 * p + 1] = mon_bad[32 * p +: 32];
                total[16 * p + 2] = mon_tags[32 * p +: 32];
                total[16 * p + 3] = mon_realigns[32 * p +: 32];
                total[16 * p + 4] = mon_parity[32 * p +: 32];
                total[16 * p + 5] = mon_range[32 * p +: 32];
                total[16 * p + 8] += int'(mon_masked[p] && !masked_last[p]);
            end
            masked_last = mon_masked;
        end else begin
            masked_last = '1;
            for (int i = 0; i < NSLOTS; i++) begin
                total[i] = 0;
                base[i]  = 0;
                shot[i]  = 0;
            end
        end

        // Clock losses count also during a core reset, and no reset clears them
        if (dut.capture_clear) begin
            losses_base = losses;
            losses_shot = 0;
        end else if (dut.capture) begin
            losses_shot = losses - losses_base;
        end
        losses = losses_made;

        // Copy at the instant of the counter block
        if (dut.counters.start_pass && !dut.counters.from_reset) begin
            for (int i = 0; i < NSLOTS; i++) begin
                int unsigned value;
                value = latency(i) == 1 ? hist1[i] : hist2[i];
                if (dut.counters.want_clear)
                    base[i] = value;
                else
                    shot[i] = value - base[i];
            end
        end

        hist2 = hist1;
        hist1 = total;

        // Histogram clear, after the hits of this edge
        if (rst || dut.hist_clear_req || dut.capture_clear) begin
            for (int p = 0; p < NPLANE; p++)
                for (int b = 0; b < 1024; b++) begin
                    strip_a[p][b] = 0;
                    strip_b[p][b] = 0;
                end
            for (int b = 0; b < 256; b++)
                dt_bins[b] = 0;
            flags = '0;
        end
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    int worst_latency = 0;

    task automatic bus_access(input logic write, input logic [23:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic err);
        int cycles;
        @(negedge clk);
        bus_req = '{req: 1'b1, write: write, addr: addr, wdata: wdata};
        @(negedge clk);
        bus_req = '0;
        cycles = 1;
        while (!bus_rsp.done) begin
            @(negedge clk);
            cycles++;
            if (cycles > 64) begin
                check($sformatf("response to 0x%06h within 64 cycles", addr), cycles, 64);
                rdata = 'x;
                err   = 1'b1;
                return;
            end
        end
        if (cycles > worst_latency)
            worst_latency = cycles;
        rdata = bus_rsp.rdata;
        err   = bus_rsp.err;
    endtask

    task automatic read_word(input logic [23:0] addr, output logic [31:0] data);
        logic err;
        bus_access(1'b0, addr, '0, data, err);
        check($sformatf("no error at 0x%06h", addr), err, 0);
    endtask

    task automatic write_word(input logic [23:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        logic        err;
        bus_access(1'b1, addr, data, unused, err);
        check($sformatf("no error writing 0x%06h", addr), err, 0);
    endtask

    // One loss counted by the clock monitor, Gray coded
    task automatic lose_clock();
        @(negedge clk);
        losses_made++;
        loss_gray = 4'(losses_made ^ (losses_made >> 1));
    endtask

    task automatic wait_crossings(input int n);
        repeat (3 * n) @(posedge clk);
    endtask

    // Modes change between edges, so a mode lasts exactly its crossings
    task automatic set_mode(input mode_t next);
        @(negedge clk);
        mode = next;
    endtask

    // The counter block runs a pass of 512 cycles, so a command is done
    // within two passes
    task automatic snapshot();
        logic [31:0] status;
        logic [31:0] previous;
        read_word(24'h000244, previous);
        @(negedge clk);
        snapshot_toggle = !snapshot_toggle;
        for (int i = 0; i < 200; i++) begin
            wait_crossings(10);
            read_word(24'h000244, status);
            if (status[15:8] != previous[15:8] && status[1:0] == 2'b00)
                return;
        end
        check("snapshot completes", 0, 1);
    endtask

    task automatic clear();
        logic [31:0] status;
        logic [31:0] previous;
        read_word(24'h000244, previous);
        @(negedge clk);
        clear_toggle = !clear_toggle;
        for (int i = 0; i < 200; i++) begin
            wait_crossings(10);
            read_word(24'h000244, status);
            if (status[23:16] != previous[23:16] && status[1:0] == 2'b00)
                return;
        end
        check("clear completes", 0, 1);
    endtask

    task automatic wait_hist_clear();
        logic [31:0] control;
        for (int i = 0; i < 400; i++) begin
            read_word(24'h000243, control);
            if (!control[2])
                return;
            wait_crossings(10);
        end
        check("histogram clear completes", 0, 1);
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    task automatic check_counters(input string when);
        logic [31:0] data;
        for (int p = 0; p < NPLANE; p++)
            for (int k = 0; k <= 9; k++) begin
                read_word(24'h000100 + 24'(16 * p + k), data);
                check($sformatf("%s plane %0d word %0d", when, p + 1, k), data, shot[16 * p + k]);
            end
        for (int q = 0; q < NQUARTER; q++)
            for (int k = 0; k < 3; k++) begin
                read_word(24'h000200 + 24'(16 * q + k), data);
                check($sformatf("%s quarter %0d word %0d", when, q, k), data, shot[16 * q + 12 + k]);
            end
        read_word(24'h000240, data);
        check($sformatf("%s candidates", when), data, shot[76]);
        read_word(24'h000241, data);
        check($sformatf("%s clock losses", when), data, losses_shot);
    endtask

    task automatic check_status();
        logic [31:0] data;
        for (int p = 0; p < NPLANE; p++) begin
            read_word(24'h000100 + 24'(16 * p + 10), data);
            check($sformatf("plane %0d status", p + 1), data, {30'd0, mon_aligned[p], mon_masked[p]});
        end
    endtask

    task automatic check_bins(input string when);
        logic [31:0] data;
        logic [31:0] want;
        for (int p = 0; p < NPLANE; p++)
            for (int b = 0; b < 1024; b++) begin
                read_word(24'h030000 + 24'(1024 * p + b), data);
                want = strip_a[p][b] + strip_b[p][b];
                if (strip_a[p][b] == FULL || strip_b[p][b] == FULL)
                    want[31] = 1'b1;
                check($sformatf("%s plane %0d strip %0d", when, p + 1, b), data, want);
            end
        for (int b = 0; b < 256; b++) begin
            read_word(24'h032000 + 24'(b), data);
            want = dt_bins[b];
            if (dt_bins[b] == FULL)
                want[31] = 1'b1;
            check($sformatf("%s delta-theta bin %0d", when, b), data, want);
        end
        read_word(24'h000242, data);
        check($sformatf("%s overflow flags", when), data, {23'd0, flags});
    endtask

    task automatic check_unmapped();
        logic [23:0] addrs [8] = '{24'h00010B, 24'h00017F, 24'h000203, 24'h00023F,
                                   24'h000245, 24'h00025F, 24'h000300, 24'h032100};
        logic [31:0] data;
        logic        err;
        foreach (addrs[i]) begin
            bus_access(1'b0, addrs[i], '0, data, err);
            check($sformatf("error at unmapped 0x%06h", addrs[i]), err, 1);
        end
    endtask

    // Reads while a pass or a histogram clear runs, and write responses
    task automatic check_during_passes();
        logic [31:0] data;
        logic [31:0] status;
        logic        err;
        int unsigned shown;

        shown = shot[0];
        @(negedge clk);
        snapshot_toggle = !snapshot_toggle;
        repeat (12) @(posedge clk);
        read_word(24'h000244, status);
        check("snapshot busy in its pass", status[1:0], 2'b01);
        read_word(24'h000100, data);
        check("previous copy during a snapshot pass", data, shown);
        wait_crossings(400);

        @(negedge clk);
        clear_toggle = !clear_toggle;
        repeat (12) @(posedge clk);
        read_word(24'h000244, status);
        check("clear busy in its pass", status[1:0], 2'b10);
        read_word(24'h000100, data);
        check("zero during a clear pass", data, 0);
        read_word(24'h000243, data);
        check("histogram clear with the clear command", data[2], 1);
        read_word(24'h030000 + 24'(hot_strip), data);
        check("bin zero while clearing", data, 0);
        wait_hist_clear();
        wait_crossings(400);

        bus_access(1'b1, 24'h000100, 32'hFFFF_FFFF, data, err);
        check("write to a counter acknowledged", err, 0);
        bus_access(1'b1, 24'h030000, 32'hFFFF_FFFF, data, err);
        check("write to a bin acknowledged", err, 0);
        bus_access(1'b1, 24'h000245, 32'h0, data, err);
        check("write to an unmapped word refused", err, 1);
        read_word(24'h000243, data);
        check("control after writes elsewhere", data, 1);
    endtask

    task automatic check_bin(input string what, input int plane, input int strip, input int a, input int b);
        logic [31:0] data;
        logic [31:0] want;
        read_word(24'h030000 + 24'(1024 * (plane - 1) + strip), data);
        want = a + b;
        want[31] = a == FULL || b == FULL;
        check(what, data, want);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        logic [31:0] data;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("crossings=%d", crossings))
            crossings = 3000;
        if (!$value$plusargs("saturate=%d", saturate))
            saturate = 1;
        if (!$value$plusargs("bad=%d", bad))
            bad = 0;
        void'($urandom(seed));

        for (int p = 0; p < NPLANE; p++)
            for (int b = 0; b < 1024; b++) begin
                strip_a[p][b] = 0;
                strip_b[p][b] = 0;
            end
        for (int b = 0; b < 256; b++)
            dt_bins[b] = 0;

        repeat (20) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        repeat (700) @(posedge clk);
        wait_hist_clear();

        // After reset
        check_unmapped();
        read_word(24'h000243, data);
        check("histogram enabled after reset", data, 1);
        snapshot();
        check_counters("reset");

        // Snapshot in traffic, then a quiet one
        set_mode(M_TRAFFIC);
        wait_crossings(crossings / 2);
        snapshot();
        check_counters("traffic");
        wait_crossings(crossings / 2);
        @(negedge clk);
        extra_hit = bad != 0;
        wait_crossings(1);
        @(negedge clk);
        extra_hit = 1'b0;
        set_mode(M_QUIET);
        wait_crossings(10);
        snapshot();
        check_counters("quiet");
        check_status();
        check_bins("quiet");

        // Clear in traffic, then count again
        set_mode(M_TRAFFIC);
        wait_crossings(crossings / 4);
        @(negedge clk);
        clear_toggle = !clear_toggle;
        wait_crossings(crossings / 4);
        set_mode(M_QUIET);
        wait_hist_clear();
        wait_crossings(10);
        snapshot();
        check_counters("cleared");
        check_bins("cleared");

        // Frozen histograms, and a histogram clear
        write_word(24'h000243, 32'h0);
        set_mode(M_TRAFFIC);
        wait_crossings(200);
        set_mode(M_QUIET);
        wait_crossings(10);
        check_bins("frozen");
        write_word(24'h000243, 32'h3);
        wait_hist_clear();
        check_bins("histogram clear");

        // Plane 1 and the delta-theta histogram reach full scale through
        // increments of 2, plane 2 through single hits on both ports
        if (saturate != 0) begin
            set_mode(M_SATURATE);
            wait_crossings(FULL / 2);
            set_mode(M_QUIET);
            wait_crossings(4);
            check_bin("plane 1 below full scale", 1, int'(hot_strip), FULL - 1, FULL / 2);
            read_word(24'h000242, data);
            check("no overflow flag below full scale", data, 0);

            set_mode(M_SATURATE);
            wait_crossings(1);
            set_mode(M_QUIET);
            wait_crossings(4);
            check_bin("plane 1 at full scale", 1, int'(hot_strip), FULL, FULL / 2 + 1);
            read_word(24'h000242, data);
            check("overflow flags of plane 1 and delta-theta", data, 32'h101);

            set_mode(M_SATURATE);
            wait_crossings(FULL - FULL / 2 - 2);
            set_mode(M_QUIET);
            wait_crossings(4);
            check_bin("plane 2 port A below full scale", 2, int'(hot_strip) + 1, FULL - 1, 0);
            check_bin("plane 2 port B below full scale", 2, int'(hot_strip) + 2, FULL - 1, 0);

            set_mode(M_SATURATE);
            wait_crossings(1);
            set_mode(M_QUIET);
            wait_crossings(4);
            check_bin("plane 2 port A at full scale", 2, int'(hot_strip) + 1, FULL, 0);
            check_bin("plane 2 port B at full scale", 2, int'(hot_strip) + 2, FULL, 0);
            check_bin("plane 2 second block at full scale", 2, int'(hot_strip) + 4, 0, FULL);
            read_word(24'h000242, data);
            check("no plane 2 flag at full scale", data, 32'h101);

            set_mode(M_SATURATE);
            wait_crossings(1);
            set_mode(M_QUIET);
            wait_crossings(4);
            read_word(24'h000242, data);
            check("plane 2 flag past full scale", data, 32'h103);

            set_mode(M_SATURATE);
            wait_crossings(1000);
            set_mode(M_QUIET);
            wait_crossings(4);
            check_bin("plane 1 past full scale", 1, int'(hot_strip), FULL, FULL);
            check_bins("saturated");
            snapshot();
            check_counters("saturated");
            clear();
            wait_hist_clear();
            check_bins("after clear");
            snapshot();
            check_counters("after clear");
        end

        check_during_passes();
        snapshot();
        check_counters("after the pass checks");
        check_bins("after the pass checks");

        // Clock loss, then a loss during a core reset, whose sources hold
        // their counters at zero
        lose_clock();
        wait_crossings(5);
        snapshot();
        check_counters("clock loss");

        set_mode(M_TRAFFIC);
        wait_crossings(300);
        set_mode(M_QUIET);
        wait_crossings(3);
        @(negedge clk);
        rst = 1'b1;
        mon_good     = '0;
        mon_bad      = '0;
        mon_tags     = '0;
        mon_realigns = '0;
        mon_parity   = '0;
        mon_range    = '0;
        mon_masked   = '1;
        wait_crossings(3);
        lose_clock();
        wait_crossings(7);
        @(negedge clk);
        rst = 1'b0;
        wait_crossings(305);
        wait_hist_clear();
        snapshot();
        check_counters("core reset");
        check_bins("core reset");

        // Loss after a clear
        clear();
        lose_clock();
        wait_crossings(5);
        snapshot();
        check_counters("clock loss after clear");

        $display("worst response %0d cycles", worst_latency);
        $display("monitor: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #50ms;
        $display("monitor: time-out");
        $display("monitor: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
