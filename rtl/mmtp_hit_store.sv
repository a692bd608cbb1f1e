// ----------------------------------------------------------------------------
// mmtp_hit_store.sv  Road hit store delay line for the fitters
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_hit_store
    import mmtp_pkg::*;
#(
    parameter int DELAY = 13
) (
    input  wire logic                                clk,
    input  wire logic                                rst,

    input  wire logic [1:0]                          in_phase,
    input  wire hit_t                                hit_in [NPLANE][2],

    output logic [ROAD_W+2*ROAD_SHIFT+2:0]           cur    [NPLANE][NSLOT],
    output logic [ROAD_W+2*ROAD_SHIFT+2:0]           prev   [NPLANE][NSLOT]
);

    // ------------------------------------------------------------------------
    // Candidate word
    // ------------------------------------------------------------------------
    // Fields from the top: valid, zero, road - a, -U, U. With the offset
    // o = S - 65536 - 512 road, U = o + 256 when o < 256 (a = 1) and o - 256
    // otherwise (a = 0), which is {~S[8], S[7:0]}. Then S - centre(R) =
    // 512 (road - a - R) + U for every road R, so the fitters need only a
    // subtraction of R. Zero marks U = 0, where -U carries into the upper part.
    localparam int LOW_W  = ROAD_SHIFT;
    localparam int ADJ_W  = ROAD_W + 1;
    localparam int CAND_W = ADJ_W + 2 * LOW_W + 2;

    // ------------------------------------------------------------------------
    // Delay split
    // ------------------------------------------------------------------------
    // Crossing N enters stage 0 OFFSET + 2 ticks after its phase-0 tick: at
    // the end of its phase-1 tick with slots 2 and 3 taken from the input, or
    // one or two ticks later from the held pairs. It then moves one stage per
    // crossing, so DELAY = OFFSET + 2 + 3 (STAGES - 1).
    localparam int OFFSET = (DELAY - 2) % 3;
    localparam int STAGES = (DELAY - 2) / 3 + 1;

    if (DELAY < 2) begin : g_bad_delay
        $error("mmtp_hit_store: DELAY must be at least 2");
    end

    if (SLOPE_BASE % (1 << ROAD_SHIFT) != 0) begin : g_bad_code
        $error("mmtp_hit_store: slope base not on a road boundary");
    end

    // ------------------------------------------------------------------------
    // Per plane: candidate words, held pairs, then the stages
    // ------------------------------------------------------------------------
    // Stage s holds crossing N - s + 1 once crossing N is complete. The
    // enables are registered one tick ahead, one copy per plane, and kept so
    // that synthesis does not merge the copies into one net of several
    // thousand loads.
    for (genvar p = 0; p < NPLANE; p++) begin : g_plane
        logic              capture_first = '0;
        logic              shift         = '0;
        logic [CAND_W-1:0] incoming    [2];
        logic [CAND_W-1:0] first_pair  [2];
        logic [CAND_W-1:0] second_pair [2];
        logic [CAND_W-1:0] stage       [STAGES + 1][NSLOT];

        initial begin
            for (int i = 0; i < 2; i++) first_pair[i] = '0;
            for (int i = 0; i < 2; i++) second_pair[i] = '0;
            for (int i = 0; i < STAGES + 1; i++) for (int j = 0; j < NSLOT; j++) stage[i][j] = CAND_W'(0);
        end

        // Candidate words of the input pair
        always_comb
            for (int l = 0; l < 2; l++) begin
                /* verilator lint_off UNUSEDSIGNAL */
                hit_t             in_hit;
                /* verilator lint_on UNUSEDSIGNAL */
                logic [LOW_W-1:0] low;
                logic [ADJ_W-1:0] adjusted;

                in_hit   = hit_in[p][l];
                low      = {~in_hit.slope[LOW_W-1], in_hit.slope[LOW_W-2:0]};
                adjusted = {1'b0, in_hit.road} - ADJ_W'(low[LOW_W-1]);
                incoming[l] = {in_hit.valid && !rst, low == '0, adjusted, LOW_W'(-low), low};
            end

        (* keep *) always_ff @(posedge clk) begin
            capture_first <= in_phase == 2'd2;
            shift         <= in_phase == 2'(OFFSET);
        end

        always_ff @(posedge clk) begin
            for (int l = 0; l < 2; l++) begin
                logic [CAND_W-1:0] held;
                held = capture_first ? incoming[l] : first_pair[l];
                if (rst)
                    held[CAND_W-1] = 1'b0;
                first_pair[l] <= held;
            end
        end

        if (OFFSET == 0) begin : g_direct
            assign second_pair[0] = incoming[0];
            assign second_pair[1] = incoming[1];
        end else begin : g_held
            logic capture_second = '0;

            (* keep *) always_ff @(posedge clk)
                capture_second <= in_phase == 2'd0;

            always_ff @(posedge clk) begin
                for (int l = 0; l < 2; l++) begin
                    logic [CAND_W-1:0] held;
                    held = capture_second ? incoming[l] : second_pair[l];
                    if (rst)
                        held[CAND_W-1] = 1'b0;
                    second_pair[l] <= held;
                end
            end
        end

        logic [CAND_W-1:0] entering [NSLOT];

        assign entering[0] = first_pair[0];
        assign entering[1] = first_pair[1];
        assign entering[2] = second_pair[0];
        assign entering[3] = second_pair[1];

        always_ff @(posedge clk) begin
            for (int n = 0; n < NSLOT; n++) begin
                logic [CAND_W-1:0] held;

                held = shift ? entering[n] : stage[0][n];
                if (rst)
                    held[CAND_W-1] = 1'b0;
                stage[0][n] <= held;

                for (int s = 1; s <= STAGES; s++) begin
                    held = shift ? stage[s - 1][n] : stage[s][n];
                    if (rst)
                        held[CAND_W-1] = 1'b0;
                    stage[s][n] <= held;
                end
            end
        end

        for (genvar n = 0; n < NSLOT; n++) begin : g_slot
            assign cur[p][n]  = stage[STAGES - 1][n];
            assign prev[p][n] = stage[STAGES][n];
        end
    end

endmodule

`default_nettype wire
