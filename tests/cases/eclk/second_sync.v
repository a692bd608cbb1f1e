// ----------------------------------------------------------------------------
// second_sync.v  Receive divider on a second edge clock of bank 3
// ----------------------------------------------------------------------------
module eclk_case (input clk_in, input rx, output tx, output [3:0] q);
    wire right_fast, tx_fast;
    wire rx_eclk, rx_div_eclk, rx_sclk, tx_eclk, tx_sclk;
    wire [3:0] d;
    reg  [3:0] r, t;

    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(7), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2),
              .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2))
        right_pll (.CLKI(clk_in), .CLKFB(right_fast), .CLKOP(right_fast), .CLKOS(tx_fast));

    (* BEL = "X126/Y47/ECLKSYNC0_BK3" *)
    ECLKSYNCB rx_sync (.ECLKI(right_fast), .STOP(1'b0), .ECLKO(rx_eclk));
    (* BEL = "X126/Y47/ECLKSYNC1_BK3" *)
    ECLKSYNCB rx_div_sync (.ECLKI(right_fast), .STOP(1'b0), .ECLKO(rx_div_eclk));
    (* BEL = "X126/Y46/CLKDIV1" *)
    CLKDIVF #(.DIV("2.0")) rx_div (.CLKI(rx_div_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(rx_sclk));
    IDDRX2F rx_ddr (.D(rx), .ECLK(rx_eclk), .SCLK(rx_sclk), .RST(1'b0), .ALIGNWD(1'b0),
                    .Q0(d[0]), .Q1(d[1]), .Q2(d[2]), .Q3(d[3]));
    always @(posedge rx_sclk) r <= d;
    assign q = r;

    (* BEL = "X126/Y46/ECLKSYNC0_BK2" *)
    ECLKSYNCB tx_sync (.ECLKI(tx_fast), .STOP(1'b0), .ECLKO(tx_eclk));
    (* BEL = "X126/Y46/CLKDIV0" *)
    CLKDIVF #(.DIV("2.0")) tx_div (.CLKI(tx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(tx_sclk));
    always @(posedge tx_sclk) t <= t + 4'd1;
    ODDRX2F tx_ddr (.D0(t[0]), .D1(t[1]), .D2(t[2]), .D3(t[3]), .ECLK(tx_eclk), .SCLK(tx_sclk),
                    .RST(1'b0), .Q(tx));
endmodule
