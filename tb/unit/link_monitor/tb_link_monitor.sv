// ----------------------------------------------------------------------------
// tb_link_monitor.sv  Alignment word capture of the link monitor
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

module tb_link_monitor;
    import mmtp_pkg::*;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam int SYNC_STAGES = 2;
    localparam int CONFIRM     = 4;
    localparam int HOLD_CYCLES = 8;
    localparam int LOW_CYCLES  = 6;
    localparam int HIGH_CYCLES = 12;
    localparam int WORD_W      = NLANE * 11;

    typedef logic [WORD_W-1:0] words_t;

    int unsigned seed;
    int          break_check;
    int          confirm;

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
    // Clock and ports
    // ------------------------------------------------------------------------
    logic clk = 1'b0;

    always #4167 clk = !clk;

    logic       rst        = 1'b1;
    logic       rx_aligned = 1'b0;
    words_t     rx_words   = '0;
    logic [6:0] rx_tap      [NLANE];
    logic [3:0] rx_offset   [NLANE];
    logic [6:0] delay_tap   [NLANE];
    logic [3:0] word_offset [NLANE];
    logic       aligned;
    words_t     words;

    for (genvar l = 0; l < NLANE; l++) begin : g_lane
        assign rx_tap[l]             = rx_words[11 * l +: 7];
        assign rx_offset[l]          = rx_words[11 * l + 7 +: 4];
        assign words[11 * l +: 7]    = delay_tap[l];
        assign words[11 * l + 7 +: 4] = word_offset[l];
    end

    // Frame inputs idle, so that no frame tick is taken
    mmtp_link_monitor dut (
        .clk            (clk),
        .rst            (rst),
        .phase          (2'd0),
        .settled        (1'b0),
        .bcr_crossing   (1'b0),
        .absent         (1'b0),
        .tag_mismatch   (1'b0),
        .malformed      (1'b0),
        .training       (1'b0),
        .rx_aligned     (rx_aligned),
        .rx_tap         (rx_tap),
        .rx_offset      (rx_offset),
        .plane_enable   (1'b0),
        .mask_bad       (4'd4),
        .unmask_good    (8'd64),
        .frame_ok       (),
        .realign_toggle (),
        .aligned        (aligned),
        .masked         (),
        .delay_tap      (delay_tap),
        .word_offset    (word_offset),
        .good_frames    (),
        .bad_frames     (),
        .tag_mismatches (),
        .realigns       ()
    );

    // ------------------------------------------------------------------------
    // Reference of the capture rule
    // ------------------------------------------------------------------------
    // The model works on the synchronized flag that the monitor puts out.
    // A high period starts at the first edge that sees the flag set with
    // the unit out of reset, which also holds for the first edge after a
    // datapath hold.
    words_t expected = '0;
    words_t shadow   = '0;
    bit     pending  = 1'b0;
    bit     was_high = 1'b0;
    int     held     = 0;
    int     edges    = 0;
    int     capture_edge;
    bit     reset_edge;
    logic   raw_history [SYNC_STAGES] = '{default: 1'b0};

    always @(posedge clk) begin
        edges++;
        reset_edge = rst;

        for (int i = SYNC_STAGES - 1; i > 0; i--)
            raw_history[i] = raw_history[i - 1];
        raw_history[0] = rx_aligned;

        if (rst) begin
            expected = '0;
            pending  = 1'b0;
            was_high = 1'b0;
        end else if (!aligned) begin
            pending  = 1'b0;
            was_high = 1'b0;
        end else if (!was_high) begin
            was_high     = 1'b1;
            pending      = 1'b1;
            held         = 0;
            shadow       = rx_words;
            capture_edge = edges;
        end else if (pending) begin
            held++;
            if (held == confirm) begin
                expected = shadow;
                pending  = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Cycle checks and commit count
    // ------------------------------------------------------------------------
    bit     checking    = 1'b0;
    words_t last_words  = '0;
    int     commits     = 0;
    int     commit_edge = 0;
    int     lead_cycles = 0;
    int     flag_lead   = 0;

    always @(negedge clk) begin
        if (checking) begin
            check(words == expected, $sformatf("words %h after edge %0d, expected %h", words, edges, expected));
            check(aligned == raw_history[SYNC_STAGES - 1],
                  $sformatf("aligned %0b after edge %0d, receiver flag %0b at edge %0d", aligned, edges,
                            raw_history[SYNC_STAGES - 1], edges - SYNC_STAGES + 1));

            if (words != last_words && !reset_edge) begin
                commits++;
                commit_edge = edges;
                flag_lead = lead_cycles;
            end

            if (aligned && words == last_words && !reset_edge)
                lead_cycles++;
            else
                lead_cycles = 0;
        end
        last_words = words;
    end

    // ------------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------------
    // Values are drawn without repeats, so every commit changes the words
    words_t drawn [$];

    function automatic words_t random_words();
        words_t value;
        bit     fresh;
        do begin
            for (int l = 0; l < NLANE; l++) begin
                value[11 * l +: 7]     = 7'($urandom);
                value[11 * l + 7 +: 4] = 4'($urandom);
            end
            fresh = value != '0;
            foreach (drawn[i])
                if (drawn[i] == value)
                    fresh = 1'b0;
        end while (!fresh);
        drawn.push_back(value);
        return value;
    endfunction

    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // Receive reset: the flag clears at once and the taps move with it
    task automatic receiver_reset();
        rx_aligned = 1'b0;
        rx_words   = random_words();
    endtask

    task automatic align(input words_t value, input int high);
        rx_words = value;
        cycles(1);
        rx_aligned = 1'b1;
        cycles(high);
    endtask

    task automatic settle();
        receiver_reset();
        cycles(LOW_CYCLES);
    endtask

    string  scenario;
    int     commits_before;

    task automatic start(input string name);
        scenario       = name;
        commits_before = commits;
    endtask

    task automatic expect_words(input string point, input words_t value);
        check(words == value, $sformatf("%0s, %0s: words %h, expected %h", scenario, point, words, value));
    endtask

    task automatic expect_commits(input int count);
        check(commits - commits_before == count,
              $sformatf("%0s: %0d commits, expected %0d", scenario, commits - commits_before, count));
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------
    words_t old_words;
    words_t first;
    words_t second;
    words_t third;
    int     scenarios = 0;

    initial begin
        if (!$value$plusargs("seed=%d", seed))         seed = 1;
        if (!$value$plusargs("break=%d", break_check)) break_check = 0;

        // The broken run expects the commit one cycle early and must fail
        confirm = break_check != 0 ? CONFIRM - 1 : CONFIRM;
        void'($urandom(seed));
        $display("tb_link_monitor: seed %0d, confirmation %0d cycles", seed, confirm);

        // Power-up and first alignment
        cycles(4);
        checking = 1'b1;
        cycles(2);
        rst = 1'b0;
        cycles(4);
        start("first alignment");
        first = random_words();
        align(first, HIGH_CYCLES);
        expect_words("end", first);
        expect_commits(1);
        settle();
        scenarios++;

        // Normal capture, commit timing
        start("normal capture");
        old_words = words;
        first     = random_words();
        align(first, HIGH_CYCLES);
        expect_words("end", first);
        expect_commits(1);
        check(commit_edge - capture_edge == CONFIRM,
              $sformatf("%0s: words changed %0d edges after the capture edge, expected %0d", scenario,
                        commit_edge - capture_edge, CONFIRM));
        $display("normal capture: flag read 1 for %0d core cycles before the new words", flag_lead);
        settle();
        scenarios++;

        // Capture edge: taps present in the first cycle with the flag set
        start("taps change before the capture edge");
        first    = random_words();
        second   = random_words();
        third    = random_words();
        rx_words = first;
        cycles(1);
        rx_aligned = 1'b1;
        cycles(SYNC_STAGES - 1);
        rx_words = second;
        cycles(1);
        rx_words = third;
        cycles(HIGH_CYCLES);
        expect_words("end", third);
        expect_commits(1);
        settle();
        scenarios++;

        start("taps change after the capture edge");
        first    = random_words();
        second   = random_words();
        third    = random_words();
        rx_words = first;
        cycles(1);
        rx_aligned = 1'b1;
        cycles(SYNC_STAGES);
        rx_words = second;
        cycles(1);
        rx_words = third;
        cycles(HIGH_CYCLES);
        expect_words("end", second);
        expect_commits(1);
        settle();
        scenarios++;

        // Receive reset around the end of a datapath hold. The flag is set
        // through the hold, and the receiver reset starts d cycles after
        // the first edge out of reset. Offsets past +2 show where the
        // capture of the old taps starts to commit.
        for (int d = -3; d <= 4; d++) begin
            start($sformatf("receive reset at %0d cycles from the hold end", d));
            first = random_words();
            align(first, HIGH_CYCLES);
            expect_words("aligned", first);

            second = random_words();
            for (int t = -HOLD_CYCLES; t <= HIGH_CYCLES; t++) begin
                if (t == -HOLD_CYCLES)
                    rst = 1'b1;
                if (t == 0)
                    rst = 1'b0;
                if (t == d)
                    receiver_reset();
                cycles(1);
            end
            expect_words("after the hold", d > SYNC_STAGES ? first : '0);
            cycles(LOW_CYCLES);

            align(second, HIGH_CYCLES);
            expect_words("realigned", second);
            expect_commits(d > SYNC_STAGES ? 3 : 2);
            settle();
            scenarios++;
        end

        // Flag falls with the taps at each cycle of the window
        for (int k = 0; k <= CONFIRM + 1; k++) begin
            start($sformatf("flag high for %0d edges after the capture edge", k));
            old_words = words;
            first     = random_words();
            align(first, SYNC_STAGES + k - 1);
            receiver_reset();
            cycles(LOW_CYCLES);
            expect_words("end", k >= CONFIRM ? first : old_words);
            expect_commits(k >= CONFIRM ? 1 : 0);
            scenarios++;
        end

        // Datapath reset in the window, flag still set. The words clear and
        // are taken again after the reset.
        for (int k = 0; k <= CONFIRM; k++) begin
            start($sformatf("unit reset at edge %0d of the window, flag set", k));
            first = random_words();
            align(first, SYNC_STAGES + k);
            rst = 1'b1;
            cycles(3);
            expect_words("in reset", '0);
            rst = 1'b0;
            cycles(CONFIRM);
            expect_words("before the commit", '0);
            cycles(HIGH_CYCLES);
            expect_words("end", first);
            expect_commits(1);
            settle();
            scenarios++;
        end

        // Datapath reset in the window, flag dropped during the reset
        for (int k = 0; k <= CONFIRM; k++) begin
            start($sformatf("unit reset at edge %0d of the window, flag falls", k));
            first  = random_words();
            second = random_words();
            align(first, SYNC_STAGES + k);
            rst = 1'b1;
            cycles(1);
            receiver_reset();
            cycles(2);
            rst = 1'b0;
            cycles(LOW_CYCLES);
            expect_words("after the reset", '0);
            align(second, HIGH_CYCLES);
            expect_words("end", second);
            expect_commits(1);
            settle();
            scenarios++;
        end

        // Two rises in a row, low for one to three cycles between them
        for (int gap = 1; gap <= 3; gap++) begin
            start($sformatf("two rises, %0d cycles apart", gap));
            first  = random_words();
            second = random_words();
            align(first, HIGH_CYCLES);
            expect_words("first", first);
            receiver_reset();
            cycles(gap - 1);
            align(second, HIGH_CYCLES);
            expect_words("second", second);
            expect_commits(2);
            settle();
            scenarios++;
        end

        start("short rise then a long one");
        old_words = words;
        first     = random_words();
        second    = random_words();
        align(first, SYNC_STAGES);
        receiver_reset();
        align(second, HIGH_CYCLES);
        expect_words("end", second);
        expect_commits(1);
        settle();
        scenarios++;

        // Long high period. The taps move after the commit to show any
        // second commit.
        start("long high period");
        first = random_words();
        align(first, HIGH_CYCLES);
        for (int i = 0; i < 100; i++) begin
            rx_words = random_words();
            cycles(5);
        end
        expect_words("end", first);
        expect_commits(1);
        settle();
        scenarios++;

        $display("scenarios %0d, cycles %0d", scenarios, edges);
        $display("tb_link_monitor: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #10ms;
        $display("FAIL simulation time limit");
        $display("tb_link_monitor: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
