// ----------------------------------------------------------------------------
// defined_start.sv  Flip-flops started by initial values and resets
// ----------------------------------------------------------------------------

`default_nettype none

module defined_start (
    input  wire        clk,
    input  wire        rst,
    input  wire  [3:0] d,
    output logic [3:0] held,
    output logic [3:0] cleared,
    output logic [3:0] cleared_at_once,
    output logic [3:0] line_end
);

    logic [3:0] line [3] = '{default: '0};

    initial held = 4'd5;

    always_ff @(posedge clk)
        held <= d;

    always_ff @(posedge clk)
        if (rst)
            cleared <= '0;
        else
            cleared <= d;

    always_ff @(posedge clk or posedge rst)
        if (rst)
            cleared_at_once <= '0;
        else
            cleared_at_once <= d;

    always_ff @(posedge clk) begin
        line[0] <= d;
        line[1] <= line[0];
        line[2] <= line[1];
    end

    assign line_end = line[2];

endmodule

`default_nettype wire
