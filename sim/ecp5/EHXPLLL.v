// ----------------------------------------------------------------------------
// EHXPLLL.v  Behavioural model of the ECP5 PLL
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

/* verilator lint_save */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WAITCONST */
/* verilator lint_off ZERODLY */

module EHXPLLL (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    parameter integer CLKI_DIV         = 1;
    parameter integer CLKFB_DIV        = 1;
    parameter integer CLKOP_DIV        = 8;
    parameter integer CLKOS_DIV        = 8;
    parameter integer CLKOS2_DIV       = 8;
    parameter integer CLKOS3_DIV       = 8;
    parameter CLKOP_ENABLE             = "ENABLED";
    parameter CLKOS_ENABLE             = "DISABLED";
    parameter CLKOS2_ENABLE            = "DISABLED";
    parameter CLKOS3_ENABLE            = "DISABLED";
    parameter integer CLKOP_CPHASE     = 0;
    parameter integer CLKOS_CPHASE     = 0;
    parameter integer CLKOS2_CPHASE    = 0;
    parameter integer CLKOS3_CPHASE    = 0;
    parameter integer CLKOP_FPHASE     = 0;
    parameter integer CLKOS_FPHASE     = 0;
    parameter integer CLKOS2_FPHASE    = 0;
    parameter integer CLKOS3_FPHASE    = 0;
    parameter FEEDBK_PATH              = "CLKOP";
    parameter CLKOP_TRIM_POL           = "RISING";
    parameter integer CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL           = "RISING";
    parameter integer CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA          = "DIVA";
    parameter OUTDIVIDER_MUXB          = "DIVB";
    parameter OUTDIVIDER_MUXC          = "DIVC";
    parameter OUTDIVIDER_MUXD          = "DIVD";
    parameter integer PLL_LOCK_MODE    = 0;
    parameter integer PLL_LOCK_DELAY   = 200;
    parameter STDBY_ENABLE             = "DISABLED";
    parameter REFIN_RESET              = "DISABLED";
    parameter SYNC_ENABLE              = "DISABLED";
    parameter INT_LOCK_STICKY          = "ENABLED";
    parameter DPHASE_SOURCE            = "DISABLED";
    parameter PLLRST_ENA               = "DISABLED";
    parameter INTFB_WAKE               = "DISABLED";

    // Model only
    parameter integer SIM_LOCK_NS      = 15000000;
    parameter real    SIM_PHASE_TOL    = 0.02;
    parameter integer SIM_FREE_RUN     = 200;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    // Output index: 0 CLKOP, 1 CLKOS, 2 CLKOS2, 3 CLKOS3
    function integer div_of(input integer index);
        case (index)
            0:       div_of = CLKOP_DIV;
            1:       div_of = CLKOS_DIV;
            2:       div_of = CLKOS2_DIV;
            default: div_of = CLKOS3_DIV;
        endcase
    endfunction

    // Phase delay in VCO periods; CPHASE = DIV - 1 with FPHASE = 0 is zero
    function real phase_of(input integer index);
        case (index)
            0:       phase_of = CLKOP_CPHASE  - (CLKOP_DIV  - 1) + CLKOP_FPHASE  / 8.0;
            1:       phase_of = CLKOS_CPHASE  - (CLKOS_DIV  - 1) + CLKOS_FPHASE  / 8.0;
            2:       phase_of = CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0;
            default: phase_of = CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0;
        endcase
    endfunction

    integer feedback_index;
    reg     feedback_external;
    integer vco_per_ref;
    integer lock_ns;

    initial begin
        feedback_external = 1'b1;
        if (FEEDBK_PATH == "CLKOP")
            feedback_index = 0;
        else if (FEEDBK_PATH == "CLKOS")
            feedback_index = 1;
        else if (FEEDBK_PATH == "CLKOS2")
            feedback_index = 2;
        else if (FEEDBK_PATH == "CLKOS3")
            feedback_index = 3;
        else begin
            feedback_external = 1'b0;
            if (FEEDBK_PATH == "INT_OP")
                feedback_index = 0;
            else if (FEEDBK_PATH == "INT_OS")
                feedback_index = 1;
            else if (FEEDBK_PATH == "INT_OS2")
                feedback_index = 2;
            else if (FEEDBK_PATH == "INT_OS3")
                feedback_index = 3;
            else begin
                feedback_index = 0;
                $display("EHXPLLL %m: FEEDBK_PATH %0s is not modelled", FEEDBK_PATH);
                $fatal(1);
            end
        end
        vco_per_ref = CLKFB_DIV * div_of(feedback_index);

        if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128 ||
            CLKOP_DIV < 1 || CLKOP_DIV > 128 || CLKOS_DIV < 1 || CLKOS_DIV > 128 ||
            CLKOS2_DIV < 1 || CLKOS2_DIV > 128 || CLKOS3_DIV < 1 || CLKOS3_DIV > 128) begin
            $display("EHXPLLL %m: divider outside 1 to 128");
            $fatal(1);
        end

        if (!$value$plusargs("EHXPLLL_LOCK_NS=%d", lock_ns))
            lock_ns = SIM_LOCK_NS;
    end

    wire held = (PLLRST_ENA == "ENABLED" && RST === 1'b1) ||
                (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

    // ------------------------------------------------------------------------
    // Reference edges
    // ------------------------------------------------------------------------

    integer ref_count = 0;
    integer input_count = 0;
    real    ref_time = 0.0;
    event   ref_event;

    always @(posedge CLKI) begin
        input_count = input_count + 1;
        if (input_count >= CLKI_DIV) begin
            input_count = 0;
            ref_count = ref_count + 1;
            ref_time = $realtime;
            -> ref_event;
        end
    end

    integer feedback_edges = 0;

    always @(posedge CLKFB)
        feedback_edges = feedback_edges + 1;

    // ------------------------------------------------------------------------
    // Loop
    // ------------------------------------------------------------------------

    // The outputs run on a grid of VCO positions. Position anchor_position
    // falls at time anchor_time, and the feedback output rises on every
    // reference edge.
    reg     running = 1'b0;
    integer run_id = 0;
    real    anchor_time = 0.0;
    real    anchor_position = 0.0;
    real    vco_period = 1.0;

    reg  locked = 1'b0;
    wire active = running & ~held;

    real    ref_period;
    real    expected;
    real    lock_start;
    real    first_time;
    integer seen;
    integer misses;
    integer feedback_mark;
    reg     in_step;
    reg     warned_feedback = 1'b0;
    reg     warned_range = 1'b0;

    always begin : supervisor
        running = 1'b0;
        locked = 1'b0;

        // Acquire two reference edges
        wait (!held);
        @(ref_event);
        first_time = ref_time;
        @(ref_event);
        if (!held) begin
            ref_period = ref_time - first_time;
            vco_period = ref_period / vco_per_ref;
            if (!warned_range && (vco_period < 1250.0 || vco_period > 2500.0)) begin
                warned_range = 1'b1;
                $display("EHXPLLL %m: VCO at %0.3f MHz is outside 400 to 800 MHz",
                         1.0e6 / vco_period);
            end
            anchor_time = ref_time;
            anchor_position = 0.0;
            lock_start = ref_time;
            seen = ref_count;
            misses = 0;
            feedback_mark = feedback_edges;
            run_id = run_id + 1;
            running = 1'b1;
            in_step = 1'b1;

            // Check every reference period, half a period after the edge
            while (in_step) begin
                expected = anchor_time + ref_period;
                #(expected + 0.5 * ref_period - $realtime);
                if (held || !running) begin
                    in_step = 1'b0;
                end else if (ref_count == seen) begin
                    // Missing edge: the loop holds its frequency with LOCK low
                    // for SIM_FREE_RUN reference periods, then the outputs stop
                    locked = 1'b0;
                    misses = misses + 1;
                    anchor_time = expected;
                    anchor_position = anchor_position + vco_per_ref;
                    if (misses >= SIM_FREE_RUN)
                        in_step = 1'b0;
                end else if (ref_count != seen + 1 ||
                             ref_time - expected > SIM_PHASE_TOL * ref_period ||
                             expected - ref_time > SIM_PHASE_TOL * ref_period) begin
                    in_step = 1'b0;
                end else begin
                    if (misses != 0) begin
                        misses = 0;
                        lock_start = ref_time;
                    end
                    ref_period = ref_time - anchor_time;
                    vco_period = ref_period / vco_per_ref;
                    anchor_time = ref_time;
                    anchor_position = anchor_position + vco_per_ref;
                    seen = ref_count;
                    if (!locked && anchor_time - lock_start >= 1000.0 * lock_ns) begin
                        if (!feedback_external || feedback_edges != feedback_mark)
                            locked = 1'b1;
                        else if (!warned_feedback) begin
                            warned_feedback = 1'b1;
                            $display("EHXPLLL %m: no edge on CLKFB, the loop cannot lock");
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output dividers
    // ------------------------------------------------------------------------

    wire [3:0] divider_out;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : output_divider
            reg     level = 1'b0;
            real    position;
            real    edge_time;
            real    high_length;
            real    low_length;
            integer id;
            reg     rising;

            assign divider_out[g] = level;

            always begin
                level = 1'b0;
                wait (active);
                id = run_id;
                high_length = div_of(g) / 2.0;
                low_length = div_of(g) - high_length;

                // First rising edge at or after the anchor
                position = phase_of(g) - phase_of(feedback_index);
                while (position < anchor_position)
                    position = position + div_of(g);
                while (position - div_of(g) >= anchor_position)
                    position = position - div_of(g);
                rising = 1'b1;

                while (active && id == run_id) begin
                    edge_time = anchor_time + (position - anchor_position) * vco_period;
                    if (edge_time > $realtime)
                        #(edge_time - $realtime);
                    if (active && id == run_id) begin
                        level = rising;
                        position = position + (rising ? high_length : low_length);
                        rising = !rising;
                    end
                end
            end
        end
    endgenerate

    assign CLKOP    = divider_out[0] & (CLKOP_ENABLE  == "ENABLED");
    assign CLKOS    = divider_out[1] & (CLKOS_ENABLE  == "ENABLED");
    assign CLKOS2   = divider_out[2] & (CLKOS2_ENABLE == "ENABLED");
    assign CLKOS3   = divider_out[3] & (CLKOS3_ENABLE == "ENABLED");
    assign CLKINTFB = divider_out[feedback_index];
    assign LOCK     = locked & ~held;
    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;

    // ------------------------------------------------------------------------
    // Inputs without a model
    // ------------------------------------------------------------------------

    // With DPHASE_SOURCE enabled a step is applied on a falling edge of
    // PHASESTEP or PHASELOADREG
    reg warned_dynamic = 1'b0;
    reg last_step = 1'b0;
    reg last_load = 1'b0;

    always @(PHASESTEP or PHASELOADREG) begin
        if (DPHASE_SOURCE == "ENABLED" && !warned_dynamic &&
            ((last_step === 1'b1 && PHASESTEP === 1'b0) ||
             (last_load === 1'b1 && PHASELOADREG === 1'b0))) begin
            warned_dynamic = 1'b1;
            $display("EHXPLLL %m: dynamic phase adjustment is not modelled");
        end
        last_step = PHASESTEP;
        last_load = PHASELOADREG;
    end

    reg warned_reset = 1'b0;

    always @(posedge RST)
        if (PLLRST_ENA != "ENABLED" && RST === 1'b1 && !warned_reset) begin
            warned_reset = 1'b1;
            $display("EHXPLLL %m: RST ignored because PLLRST_ENA is not ENABLED");
        end

endmodule

/* verilator lint_restore */
`default_nettype wire
