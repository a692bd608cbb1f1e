// ----------------------------------------------------------------------------
// no_start.sv  One strobe with neither an initial value nor a reset
// ----------------------------------------------------------------------------

`default_nettype none

module no_start (
    input  wire        clk,
    input  wire        rst,
    input  wire        write,
    input  wire  [3:0] d,
    output logic [3:0] stored
);

    logic       strobe;
    logic [3:0] data = '0;

    initial stored = '0;

    // The strobe is cleared by the reset only from the first edge, and the
    // register that takes it has no reset.
    always_ff @(posedge clk) begin
        strobe <= write && !rst;
        data   <= d;
    end

    always_ff @(posedge clk)
        if (strobe)
            stored <= data;

endmodule

`default_nettype wire
