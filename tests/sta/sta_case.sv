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

    // Two block RAMs of one register mode: a 36-bit memory, which nextpnr
    // reads through port B on both output groups, and an 18-bit memory read
    // through port A
    sta_case_ram #(.WIDTH(36), .DEPTH(512))  u_ram36 (.clk(clk_a), .din(din));
    sta_case_ram #(.WIDTH(18), .DEPTH(1024)) u_ram18 (.clk(clk_a), .din(din));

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

module sta_case_ram #(
    parameter int WIDTH = 18,
    parameter int DEPTH = 1024
) (
    input wire clk,
    input wire din
);

    localparam int AW = $clog2(DEPTH);

    logic [WIDTH-1:0] mem [DEPTH];
    logic [AW-1:0]    write_addr = '0;
    logic [AW-1:0]    read_addr  = '0;
    logic [WIDTH-1:0] word       = '0;
    logic [WIDTH-1:0] data;
    (* keep *) logic  fold;

    always_ff @(posedge clk) begin
        write_addr <= write_addr + 1'b1;
        read_addr  <= read_addr + {{(AW-1){1'b0}}, din};
        word       <= {word[WIDTH-2:0], din};
        mem[write_addr] <= word;
        data <= mem[read_addr];
        fold <= ^data;
    end

endmodule

`default_nettype wire
