// ----------------------------------------------------------------------------
// arith.v  Adders and comparisons for the carry chain re-packer
// ----------------------------------------------------------------------------
module carry_case (
    input  wire [7:0]  a,
    input  wire [7:0]  b,
    input  wire [9:0]  c,
    input  wire [9:0]  d,
    input  wire [11:0] e,
    input  wire [11:0] f,
    input  wire [8:0]  g,
    input  wire [8:0]  h,
    input  wire [4:0]  k,
    input  wire        cin,
    output wire [8:0]  sum,
    output wire [9:0]  diff,
    output wire        less,
    output wire        signed_less,
    output wire [8:0]  sum_cin,
    output wire [4:0]  step,
    output wire        top_only,
    output wire [11:0] both,
    output wire        both_less
);

    assign sum         = a + b;
    assign diff        = c - d;
    assign less        = e < f;
    assign signed_less = $signed(g) < $signed(h);
    assign sum_cin     = a + b + cin;
    assign step        = k + 5'd1;

    wire [10:0] wide = {1'b0, c} + {1'b0, d};
    assign top_only = wide[10];

    assign both      = e - f;
    assign both_less = e - f > 12'd2047;

endmodule
