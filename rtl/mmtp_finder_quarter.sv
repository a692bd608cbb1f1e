// ----------------------------------------------------------------------------
// mmtp_finder_quarter.sv  First three selected roads of one quarter
// ----------------------------------------------------------------------------

`default_nettype none

(* keep_hierarchy *)
module mmtp_finder_quarter
  import mmtp_pkg::*;
#(
    parameter int QUARTER = 0
) (
    input  wire logic              clk,
    input  wire logic [1:0]        phase,
    input  wire logic [QROADS-1:0] selected,
    input  wire logic [QROADS-1:0] carry,
    output road_sel_t              road     = '0,
    output logic      [7:0]        overflow = '0
);

    // ------------------------------------------------------------------------
    // Lowest-road extraction
    // ------------------------------------------------------------------------
    // Road 0 is picked in the tick after load and encoded in the next, so
    // the carry bits are held for the three encode ticks.
    logic [QROADS-1:0] pick;
    logic [QROADS-1:0] carry_q    = '0;
    logic [QROADS-1:0] carry_held = '0;
    logic              load       = '0;
    logic              first      = '0;

    // The selected roads arrive in the tick after phase 0 is seen here. The
    // process is kept, so that each quarter has its own load register.
    (* keep *)
    always_ff @(posedge clk)
        load <= phase == 2'd0;

    mmtp_finder_pick #(.WIDTH(QROADS)) u_pick (
        .clk      (clk),
        .load     (load),
        .selected (selected),
        .pick     (pick)
    );

    always_ff @(posedge clk) begin
        first <= load;
        if (load)
            carry_q <= carry;
        if (first)
            carry_held <= carry_q;
    end

    // ------------------------------------------------------------------------
    // Road number and carry of the pick
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        logic [6:0] offset;
        offset = '0;
        for (int i = 0; i < QROADS; i++)
            if (pick[i])
                offset |= 7'(i);
        road.valid <= |pick;
        road.carry <= |(pick & carry_held);
        road.road  <= {2'(QUARTER), offset};
    end

    // ------------------------------------------------------------------------
    // Overflow count
    // ------------------------------------------------------------------------
    // Counts of eight roads are taken in the load tick, sums of 32 in the
    // next and the total in the one after, so the count is ready with road
    // 0. The first count is stored minus 3, which subtracts the three fitted
    // roads at no cost.
    localparam int BYTES = QROADS / 8;

    logic signed [4:0] byte_count [BYTES];
    logic signed [6:0] part [4];
    logic              second             = '0;

    initial begin
        for (int i = 0; i < BYTES; i++) byte_count[i] = '0;
        for (int i = 0; i < 4; i++) part[i] = '0;
    end

    (* keep *) logic [2:0]        nibble_ones [2*BYTES];
    (* keep *) logic signed [4:0] byte_sum    [BYTES];
    logic signed [6:0]            pair_sum    [8];
    logic signed [8:0]            half_sum    [2];

    always_comb begin
        for (int n = 0; n < 2 * BYTES; n++)
            nibble_ones[n] = 3'(selected[4*n]) + 3'(selected[4*n + 1])
                           + 3'(selected[4*n + 2]) + 3'(selected[4*n + 3]);
        for (int b = 0; b < BYTES; b++)
            byte_sum[b] = signed'(5'(nibble_ones[2*b])) + signed'(5'(nibble_ones[2*b + 1]))
                        - ((b == 0) ? 5'sd3 : 5'sd0);
        for (int k = 0; k < 8; k++)
            pair_sum[k] = 7'(byte_count[2*k]) + 7'(byte_count[2*k + 1]);
        for (int h = 0; h < 2; h++)
            half_sum[h] = 9'(part[2*h]) + 9'(part[2*h + 1]);
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < BYTES; b++)
            byte_count[b] <= byte_sum[b];
        for (int h = 0; h < 4; h++)
            part[h] <= pair_sum[2*h] + pair_sum[2*h + 1];

        second <= first;
        if (second) begin
            logic signed [8:0] excess;
            excess = half_sum[0] + half_sum[1];
            overflow <= excess[8] ? 8'd0 : excess[7:0];
        end
    end

endmodule

`default_nettype wire
