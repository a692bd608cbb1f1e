// ----------------------------------------------------------------------------
// mmtp_finder_vote.sv  Coincidence vote and carry mask of one chunk
// ----------------------------------------------------------------------------

`default_nettype none

(* keep_hierarchy *)
module mmtp_finder_vote
  import mmtp_pkg::*;
#(
    parameter int CHUNK = 192,
    parameter int REACH = 7,
    parameter int WIDTH = CHUNK + REACH,
    parameter int SPAN  = CHUNK + 2 * REACH
) (
    input  wire logic             clk,

    input  wire logic             x_ge3,
    input  wire logic             x_ge4,
    input  wire logic             uv_ge2,
    input  wire logic             uv_ge3,
    input  wire logic             uv_ge4,
    input  wire logic             both_uv,
    input  wire logic             carry_tap2,
    input  wire logic             carry_tap4,
    input  wire logic             carry_tap6,

    input  wire logic [WIDTH-1:0] dmap [NPLANE],

    output logic      [SPAN-1:0]  window,
    output logic      [CHUNK-1:0] window_carry
);

    // ------------------------------------------------------------------------
    // Local copies of the static settings
    // ------------------------------------------------------------------------
    // Each group of roads reads its own copy to keep the fan-out low. The
    // processes are kept, because Yosys merges identical registers.
    localparam int GROUPS = 6;
    localparam int GROUP  = CHUNK / GROUPS;

    logic [GROUPS-1:0] x_ge3_g = '0, x_ge4_g = '0, uv_ge2_g = '0, uv_ge3_g = '0, uv_ge4_g = '0, both_uv_g = '0;
    logic [GROUPS-1:0] tap2_g  = '0, tap4_g = '0, tap6_g = '0;

    for (genvar g = 0; g < GROUPS; g++) begin : g_setting
        (* keep *)
        always_ff @(posedge clk) begin
            x_ge3_g[g]   <= x_ge3;
            x_ge4_g[g]   <= x_ge4;
            uv_ge2_g[g]  <= uv_ge2;
            uv_ge3_g[g]  <= uv_ge3;
            uv_ge4_g[g]  <= uv_ge4;
            both_uv_g[g] <= both_uv;
            tap2_g[g]    <= carry_tap2;
            tap4_g[g]    <= carry_tap4;
            tap6_g[g]    <= carry_tap6;
        end
    end

    function automatic int group_of(input int position);
        if (position < 0)
            return 0;
        return position / GROUP < GROUPS ? position / GROUP : GROUPS - 1;
    endfunction

    // ------------------------------------------------------------------------
    // Map of the chunk and of the same chunk one crossing earlier
    // ------------------------------------------------------------------------
    // Each chunk also carries the first REACH roads of the next one, so the
    // fired window of chunk k is complete as soon as chunk k is voted.
    // D(N - 1) of the chunk roads is cleared with C(N, k) as it is loaded,
    // because carry_now holds C(N, k) in exactly that tick. The vote then
    // sees M(N) or D(N) alone as the repeat rule asks. The look-ahead roads
    // stay unmasked, because their carry comes one tick later.
    logic [WIDTH-1:0] map_q   [NPLANE];
    logic [WIDTH-1:0] prev_d1 [NPLANE];
    logic [WIDTH-1:0] prev_d2 [NPLANE];
    logic [WIDTH-1:0] prev_q  [NPLANE];
    logic [CHUNK-1:0] carry_now;

    initial begin
        for (int i = 0; i < NPLANE; i++) map_q[i] = '0;
        for (int i = 0; i < NPLANE; i++) prev_d1[i] = '0;
        for (int i = 0; i < NPLANE; i++) prev_d2[i] = '0;
        for (int i = 0; i < NPLANE; i++) prev_q[i] = '0;
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < NPLANE; p++) begin
            map_q[p]   <= dmap[p];
            prev_d1[p] <= map_q[p];
            prev_d2[p] <= prev_d1[p];
            prev_q[p]  <= prev_d2[p] & {{REACH{1'b1}}, ~carry_now};
        end
    end

    // ------------------------------------------------------------------------
    // Vote of the masked map, and of D(N) alone for the look-ahead roads
    // ------------------------------------------------------------------------
    // Both votes take three LUT levels and are registered, because the
    // plane maps and the window logic both sit a long route away.
    typedef struct packed {
        logic [WIDTH-1:0] x_ok;
        logic [WIDTH-1:0] uv_mid_ok;
        logic [WIDTH-1:0] uv_four_ok;
        logic [WIDTH-1:0] uv_one_ok;
    } vote_part_t;

    typedef struct packed {
        logic [REACH-1:0] x_ok;
        logic [REACH-1:0] uv_mid_ok;
        logic [REACH-1:0] uv_four_ok;
        logic [REACH-1:0] uv_one_ok;
    } ahead_part_t;

    logic [WIDTH-1:0] vote_planes  [NPLANE];
    logic [REACH-1:0] ahead_planes [NPLANE];
    vote_part_t       vote_part;
    ahead_part_t      ahead_part;
    vote_part_t       vote_q  = '0;
    ahead_part_t      ahead_q = '0;

    always_comb
        for (int p = 0; p < NPLANE; p++) begin
            vote_planes[p]  = map_q[p] | prev_q[p];
            ahead_planes[p] = map_q[p][CHUNK +: REACH];
        end

    mmtp_finder_coinc #(.ROADS(WIDTH), .GROUPS(GROUPS)) u_vote (
        .planes     (vote_planes),
        .x_ge3      (x_ge3_g),
        .x_ge4      (x_ge4_g),
        .uv_ge2     (uv_ge2_g),
        .uv_ge3     (uv_ge3_g),
        .uv_ge4     (uv_ge4_g),
        .both_uv    (both_uv_g),
        .x_ok       (vote_part.x_ok),
        .uv_mid_ok  (vote_part.uv_mid_ok),
        .uv_four_ok (vote_part.uv_four_ok),
        .uv_one_ok  (vote_part.uv_one_ok)
    );

    mmtp_finder_coinc #(.ROADS(REACH), .GROUPS(1)) u_ahead (
        .planes     (ahead_planes),
        .x_ge3      (x_ge3_g[GROUPS-1]),
        .x_ge4      (x_ge4_g[GROUPS-1]),
        .uv_ge2     (uv_ge2_g[GROUPS-1]),
        .uv_ge3     (uv_ge3_g[GROUPS-1]),
        .uv_ge4     (uv_ge4_g[GROUPS-1]),
        .both_uv    (both_uv_g[GROUPS-1]),
        .x_ok       (ahead_part.x_ok),
        .uv_mid_ok  (ahead_part.uv_mid_ok),
        .uv_four_ok (ahead_part.uv_four_ok),
        .uv_one_ok  (ahead_part.uv_one_ok)
    );

    always_ff @(posedge clk) begin
        vote_q  <= vote_part;
        ahead_q <= ahead_part;
    end

    // ------------------------------------------------------------------------
    // Repeat rule
    // ------------------------------------------------------------------------
    // One chunk is voted per tick. The carry masks form a stream of their
    // own, each computed in the window tick of the crossing before. The
    // chunk roads had C(N, k) applied to their map on loading. The look-ahead
    // roads take F = C ? alone : merged with C(N, k + 1), which has just been
    // registered when chunk k of N is completed here. The window of chunk k
    // is read in the next tick with the top of chunk k - 1 one tick older. At
    // the crossing edges the outer roads are unused positions of chunk 2 and
    // read as zero.
    logic [WIDTH-1:0] fire_q   = '0;
    logic [REACH-1:0] fire_d1  = '0;
    logic [CHUNK-1:0] carry_q  = '0;
    logic [CHUNK-1:0] carry_d1 = '0;
    logic [CHUNK-1:0] carry_d2 = '0;

    // The four conditions are combined before the loop, because Icarus
    // cannot index a struct field with a loop variable
    logic [WIDTH-1:0] vote_ok;
    logic [REACH-1:0] ahead_ok;

    assign vote_ok  = vote_q.x_ok & vote_q.uv_mid_ok & vote_q.uv_four_ok & vote_q.uv_one_ok;
    assign ahead_ok = ahead_q.x_ok & ahead_q.uv_mid_ok & ahead_q.uv_four_ok & ahead_q.uv_one_ok;

    always_ff @(posedge clk) begin
        fire_q[CHUNK-1:0] <= vote_ok[CHUNK-1:0];
        for (int r = 0; r < REACH; r++)
            fire_q[CHUNK + r] <= carry_q[r] ? ahead_ok[r] : vote_ok[CHUNK + r];
        fire_d1  <= fire_q[CHUNK-1 -: REACH];
        carry_q  <= carry_now;
        carry_d1 <= carry_q;
        carry_d2 <= carry_d1;
    end

    assign window       = {fire_q, fire_d1};
    assign window_carry = carry_d2;

    // ------------------------------------------------------------------------
    // Carry mask, dilation by 2 * W_PREC + 1
    // ------------------------------------------------------------------------
    // The window is first widened by one road on each side, then the taps at
    // 0, +-2, +-4 and +-6 are ORed as W_PREC allows. That gives half-widths
    // 1, 3, 5 and 7 in three LUT4 levels.
    (* keep *) logic [SPAN-1:0]  grow;
    (* keep *) logic [CHUNK-1:0] near_taps;
    (* keep *) logic [CHUNK-1:0] mid_taps;
    (* keep *) logic [CHUNK-1:0] far_taps;

    always_comb begin
        grow = '0;
        for (int x = 1; x < SPAN - 1; x++)
            grow[x] = window[x-1] | window[x] | window[x+1];
        for (int r = 0; r < CHUNK; r++) begin
            int x;
            x = r + REACH;
            near_taps[r] = grow[x] | (tap2_g[group_of(r)] & (grow[x-2] | grow[x+2]));
            mid_taps[r]  = tap4_g[group_of(r)] & (grow[x-4] | grow[x+4]);
            far_taps[r]  = tap6_g[group_of(r)] & (grow[x-6] | grow[x+6]);
        end
    end

    assign carry_now = near_taps | mid_taps | far_taps;

endmodule

`default_nettype wire
