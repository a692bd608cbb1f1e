// ----------------------------------------------------------------------------
// sta_case.sv  Two-clock design for the routed timing check tests
// ----------------------------------------------------------------------------

`default_nettype none

module sta_case (
    input  wire  clk_a,
    input  wire  clk_b,
    input  wire  din,
    output logic dout_a,
    output logic dout_b
);

    // Clock A pipeline
    logic [3:0] shift_a;
    logic       parity_a;

    always_ff @(posedge clk_a) begin
        shift_a  <= {shift_a[2:0], din};
        parity_a <= ^shift_a;
        dout_a   <= parity_a;
    end

    // Synchronizer into clock B
    (* keep *) logic [1:0] sync_b;

    always_ff @(posedge clk_b) begin
        sync_b <= {sync_b[0], parity_a};
        dout_b <= sync_b[1];
    end

    // Timed sample, a path group of its own
    sta_case_sample u_sample (
        .clk_a (clk_a),
        .clk_b (clk_b),
        .din   (din)
    );

endmodule

module sta_case_sample (
    input wire clk_a,
    input wire clk_b,
    input wire din
);

    (* keep *) logic mark;
    (* keep *) logic sample;

    always_ff @(posedge clk_a)
        mark <= !din;

    always_ff @(posedge clk_b)
        sample <= mark;

endmodule

`default_nettype wire
