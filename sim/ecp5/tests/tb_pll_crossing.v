// ----------------------------------------------------------------------------
// tb_pll_crossing.v  Core and link PLLs from a 40 MHz reference
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

module tb_pll_crossing;

    `include "check.vh"

    localparam real REF_PERIOD = 25000.0;
    localparam real VCO_CORE   = REF_PERIOD / 12.0;
    localparam real VCO_LINK   = REF_PERIOD / 14.0;
    localparam real LOCK_PS    = 2000000.0;

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    reg  ref_clk = 1'b0;
    reg  ref_on = 1'b0;
    reg  core_reset = 1'b0;

    always begin
        wait (ref_on);
        #12500 ref_clk = 1'b1;
        #12500 ref_clk = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Core PLL: VCO 480 MHz, 120 MHz and a 40 MHz strobe two VCO periods late
    // ------------------------------------------------------------------------

    wire core_clk, core_strobe, core_lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(4),  .CLKOP_CPHASE(3),  .CLKOP_FPHASE(0),
        .CLKOS_DIV(12), .CLKOS_CPHASE(13), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED"),
        .PLLRST_ENA("ENABLED")
    ) core_pll (
        .CLKI(ref_clk), .CLKFB(core_clk), .RST(core_reset), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_clk), .CLKOS(core_strobe), .CLKOS2(), .CLKOS3(),
        .LOCK(core_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // ------------------------------------------------------------------------
    // Link PLL: VCO 560 MHz, 280 MHz and 140 MHz
    // ------------------------------------------------------------------------

    wire link_clk, link_half, link_lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(7), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED")
    ) link_pll (
        .CLKI(ref_clk), .CLKFB(link_clk), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(link_clk), .CLKOS(link_half), .CLKOS2(), .CLKOS3(),
        .LOCK(link_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // ------------------------------------------------------------------------
    // Core PLL behind a clock select, switched to a 40.080 MHz source
    // ------------------------------------------------------------------------

    reg  alt_clk = 1'b0;
    reg  use_alt = 1'b0;
    wire selected_ref, switched_clk, switched_lock;

    always #12475 alt_clk = !alt_clk;

    DCSC select (
        .CLK0(ref_clk), .CLK1(alt_clk), .SEL1(use_alt), .SEL0(use_alt), .MODESEL(1'b1),
        .DCSOUT(selected_ref)
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
    ) switched_pll (
        .CLKI(selected_ref), .CLKFB(switched_clk), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(switched_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(switched_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // ------------------------------------------------------------------------
    // Edge recorders
    // ------------------------------------------------------------------------

    realtime ref_rise = 0, core_rise = 0, strobe_rise = 0, link_rise = 0, half_rise = 0;
    realtime core_period = 0, link_period = 0, half_period = 0;
    realtime core_lock_time = 0, link_lock_time = 0;
    integer  core_edges = 0, strobe_edges = 0, link_edges = 0, half_edges = 0;

    always @(posedge ref_clk) ref_rise = $realtime;

    always @(posedge core_clk) begin
        if (core_edges > 0) core_period = $realtime - core_rise;
        core_rise = $realtime;
        core_edges = core_edges + 1;
    end

    always @(posedge core_strobe) begin
        strobe_rise = $realtime;
        strobe_edges = strobe_edges + 1;
    end

    always @(posedge link_clk) begin
        if (link_edges > 0) link_period = $realtime - link_rise;
        link_rise = $realtime;
        link_edges = link_edges + 1;
    end

    always @(posedge link_half) begin
        if (half_edges > 0) half_period = $realtime - half_rise;
        half_rise = $realtime;
        half_edges = half_edges + 1;
    end

    realtime switched_rise = 0, switched_period = 0, switched_fall = 0;
    realtime switched_short = 1.0e9;

    always @(posedge switched_clk) begin
        switched_period = $realtime - switched_rise;
        switched_rise = $realtime;
    end

    always @(negedge switched_clk) begin
        switched_fall = $realtime;
        if (switched_fall - switched_rise < switched_short)
            switched_short = switched_fall - switched_rise;
    end

    always @(posedge core_lock) core_lock_time = $realtime;
    always @(posedge link_lock) link_lock_time = $realtime;

    // ------------------------------------------------------------------------
    // Checks after lock, sampled a little after each reference edge
    // ------------------------------------------------------------------------

    reg      sampling = 1'b0;
    integer  samples = 0;
    realtime strobe_offset;
    realtime first_strobe_offset = -1;
    realtime half_offset;
    realtime anchor = 0;

    always @(posedge ref_clk) if (sampling) begin
        #100;
        samples = samples + 1;
        check_near(core_rise, ref_rise, 1.0, "120 MHz rises on the reference edge");
        check_near(link_rise, ref_rise, 1.0, "280 MHz rises on the reference edge");
        check_near(core_period, 4 * VCO_CORE, 1.0, "120 MHz period");
        check_near(link_period, 2 * VCO_LINK, 1.0, "280 MHz period");
        check_near(half_period, 4 * VCO_LINK, 1.0, "140 MHz period");
        check(core_lock && link_lock, "lock held");
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    realtime start_time, stop_time;
    integer  edges_at_stop;

    // The strobe after the latest reference edge, and the 140 MHz grid
    // relative to the edge the PLL started on (zero when the 140 MHz rises
    // on even reference edges counted from there)
    task measure_phase(output realtime strobe, output realtime half);
        realtime span;
        begin
            @(posedge ref_clk);
            #(REF_PERIOD - 100);
            strobe = strobe_rise - ref_rise;
            span = half_rise - anchor;
            half = span - 4 * VCO_LINK * $floor(span / (4 * VCO_LINK) + 0.5);
        end
    endtask

    task start_reference;
        begin
            start_time = $realtime;
            ref_on = 1'b1;
            @(posedge ref_clk);
            @(posedge ref_clk);
            anchor = $realtime;
        end
    endtask

    initial begin
        #1000;
        start_reference;

        // Lock time, counted from the second reference edge
        wait (core_lock && link_lock);
        #1;
        check_near(core_lock_time - start_time, LOCK_PS + 2 * REF_PERIOD, REF_PERIOD,
                   "core lock time");
        check_near(link_lock_time - start_time, LOCK_PS + 2 * REF_PERIOD, REF_PERIOD,
                   "link lock time");

        sampling = 1'b1;
        repeat (200) @(posedge ref_clk);
        sampling = 1'b0;
        check(samples >= 199, "samples taken");

        measure_phase(strobe_offset, half_offset);
        first_strobe_offset = strobe_offset;
        check_near(strobe_offset, 2 * VCO_CORE, 1.0, "strobe two VCO periods late");
        check_near(half_offset, 0.0, 1.0, "140 MHz on the start edge grid");

        // Loss of reference: lock drops within two periods, the clocks run on
        // at their frequency for the free-run time and then stop
        @(posedge ref_clk);
        #5000 ref_on = 1'b0;
        stop_time = $realtime;
        #(2 * REF_PERIOD);
        check(!core_lock && !link_lock, "lock dropped after loss");
        check(core_lock_time < stop_time, "no relock while lost");
        edges_at_stop = core_edges;
        #(100 * REF_PERIOD);
        check(core_edges - edges_at_stop == 300, "core clock runs on while lost");
        #(101 * REF_PERIOD);
        edges_at_stop = core_edges + link_edges + half_edges + strobe_edges;
        #(20 * REF_PERIOD);
        check(core_edges + link_edges + half_edges + strobe_edges == edges_at_stop,
              "clocks stopped after the free-run time");
        check(core_clk == 1'b0 && link_clk == 1'b0, "clocks held low");

        // Return of reference: relock and the same phases as before
        start_reference;
        wait (core_lock && link_lock);
        #1;
        check_near(core_lock_time - start_time, LOCK_PS + 2 * REF_PERIOD, REF_PERIOD,
                   "core relock time");
        check_near(link_lock_time - start_time, LOCK_PS + 2 * REF_PERIOD, REF_PERIOD,
                   "link relock time");
        sampling = 1'b1;
        repeat (50) @(posedge ref_clk);
        sampling = 1'b0;
        measure_phase(strobe_offset, half_offset);
        check_near(strobe_offset, first_strobe_offset, 1.0, "strobe phase after relock");
        check_near(half_offset, 0.0, 1.0, "140 MHz grid after relock");

        // Reset of the core PLL alone
        @(posedge ref_clk);
        #3000 core_reset = 1'b1;
        #1;
        check(!core_lock, "lock drops with RST");
        check(link_lock, "other PLL undisturbed");
        edges_at_stop = core_edges;
        #(10 * REF_PERIOD);
        check(core_edges <= edges_at_stop + 1, "core clock stopped in reset");
        start_time = $realtime;
        core_reset = 1'b0;
        wait (core_lock);
        #1;
        check_near(core_lock_time - start_time, LOCK_PS + 2 * REF_PERIOD, 2 * REF_PERIOD,
                   "core lock time after RST");
        sampling = 1'b1;
        repeat (20) @(posedge ref_clk);
        sampling = 1'b0;

        // Switch of the reference: the PLL unlocks, stops without a short
        // pulse and locks to the new frequency
        wait (switched_lock);
        @(posedge ref_clk);
        #3000 use_alt = 1'b1;
        #(3 * REF_PERIOD);
        check(!switched_lock, "lock dropped at the switch");
        start_time = $realtime;
        wait (switched_lock);
        #1;
        check($realtime - start_time < LOCK_PS + 4 * REF_PERIOD, "relock after the switch");
        repeat (20) @(posedge switched_clk);
        check_near(switched_period, 24950.0 / 3, 1.0, "period from the new reference");
        check(switched_short > 24950.0 / 6 - 1.0, "no short pulse across the switch");

        finish("pll_crossing");
    end

    initial begin
        #50000000;
        timeout("pll_crossing");
    end

endmodule

`default_nettype wire
