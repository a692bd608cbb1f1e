// ----------------------------------------------------------------------------
// tb_carry.v  RTL, synthesized and re-packed adders on random operands
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_carry;

    reg  [7:0]  a, b;
    reg  [9:0]  c, d;
    reg  [11:0] e, f;
    reg  [8:0]  g, h;
    reg  [4:0]  k;
    reg         cin;

    wire [52:0] want, gold_out, gate_out;

    carry_case rtl (
        .a(a), .b(b), .c(c), .d(d), .e(e), .f(f), .g(g), .h(h), .k(k), .cin(cin),
        .sum(want[8:0]), .diff(want[18:9]), .less(want[19]), .signed_less(want[20]),
        .sum_cin(want[29:21]), .step(want[34:30]), .top_only(want[35]),
        .both(want[47:36]), .both_less(want[48])
    );

    gold synthesized (
        .a(a), .b(b), .c(c), .d(d), .e(e), .f(f), .g(g), .h(h), .k(k), .cin(cin),
        .sum(gold_out[8:0]), .diff(gold_out[18:9]), .less(gold_out[19]), .signed_less(gold_out[20]),
        .sum_cin(gold_out[29:21]), .step(gold_out[34:30]), .top_only(gold_out[35]),
        .both(gold_out[47:36]), .both_less(gold_out[48])
    );

    gate repacked (
        .a(a), .b(b), .c(c), .d(d), .e(e), .f(f), .g(g), .h(h), .k(k), .cin(cin),
        .sum(gate_out[8:0]), .diff(gate_out[18:9]), .less(gate_out[19]), .signed_less(gate_out[20]),
        .sum_cin(gate_out[29:21]), .step(gate_out[34:30]), .top_only(gate_out[35]),
        .both(gate_out[47:36]), .both_less(gate_out[48])
    );

    assign want[52:49]     = 4'd0;
    assign gold_out[52:49] = 4'd0;
    assign gate_out[52:49] = 4'd0;

    integer n, errors;

    initial begin
        errors = 0;
        for (n = 0; n < 20000; n = n + 1) begin
            if (n < 2) begin
                {a, b, c, d, e, f, g, h, k, cin} = n ? {81{1'b1}} : {81{1'b0}};
            end else begin
                {a, b, c, d} = {$random, $random};
                {e, f, g, h} = {$random, $random};
                {k, cin}     = $random;
            end
            #1;
            if (gold_out !== want || gate_out !== want) begin
                if (errors < 5)
                    $display("mismatch at vector %0d: rtl %h synthesized %h re-packed %h",
                             n, want, gold_out, gate_out);
                errors = errors + 1;
            end
        end
        if (errors == 0)
            $display("PASS 20000 vectors");
        else
            $display("FAIL %0d of 20000 vectors", errors);
        $finish;
    end

endmodule
