// ----------------------------------------------------------------------------
// mmtp_clock_monitor.sv  Crossing clock monitor and reference select
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_clock_monitor #(
    parameter int WINDOW_CYCLES  = 64,
    parameter int LOSS_EDGES     = 60,
    parameter int RETURN_WINDOWS = 1024,
    parameter int SWITCH_HOLD    = 256,
    parameter int STOP_WAIT      = 16
) (
    input  wire  osc40_clk,
    input  wire  bc_clk,

    output logic por,
    output logic ref_local  = '0,
    output logic clock_lost = '0,
    output logic bc_present = '0,
    output logic switching,
    output logic [3:0] loss_gray,

    // Transmitter stop before a switch
    input  wire  tx_stopped,
    output logic tx_stop = '0
);

    localparam int WINDOW_W = $clog2(WINDOW_CYCLES);
    localparam int RETURN_W = $clog2(RETURN_WINDOWS + 1);
    localparam int HOLD_W   = $clog2(SWITCH_HOLD + 1);

    // ------------------------------------------------------------------------
    // Power-on reset
    // ------------------------------------------------------------------------
    // Only the configuration values of these flip-flops reset this domain,
    // so no domain reset reaches the monitor.
    /* verilator lint_off PROCASSINIT */
    logic [3:0] por_count = '0;

    always_ff @(posedge osc40_clk) begin
        if (por_count != 4'hF)
            por_count <= por_count + 4'd1;
    end

    assign por = por_count != 4'hF;

    // ------------------------------------------------------------------------
    // Crossing clock edges, Gray count seen from the oscillator
    // ------------------------------------------------------------------------
    logic [7:0] bc_count = '0;
    logic [7:0] bc_gray  = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge bc_clk) begin
        bc_count <= bc_count + 8'd1;
        bc_gray  <= (bc_count + 8'd1) ^ ((bc_count + 8'd1) >> 1);
    end

    logic [7:0] gray_seen;
    logic [7:0] edges_now;
    logic [7:0] edges_start = '0;
    logic [7:0] edges;

    mmtp_sync_bit #(.WIDTH(8), .STAGES(2)) gray_sync (
        .clk (osc40_clk),
        .rst (por),
        .d   (bc_gray),
        .q   (gray_seen)
    );

    always_comb begin
        for (int i = 0; i < 8; i++)
            edges_now[i] = ^(gray_seen >> i);
    end

    assign edges = edges_now - edges_start;

    // ------------------------------------------------------------------------
    // Windows
    // ------------------------------------------------------------------------
    logic [WINDOW_W-1:0] window_cycle = '0;
    logic                window_end;
    logic                window_good;

    assign window_end  = window_cycle == WINDOW_W'(WINDOW_CYCLES - 1);
    assign window_good = edges >= 8'(LOSS_EDGES);

    always_ff @(posedge osc40_clk) begin
        if (por) begin
            window_cycle <= '0;
            edges_start  <= edges_now;
        end else begin
            window_cycle <= window_end ? '0 : window_cycle + 1'b1;
            if (window_end)
                edges_start <= edges_now;
        end
    end

    // ------------------------------------------------------------------------
    // Loss count
    // ------------------------------------------------------------------------
    // Counted here because the core reset after a loss hides it from the
    // core. Like the power-on count, only configuration values clear it.
    /* verilator lint_off PROCASSINIT */
    logic [3:0] loss_count = '0;
    logic [3:0] loss_code  = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge osc40_clk)
        loss_code <= loss_count ^ (loss_count >> 1);

    assign loss_gray = loss_code;

    // ------------------------------------------------------------------------
    // Reference select
    // ------------------------------------------------------------------------
    // A switch is decided at the end of a window and made once the
    // transmitter has stopped at a word boundary, or after STOP_WAIT cycles
    // when its clock has gone with the reference.
    localparam int STOP_W = $clog2(STOP_WAIT + 1);

    logic [RETURN_W-1:0] good_run   = '0;
    logic [HOLD_W-1:0]   hold_count = HOLD_W'(SWITCH_HOLD);
    logic                switch_now = '0;
    logic                pending    = '0;
    logic [STOP_W-1:0]   stop_age   = '0;
    logic                stopped_seen;
    logic                stop_done;

    mmtp_sync_bit #(.WIDTH(1), .STAGES(2)) stopped_sync (
        .clk (osc40_clk),
        .rst (por),
        .d   (tx_stopped),
        .q   (stopped_seen)
    );

    assign stop_done = pending && (stopped_seen || stop_age == STOP_W'(STOP_WAIT));

    always_ff @(posedge osc40_clk) begin
        switch_now <= 1'b0;
        if (por) begin
            ref_local  <= 1'b0;
            clock_lost <= 1'b0;
            bc_present <= 1'b0;
            good_run   <= '0;
            pending    <= 1'b0;
            stop_age   <= '0;
        end else begin
            if (stop_done) begin
                pending    <= 1'b0;
                ref_local  <= !ref_local;
                switch_now <= 1'b1;
                if (ref_local)
                    clock_lost <= 1'b0;
            end else if (pending) begin
                stop_age <= stop_age + 1'b1;
            end

            if (window_end) begin
                bc_present <= window_good;
                if (pending) begin
                    good_run <= '0;
                end else if (!ref_local) begin
                    if (!window_good) begin
                        clock_lost <= 1'b1;
                        loss_count <= loss_count + 4'd1;
                        good_run   <= '0;
                        pending    <= 1'b1;
                        stop_age   <= '0;
                    end
                end else if (!window_good) begin
                    good_run <= '0;
                end else if (good_run == RETURN_W'(RETURN_WINDOWS - 1)) begin
                    good_run <= '0;
                    pending  <= 1'b1;
                    stop_age <= '0;
                end else begin
                    good_run <= good_run + 1'b1;
                end
            end
        end
    end

    // Every crossing domain is held across a switch, so the PLLs have let go
    // of the old reference before any lock is trusted again
    always_ff @(posedge osc40_clk) begin
        if (por)
            hold_count <= HOLD_W'(SWITCH_HOLD);
        else if (switch_now)
            hold_count <= HOLD_W'(SWITCH_HOLD);
        else if (hold_count != '0)
            hold_count <= hold_count - 1'b1;
    end

    assign switching = hold_count != '0;

    always_ff @(posedge osc40_clk)
        tx_stop <= por || pending || switching;

endmodule

`default_nettype wire
