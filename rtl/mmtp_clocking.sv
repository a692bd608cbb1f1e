// ----------------------------------------------------------------------------
// mmtp_clocking.sv  PLLs, reference select, edge clocks and dividers
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_clocking (
    input  wire  bc_clk,
    input  wire  osc40_clk,
    input  wire  osc25_clk,
    input  wire  ref_local,

    input  wire  rxl_div_rst,
    input  wire  rxr_div_rst,
    input  wire  tx_div_rst,

    output wire  core_clk,
    output wire  core_strobe,
    output wire  core_lock,

    output wire  rxl_eclk,
    output wire  rxl_sclk,
    output wire  left_lock,

    output wire  rxr_eclk,
    output wire  rxr_sclk,
    output wire  tx_eclk,
    output wire  tx_sclk,
    output wire  right_lock,

    output wire  eth_clk,
    output wire  eth_clk90,
    output wire  eth_lock
);

    // ------------------------------------------------------------------------
    // Crossing reference
    // ------------------------------------------------------------------------
    // nextpnr-ecp5 0.11.1 cannot route a DCSC output to a PLL reference
    // input, so the select is a fabric multiplexer on a primary clock. A
    // switch may glitch, which is harmless because every switch is followed
    // by a relock and by resets of all crossing domains.
    wire crossing_mux;
    wire crossing_ref;

    assign crossing_mux = ref_local ? osc40_clk : bc_clk;

    DCCA ref_buffer (
        .CLKI (crossing_mux),
        .CE   (1'b1),
        .CLKO (crossing_ref)
    );

    // ------------------------------------------------------------------------
    // Core PLL: VCO 480 MHz, 120 MHz core clock and 40 MHz tick strobe
    // ------------------------------------------------------------------------
    // The strobe rises two VCO periods (4.17 ns) after the crossing edge,
    // half a core period from either sampling edge.
    /* verilator lint_off PINCONNECTEMPTY */
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (3),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (4),
        .CLKOP_CPHASE (3),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (12),
        .CLKOS_CPHASE (13),
        .CLKOS_FPHASE (0)
    ) core_pll (
        .CLKI         (crossing_ref),
        .CLKFB        (core_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (core_clk),
        .CLKOS        (core_strobe),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (core_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // ------------------------------------------------------------------------
    // Left link PLL: VCO 560 MHz, 280 MHz edge clock of bank 6
    // ------------------------------------------------------------------------
    wire left_fast;

    (* BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (7),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOP_FPHASE (0)
    ) left_pll (
        .CLKI         (crossing_ref),
        .CLKFB        (left_fast),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (left_fast),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (left_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // ------------------------------------------------------------------------
    // Right link PLL: VCO 560 MHz, 280 MHz edge clock of bank 3
    // ------------------------------------------------------------------------
    wire right_fast;

    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (7),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOP_FPHASE (0)
    ) right_pll (
        .CLKI         (crossing_ref),
        .CLKFB        (right_fast),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (right_fast),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (right_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // ------------------------------------------------------------------------
    // Ethernet PLL: VCO 625 MHz, 125 MHz and 125 MHz at 90 degrees
    // ------------------------------------------------------------------------
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (5),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (5),
        .CLKOP_CPHASE (4),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (5),
        .CLKOS_CPHASE (5),
        .CLKOS_FPHASE (2)
    ) eth_pll (
        .CLKI         (osc25_clk),
        .CLKFB        (eth_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (eth_clk),
        .CLKOS        (eth_clk90),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (eth_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Left receive, bank 6
    // ------------------------------------------------------------------------
    (* BEL = "X0/Y47/ECLKSYNC0_BK6" *)
    ECLKSYNCB rxl_sync (
        .ECLKI (left_fast),
        .STOP  (1'b0),
        .ECLKO (rxl_eclk)
    );

    (* BEL = "X0/Y46/CLKDIV0" *)
    CLKDIVF #(
        .DIV ("2.0")
    ) rxl_div (
        .CLKI    (rxl_eclk),
        .RST     (rxl_div_rst),
        .ALIGNWD (1'b0),
        .CDIVX   (rxl_sclk)
    );

    // ------------------------------------------------------------------------
    // Right receive, bank 3
    // ------------------------------------------------------------------------
    (* BEL = "X126/Y47/ECLKSYNC0_BK3" *)
    ECLKSYNCB rxr_sync (
        .ECLKI (right_fast),
        .STOP  (1'b0),
        .ECLKO (rxr_eclk)
    );

    (* BEL = "X126/Y46/CLKDIV0" *)
    CLKDIVF #(
        .DIV ("2.0")
    ) rxr_div (
        .CLKI    (rxr_eclk),
        .RST     (rxr_div_rst),
        .ALIGNWD (1'b0),
        .CDIVX   (rxr_sclk)
    );

    // ------------------------------------------------------------------------
    // Transmit, bank 2, on edge clock 1 through the edge clock bridge
    // ------------------------------------------------------------------------
    // nextpnr gives each bank's first edge clock index 0 and ties a divider
    // to the index of its edge clock, so banks 2 and 3 would both claim
    // CLKDIV0. A clock that enters through the left bridge is given index 1,
    // so the transmitter takes it from the left link PLL, which runs at the
    // same frequency and phase as the right one.
    wire tx_bridged;

    (* BEL = "X0/Y46/ECLKBRIDGECS1" *)
    ECLKBRIDGECS tx_bridge (
        .CLK0   (left_fast),
        .CLK1   (left_fast),
        .SEL    (1'b0),
        .ECSOUT (tx_bridged)
    );

    (* BEL = "X0/Y46/BRGECLKSYNC1" *)
    ECLKSYNCB tx_sync (
        .ECLKI (tx_bridged),
        .STOP  (1'b0),
        .ECLKO (tx_eclk)
    );

    (* BEL = "X126/Y46/CLKDIV1" *)
    CLKDIVF #(
        .DIV ("2.0")
    ) tx_div (
        .CLKI    (tx_eclk),
        .RST     (tx_div_rst),
        .ALIGNWD (1'b0),
        .CDIVX   (tx_sclk)
    );

endmodule

`default_nettype wire
