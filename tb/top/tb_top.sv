// ----------------------------------------------------------------------------
// tb_top.sv  Pin-level testbench of the trigger processor
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

`include "tb_paths.svh"

module tb_top #(
    parameter string TABLE_DIR              = "tables",
    parameter int    MONITOR_RETURN_WINDOWS = 16,
    parameter int    RX_ORBIT_WAIT          = 512,
    parameter int    PHY_RESET_CYCLES       = 250,
    parameter int    PHY_WAKE_CYCLES        = 250,
    parameter int    MDC_HALF               = 4
);

    // ------------------------------------------------------------------------
    // Timing constants
    // ------------------------------------------------------------------------
    localparam longint CROSSING_PS = 25000;
    localparam longint HALF_PS     = 12500;
    localparam real    UI_PS       = 25000.0 / 14.0;
    localparam longint LATENCY_PS  = 500000;
    localparam longint START_PS    = 100000;
    localparam real    WINDOW_LOW  = -4000.0;
    localparam real    WINDOW_HIGH = 29000.0;
    localparam int     NPLANE      = 8;
    localparam int     NLANE       = 4;
    localparam int     MAX_EVENTS  = 64;

    localparam logic [55:0] TRAINING = {14'h3F80, 14'h3FC0, 14'h3FE0, 14'h3FF0};

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    string  stim_path;
    string  settings_path;
    string  out_dir;
    int     preroll    = 3600;
    int     trailing   = 32;
    int     crossings  = 0;
    real    osc40_ppm  = 20.0;
    real    base_ps    [NPLANE];
    real    drift_ps   [NPLANE];
    real    skew_ps    [NPLANE][NLANE];
    real    drift_cycles = 1.0;
    int     jitter_ps  = 0;
    longint capture_shift_ps = 0;
    bit     xcheck     = 1'b0;
    int     ttc_bcr_delay = 0;

    // Events, by stimulus index
    int     n_events = 0;
    string  event_kind  [MAX_EVENTS];
    string  event_what  [MAX_EVENTS];
    int     event_index [MAX_EVENTS];
    longint event_a     [MAX_EVENTS];
    longint event_b     [MAX_EVENTS];

    // ------------------------------------------------------------------------
    // Stimulus and slot table
    // ------------------------------------------------------------------------
    // A slot is one crossing clock period: pre-roll training, the stimulus
    // rows, then empty frames while the last words leave.
    logic [55:0] frames [];
    bit          bcr_at [];
    bit          l1a_at [];
    byte         fault  [];
    int          n_slots;
    longint      slot_time [];
    int          slot_row  [];
    bit          gap_after [];
    bit          ready = 1'b0;

    localparam byte FAULT_NONE      = 0;
    localparam byte FAULT_MALFORMED = 1;
    localparam byte FAULT_STALE     = 2;
    localparam byte FAULT_DROP      = 3;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    logic        bc_clk    = 1'b0;
    logic        osc40_clk = 1'b0;
    logic        osc25_clk = 1'b0;
    wire         rgmii_rxc;
    wire         rgmii_rx_ctl;
    wire  [3:0]  rgmii_rxd;
    logic        ttc_bcr   = 1'b0;
    logic        ttc_ecr   = 1'b0;
    logic        ttc_l1a   = 1'b0;
    wire  [31:0] link_rx;
    wire  [7:0]  link_tx;
    wire         busy;
    wire         rgmii_txc;
    wire         rgmii_tx_ctl;
    wire  [3:0]  rgmii_txd;
    wire         phy_mdc;
    tri1         phy_mdio;
    wire         phy_reset_n;

    `DUT_MODULE #(
        `DUT_PARAMETERS
    ) dut (
        .link_rx      (link_rx),
        .link_tx      (link_tx),
        .bc_clk       (bc_clk),
        .osc40_clk    (osc40_clk),
        .ttc_bcr      (ttc_bcr),
        .ttc_ecr      (ttc_ecr),
        .ttc_l1a      (ttc_l1a),
        .busy         (busy),
        .osc25_clk    (osc25_clk),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .phy_mdc      (phy_mdc),
        .phy_mdio     (phy_mdio),
        .phy_reset_n  (phy_reset_n),
        .phy_int_n    (1'b1)
    );

    // ------------------------------------------------------------------------
    // Output files
    // ------------------------------------------------------------------------
    int fd_slots, fd_words, fd_edges, fd_probes, fd_log;

    task automatic fail(input string text);
        $fwrite(fd_log, "ERROR %0s\n", text);
        $display("tb_top: ERROR %0s", text);
    endtask

    // A delay below zero would wrap to a huge one
    task automatic wait_until(input longint t);
        if (t > $time)
            #(t - $time);
    endtask

    // ------------------------------------------------------------------------
    // Reading the settings and the stimulus
    // ------------------------------------------------------------------------
    task automatic read_settings();
        int    fd, count;
        string line, key;
        int    plane;
        real   r0, r1, r2, r3, r4, r5;

        for (int p = 0; p < NPLANE; p++) begin
            base_ps[p]  = 10000.0;
            drift_ps[p] = 0.0;
            for (int l = 0; l < NLANE; l++)
                skew_ps[p][l] = 0.0;
        end

        fd = $fopen(settings_path, "r");
        if (fd == 0) begin
            $display("tb_top: ERROR cannot open settings %0s", settings_path);
            $fatal(1);
        end
        while (!$feof(fd)) begin
            line = "";
            if ($fgets(line, fd) == 0)
                break;
            if (line.len() < 2 || line.substr(0, 0) == "#")
                continue;
            count = $sscanf(line, "%s", key);
            if (key == "preroll")
                count = $sscanf(line, "%s %d", key, preroll);
            else if (key == "trailing")
                count = $sscanf(line, "%s %d", key, trailing);
            else if (key == "osc40_ppm")
                count = $sscanf(line, "%s %f", key, osc40_ppm);
            else if (key == "drift_cycles")
                count = $sscanf(line, "%s %f", key, drift_cycles);
            else if (key == "jitter_ps")
                count = $sscanf(line, "%s %d", key, jitter_ps);
            else if (key == "ttc_bcr_delay")
                count = $sscanf(line, "%s %d", key, ttc_bcr_delay);
            else if (key == "phase") begin
                count = $sscanf(line, "%s %d %f %f %f %f %f %f", key, plane, r0, r1, r2, r3, r4, r5);
                if (count != 8 || plane < 1 || plane > NPLANE) begin
                    $display("tb_top: ERROR bad phase line: %0s", line);
                    $fatal(1);
                end
                base_ps[plane - 1]     = r0;
                drift_ps[plane - 1]    = r1;
                skew_ps[plane - 1][0]  = r2;
                skew_ps[plane - 1][1]  = r3;
                skew_ps[plane - 1][2]  = r4;
                skew_ps[plane - 1][3]  = r5;
            end else if (key == "event") begin
                if (n_events == MAX_EVENTS) begin
                    $display("tb_top: ERROR more than %0d events", MAX_EVENTS);
                    $fatal(1);
                end
                // event KIND WHAT INDEX A B
                count = $sscanf(line, "event %s %s %d %d %d", event_kind[n_events],
                                event_what[n_events], event_index[n_events],
                                event_a[n_events], event_b[n_events]);
                if (count != 5) begin
                    $display("tb_top: ERROR bad event line: %0s", line);
                    $fatal(1);
                end
                n_events++;
            end else begin
                $display("tb_top: ERROR unknown setting: %0s", line);
                $fatal(1);
            end
        end
        $fclose(fd);
    endtask

    task automatic read_stimulus();
        int    fd, count, index, bcr, l1a, rows;
        string line;
        logic [55:0] w [NPLANE];

        // First pass counts the rows
        fd = $fopen(stim_path, "r");
        if (fd == 0) begin
            $display("tb_top: ERROR cannot open stimulus %0s", stim_path);
            $fatal(1);
        end
        rows = 0;
        while (!$feof(fd)) begin
            line = "";
            if ($fgets(line, fd) == 0)
                break;
            if (line.substr(0, 0) == "F")
                rows++;
        end
        $fclose(fd);

        crossings = rows;
        frames = new[rows * NPLANE];
        fault  = new[rows * NPLANE];
        bcr_at = new[rows];
        l1a_at = new[rows];

        fd = $fopen(stim_path, "r");
        rows = 0;
        while (!$feof(fd)) begin
            line = "";
            if ($fgets(line, fd) == 0)
                break;
            if (line.substr(0, 0) != "F")
                continue;
            count = $sscanf(line, "F %d %d %d %h %h %h %h %h %h %h %h", index, bcr, l1a,
                            w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7]);
            if (count != 11 || index != rows) begin
                $display("tb_top: ERROR stimulus row %0d unreadable: %0s", rows, line);
                $fatal(1);
            end
            bcr_at[rows] = bcr[0];
            l1a_at[rows] = l1a[0];
            for (int p = 0; p < NPLANE; p++) begin
                frames[rows * NPLANE + p] = w[p];
                fault[rows * NPLANE + p]  = FAULT_NONE;
            end
            rows++;
        end
        $fclose(fd);
    endtask

    // Slot times, with a gap after every stopped slot
    task automatic build_slots();
        longint t;
        int     slot, row, plane, count;

        n_slots   = preroll + crossings + trailing;
        slot_time = new[n_slots];
        slot_row  = new[n_slots];
        gap_after = new[n_slots];
        for (int s = 0; s < n_slots; s++) begin
            gap_after[s] = 1'b0;
            slot_row[s]  = (s >= preroll && s < preroll + crossings) ? s - preroll : -1;
        end

        for (int e = 0; e < n_events; e++) begin
            row  = event_index[e];
            slot = preroll + row;
            if (row < 0 || row >= crossings) begin
                $display("tb_top: ERROR event %0s at %0d outside the stimulus", event_kind[e], row);
                $fatal(1);
            end
            plane = 32'(event_a[e]) - 1;
            count = 32'(event_b[e]);
            if (event_kind[e] == "stop_clock") begin
                gap_after[slot] = 1'b1;
            end else if (event_kind[e] == "malformed" || event_kind[e] == "stale" || event_kind[e] == "drop") begin
                if (plane < 0 || plane >= NPLANE) begin
                    $display("tb_top: ERROR event %0s names plane %0d", event_kind[e], plane + 1);
                    $fatal(1);
                end
                if (event_kind[e] != "drop")
                    count = 1;
                for (int i = 0; i < count && row + i < crossings; i++)
                    fault[(row + i) * NPLANE + plane] = event_kind[e] == "malformed" ? FAULT_MALFORMED :
                                                        event_kind[e] == "stale" ? FAULT_STALE : FAULT_DROP;
            end else if (event_kind[e] != "reset") begin
                $display("tb_top: ERROR unknown event %0s", event_kind[e]);
                $fatal(1);
            end
        end

        t = START_PS;
        for (int s = 0; s < n_slots; s++) begin
            slot_time[s] = t;
            t += CROSSING_PS;
            if (gap_after[s])
                for (int e = 0; e < n_events; e++)
                    if (event_kind[e] == "stop_clock" && preroll + event_index[e] == s)
                        t += event_a[e];
        end
    endtask

    // ------------------------------------------------------------------------
    // Frame of a plane in a slot
    // ------------------------------------------------------------------------
    function automatic byte slot_fault(input int s, input int p);
        if (slot_row[s] < 0)
            return FAULT_NONE;
        return fault[slot_row[s] * NPLANE + p];
    endfunction

    function automatic logic [55:0] slot_frame(input int s, input int p);
        logic [55:0] word;
        logic [6:0]  number;
        // Empty frames follow the last row, numbered on from it
        if (s >= preroll + crossings) begin
            word   = frames[(crossings - 1) * NPLANE + p];
            number = word == TRAINING ? 7'd0 : word[50:44];
            return {9'd0, 7'(number + 7'(s - preroll - crossings + 1)), 44'd0};
        end
        if (slot_row[s] < 0)
            return TRAINING;
        word = frames[slot_row[s] * NPLANE + p];
        // A malformed frame has hit count 5, a stale frame carries the
        // crossing number of the crossing before
        if (fault[slot_row[s] * NPLANE + p] == FAULT_MALFORMED)
            word[55:53] = 3'd5;
        if (fault[slot_row[s] * NPLANE + p] == FAULT_STALE)
            word[50:44] = word[50:44] - 7'd1;
        return word;
    endfunction

    function automatic real lane_phase(input int s, input int p, input int l);
        real angle;
        angle = 6.283185307179586 * drift_cycles * real'(s) / real'(n_slots) + 0.7 * real'(p);
        return base_ps[p] + skew_ps[p][l] + drift_ps[p] * $sin(angle);
    endfunction

    // ------------------------------------------------------------------------
    // Start-up
    // ------------------------------------------------------------------------
    initial begin
        if (!$value$plusargs("stim=%s", stim_path)) begin
            $display("tb_top: ERROR +stim=FILE missing");
            $fatal(1);
        end
        if (!$value$plusargs("settings=%s", settings_path)) begin
            $display("tb_top: ERROR +settings=FILE missing");
            $fatal(1);
        end
        if (!$value$plusargs("out=%s", out_dir))
            out_dir = ".";
        if ($value$plusargs("capture_shift_ps=%d", capture_shift_ps))
            $display("tb_top: capture moved by %0d ps", capture_shift_ps);
        xcheck = $test$plusargs("xcheck");

        read_settings();
        read_stimulus();
        build_slots();

        // Every lane's first bit must stay inside the acceptance window
        for (int p = 0; p < NPLANE; p++)
            for (int l = 0; l < NLANE; l++) begin
                real low, high;
                low  = base_ps[p] + skew_ps[p][l] - drift_ps[p] - real'(jitter_ps);
                high = base_ps[p] + skew_ps[p][l] + drift_ps[p] + real'(jitter_ps);
                if (low < WINDOW_LOW || high > WINDOW_HIGH) begin
                    $display("tb_top: ERROR plane %0d lane %0d arrives %0.0f to %0.0f ps, outside the window",
                             p + 1, l, low, high);
                    $fatal(1);
                end
            end

        fd_log    = $fopen({out_dir, "/tb.log"}, "w");
        fd_slots  = $fopen({out_dir, "/slots.txt"}, "w");
        fd_words  = $fopen({out_dir, "/words.txt"}, "w");
        fd_edges  = $fopen({out_dir, "/edges.txt"}, "w");
        fd_probes = $fopen({out_dir, "/probes.txt"}, "w");
        if (fd_log == 0 || fd_slots == 0 || fd_words == 0 || fd_edges == 0 || fd_probes == 0) begin
            $display("tb_top: ERROR cannot write to %0s", out_dir);
            $fatal(1);
        end

        $fwrite(fd_log, "stim %0s\nsettings %0s\ncrossings %0d\npreroll %0d\nslots %0d\n",
                stim_path, settings_path, crossings, preroll, n_slots);
        $fwrite(fd_log, "capture_shift_ps %0d\nosc40_ppm %0.3f\n", capture_shift_ps, osc40_ppm);
        $fwrite(fd_log, "ttc_bcr_delay %0d\n", ttc_bcr_delay);
        for (int s = 0; s < n_slots; s++)
            if (slot_row[s] >= 0)
                $fwrite(fd_slots, "S %0d %0d %0d\n", slot_row[s], slot_time[s], bcr_at[slot_row[s]]);
        for (int s = 0; s < n_slots; s++)
            if (gap_after[s])
                $fwrite(fd_slots, "G %0d %0d %0d\n", slot_row[s], slot_time[s] + HALF_PS, slot_time[s + 1]);
        $fflush(fd_slots);
        $display("tb_top: %0d crossings after %0d of training, %0d events, end at %0.1f us",
                 crossings, preroll, n_events, real'(slot_time[n_slots - 1]) / 1.0e6);
        ready = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Crossing clock and TTC signals
    // ------------------------------------------------------------------------
    // The TTC signals of a slot change half a period before its rising
    // edge, which gives half a period of setup and of hold. With
    // ttc_bcr_delay the timing system's BCR comes that many crossings after
    // the concentrators' BCR crossing.
    initial begin
        wait (ready);
        for (int s = 0; s < n_slots; s++) begin
            wait_until(slot_time[s] - HALF_PS);
            ttc_bcr = slot_row[s] >= ttc_bcr_delay ? bcr_at[slot_row[s] - ttc_bcr_delay] : 1'b0;
            ttc_l1a = slot_row[s] >= 0 ? l1a_at[slot_row[s]] : 1'b0;
            wait_until(slot_time[s]);
            bc_clk = 1'b1;
            #(HALF_PS);
            bc_clk = 1'b0;
            if (gap_after[s]) begin
                ttc_bcr = 1'b0;
                ttc_l1a = 1'b0;
                $fwrite(fd_log, "clock stopped after row %0d at %0d ps\n", slot_row[s], $time);
            end
        end
        // Free-running after the last slot
        forever begin
            #(HALF_PS);
            bc_clk = ~bc_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Local oscillators and the PHY receive clock
    // ------------------------------------------------------------------------
    initial begin
        real    half;
        longint edge_count;
        wait (ready);
        half       = 12500.0 / (1.0 + osc40_ppm * 1.0e-6);
        edge_count = 0;
        #3217;
        forever begin
            edge_count++;
            wait_until(longint'(3217.0 + half * real'(edge_count)));
            osc40_clk = ~osc40_clk;
        end
    end

    // Cleared by the osc25_clk stop of a readout case
    bit osc25_run = 1'b1;

    initial begin
        #5100;
        forever #20000 osc25_clk = osc25_run ? ~osc25_clk : 1'b0;
    end

    // ------------------------------------------------------------------------
    // Ethernet PHY
    // ------------------------------------------------------------------------

    // The PHY model drives rgmii_rxc and plays the frames of +eth_schedule.
    // Its hold requests force the domain holds like reset events.
    wire [4:0] phy_hold_request;

    tb_rgmii_phy u_phy (
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .phy_mdc      (phy_mdc),
        .phy_mdio     (phy_mdio),
        .phy_reset_n  (phy_reset_n),
        .hold_request (phy_hold_request)
    );

    // ------------------------------------------------------------------------
    // Plane lanes
    // ------------------------------------------------------------------------
    // One process per lane walks the slots and wakes only where the lane
    // changes. Each bit time is taken from the slot's own crossing edge,
    // so rounding never accumulates.
    for (genvar g = 0; g < NPLANE * NLANE; g++) begin : g_lane
        localparam int P = g / NLANE;
        localparam int L = g % NLANE;
        logic level = 1'b0;

        assign link_rx[g] = level;

        // Edge jitter, uniform, so that the delay scan sees the eye edges
        function automatic longint jitter();
            if (jitter_ps == 0)
                return 0;
            return longint'($urandom_range(2 * jitter_ps)) - longint'(jitter_ps);
        endfunction

        initial begin
            logic [55:0] word;
            logic        value;
            real         phase;
            longint      t;
            wait (ready);
            for (int s = 0; s < n_slots; s++) begin
                phase = lane_phase(s, P, L);
                if (slot_fault(s, P) == FAULT_DROP) begin
                    t = slot_time[s] + longint'(phase);
                    wait_until(t);
                    level = 1'b0;
                end else begin
                    word = slot_frame(s, P);
                    for (int i = 0; i < 14; i++) begin
                        value = word[55 - 14 * L - i];
                        if (value != level) begin
                            wait_until(slot_time[s] + longint'(phase + real'(i) * UI_PS) + jitter());
                            level = value;
                        end
                    end
                end
                // The concentrator stops with the crossing clock
                if (gap_after[s]) begin
                    t = slot_time[s] + longint'(phase + 14.0 * UI_PS);
                    wait_until(t);
                    level = 1'b0;
                end
            end
            #(CROSSING_PS);
            level = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Output capture at the bit centres
    // ------------------------------------------------------------------------
    int words_done = 0;

    initial begin
        logic [55:0] word [2];
        longint      t;
        wait (ready);
        for (int s = 0; s < n_slots; s++) begin
            if (slot_row[s] < 0)
                continue;
            word[0] = '0;
            word[1] = '0;
            for (int k = 0; k < 14; k++) begin
                t = slot_time[s] + LATENCY_PS + capture_shift_ps + longint'((real'(k) + 0.5) * UI_PS);
                wait_until(t);
                for (int c = 0; c < 2; c++)
                    for (int l = 0; l < NLANE; l++)
                        word[c][55 - 14 * l - k] = link_tx[4 * c + l];
            end
            $fwrite(fd_words, "W %0d %014h %014h\n", slot_row[s], word[0], word[1]);
            words_done++;
        end
        $fwrite(fd_log, "captured %0d crossings\n", words_done);
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Pair transitions
    // ------------------------------------------------------------------------
    always @(link_tx)
        if (ready)
            $fwrite(fd_edges, "T %0d %02h\n", $time, link_tx);

`ifdef PROBES
    // ------------------------------------------------------------------------
    // Accepted planes from the core probes
    // ------------------------------------------------------------------------
    // The frames handed to the translators go with the flags, so that a
    // receive error shows as a frame that differs from the one sent
    always @(posedge `PROBE_STB) begin
        #1;
        if (ready)
            $fwrite(fd_probes, "Q %0d %0d %02h %014h %014h %014h %014h %014h %014h %014h %014h\n",
                    $time, `PROBE_BC, `PROBE_PRESENT,
                    `PROBE_FRAME(0), `PROBE_FRAME(1), `PROBE_FRAME(2), `PROBE_FRAME(3),
                    `PROBE_FRAME(4), `PROBE_FRAME(5), `PROBE_FRAME(6), `PROBE_FRAME(7));
    end

    // ------------------------------------------------------------------------
    // Domain state changes
    // ------------------------------------------------------------------------
    always @(`STATE_LIVE)  if (ready) $fwrite(fd_log, "state live %0d %0d\n", $time, `STATE_LIVE);
    always @(`STATE_RXL)   if (ready) $fwrite(fd_log, "state rxl_rst %0d %0d\n", $time, `STATE_RXL);
    always @(`STATE_RXR)   if (ready) $fwrite(fd_log, "state rxr_rst %0d %0d\n", $time, `STATE_RXR);
    always @(`STATE_ETH)   if (ready) $fwrite(fd_log, "state eth_rst %0d %0d\n", $time, `STATE_ETH);
    always @(`STATE_TX)    if (ready) $fwrite(fd_log, "state tx_accepted %0d %0d\n", $time, `STATE_TX);
    always @(`STATE_LOCAL) if (ready) $fwrite(fd_log, "state ref_local %0d %0d\n", $time, `STATE_LOCAL);
    always @(`STATE_ALIGNED) if (ready) $fwrite(fd_log, "state aligned %0d %0d\n", $time, `STATE_ALIGNED);
    always @(`STATE_MASKED)  if (ready) $fwrite(fd_log, "state masked %0d %0d\n", $time, `STATE_MASKED);

    // ------------------------------------------------------------------------
    // Injected domain resets
    // ------------------------------------------------------------------------
    // A reset event holds the domain's reset request for event_a ps from
    // event_b ps after the crossing edge of its row.
    for (genvar e = 0; e < MAX_EVENTS; e++) begin : g_event
        initial begin
            longint start, stop;
            int     row;
            wait (ready);
            if (e < n_events && event_kind[e] == "reset") begin
                row   = event_index[e];
                start = slot_time[preroll + row] + event_b[e];
                wait_until(start);
                $fwrite(fd_log, "reset %0s from %0d ps (row %0d)\n", event_what[e], $time, row);
                set_reset(event_what[e], 1'b1);
                stop = start + event_a[e];
                wait_until(stop);
                set_reset(event_what[e], 1'b0);
                $fwrite(fd_log, "reset %0s released at %0d ps\n", event_what[e], $time);
            end
        end
    end

    // Bad frame counters eight crossings before and sixteen after every
    // single bad frame
    for (genvar e = 0; e < MAX_EVENTS; e++) begin : g_count
        initial begin
            int row;
            wait (ready);
            if (e < n_events && (event_kind[e] == "malformed" || event_kind[e] == "stale")) begin
                row = event_index[e];
                wait_until(slot_time[preroll + row - 8]);
                log_counters(row, "before");
                wait_until(slot_time[preroll + row + 16]);
                log_counters(row, "after");
            end
        end
    end

    task automatic log_counters(input int row, input string when);
        $fwrite(fd_log, "bad_frames %0d %0s %0d %0d %0d %0d %0d %0d %0d %0d\n", row, when,
                `COUNT_BAD(0), `COUNT_BAD(1), `COUNT_BAD(2), `COUNT_BAD(3),
                `COUNT_BAD(4), `COUNT_BAD(5), `COUNT_BAD(6), `COUNT_BAD(7));
    endtask

    task set_reset(input string domain, input bit on);
        case (domain)
            "core":  if (on) force `RESET_CORE = 1'b1; else release `RESET_CORE;
            "rxl":   if (on) force `RESET_RXL = 1'b1;  else release `RESET_RXL;
            "rxr":   if (on) force `RESET_RXR = 1'b1;  else release `RESET_RXR;
            "eth":   if (on) force `RESET_ETH = 1'b1;  else release `RESET_ETH;
            "tx":    if (on) force `RESET_TX = 1'b1;   else release `RESET_TX;
            default: fail({"unknown reset domain ", domain});
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Ethernet checks: PHY hold requests and domain holds
    // ------------------------------------------------------------------------
    for (genvar d = 0; d < 5; d++) begin : g_phy_hold
        always @(phy_hold_request[d])
            if (ready) begin
                $fwrite(fd_log, "reset %0s %0s at %0d ps by the PHY model\n", u_phy.domain_name(d),
                        phy_hold_request[d] ? "held" : "released", $time);
                set_reset(u_phy.domain_name(d), phy_hold_request[d]);
            end
    end

    always @(`HOLD_CORE) if (ready) $fwrite(fd_log, "state hold_core %0d %0d\n", $time, `HOLD_CORE);
    always @(`HOLD_RXL)  if (ready) $fwrite(fd_log, "state hold_rxl %0d %0d\n", $time, `HOLD_RXL);
    always @(`HOLD_RXR)  if (ready) $fwrite(fd_log, "state hold_rxr %0d %0d\n", $time, `HOLD_RXR);
    always @(`HOLD_TX)   if (ready) $fwrite(fd_log, "state hold_tx %0d %0d\n", $time, `HOLD_TX);
    always @(`HOLD_ETH)  if (ready) $fwrite(fd_log, "state hold_eth %0d %0d\n", $time, `HOLD_ETH);
`ifdef BUS_CLK
    // Register bus accesses of the protocol engine
    always @(posedge `BUS_CLK)
        if (ready) begin
            if (`BUS_REQ_VALID)
                $fwrite(fd_log, "bus_req %0d %06h %0d\n", $time, `BUS_REQ_ADDR, `BUS_REQ_WRITE);
            if (`BUS_RSP_DONE)
                $fwrite(fd_log, "bus_rsp %0d %0d %08h\n", $time, `BUS_RSP_ERR, `BUS_RSP_DATA);
        end

    // Holds started by a marker read of PHY_STATUS (0x000330): the n-th
    // marker holds the domain of line n of +eth_holds for its time, after
    // its delay, so that a later access of the same request meets the end
    // of the hold to the cycle
    localparam logic [23:0] HOLD_MARKER = 24'h000330;
    localparam int          MAX_HOLDS   = 256;

    int     n_holds = 0;
    int     markers = 0;
    string  hold_domain [MAX_HOLDS];
    longint hold_delay  [MAX_HOLDS];
    longint hold_time   [MAX_HOLDS];

    initial begin
        string path, line;
        int    fd;
        if ($value$plusargs("eth_holds=%s", path)) begin
            fd = $fopen(path, "r");
            if (fd == 0) begin
                $display("tb_top: ERROR cannot open %0s", path);
                $fatal(1);
            end
            while (!$feof(fd) && n_holds < MAX_HOLDS) begin
                line = "";
                if ($fgets(line, fd) == 0)
                    break;
                if (line.len() < 2 || line.substr(0, 0) == "#")
                    continue;
                if ($sscanf(line, "%s %d %d", hold_domain[n_holds], hold_delay[n_holds], hold_time[n_holds]) != 3) begin
                    $display("tb_top: ERROR bad hold line: %0s", line);
                    $fatal(1);
                end
                n_holds++;
            end
            $fclose(fd);
        end
    end

    always @(posedge `BUS_CLK)
        if (ready && `BUS_REQ_VALID && !`BUS_REQ_WRITE && `BUS_REQ_ADDR == HOLD_MARKER && markers < n_holds) begin
            marker_hold(markers);
            markers++;
        end

    task automatic marker_hold(input int index);
        fork
            begin
                #(hold_delay[index]);
                $fwrite(fd_log, "reset %0s held at %0d ps by marker %0d\n", hold_domain[index], $time, index);
                set_reset(hold_domain[index], 1'b1);
                #(hold_time[index]);
                set_reset(hold_domain[index], 1'b0);
                $fwrite(fd_log, "reset %0s released at %0d ps by marker %0d\n", hold_domain[index], $time, index);
            end
        join_none
    endtask
`endif
`ifdef RST_CORE
    // Resets as the domains see them, after their synchronizers
    always @(`RST_CORE) if (ready) $fwrite(fd_log, "state rst_core %0d %0d\n", $time, `RST_CORE);
    always @(`RST_RXL)  if (ready) $fwrite(fd_log, "state rst_rxl %0d %0d\n", $time, `RST_RXL);
    always @(`RST_RXR)  if (ready) $fwrite(fd_log, "state rst_rxr %0d %0d\n", $time, `RST_RXR);
    always @(`RST_ETH)  if (ready) $fwrite(fd_log, "state rst_eth %0d %0d\n", $time, `RST_ETH);
`endif
`else
    initial begin
        wait (ready);
        for (int e = 0; e < n_events; e++)
            if (event_kind[e] == "reset")
                fail("reset events need the probed hierarchy");
    end
`endif

`ifdef PROBES
    // ------------------------------------------------------------------------
    // Link monitor bad frame counters, for the monitoring checks
    // ------------------------------------------------------------------------
    for (genvar p = 0; p < NPLANE; p++) begin : g_bad_count
        always @(`COUNT_BAD(p))
            if (ready) $fwrite(fd_log, "bad_count %0d %0d %0d\n", $time, p + 1, `COUNT_BAD(p));
    end
`endif

    // ------------------------------------------------------------------------
    // Readout: event counter reset and BUSY record
    // ------------------------------------------------------------------------
    // ttc_ecr is high in the rows listed in +ttc_ecr=FILE ("E ROW" lines) and
    // changes with ttc_l1a. Every change of busy is written to busy.txt.
    string ecr_path = "";
    bit    ecr_at [];
    int    fd_busy = 0;

    initial begin
        int    fd, row;
        string line;
        wait (ready);
        fd_busy = $fopen({out_dir, "/busy.txt"}, "w");
        if (fd_busy == 0) begin
            $display("tb_top: ERROR cannot write %0s/busy.txt", out_dir);
            $fatal(1);
        end
        $fwrite(fd_busy, "B %0d %0d\n", $time, busy);
        $fflush(fd_busy);

        ecr_at = new[crossings];
        if ($value$plusargs("ttc_ecr=%s", ecr_path)) begin
            fd = $fopen(ecr_path, "r");
            if (fd == 0) begin
                $display("tb_top: ERROR cannot open %0s", ecr_path);
                $fatal(1);
            end
            while (!$feof(fd)) begin
                line = "";
                if ($fgets(line, fd) == 0)
                    break;
                if (line.substr(0, 0) != "E")
                    continue;
                if ($sscanf(line, "E %d", row) != 1 || row < 0 || row >= crossings) begin
                    $display("tb_top: ERROR bad ECR line: %0s", line);
                    $fatal(1);
                end
                ecr_at[row] = 1'b1;
            end
            $fclose(fd);
        end

        for (int s = 0; s < n_slots; s++) begin
            wait_until(slot_time[s] - HALF_PS);
            ttc_ecr = slot_row[s] >= 0 ? ecr_at[slot_row[s]] : 1'b0;
            if (gap_after[s]) begin
                wait_until(slot_time[s] + HALF_PS);
                ttc_ecr = 1'b0;
            end
        end
        ttc_ecr = 1'b0;
    end

    always @(busy)
        if (ready && fd_busy != 0) begin
            $fwrite(fd_busy, "B %0d %0d\n", $time, busy);
            $fflush(fd_busy);
        end

    // ------------------------------------------------------------------------
    // osc25_clk stop during a readout packet
    // ------------------------------------------------------------------------
    // With +osc25_stop_packet=N the oscillator stops for +osc25_stop_ps once
    // the N-th UDP frame not from port 50001 that starts after
    // +osc25_stop_after_ps has left 150 bytes, so that the Ethernet PLL
    // unlocks while that packet is on the wire. With +osc25_stop_reply=N it
    // stops +osc25_stop_delay_ps after the end of the N-th register reply
    // (from port 50001) that starts after that time. Bytes are taken at the
    // TXC edges as in the PHY model.
    localparam int OSC25_STOP_BYTE = 150;

    longint      osc25_stop_after  = 0;
    int          osc25_stop_packet = 0;
    int          osc25_stop_reply  = 0;
    longint      osc25_stop_delay  = 0;
    longint      osc25_stop_ps     = 3000000;
    int          tx_packets        = 0;
    int          tx_replies        = 0;
    int          tx_bytes          = 0;
    logic        tx_enable_seen    = 1'b0;
    logic [3:0]  tx_low_nibble     = '0;
    logic [7:0]  tx_header [64];
    longint      tx_frame_start    = 0;

    initial begin
        void'($value$plusargs("osc25_stop_packet=%d", osc25_stop_packet));
        void'($value$plusargs("osc25_stop_reply=%d", osc25_stop_reply));
        void'($value$plusargs("osc25_stop_delay_ps=%d", osc25_stop_delay));
        void'($value$plusargs("osc25_stop_after_ps=%d", osc25_stop_after));
        void'($value$plusargs("osc25_stop_ps=%d", osc25_stop_ps));
    end

    always @(posedge rgmii_txc) begin
        if (!rgmii_tx_ctl && tx_bytes > 0 && osc25_stop_reply > 0)
            reply_end();
        tx_enable_seen = rgmii_tx_ctl;
        tx_low_nibble  = rgmii_txd;
        if (!rgmii_tx_ctl)
            tx_bytes = 0;
    end

    always @(negedge rgmii_txc)
        if (ready && (osc25_stop_packet > 0 || osc25_stop_reply > 0) && tx_enable_seen) begin
            if (tx_bytes == 0)
                tx_frame_start = $time;
            if (tx_bytes < 64)
                tx_header[tx_bytes] = {rgmii_txd, tx_low_nibble};
            tx_bytes++;
            // Preamble and SFD, then EtherType 0x0800, protocol 17 and the
            // UDP source port
            if (osc25_stop_packet > 0 && tx_bytes == OSC25_STOP_BYTE && tx_frame_start >= osc25_stop_after
                    && {tx_header[20], tx_header[21]} == 16'h0800 && tx_header[31] == 8'd17
                    && {tx_header[42], tx_header[43]} != 16'd50001) begin
                tx_packets++;
                if (tx_packets == osc25_stop_packet)
                    stop_osc25($sformatf("in packet %0d from %0d ps", tx_packets, tx_frame_start));
            end
        end

    // Register reply ended
    task automatic reply_end();
        longint ended;
        if (tx_bytes > 44 && tx_frame_start >= osc25_stop_after
                && {tx_header[20], tx_header[21]} == 16'h0800 && tx_header[31] == 8'd17
                && {tx_header[42], tx_header[43]} == 16'd50001) begin
            tx_replies++;
            if (tx_replies == osc25_stop_reply) begin
                ended = $time;
                fork
                    begin
                        #(osc25_stop_delay);
                        stop_osc25($sformatf("after reply %0d ending at %0d ps", osc25_stop_reply, ended));
                    end
                join_none
            end
        end
    endtask

    // Changes of the readout's datagram valid, with the reply stop only
`ifdef STATE_UTX1
    always @(`STATE_UTX1)
        if (ready && osc25_stop_reply > 0)
            $fwrite(fd_log, "state utx1_valid %0d %0d\n", $time, `STATE_UTX1);
`endif

    task automatic stop_osc25(input string cause);
        fork
            begin
                $fwrite(fd_log, "osc25 stopped at %0d ps %0s\n", $time, cause);
                osc25_run = 1'b0;
                #(osc25_stop_ps);
                osc25_run = 1'b1;
                $fwrite(fd_log, "osc25 restarted at %0d ps\n", $time);
            end
        join_none
    endtask

`ifdef TX_MARKER_IN
    // ------------------------------------------------------------------------
    // Transmit marker setting and skew
    // ------------------------------------------------------------------------
    // +tx_marker_tick=N and +tx_phase=N force TX_MARKER_TICK and TX_PHASE from
    // the start, as reset values of N would. +tx_marker_late_ps=M and
    // +tx_count_late_ps=C hand the transmitter the marker M ps and its count
    // C ps after the core edge that launches them, as routes of those lengths
    // would. A common part of M and C stands for an edge clock that leads the
    // core clock, which the routed delays do not give.
    //
    // The core's marker and count flip-flops are merged with the forced ports
    // in the Verilator model, so the copies are rebuilt from the tick phase
    // and a count of the testbench's own. The marker is raised at the tick in
    // TX_MARKER_TICK of a crossing with an even count; the count port is
    // loaded with the next even count at the edge that starts tick 2 of an
    // odd crossing (Clocks and Resets, section 4.3). Both copies are compared
    // with the core's flip-flops over MARKER_COMPARE core edges before the
    // force. The first MARKER_SETTLE edges are left out, because
    // TX_MARKER_TICK takes its value from a register output at the first
    // edge.
    //
    // From the force on, every detection of the marker by the transmitter is
    // checked: the count it takes must be the count sent with the marker it
    // detected.
    localparam int MARKER_SETTLE  = 16;
    localparam int MARKER_COMPARE = 400;

    int         marker_tick_forced = -1;
    int         tx_phase_forced    = -1;
    longint     marker_late_ps     = 0;
    longint     count_late_ps      = 0;
    logic [2:0] count_source       = 3'd0;
    logic [2:0] port_source        = 3'd0;
    logic       marker_forced      = 1'b0;
    logic       marker_source;
    logic       marker_late        = 1'b0;
    logic [2:0] count_late         = 3'd0;
    int         marker_compared    = 0;
    int         marker_differ      = 0;

    assign marker_source = !count_source[0] && `TX_MARKER_PHASE == `TX_MARKER_TICK;

    always @(posedge `TX_MARKER_CLK) begin
        if (`TX_MARKER_PHASE == 2'd2)
            count_source <= count_source + 3'd1;
        if (`TX_MARKER_PHASE == 2'd1 && count_source[0])
            port_source <= count_source + 3'd1;
    end

    initial begin
        void'($value$plusargs("tx_marker_tick=%d", marker_tick_forced));
        void'($value$plusargs("tx_marker_late_ps=%d", marker_late_ps));
        void'($value$plusargs("tx_count_late_ps=%d", count_late_ps));
        if (marker_tick_forced >= 0) begin
            force `TX_MARKER_TICK = 2'(marker_tick_forced);
            $display("tb_top: TX_MARKER_TICK forced to %0d", marker_tick_forced);
        end
        if ($value$plusargs("tx_phase=%d", tx_phase_forced)) begin
            force `TX_PHASE_WANT = 1'(tx_phase_forced);
            $display("tb_top: TX_PHASE forced to %0d", tx_phase_forced);
        end
        if (marker_late_ps > 0 || count_late_ps > 0) begin
            if (marker_late_ps >= 8000 || count_late_ps >= 8000)
                fail("transmit marker and count delays must stay below 8 ns");
            wait (ready);
            repeat (MARKER_SETTLE) @(posedge `TX_MARKER_CLK);
            while (marker_compared < MARKER_COMPARE) begin
                @(posedge `TX_MARKER_CLK);
                #1;
                marker_compared++;
                if (marker_source !== `TX_MARKER_CORE || port_source !== `TX_MARKER_COUNT) begin
                    marker_differ++;
                    if (marker_differ <= 5)
                        fail($sformatf("rebuilt transmit marker %b count %0d, core's %b %0d at %0d ps",
                                       marker_source, port_source, `TX_MARKER_CORE, `TX_MARKER_COUNT, $time));
                end
            end

            // Forced in tick 0, once both copies have settled, so the ports
            // see no glitch
            do
                @(posedge `TX_MARKER_CLK);
            while (`TX_MARKER_PHASE != 2'd2);
            #((marker_late_ps > count_late_ps ? marker_late_ps : count_late_ps) + 100);
            if (marker_late_ps > 0)
                force `TX_MARKER_IN = marker_late;
            if (count_late_ps > 0)
                force `TX_MARKER_COUNT_IN = count_late;
            marker_forced = 1'b1;
            $fwrite(fd_log, "marker late %0d ps count late %0d ps from %0d ps, %0d core edges compared, %0d differ\n",
                    marker_late_ps, count_late_ps, $time, marker_compared, marker_differ);
            $display("tb_top: transmit marker %0d ps and count %0d ps late from %0d ps",
                     marker_late_ps, count_late_ps, $time);
        end
    end

    // Transport delays. The intra-assignment form (<= #D) gave inverted
    // copies in Verilator 5.046. A pending value may be shared, because
    // both copies change at most once per core tick and the delays are
    // shorter.
    logic       marker_pending = 1'b0;
    logic [2:0] count_pending  = 3'd0;

    always @(marker_source)
        if (marker_late_ps > 0) begin
            marker_pending = marker_source;
            fork
                #(marker_late_ps) marker_late = marker_pending;
            join_none
        end

    always @(port_source)
        if (count_late_ps > 0) begin
            count_pending = port_source;
            fork
                #(count_late_ps) count_late = count_pending;
            join_none
        end

    // Count taken at each detection after the force, against the count sent
    // with the last marker. Markers leave 50 ns apart and a late marker is
    // detected within 16 ns of its launch, so the last marker sent is the one
    // detected. finish_run writes the result.
    logic [2:0] marker_sent     = 3'd0;
    int         detect_checked  = 0;
    int         detect_differ   = 0;
    longint     detect_first_ps = -1;

    always @(posedge marker_source)
        marker_sent = port_source;

    always @(posedge `TX_SCLK)
        if (marker_forced && `TX_DETECT) begin
            detect_checked++;
            if (`TX_COUNT_SEEN !== marker_sent) begin
                detect_differ++;
                if (detect_first_ps < 0)
                    detect_first_ps = $time;
            end
        end

`endif

    // ------------------------------------------------------------------------
    // Unknown control outputs, four-state simulators only
    // ------------------------------------------------------------------------
    int unknown_count = 0;
    int known_checks  = 0;

    always @(posedge bc_clk) begin
        if (xcheck && ready && $time >= slot_time[preroll]) begin
            known_checks++;
            if ((^{link_tx, busy, rgmii_tx_ctl, phy_reset_n, phy_mdc}) === 1'bx) begin
                unknown_count++;
                if (unknown_count <= 10)
                    fail($sformatf("unknown control output at %0d ps: link_tx %b busy %b rgmii_tx_ctl %b phy_reset_n %b phy_mdc %b",
                                   $time, link_tx, busy, rgmii_tx_ctl, phy_reset_n, phy_mdc));
            end
        end
    end

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------
    task automatic finish_run();
        if (xcheck)
            $fwrite(fd_log, "xcheck %0d checks %0d unknown\n", known_checks, unknown_count);
`ifdef TX_MARKER_IN
        if (marker_late_ps > 0 || count_late_ps > 0)
            $fwrite(fd_log, "marker detections %0d checked, %0d with a count other than the marker's, first at %0d ps\n",
                    detect_checked, detect_differ, detect_first_ps);
`endif
        $fwrite(fd_log, "end %0d ps\n", $time);
        $fclose(fd_words);
        $fclose(fd_edges);
        $fclose(fd_probes);
        $fclose(fd_slots);
        $fclose(fd_log);
        $display("tb_top: done at %0.1f us, %0d crossings captured", real'($time) / 1.0e6, words_done);
        $finish;
    endtask

endmodule

`default_nettype wire
