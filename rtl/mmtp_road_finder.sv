// ----------------------------------------------------------------------------
// mmtp_road_finder.sv  Road finder and coincidence crossbar
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_road_finder
  import mmtp_pkg::*;
(
    input  wire logic       clk,
    input  wire logic       rst,
    input  wire trig_cfg_t  cfg,

    input  wire logic [1:0] in_phase,
    input  wire hit_t       hit_in [NPLANE][2],

    output logic      [1:0] out_phase,
    output road_sel_t       sel_out [NQUARTER],
    output logic      [7:0] overflow_count [NQUARTER]
);

    localparam int LATENCY = 12;

    // Roads are processed in three chunks of 192, one per tick, lowest first.
    // Chunk 2 holds roads 384 to 511 and 64 unused positions, which stay
    // clear because the slot windows are clipped at road 511.
    localparam int CHUNK = 192;
    localparam int REACH = 7;
    localparam int WIDTH = CHUNK + REACH;

    // ------------------------------------------------------------------------
    // Phase and acceptance
    // ------------------------------------------------------------------------
    logic [1:0] phase_d [1:LATENCY];
    logic       accept_d [1:LATENCY];

    initial begin
        for (int i = 1; i <= LATENCY; i++) phase_d[i] = '0;
        for (int i = 1; i <= LATENCY; i++) accept_d[i] = '0;
    end

    logic [1:0] flush_count = '0;
    logic       ready       = '0;
    logic       accept;

    // After reset three crossings are refused, which empties the map
    // pipeline and the previous-crossing state even after a one-tick reset.
    // The flag changes only at the end of a phase-2 tick, so a crossing is
    // accepted or refused whole, and it is a register because it reaches
    // all eight map units.
    always_ff @(posedge clk) begin
        if (rst) begin
            flush_count <= '0;
            ready       <= 1'b0;
        end else if (in_phase == 2'd2) begin
            ready <= flush_count == 2'd2;
            if (flush_count != 2'd2)
                flush_count <= flush_count + 2'd1;
        end
    end

    assign accept = ready && !rst;

    // A reset also drops the crossings in flight.
    always_ff @(posedge clk) begin
        phase_d[1] <= in_phase;
        for (int k = 2; k <= LATENCY; k++)
            phase_d[k] <= phase_d[k-1];

        if (rst) begin
            for (int k = 1; k <= LATENCY; k++)
                accept_d[k] <= 1'b0;
        end else begin
            accept_d[1] <= accept;
            for (int k = 2; k <= LATENCY; k++)
                accept_d[k] <= accept_d[k-1];
        end
    end

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    // Thresholds are clamped to the register ranges (THR_X 2 to 4, THR_UV
    // 1 to 4) and held as flags, so the vote needs no comparator.
    typedef struct packed {
        logic x_ge3;
        logic x_ge4;
        logic uv_ge2;
        logic uv_ge3;
        logic uv_ge4;
        logic both_uv;
    } vote_mode_t;

    typedef struct packed {
        logic tap2;
        logic tap4;
        logic tap6;
    } carry_taps_t;

    vote_mode_t  mode       = '0;
    carry_taps_t carry_taps = '0;
    logic [1:0]  w_prec     = '0;
    logic [3:0]  w_stereo   = '0;

    always_ff @(posedge clk) begin
        mode.x_ge3       <= cfg.thr_x >= 3'd3;
        mode.x_ge4       <= cfg.thr_x >= 3'd4;
        mode.uv_ge2      <= cfg.thr_uv >= 3'd2;
        mode.uv_ge3      <= cfg.thr_uv >= 3'd3;
        mode.uv_ge4      <= cfg.thr_uv >= 3'd4;
        mode.both_uv     <= cfg.both_uv;
        carry_taps.tap2  <= cfg.w_prec >= 2'd1;
        carry_taps.tap4  <= cfg.w_prec >= 2'd2;
        carry_taps.tap6  <= cfg.w_prec == 2'd3;
        w_prec           <= cfg.w_prec;
        w_stereo         <= cfg.w_stereo;
    end

    logic unused_cfg;

    assign unused_cfg = ^cfg.dt_limit;

    // ------------------------------------------------------------------------
    // Dilated maps, chunk k of crossing N in tick 3 + k
    // ------------------------------------------------------------------------
    logic [WIDTH-1:0] dmap [NPLANE];

    for (genvar p = 0; p < NPLANE; p++) begin : g_plane
        hit_t plane_hit [2];

        assign plane_hit[0] = hit_in[p][0];
        assign plane_hit[1] = hit_in[p][1];

        if (PLANE_IS_X[p]) begin : g_x
            mmtp_finder_map #(.COL_BITS(4), .CHUNK(CHUNK), .WIDTH(WIDTH)) u_map (
                .clk      (clk),
                .in_phase (in_phase),
                .accept   (accept),
                .window   ({2'b00, w_prec}),
                .hit      (plane_hit),
                .dmap     (dmap[p])
            );
        end else begin : g_uv
            mmtp_finder_map #(.COL_BITS(5), .CHUNK(CHUNK), .WIDTH(WIDTH)) u_map (
                .clk      (clk),
                .in_phase (in_phase),
                .accept   (accept),
                .window   (w_stereo),
                .hit      (plane_hit),
                .dmap     (dmap[p])
            );
        end
    end

    // ------------------------------------------------------------------------
    // Vote and carry mask
    // ------------------------------------------------------------------------
    localparam int SPAN = CHUNK + 2 * REACH;

    logic [SPAN-1:0]  window;
    logic [CHUNK-1:0] window_carry;

    mmtp_finder_vote #(.CHUNK(CHUNK), .REACH(REACH)) u_vote (
        .clk          (clk),
        .x_ge3        (mode.x_ge3),
        .x_ge4        (mode.x_ge4),
        .uv_ge2       (mode.uv_ge2),
        .uv_ge3       (mode.uv_ge3),
        .uv_ge4       (mode.uv_ge4),
        .both_uv      (mode.both_uv),
        .carry_tap2   (carry_taps.tap2),
        .carry_tap4   (carry_taps.tap4),
        .carry_tap6   (carry_taps.tap6),
        .dmap         (dmap),
        .window       (window),
        .window_carry (window_carry)
    );

    // ------------------------------------------------------------------------
    // Run reduction
    // ------------------------------------------------------------------------
    // With a(d) = F(r - d) and b(d) = F(r + d), the first d where a and b are
    // not both set decides: U - L is 0 or 1 exactly when a(d) is clear and
    // either b(d) is clear, b(d + 1) is clear, or d = 7. The chain from
    // d = 7 down to 1 is cut after d = 4.
    logic [CHUNK-1:0] run_fire  = '0;
    logic [CHUNK-1:0] run_upper = '0;
    logic [CHUNK-1:0] run_near  = '0;
    logic [CHUNK-1:0] run_pass  = '0;
    logic [CHUNK-1:0] run_carry = '0;

    always_ff @(posedge clk) begin
        run_carry <= window_carry;
        for (int r = 0; r < CHUNK; r++) begin
            logic [REACH+1:1] a;
            logic [REACH+1:1] b;
            logic [REACH:1]   decide;
            logic [REACH:1]   through;
            logic             upper;
            for (int d = 1; d <= REACH; d++) begin
                a[d] = window[r + REACH - d];
                b[d] = window[r + REACH + d];
            end
            a[REACH+1] = 1'b0;
            b[REACH+1] = 1'b0;
            for (int d = 1; d <= REACH; d++) begin
                decide[d]  = !a[d] && (!b[d] || !b[d+1]);
                through[d] = a[d] && b[d];
            end
            upper = decide[7] | through[7];
            upper = decide[6] | (through[6] & upper);
            upper = decide[5] | (through[5] & upper);
            upper = decide[4] | (through[4] & upper);
            run_fire[r]  <= window[r + REACH];
            run_upper[r] <= upper;
            run_near[r]  <= decide[1] | (through[1] & (decide[2] | (through[2] & decide[3])));
            run_pass[r]  <= through[1] & through[2] & through[3];
        end
    end

    logic [CHUNK-1:0] select_now;

    assign select_now = run_fire & (run_near | (run_pass & run_upper));

    // ------------------------------------------------------------------------
    // Selected roads and carry bits of the whole crossing
    // ------------------------------------------------------------------------
    logic [CHUNK-1:0] select_q        = '0;
    logic [CHUNK-1:0] select_d1       = '0;
    logic [CHUNK-1:0] chosen_carry_q  = '0;
    logic [CHUNK-1:0] chosen_carry_d1 = '0;

    always_ff @(posedge clk) begin
        select_q        <= select_now;
        select_d1       <= select_q;
        chosen_carry_q  <= run_carry;
        chosen_carry_d1 <= chosen_carry_q;
    end

    // ------------------------------------------------------------------------
    // Quarter selection
    // ------------------------------------------------------------------------
    // Chunk 2 of crossing N passes run reduction in tick 9, when chunks 0 and
    // 1 wait in select_d1 and select_q. Quarter 1 straddles chunks 0 and 1.
    logic [QROADS-1:0] quarter_select [NQUARTER];
    logic [QROADS-1:0] quarter_carry  [NQUARTER];

    assign quarter_select[0] = select_d1[127:0];
    assign quarter_carry[0]  = chosen_carry_d1[127:0];
    assign quarter_select[1] = {select_q[63:0], select_d1[191:128]};
    assign quarter_carry[1]  = {chosen_carry_q[63:0], chosen_carry_d1[191:128]};
    assign quarter_select[2] = select_q[191:64];
    assign quarter_carry[2]  = chosen_carry_q[191:64];
    assign quarter_select[3] = select_now[127:0];
    assign quarter_carry[3]  = run_carry[127:0];

    road_sel_t  quarter_road [NQUARTER];
    logic [7:0] quarter_drop [NQUARTER];

    for (genvar q = 0; q < NQUARTER; q++) begin : g_quarter
        mmtp_finder_quarter #(.QUARTER(q)) u_quarter (
            .clk      (clk),
            .phase    (phase_d[8]),
            .selected (quarter_select[q]),
            .carry    (quarter_carry[q]),
            .road     (quarter_road[q]),
            .overflow (quarter_drop[q])
        );
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    logic live;

    assign live      = accept_d[LATENCY] && !rst;
    assign out_phase = phase_d[LATENCY];

    always_comb begin
        for (int q = 0; q < NQUARTER; q++) begin
            road_sel_t road;
            road              = quarter_road[q];
            road.valid        = road.valid && live;
            sel_out[q]        = road;
            overflow_count[q] = live ? quarter_drop[q] : 8'd0;
        end
    end

endmodule

`default_nettype wire
