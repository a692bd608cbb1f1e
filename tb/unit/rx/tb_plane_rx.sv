// ----------------------------------------------------------------------------
// tb_plane_rx.sv  Plane receiver testbench with serial lanes
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

module tb_plane_rx;
    import mmtp_pkg::*;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam real REF_PS        = 25000.0;
    localparam real UI_PS         = REF_PS / 14.0;
    localparam real TICK_PS       = REF_PS / 3.0;
    localparam real T0            = 12500.0;
    localparam int  MAX_CROSSINGS = 1 << 17;
    localparam int  ORBIT_WAIT    = 1024;
    localparam int  READ_DELAY    = 4;
    localparam int  LATENCY       = 1;

    localparam logic [FRAME_W-1:0] TRAINING = {14'h3F80, 14'h3FC0, 14'h3FE0, 14'h3FF0};

    localparam int FAULT_NONE      = 0;
    localparam int FAULT_TAG       = 1;
    localparam int FAULT_NEXT      = 2;
    localparam int FAULT_MALFORMED = 3;
    localparam int FAULT_DROP      = 4;
    localparam int FAULT_RESET     = 5;
    localparam int FAULT_STALE     = 6;
    localparam int FAULT_TRAIN     = 7;
    localparam int FAULT_SHIFT     = 8;
    localparam int UNMASK_GOOD     = 64;
    localparam int REALIGN_ORBITS  = 72;

    int    orbit;
    int    bcr_base;
    real   arrival_ps;
    real   drift_ps;
    real   drift_period_ps;
    int    jitter_ps;
    real   skew_ps [NLANE];
    string scenario;
    int    expect_accept;
    int    break_check;
    int    seed;
    real   min_distance_ps;
    real   reset_after_ps;

    initial begin
        if (!$value$plusargs("orbit=%d", orbit))             orbit = 200;
        if (!$value$plusargs("arrival=%f", arrival_ps))      arrival_ps = 10000.0;
        if (!$value$plusargs("drift=%f", drift_ps))          drift_ps = 300.0;
        if (!$value$plusargs("drift_period=%f", drift_period_ps)) drift_period_ps = 20.0e9;
        if (!$value$plusargs("jitter=%d", jitter_ps))        jitter_ps = 250;
        if (!$value$plusargs("scenario=%s", scenario))       scenario = "full";
        if (!$value$plusargs("accept=%d", expect_accept))    expect_accept = 1;
        if (!$value$plusargs("break=%d", break_check))       break_check = 0;
        if (break_check != 0)                                expect_accept = !expect_accept;
        if (!$value$plusargs("seed=%d", seed))               seed = 1;
        if (!$value$plusargs("min_distance=%f", min_distance_ps)) min_distance_ps = 8000.0;
        if (!$value$plusargs("reset_after=%f", reset_after_ps)) reset_after_ps = 0.0;
        bcr_base   = 37;
        skew_ps[0] = 0.0;
        skew_ps[1] = 700.0;
        skew_ps[2] = 2100.0;
        if (!$value$plusargs("skew3=%f", skew_ps[3]))        skew_ps[3] = 5300.0;
        $display("tb_plane_rx: scenario %0s, arrival %0.2f ns, last lane %0.2f ns, drift %0.1f ns, jitter %0d ps, orbit %0d",
                 scenario, arrival_ps / 1000.0, (arrival_ps + skew_ps[3]) / 1000.0, drift_ps / 1000.0,
                 jitter_ps, orbit);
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
            $display("FAIL %0s at %0.3f us", what, $realtime / 1.0e6);
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks: 40 MHz reference, core and link PLLs, edge clock and divider
    // ------------------------------------------------------------------------
    logic ref_clk = 1'b0;

    initial begin
        #(T0 - 12500.0);
        forever #12500 ref_clk = ~ref_clk;
    end

    wire core_clk, core_lock;
    wire link_clk, link_lock;
    wire eclk, sclk;
    logic div_rst = 1'b1;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
        .SIM_LOCK_NS(2000)
    ) core_pll (
        .CLKI(ref_clk), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(core_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(7), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .SIM_LOCK_NS(2000)
    ) link_pll (
        .CLKI(ref_clk), .CLKFB(link_clk), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(link_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(link_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    ECLKSYNCB eclk_sync (.ECLKI(link_clk), .STOP(1'b0), .ECLKO(eclk));

    CLKDIVF #(.DIV("2.0")) sclk_div (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk));

    // ------------------------------------------------------------------------
    // Crossing numbers
    // ------------------------------------------------------------------------
    function automatic int bcnum(input int k);
        return ((k - bcr_base) % orbit + orbit) % orbit;
    endfunction

    function automatic int tick_at(input realtime t);
        return int'($floor((t - T0) / TICK_PS + 0.5));
    endfunction

    // Core stream: the read of crossing N is presented at phase 0 of
    // crossing N + READ_DELAY, as a delay line of the local counter does
    logic        core_rst = 1'b1;
    logic [1:0]  phase = 2'd0;
    logic [11:0] read_bc = '0;

    always @(posedge core_clk) begin
        int tick;
        tick = tick_at($realtime);
        phase   <= 2'(tick % 3);
        read_bc <= 12'(bcnum(tick / 3 - READ_DELAY));
    end

    // ------------------------------------------------------------------------
    // Concentrator: frames and serial lanes
    // ------------------------------------------------------------------------
    logic [FRAME_W-1:0] frames [MAX_CROSSINGS];
    bit                 made   [MAX_CROSSINGS];
    int                 fault  [MAX_CROSSINGS];
    int                 data_from = MAX_CROSSINGS;
    logic [NLANE-1:0]   lane_bits = '0;
    bit                 drive_on = 1'b0;

    function automatic logic [10:0] random_hit();
        logic [3:0] chip;
        logic [5:0] strip;
        chip  = 4'($urandom_range(0, 15));
        strip = 6'($urandom_range(0, 63));
        return {chip, strip, ^strip};
    endfunction

    function automatic logic [FRAME_W-1:0] make_frame(input int k);
        logic [FRAME_W-1:0] word;
        int count;
        if (k < data_from || bcnum(k) == 0 || fault[k] == FAULT_TRAIN)
            return TRAINING;
        count = $urandom_range(0, 4);
        word  = '0;
        word[55:53] = 3'(count);
        word[52]    = $urandom_range(0, 15) == 0;
        word[51]    = $urandom_range(0, 31) == 0;
        word[50:44] = 7'(bcnum(k));
        for (int i = 0; i < count; i++)
            word[43 - 11 * i -: 11] = random_hit();
        if (fault[k] == FAULT_TAG)
            word[50:44] = word[50:44] + 7'd4;
        if (fault[k] == FAULT_NEXT)
            word[50:44] = word[50:44] + 7'd1;
        if (fault[k] == FAULT_STALE)
            word[50:44] = word[50:44] - 7'd1;
        if (fault[k] == FAULT_SHIFT)
            word[50:44] = word[50:44] + 7'd37;
        if (fault[k] == FAULT_MALFORMED)
            word[55:53] = 3'd5;
        return word;
    endfunction

    function automatic logic frame_bit(input int k, input int l, input int i);
        if (!made[k]) begin
            frames[k] = make_frame(k);
            made[k]   = 1'b1;
        end
        if (fault[k] == FAULT_DROP)
            return 1'b0;
        return frames[k][55 - LANE_W * l - i];
    endfunction

    function automatic real offset_ps(input realtime t);
        return arrival_ps + drift_ps * $sin(2.0 * 3.14159265358979 * t / drift_period_ps);
    endfunction

    for (genvar l = 0; l < NLANE; l++) begin : driver
        initial begin
            longint bit_index;
            real    when;
            int     k;
            wait (drive_on);
            bit_index = 14 * (longint'($floor(($realtime - T0) / REF_PS)) + 2);
            forever begin
                k    = int'(bit_index / 14);
                when = T0 + real'(k) * REF_PS + real'(bit_index % 14) * UI_PS +
                       offset_ps($realtime) + skew_ps[l] +
                       real'($urandom_range(0, 2 * jitter_ps)) - real'(jitter_ps);
                if (when > $realtime)
                    #(when - $realtime);
                lane_bits[l] = frame_bit(k, l, int'(bit_index % 14));
                bit_index++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic               rx_rst = 1'b1;
    logic [1:0]         out_phase;
    logic [11:0]        out_bc;
    logic [FRAME_W-1:0] out_frame;
    logic               frame_ok;
    logic               aligned;
    logic               masked;
    logic [6:0]         delay_tap [NLANE];
    logic [3:0]         word_offset [NLANE];
    logic [31:0]        good_frames, bad_frames, tag_mismatches, realigns;

    mmtp_plane_rx #(
        .ORBIT_WAIT (ORBIT_WAIT)
    ) dut (
        .eclk           (eclk),
        .sclk           (sclk),
        .rx_rst         (rx_rst),
        .lane           (lane_bits),
        .clk            (core_clk),
        .rst            (core_rst),
        .phase          (phase),
        .read_bc        (read_bc),
        .plane_enable   (1'b1),
        .mask_bad       (4'd4),
        .unmask_good    (8'd64),
        .out_phase      (out_phase),
        .out_bc         (out_bc),
        .frame          (out_frame),
        .frame_ok       (frame_ok),
        .aligned        (aligned),
        .masked         (masked),
        .delay_tap      (delay_tap),
        .word_offset    (word_offset),
        .good_frames    (good_frames),
        .bad_frames     (bad_frames),
        .tag_mismatches (tag_mismatches),
        .realigns       (realigns)
    );

    // ------------------------------------------------------------------------
    // Core-side checker
    // ------------------------------------------------------------------------
    bit checking = 1'b0;
    int compared = 0;
    int accepted = 0;
    int unexpected_drops = 0;
    int wrong_frames = 0;
    int faults_passed = 0;
    int mask_events = 0;
    bit masked_last = 1'b1;

    always @(posedge core_clk) begin
        int k;
        logic [FRAME_W-1:0] expected;
        if (!core_rst) begin
            if (masked && !masked_last)
                mask_events++;
            masked_last = masked;
        end
        if (checking && out_phase == 2'd0) begin
            k = (tick_at($realtime) - 1) / 3 - READ_DELAY - LATENCY;
            compared++;
            expected = frames[k] ^ (break_check != 0 ? 56'd1 : 56'd0);
            if (frame_ok) begin
                accepted++;
                if (!made[k] || out_frame != expected || out_bc != 12'(bcnum(k))) begin
                    wrong_frames++;
                    if (wrong_frames <= 5)
                        $display("FAIL crossing %0d: got %014h bc %0d, sent %014h bc %0d",
                                 k, out_frame, out_bc, expected, bcnum(k));
                end
                if (fault[k] != FAULT_NONE && fault[k] != FAULT_RESET)
                    faults_passed++;
            end else if (!masked && fault[k] == FAULT_NONE && bcnum(k) != 0 && k >= data_from) begin
                unexpected_drops++;
                if (unexpected_drops <= 5)
                    $display("FAIL crossing %0d dropped while unmasked", k);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frames judged or accepted while the core sees the receiver unaligned
    // ------------------------------------------------------------------------
    // The verdict of a frame tick is counted before the next frame tick, so
    // the counts must stand still from a tick with the aligned flag low to
    // the next one
    int     unaligned_judged   = 0;
    int     unaligned_accepted = 0;
    bit     tick_unaligned     = 1'b0;
    longint tick_sum           = 0;

    always @(posedge core_clk) begin
        longint sum;
        sum = longint'(good_frames) + longint'(bad_frames);
        if (core_rst) begin
            tick_unaligned = 1'b0;
        end else if (out_phase == 2'd0) begin
            if (tick_unaligned && sum != tick_sum) begin
                unaligned_judged++;
                $display("FAIL frame counted from the tick at %0.3f us with the aligned flag low",
                         ($realtime - 3.0 * TICK_PS) / 1.0e6);
            end
            if (frame_ok && !aligned) begin
                unaligned_accepted++;
                $display("FAIL frame accepted at %0.3f us with the aligned flag low", $realtime / 1.0e6);
            end
            tick_unaligned = !aligned;
            tick_sum       = sum;
        end
    end

    // ------------------------------------------------------------------------
    // Write-to-read distance of every accepted frame
    // ------------------------------------------------------------------------
    realtime last_write [8];
    realtime prior_write [8];
    real     distance_min = 1.0e9, distance_max = 0.0;
    real     written_min  = 1.0e9, written_max  = 0.0;

    always @(posedge sclk) begin
        if (dut.buffer.wr_entry && !rx_rst) begin
            prior_write[dut.buffer.frame_addr] = last_write[dut.buffer.frame_addr];
            last_write[dut.buffer.frame_addr]  = $realtime;
        end
        if (dut.buffer.second && !rx_rst) begin
            prior_write[dut.buffer.second_addr] = last_write[dut.buffer.second_addr];
            last_write[dut.buffer.second_addr]  = $realtime;
        end
    end

    // Crossings 0 to 3 of the orbit have entries of their own
    function automatic int entry_of(input int k);
        return (bcnum(k) < 4 ? 4 : 0) + bcnum(k) % 4;
    endfunction

    always @(posedge core_clk) begin
        int      k;
        realtime sample_a, wrote;
        real     distance, written;
        if (checking && out_phase == 2'd0 && frame_ok) begin
            k        = (tick_at($realtime) - 1) / 3 - READ_DELAY - LATENCY;
            sample_a = $realtime - 3.0 * TICK_PS;
            wrote    = last_write[entry_of(k)] < sample_a ? last_write[entry_of(k)] : prior_write[entry_of(k)];
            distance = sample_a - wrote;
            written  = wrote - (T0 + real'(k) * REF_PS);
            if (distance < distance_min) distance_min = distance;
            if (distance > distance_max) distance_max = distance;
            if (written < written_min)   written_min = written;
            if (written > written_max)   written_max = written;
        end
    end

    // ------------------------------------------------------------------------
    // Receiver alignment lost, which only a realign or a receive reset does
    // ------------------------------------------------------------------------
    int aligned_falls = 0;

    always @(negedge dut.rx_aligned)
        if (!rx_rst)
            aligned_falls++;

    // ------------------------------------------------------------------------
    // Sequence helpers
    // ------------------------------------------------------------------------
    function automatic int crossing_now();
        return int'($floor(($realtime - T0) / REF_PS));
    endfunction

    task automatic wait_crossings(input int n);
        repeat (n) @(posedge ref_clk);
    endtask

    // Wait for a condition with a limit in crossings; returns 1 when it held
    task automatic wait_until_aligned(input int limit, output bit ok);
        ok = 1'b0;
        for (int i = 0; i < limit && !ok; i++) begin
            @(posedge ref_clk);
            ok = aligned;
        end
    endtask

    task automatic wait_until_unmasked(input int limit, output bit ok);
        ok = 1'b0;
        for (int i = 0; i < limit && !ok; i++) begin
            @(posedge ref_clk);
            ok = !masked;
        end
    endtask

    task automatic wait_until_masked(input int limit, output bit ok);
        ok = 1'b0;
        for (int i = 0; i < limit && !ok; i++) begin
            @(posedge ref_clk);
            ok = masked;
        end
    endtask

    // Next BCR crossing at least n ahead
    function automatic int bcr_crossing(input int n);
        int k;
        k = crossing_now() + n;
        while (bcnum(k) != 0)
            k++;
        return k;
    endfunction

    task automatic wait_until_crossing(input int k);
        while (crossing_now() < k)
            @(posedge ref_clk);
    endtask

    // Core reset held from the start of crossing 'from' and released at a
    // core clock edge within a tick before the start of crossing 'to'
    task automatic core_reset(input int from, input int to);
        wait_until_crossing(from);
        @(posedge core_clk);
        core_rst <= 1'b1;
        while ($realtime < T0 + real'(to) * REF_PS - 6000.0)
            @(posedge core_clk);
        @(posedge core_clk);
        core_rst <= 1'b0;
    endtask

    // Next crossing at least n ahead that is not a BCR crossing
    function automatic int plain_crossing(input int n);
        int k;
        k = crossing_now() + n;
        while (bcnum(k) == 0 || bcnum(k) == 1)
            k++;
        return k;
    endfunction

    // A reset between sclk edges leaves the buffer flags to the next edge
    task automatic receive_reset();
        @(posedge sclk);
        if (reset_after_ps > 0.0)
            #(reset_after_ps);
        rx_rst <= 1'b1;
        repeat (8) @(posedge sclk);
        div_rst = 1'b1;
        #20000;
        div_rst = 1'b0;
        repeat (8) @(posedge sclk);
        rx_rst <= 1'b0;
    endtask

    task automatic start_data();
        data_from = crossing_now() + 20;
        while (bcnum(data_from) != 0)
            data_from++;
    endtask

    task automatic report_status(input string when);
        $display("%0s at %0.1f us: aligned %0d masked %0d taps %0d %0d %0d %0d offsets %0d %0d %0d %0d",
                 when, $realtime / 1.0e6, aligned, masked,
                 delay_tap[0], delay_tap[1], delay_tap[2], delay_tap[3],
                 word_offset[0], word_offset[1], word_offset[2], word_offset[3]);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    bit      ok;
    int      k_fault;
    int      k_bcr;
    int      k_unmask;
    int      falls_before;
    int      count_before;
    int      tags_before;
    int      drops_before;
    realtime aligned_at;

    initial begin
        for (int k = 0; k < MAX_CROSSINGS; k++)
            fault[k] = FAULT_NONE;

        // Clocks and resets
        wait (core_lock && link_lock);
        #50000;
        div_rst = 1'b0;
        repeat (4) @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (16) @(posedge sclk);
        rx_rst   <= 1'b0;
        drive_on = 1'b1;
        $display("clocks locked and resets released at %0.3f us", $realtime / 1.0e6);

        // Alignment on continuous training, which goes on for at least 20
        // crossings and up to the next BCR. The plane must not realign or
        // count a bad frame meanwhile, and must unmask after that BCR.
        wait_until_aligned(20000, ok);
        aligned_at = $realtime;
        check(ok, "alignment on continuous training");
        check(aligned_at - T0 < 100.0e6, "alignment on continuous training within 100 us");
        wait_crossings(1);
        report_status("aligned");
        start_data();
        wait_until_unmasked(4 * orbit, ok);
        k_unmask = crossing_now();
        checking = 1'b1;
        if (expect_accept != 0 || scenario != "window") begin
            check(k_unmask <= data_from + UNMASK_GOOD + 8, "unmasked at the first BCR of data");
            check(realigns == 1 && aligned_falls == 0, "no realign during continuous training");
            check(bad_frames == 0, "no bad frame during continuous training");
        end

        if (scenario == "window" && expect_accept == 0) begin
            check(!ok, "plane stays masked with every frame outside the window");
            wait_crossings(3 * orbit);
            check(accepted == 0, "data frames outside the window rejected");
        end else if (scenario == "window") begin
            check(ok, "unmasked after the orbit training frame");
            wait_crossings(3 * orbit);
            check(accepted >= 3 * orbit - 8, "frames inside the window accepted");
            check(mask_events == 0, "no mask inside the window");
        end else begin
            check(ok, "unmasked after the orbit training frame");
            wait_crossings(2 * orbit);
            check(accepted > orbit, "data frames accepted");
            check(mask_events == 0, "no mask in clean traffic");

            // A frame is stored at the crossing the sequence expects, so a
            // wrong crossing number, four high, one high or one low (a stale
            // frame), is a tag mismatch in its own crossing and leaves the
            // neighbouring crossings' frames alone
            count_before  = tag_mismatches;
            k_fault = plain_crossing(10);
            fault[k_fault] = FAULT_TAG;
            wait_crossings(20);
            check(tag_mismatches == count_before + 1, "single tag mismatch counted");
            check(mask_events == 0 && !masked, "single tag mismatch leaves the plane unmasked");

            count_before  = bad_frames;
            tags_before   = tag_mismatches;
            k_fault = plain_crossing(10);
            fault[k_fault] = FAULT_NEXT;
            wait_crossings(20);
            check(bad_frames == count_before + 1 && tag_mismatches == tags_before + 1,
                  "single frame numbered one high counted as bad");
            check(mask_events == 0 && !masked, "single frame numbered one high leaves the plane unmasked");

            count_before  = bad_frames;
            tags_before   = tag_mismatches;
            drops_before  = unexpected_drops;
            k_fault = plain_crossing(10);
            fault[k_fault] = FAULT_STALE;
            wait_crossings(20);
            check(bad_frames == count_before + 1 && tag_mismatches == tags_before + 1,
                  "single stale frame counted as bad");
            check(unexpected_drops == drops_before, "frame before the stale frame accepted");
            check(mask_events == 0 && !masked, "single stale frame leaves the plane unmasked");

            // One malformed frame
            count_before  = bad_frames;
            k_fault = plain_crossing(10);
            fault[k_fault] = FAULT_MALFORMED;
            wait_crossings(20);
            check(bad_frames == count_before + 1, "single malformed frame counted");
            check(mask_events == 0 && !masked, "single malformed frame leaves the plane unmasked");

            // A training frame in place of a data frame away from the BCR,
            // in each of the four entry positions, in crossing 2 and in the
            // last crossing of the orbit, is neither bad nor stale, and the
            // frames around it are accepted
            for (int r = 0; r < 6; r++) begin
                count_before = bad_frames;
                tags_before  = tag_mismatches;
                drops_before = unexpected_drops;
                k_fault = plain_crossing(10);
                if (r < 4) begin
                    while (bcnum(k_fault) % 4 != r || bcnum(k_fault) < 4)
                        k_fault++;
                end else begin
                    while (bcnum(k_fault) != (r == 4 ? 2 : orbit - 1))
                        k_fault++;
                end
                fault[k_fault] = FAULT_TRAIN;
                wait_until_crossing(k_fault + 20);
                check(bad_frames == count_before && tag_mismatches == tags_before,
                      $sformatf("training frame in crossing number %0d neither bad nor stale", bcnum(k_fault)));
                check(unexpected_drops == drops_before,
                      $sformatf("frames around the training frame in crossing number %0d accepted", bcnum(k_fault)));
                check(mask_events == 0 && !masked,
                      $sformatf("training frame in crossing number %0d leaves the plane unmasked", bcnum(k_fault)));
            end

            // Dropped link: lanes held low for 24 crossings
            k_fault = plain_crossing(10);
            for (int k = k_fault; k < k_fault + 24; k++)
                fault[k] = FAULT_DROP;
            wait_until_masked(40, ok);
            check(ok, "dropped link masks the plane");
            count_before = realigns;
            wait_until_unmasked(6 * orbit, ok);
            check(ok, "plane unmasked again after the dropped link");
            wait_crossings(1);
            check(realigns == count_before + 1, "realign after the dropped link counted");
            report_status("after dropped link");
            wait_crossings(orbit);

            // Core reset ending at a BCR crossing, after an odd number of
            // realign requests. The receiver keeps its alignment, and the
            // plane unmasks after that BCR.
            falls_before = aligned_falls;
            k_bcr = bcr_crossing(60);
            core_reset(k_bcr - 40, k_bcr);
            wait_until_unmasked(2 * orbit, ok);
            k_unmask = crossing_now();
            check(ok && k_unmask <= k_bcr + UNMASK_GOOD + 8, "unmasked after the BCR ending a core reset");
            check(aligned_falls == falls_before, "core reset makes no realign");
            wait_crossings(20);

            // Concentrator restart under a core reset: continuous training,
            // then data numbered out of step until the next BCR. Neither
            // makes the receiver realign, and the plane unmasks after that
            // BCR.
            falls_before = aligned_falls;
            k_fault = plain_crossing(20);
            for (int k = k_fault; k < k_fault + 150; k++)
                fault[k] = FAULT_TRAIN;
            k_bcr = k_fault + 150;
            while (bcnum(k_bcr) != 0)
                k_bcr++;
            for (int k = k_fault + 150; k < k_bcr; k++)
                fault[k] = FAULT_SHIFT;
            core_reset(k_fault - 5, k_fault + 40);
            wait_until_unmasked(3 * orbit, ok);
            k_unmask = crossing_now();
            check(ok && k_unmask > k_bcr && k_unmask <= k_bcr + UNMASK_GOOD + 8,
                  "unmasked after the BCR that follows a concentrator restart");
            check(aligned_falls == falls_before, "concentrator restart makes no realign");
            report_status("after concentrator restart");
            wait_crossings(20);

            // Receive-side reset in mid-traffic, realign from orbit frames
            drops_before = unexpected_drops;
            k_fault = crossing_now();
            for (int k = k_fault - 8; k < k_fault + 8; k++)
                fault[k] = FAULT_RESET;
            receive_reset();
            wait_until_masked(20, ok);
            check(ok, "receive reset masks the plane");
            wait_until_unmasked(400 * orbit, ok);
            check(ok, "plane unmasked after receive reset and orbit realign");
            $display("orbit realign and unmask took %0.1f orbits", real'(crossing_now() - k_fault) / real'(orbit));
            check(crossing_now() - k_fault <= REALIGN_ORBITS * orbit, "orbit realign within its bound");
            wait_crossings(1);
            report_status("after receive reset");
            wait_crossings(2 * orbit);
            check(unexpected_drops == drops_before, "no drops after the receive reset realign");
        end

        checking = 1'b0;
        if (accepted > 0) begin
            $display("written %0.2f to %0.2f ns after the reference arrival, read %0.2f to %0.2f ns later",
                     written_min / 1000.0, written_max / 1000.0,
                     distance_min / 1000.0, distance_max / 1000.0);
            check(distance_min >= min_distance_ps, "every accepted entry written before its read by the bound");
        end
        check(compared > 0, "core side frames compared");
        check(wrong_frames == 0, "every accepted frame equals the one sent for its crossing");
        check(unexpected_drops == 0, "no frame dropped while unmasked");
        check(faults_passed == 0, "no faulty frame accepted");
        check(unaligned_judged == 0, "no frame counted from a frame tick with the aligned flag low");
        check(unaligned_accepted == 0, "no frame accepted in a frame tick with the aligned flag low");
        $display("aligned after %0.1f us; %0d crossings compared, %0d accepted, %0d good, %0d bad, %0d tag, %0d realigns",
                 (aligned_at - T0) / 1.0e6, compared, accepted, good_frames, bad_frames,
                 tag_mismatches, realigns);
        $display("tb_plane_rx: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Overall limit
    initial begin
        #(4.0e9);
        check(1'b0, "simulation time limit");
        $display("tb_plane_rx: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
