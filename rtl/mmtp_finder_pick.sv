// ----------------------------------------------------------------------------
// mmtp_finder_pick.sv  Lowest selected road, one per tick
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_finder_pick #(
    parameter int WIDTH = 128
) (
    input  wire logic             clk,
    input  wire logic             load,
    input  wire logic [WIDTH-1:0] selected,
    output logic      [WIDTH-1:0] pick = '0
);

    localparam int SEGMENTS = 4;
    localparam int SEGMENT  = WIDTH / SEGMENTS;

    // ------------------------------------------------------------------------
    // Lowest bit by decrement
    // ------------------------------------------------------------------------
    // The remaining set loses its lowest road every tick, a one-tick loop.
    // S & (S - 1) clears the lowest bit and S & ~(S - 1) isolates it. The
    // decrement runs on the carry chain, which synthesis cannot fold into
    // deep LUT logic, in segments of 32 roads. The carry out of a segment
    // tells whether it holds a road, and a segment is held through its
    // clock enable while any lower segment does.
    logic [SEGMENT-1:0] part [SEGMENTS];
    logic [SEGMENT-1:0] less [SEGMENTS];
    logic [SEGMENTS-1:0] any;
    logic [SEGMENTS-1:0] lowest;

    initial
        for (int i = 0; i < SEGMENTS; i++) part[i] = '0;

    (* keep *) logic [SEGMENTS-1:0] advance;

    always_comb begin
        for (int s = 0; s < SEGMENTS; s++) begin
            {any[s], less[s]} = {1'b0, part[s]} + {1'b0, {SEGMENT{1'b1}}};
            lowest[s] = 1'b1;
            for (int k = 0; k < s; k++)
                lowest[s] &= !any[k];
            advance[s] = load || lowest[s];
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SEGMENTS; s++) begin
            if (advance[s]) begin
                for (int i = 0; i < SEGMENT; i++)
                    part[s][i] <= load ? selected[SEGMENT*s + i] : part[s][i] & less[s][i];
            end
            for (int i = 0; i < SEGMENT; i++)
                pick[SEGMENT*s + i] <= part[s][i] & !less[s][i] & lowest[s];
        end
    end

endmodule

`default_nettype wire
