// ----------------------------------------------------------------------------
// mmtp_finder_map.sv  Dilated hit map of one plane per chunk
// ----------------------------------------------------------------------------

`default_nettype none

(* keep_hierarchy *)
module mmtp_finder_map
  import mmtp_pkg::*;
#(
    parameter int COL_BITS = 4,
    parameter int CHUNK    = 192,
    parameter int WIDTH    = 199
) (
    input  wire logic             clk,
    input  wire logic [1:0]       in_phase,
    input  wire logic             accept,
    input  wire logic [3:0]       window,
    input  wire hit_t             hit [2],
    output logic      [WIDTH-1:0] dmap
);

    // ------------------------------------------------------------------------
    // Geometry of the row/column split
    // ------------------------------------------------------------------------
    localparam int COLS      = 1 << COL_BITS;
    localparam int ROWS      = NROAD / COLS;
    localparam int CHUNK_ROW = CHUNK / COLS;

    // A slot covers roads lo..hi (clipped to 0..511), fewer than COLS roads,
    // so it touches its own row and at most the next one. Row one-hot bit
    // x stands for first row x - 1, which lets the chunk logic read the
    // second piece of row g from bit g.
    typedef struct packed {
        logic                valid;
        logic [8-COL_BITS:0] row;
        logic [COL_BITS-1:0] col_lo;
        logic [COL_BITS-1:0] col_hi;
    } span_t;

    typedef struct packed {
        logic [ROWS:0]    row;
        logic [COLS-1:0]  first;
        logic [COLS-1:0]  second;
    } slot_t;

    // ------------------------------------------------------------------------
    // Window arithmetic
    // ------------------------------------------------------------------------
    // Array elements are copied to locals before their fields are used,
    // because Icarus cannot select a field of an array element.
    span_t      span_q [2];
    logic [1:0] span_phase = '0;

    initial
        for (int i = 0; i < 2; i++) span_q[i] = '0;

    // Each plane keeps its own phase register, which Yosys would otherwise
    // merge with the others into one net across the die.
    (* keep *)
    always_ff @(posedge clk)
        span_phase <= in_phase;

    always_ff @(posedge clk) begin
        for (int l = 0; l < 2; l++) begin
            span_t      span;
            logic [9:0] lo;
            /* verilator lint_off UNUSEDSIGNAL */
            hit_t       in_hit;
            logic [9:0] hi;
            /* verilator lint_on UNUSEDSIGNAL */
            logic [8:0] lo_clip;
            in_hit      = hit[l];
            lo          = {1'b0, in_hit.road} - {6'd0, window};
            hi          = {1'b0, in_hit.road} + {6'd0, window};
            lo_clip     = lo[9] ? 9'd0 : lo[8:0];
            span.valid  = in_hit.valid && accept && in_phase != 2'd2;
            span.row    = lo_clip[8:COL_BITS];
            span.col_lo = lo_clip[COL_BITS-1:0];
            span.col_hi = hi[9] ? '1 : hi[COL_BITS-1:0];
            span_q[l]  <= span;
        end
    end

    // ------------------------------------------------------------------------
    // Row and column decode
    // ------------------------------------------------------------------------
    slot_t decoded [2];

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            span_t           span;
            logic [ROWS:0]   row;
            logic [COLS-1:0] first;
            logic [COLS-1:0] second;
            logic            split;
            span   = span_q[l];
            split  = span.col_hi < span.col_lo;
            row[0] = 1'b0;
            for (int x = 1; x <= ROWS; x++)
                row[x] = span.valid && span.row == (9 - COL_BITS)'(x - 1);
            for (int j = 0; j < COLS; j++) begin
                logic below_hi;
                below_hi  = COL_BITS'(j) <= span.col_hi;
                first[j]  = COL_BITS'(j) >= span.col_lo && (split || below_hi);
                second[j] = split && below_hi;
            end
            decoded[l] = {row, first, second};
        end
    end

    // ------------------------------------------------------------------------
    // Slot hold for the crossing
    // ------------------------------------------------------------------------
    // Slots 0 and 1 wait one tick for slots 2 and 3. All four are then held
    // for the three chunk ticks while the row one-hot moves down one chunk
    // per tick, so the chunk logic always reads rows 0..CHUNK_ROW.
    slot_t early [2];
    slot_t slot  [4];

    initial begin
        for (int i = 0; i < 2; i++) early[i] = '0;
        for (int i = 0; i < 4; i++) slot[i] = '0;
    end

    always_ff @(posedge clk) begin
        if (span_phase == 2'd0) begin
            early[0] <= decoded[0];
            early[1] <= decoded[1];
        end

        if (span_phase == 2'd1) begin
            slot[0] <= early[0];
            slot[1] <= early[1];
            slot[2] <= decoded[0];
            slot[3] <= decoded[1];
        end else begin
            for (int s = 0; s < 4; s++) begin
                slot_t held;
                held     = slot[s];
                held.row = (ROWS + 1)'(held.row >> CHUNK_ROW);
                slot[s] <= held;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Chunk map
    // ------------------------------------------------------------------------
    // The map covers the chunk and the first roads of the next one, which
    // the vote needs early. It leaves unregistered: it is two LUT levels
    // deep and is registered at the vote, so the route from the plane to
    // the vote falls in this tick rather than in the deeper vote tick.
    always_comb begin
        for (int x = 0; x < WIDTH; x++) begin
            logic bit_set;
            bit_set = 1'b0;
            for (int s = 0; s < 4; s++) begin
                logic [ROWS:0]   row;
                logic [COLS-1:0] first;
                logic [COLS-1:0] second;
                {row, first, second} = slot[s];
                bit_set |= (row[x / COLS + 1] && first[x % COLS])
                         || (row[x / COLS] && second[x % COLS]);
            end
            dmap[x] = bit_set;
        end
    end

endmodule

`default_nettype wire
