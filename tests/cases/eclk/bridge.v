// ----------------------------------------------------------------------------
// bridge.v  Right-side edge clocks with the transmit clock bridged
// ----------------------------------------------------------------------------
module eclk_case (input clk_in, input rx, output tx, output [3:0] q);
    wire right_fast, left_fast, bridged;
    wire rx_eclk, rx_sclk, tx_eclk, tx_sclk;
    wire [3:0] d;
    reg  [3:0] r, t;

    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(7), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2))
        right_pll (.CLKI(clk_in), .CLKFB(right_fast), .CLKOP(right_fast));
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(7), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2))
        left_pll (.CLKI(clk_in), .CLKFB(left_fast), .CLKOP(left_fast));

    ECLKSYNCB rx_sync (.ECLKI(right_fast), .STOP(1'b0), .ECLKO(rx_eclk));
    CLKDIVF #(.DIV("2.0")) rx_div (.CLKI(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(rx_sclk));
    IDDRX2F rx_ddr (.D(rx), .ECLK(rx_eclk), .SCLK(rx_sclk), .RST(1'b0), .ALIGNWD(1'b0),
                    .Q0(d[0]), .Q1(d[1]), .Q2(d[2]), .Q3(d[3]));
    always @(posedge rx_sclk) r <= d;
    assign q = r;

    ECLKBRIDGECS bridge (.CLK0(left_fast), .CLK1(left_fast), .SEL(1'b0), .ECSOUT(bridged));
    ECLKSYNCB tx_sync (.ECLKI(bridged), .STOP(1'b0), .ECLKO(tx_eclk));
    CLKDIVF #(.DIV("2.0")) tx_div (.CLKI(tx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(tx_sclk));
    always @(posedge tx_sclk) t <= t + 4'd1;
    ODDRX2F tx_ddr (.D0(t[0]), .D1(t[1]), .D2(t[2]), .D3(t[3]), .ECLK(tx_eclk), .SCLK(tx_sclk),
                    .RST(1'b0), .Q(tx));
endmodule
