// ----------------------------------------------------------------------------
// mmtp_fit_select.sv  Fitter hit selection for one plane
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_fit_select
    import mmtp_pkg::*;
#(
    parameter int WINDOW_W = 4
) (
    input  wire logic                          clk,
    input  wire logic                          rst,

    input  wire road_sel_t                     road_in,
    input  wire logic [WINDOW_W-1:0]           window,
    input  wire logic [ROAD_W+2*ROAD_SHIFT+2:0] cand [2 * NSLOT],

    output logic                               hit_t3   = '0,
    output logic [WINDOW_W+ROAD_SHIFT-1:0]     key_t5   = '0,
    output logic                               below_t5 = '0
);

    localparam int NCAND  = 2 * NSLOT;
    localparam int LOW_W  = ROAD_SHIFT;
    localparam int ADJ_W  = ROAD_W + 1;
    localparam int CAND_W = ADJ_W + 2 * LOW_W + 2;
    localparam int KEY_W  = WINDOW_W + LOW_W;

    // ------------------------------------------------------------------------
    // Small comparisons in plain logic
    // ------------------------------------------------------------------------
    // These stay out of the carry chains, which would cost three cells for
    // every four-bit comparison of every candidate.
    function automatic logic in_window(input logic [WINDOW_W-1:0] value,
                                    input logic [WINDOW_W-1:0] limit,
                                    input logic                strict);
        logic less;
        logic equal;

        less  = 1'b0;
        equal = 1'b1;
        for (int b = WINDOW_W - 1; b >= 0; b--) begin
            less  = less || (equal && !value[b] && limit[b]);
            equal = equal && value[b] == limit[b];
        end
        return less || (equal && !strict);
    endfunction

    function automatic logic [WINDOW_W-1:0] step(input logic [WINDOW_W-1:0] value,
                                                 input logic carry);
        logic [WINDOW_W-1:0] result;
        logic                run;

        run = carry;
        for (int b = 0; b < WINDOW_W; b++) begin
            result[b] = value[b] ^ run;
            run       = run && value[b];
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Tick 0: road, one copy per plane
    // ------------------------------------------------------------------------
    // The registers are kept so that synthesis does not merge the copies of
    // all planes into one, which would drive every candidate of the fitter.
    logic              road_valid_t1 = '0;
    logic              road_carry_t1 = '0;
    logic [ROAD_W-1:0] road_t1       = '0;

    (* keep *) always_ff @(posedge clk) begin
        road_valid_t1 <= road_in.valid && !rst;
        road_carry_t1 <= road_in.carry;
        road_t1       <= road_in.road;
    end

    // ------------------------------------------------------------------------
    // Tick 1: window and distance key of every candidate
    // ------------------------------------------------------------------------
    // E = road - a - R gives S - centre = 512 E + U. The distance is {E, U}
    // for E >= 0 and {~E + zero, -U} below the centre. The hit's road is
    // d = E + a away from R, so |d| is the folded E plus one when the sign of
    // E differs from a. The key of a candidate that cannot be selected is
    // left as it comes, because forcing it here put the window test on the
    // set pins of every key register.
    logic               ok_t2    [NCAND];
    logic [KEY_W-1:0]   key_t2   [NCAND];
    logic               below_t2 [NCAND];

    initial begin
        for (int i = 0; i < NCAND; i++) ok_t2[i] = '0;
        for (int i = 0; i < NCAND; i++) key_t2[i] = '0;
        for (int i = 0; i < NCAND; i++) below_t2[i] = '0;
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < NCAND; c++) begin
            logic [CAND_W-1:0]   word;
            logic                valid, zero, a, below, near, ok;
            logic [ADJ_W-1:0]    adjusted, diff;
            logic [LOW_W-1:0]    low, negated;
            logic [WINDOW_W-1:0] folded;

            word     = cand[c];
            low      = word[LOW_W-1:0];
            negated  = word[2 * LOW_W - 1:LOW_W];
            adjusted = word[2 * LOW_W + ADJ_W - 1:2 * LOW_W];
            zero     = word[CAND_W-2];
            valid    = word[CAND_W-1];
            a        = low[LOW_W-1];

            diff   = adjusted - ADJ_W'(road_t1);
            below  = diff[ADJ_W-1];
            near = diff[ADJ_W-1:WINDOW_W] == '0 || diff[ADJ_W-1:WINDOW_W] == '1;
            folded = diff[WINDOW_W-1:0] ^ {WINDOW_W{below}};

            ok = valid && road_valid_t1 && (c < NSLOT || !road_carry_t1) && near
              && in_window(folded, window, below ^ a);

            ok_t2[c]    <= ok;
            below_t2[c] <= below;
            key_t2[c]   <= {step(folded, below && zero), below ? negated : low};
        end
    end

    // ------------------------------------------------------------------------
    // Ticks 2 to 4: comparison tree
    // ------------------------------------------------------------------------
    // A selectable candidate beats one that is not, the smaller key wins
    // between two selectable ones, and the lower candidate wins a tie, so
    // crossing N goes before N - 1 and then the lower slot.
    function automatic logic take_upper(input logic             ok_low,
                                        input logic [KEY_W-1:0] key_low,
                                        input logic             ok_high,
                                        input logic [KEY_W-1:0] key_high);
        return ok_high && (!ok_low || key_high < key_low);
    endfunction

    logic             ok_t3    [4];
    logic [KEY_W-1:0] key_t3   [4];
    logic             below_t3 [4];
    logic             ok_t4    [2];
    logic [KEY_W-1:0] key_t4   [2];
    logic             below_t4 [2];

    initial begin
        for (int i = 0; i < 4; i++) ok_t3[i] = '0;
        for (int i = 0; i < 4; i++) key_t3[i] = '0;
        for (int i = 0; i < 4; i++) below_t3[i] = '0;
        for (int i = 0; i < 2; i++) ok_t4[i] = '0;
        for (int i = 0; i < 2; i++) key_t4[i] = '0;
        for (int i = 0; i < 2; i++) below_t4[i] = '0;
    end

    always_ff @(posedge clk) begin
        logic any;

        for (int j = 0; j < 4; j++) begin
            logic upper;
            upper = take_upper(ok_t2[2 * j], key_t2[2 * j], ok_t2[2 * j + 1], key_t2[2 * j + 1]);
            ok_t3[j]    <= ok_t2[2 * j] || ok_t2[2 * j + 1];
            key_t3[j]   <= upper ? key_t2[2 * j + 1] : key_t2[2 * j];
            below_t3[j] <= upper ? below_t2[2 * j + 1] : below_t2[2 * j];
        end

        any = 1'b0;
        for (int c = 0; c < NCAND; c++)
            any = any | ok_t2[c];
        hit_t3 <= any;
    end

    always_ff @(posedge clk)
        for (int j = 0; j < 2; j++) begin
            logic upper;
            upper = take_upper(ok_t3[2 * j], key_t3[2 * j], ok_t3[2 * j + 1], key_t3[2 * j + 1]);
            ok_t4[j]    <= ok_t3[2 * j] || ok_t3[2 * j + 1];
            key_t4[j]   <= upper ? key_t3[2 * j + 1] : key_t3[2 * j];
            below_t4[j] <= upper ? below_t3[2 * j + 1] : below_t3[2 * j];
        end

    always_ff @(posedge clk) begin
        logic upper;
        upper = take_upper(ok_t4[0], key_t4[0], ok_t4[1], key_t4[1]);
        key_t5   <= upper ? key_t4[1] : key_t4[0];
        below_t5 <= upper ? below_t4[1] : below_t4[0];
    end

endmodule

`default_nettype wire
