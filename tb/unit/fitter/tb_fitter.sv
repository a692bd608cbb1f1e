// ----------------------------------------------------------------------------
// tb_fitter.sv  Hit store, fitters and selection testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps
`default_nettype none

module tb_fitter;
    import mmtp_pkg::*;

    parameter int    ROAD_DELAY = 12;
    parameter string COEF_INIT  = "";
    parameter string KT_INIT    = "";
    parameter string ROI_INIT   = "";

    // Ticks by which the hit store trails the road stream, the fitter's
    // HIT_LAG, checked at the start.
    localparam int HIT_LAG       = 1;
    localparam int MAX_CROSSINGS = 8192;
    localparam int START         = 30;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    hit_t        stim_hit   [MAX_CROSSINGS][NPLANE][NSLOT];
    road_sel_t   stim_road  [MAX_CROSSINGS][NQUARTER][3];
    logic        stim_we    [MAX_CROSSINGS];
    int          stim_wphase[MAX_CROSSINGS];
    logic [23:0] stim_waddr [MAX_CROSSINGS];
    logic [31:0] stim_wdata [MAX_CROSSINGS];
    logic        stim_re    [MAX_CROSSINGS];
    int          stim_rphase[MAX_CROSSINGS];
    logic [23:0] stim_raddr [MAX_CROSSINGS];
    trig_cfg_t   cfg;
    int          crossings;
    int          reset_first;
    int          reset_last;

    task automatic read_int(input int fd, output int value);
        if ($fscanf(fd, "%d", value) != 1) begin
            $display("tb_fitter: stimulus ends early");
            $fatal(1);
        end
    endtask

    task automatic read_stimulus(input string path);
        int fd, value, index, v, a, b;
        string tag;

        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("tb_fitter: cannot open %s", path);
            $fatal(1);
        end

        cfg = TRIG_CFG_RESET;
        if ($fscanf(fd, "%s", tag) != 1 || tag != "C") begin
            $display("tb_fitter: no configuration line");
            $fatal(1);
        end
        read_int(fd, value); cfg.w_prec   = 2'(value);
        read_int(fd, value); cfg.w_stereo = 4'(value);
        read_int(fd, value); cfg.dt_limit = 12'(value);
        read_int(fd, crossings);
        read_int(fd, reset_first);
        read_int(fd, reset_last);
        if (crossings > MAX_CROSSINGS) begin
            $display("tb_fitter: %0d crossings, at most %0d", crossings, MAX_CROSSINGS);
            $fatal(1);
        end

        for (int n = 0; n < crossings; n++) begin
            if ($fscanf(fd, "%s", tag) != 1 || tag != "X") begin
                $display("tb_fitter: crossing line %0d missing", n);
                $fatal(1);
            end
            read_int(fd, index);
            if (index != n) begin
                $display("tb_fitter: crossing %0d out of order", index);
                $fatal(1);
            end
            for (int p = 0; p < NPLANE; p++)
                for (int s = 0; s < NSLOT; s++) begin
                    read_int(fd, v); read_int(fd, a); read_int(fd, b);
                    stim_hit[n][p][s] = '{valid: v[0], road: ROAD_W'(a), slope: SLOPE_W'(b)};
                end
            for (int q = 0; q < NQUARTER; q++)
                for (int k = 0; k < 3; k++) begin
                    read_int(fd, v); read_int(fd, a); read_int(fd, b);
                    stim_road[n][q][k] = '{valid: v[0], carry: a[0], road: ROAD_W'(b)};
                end
            read_int(fd, v); stim_we[n] = v[0];
            read_int(fd, stim_wphase[n]);
            read_int(fd, a); stim_waddr[n] = 24'(a);
            read_int(fd, b); stim_wdata[n] = 32'(b);
            read_int(fd, v); stim_re[n] = v[0];
            read_int(fd, stim_rphase[n]);
            read_int(fd, a); stim_raddr[n] = 24'(a);
        end
        $fclose(fd);
    endtask

    // ------------------------------------------------------------------------
    // Clock and tick count
    // ------------------------------------------------------------------------
    logic clk = 1'b0;
    int   tick = 0;

    always #4 clk = ~clk;

    always @(posedge clk)
        tick <= tick + 1;

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------
    logic                rst;
    logic [1:0]          hit_phase;
    logic [1:0]          road_phase;
    logic [1:0]          road_next_phase;
    hit_t                hit_in    [NPLANE][2];
    road_sel_t           road_in   [NQUARTER];
    table_wr_t           table_wr;
    table_rd_t           table_rd;

    logic [ROAD_W+2*ROAD_SHIFT+2:0] cur  [NPLANE][NSLOT];
    logic [ROAD_W+2*ROAD_SHIFT+2:0] prev [NPLANE][NSLOT];

    logic [1:0]          fit_phase [NQUARTER];
    fit_t                fit_out   [NQUARTER];
    logic                fit_cut   [NQUARTER];
    logic [31:0]         rdata     [NQUARTER];
    logic                rvalid    [NQUARTER];
    logic [11:0]         fit_bc;

    logic [1:0]          out_phase;
    logic [11:0]         out_bc;
    logic [FRAME_W-1:0]  word      [2];

    mmtp_hit_store #(.DELAY(ROAD_DELAY + HIT_LAG)) store (
        .clk         (clk),
        .rst         (rst),
        .in_phase    (hit_phase),
        .hit_in      (hit_in),
        .cur         (cur),
        .prev        (prev)
    );

    for (genvar q = 0; q < NQUARTER; q++) begin : g_fit
        mmtp_track_fitter #(
            .COEF_INIT (COEF_INIT),
            .KT_INIT   (KT_INIT),
            .ROI_INIT  (ROI_INIT)
        ) fit (
            .clk          (clk),
            .rst          (rst),
            .cfg          (cfg),
            .table_wr     (table_wr),
            .table_rd     (table_rd),
            .in_phase     (road_phase),
            .next_phase   (road_next_phase),
            .road_in      (road_in[q]),
            .cur          (cur),
            .prev         (prev),
            .out_phase    (fit_phase[q]),
            .fit_out      (fit_out[q]),
            .fit_cut      (fit_cut[q]),
            .table_rdata  (rdata[q]),
            .table_rvalid (rvalid[q])
        );
    end

    mmtp_cand_select select (
        .clk       (clk),
        .rst       (rst),
        .in_phase  (fit_phase[0]),
        .in_bc     (fit_bc),
        .fit_in    (fit_out),
        .out_phase (out_phase),
        .out_bc    (out_bc),
        .word      (word)
    );

    int fit_latency;
    int select_latency;

    initial begin
        fit_latency    = g_fit[0].fit.LATENCY;
        select_latency = select.LATENCY;
    end

    // ------------------------------------------------------------------------
    // Drive, set up on the falling edge for the next rising edge
    // ------------------------------------------------------------------------
    // Tick k is sampled on rising edge k. Hits of crossing n enter at tick
    // START + 3 n, its roads at START + ROAD_DELAY + 3 n, its fits are sampled
    // fit_latency later and its words a further select_latency later.
    function automatic int crossing_of(int t, int offset);
        return (t - START - offset) >= 0 ? (t - START - offset) / 3 : -1;
    endfunction

    // Each stream carries its own phase, tick modulo 3 from its first crossing.
    function automatic int phase_of(int t, int offset);
        return (t - START - offset + 3 * START) % 3;
    endfunction

    always @(negedge clk) begin
        int k, n, m, slot, hp, rp;

        k  = tick;
        hp = phase_of(k, 0);
        rp = phase_of(k, ROAD_DELAY);
        hit_phase       <= 2'(hp);
        road_phase      <= 2'(rp);
        road_next_phase <= 2'(phase_of(k + 1, ROAD_DELAY));

        n = crossing_of(k, 0);
        for (int p = 0; p < NPLANE; p++)
            for (int l = 0; l < 2; l++) begin
                hit_t junk;
                junk       = hit_t'($bits(hit_t)'($urandom));
                junk.valid = 1'b0;
                slot = 2 * hp + l;
                hit_in[p][l] <= (n >= 0 && n < crossings && hp < 2) ? stim_hit[n][p][slot] : junk;
            end

        m = crossing_of(k, ROAD_DELAY);
        for (int q = 0; q < NQUARTER; q++)
            road_in[q] <= (m >= 0 && m < crossings) ? stim_road[m][q][rp] : '0;

        table_wr <= '0;
        if (m >= 0 && m < crossings && stim_we[m] && rp == stim_wphase[m])
            table_wr <= '{we: 1'b1, addr: stim_waddr[m], data: stim_wdata[m]};

        table_rd <= '0;
        if (m >= 0 && m < crossings && stim_re[m] && rp == stim_rphase[m])
            table_rd <= '{re: 1'b1, addr: stim_raddr[m]};

        fit_bc <= 12'(crossing_of(k, ROAD_DELAY + fit_latency));

        rst <= k < START - 6
            || (reset_first >= 0 && n >= reset_first && n < reset_last);
    end

    // ------------------------------------------------------------------------
    // Log, on the falling edge before the rising edge that samples it
    // ------------------------------------------------------------------------
    int   log_fd;
    logic rst_seen;

    always @(posedge clk)
        rst_seen <= rst;

    always @(negedge clk) begin
        if (tick > 0) begin
            for (int q = 0; q < NQUARTER; q++)
                $fdisplay(log_fd, "F %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", tick, q,
                          fit_phase[q], fit_out[q].valid, fit_out[q].road, fit_out[q].mask,
                          fit_out[q].nplanes, fit_out[q].abs_dt, fit_out[q].slope10,
                          fit_out[q].dt8, fit_out[q].roi, fit_cut[q]);
            // Every fitter answers reads, and the core takes fitter 0.
            for (int q = 0; q < NQUARTER; q++)
                if (rvalid[q])
                    $fdisplay(log_fd, "T %0d %0d %0d", tick, q, rdata[q]);
                else if (rdata[q] != '0)
                    $fdisplay(log_fd, "Z %0d %0d %0d", tick, q, rdata[q]);
            $fdisplay(log_fd, "W %0d %0d %0d %0d %014h %014h", tick, out_phase, out_bc,
                      rst_seen, word[0], word[1]);
            if (rst_seen && tick > START)
                $fdisplay(log_fd, "R %0d", tick);
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        string stim_path, log_path;

        if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("log=%s", log_path)) begin
            $display("tb_fitter: +stim=FILE +log=FILE required");
            $fatal(1);
        end
        read_stimulus(stim_path);
        log_fd = $fopen(log_path, "w");
        if (log_fd == 0) begin
            $display("tb_fitter: cannot write %s", log_path);
            $fatal(1);
        end
        if (g_fit[0].fit.HIT_LAG != HIT_LAG) begin
            $display("tb_fitter: fitter HIT_LAG %0d, testbench %0d", g_fit[0].fit.HIT_LAG, HIT_LAG);
            $fatal(1);
        end
        $fdisplay(log_fd, "L %0d %0d %0d %0d %0d", START, ROAD_DELAY, fit_latency, select_latency,
                  crossings);

        wait (tick == START + ROAD_DELAY + fit_latency + select_latency + 3 * crossings + 12);
        @(negedge clk);
        $fdisplay(log_fd, "END");
        $fclose(log_fd);
        $finish;
    end

endmodule

`default_nettype wire
