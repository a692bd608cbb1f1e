// ----------------------------------------------------------------------------
// mmtp_reset_seq.sv  Domain reset sequencer on the local oscillator
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_reset_seq #(
    parameter int LOCK_SETTLE = 32,
    parameter int STAGGER     = 16,
    parameter int PULSE       = 16,
    parameter int STOP_WAIT   = 16
) (
    input  wire  clk,
    input  wire  por,

    input  wire  lock_core,
    input  wire  lock_left,
    input  wire  lock_right,
    input  wire  lock_eth,
    input  wire  switching,

    input  wire  core_toggle,
    input  wire  rxl_toggle,
    input  wire  rxr_toggle,
    input  wire  tx_toggle,

    // Transmitter stop before its reset or a reference switch
    input  wire  switch_stop,
    input  wire  tx_stopped,
    output logic tx_stop = '0,

    // Holds, nets so that a testbench can force them in Icarus
    output wire  tx_hold,
    output wire  core_hold,
    output wire  rxl_hold,
    output wire  rxr_hold,
    output logic eth_hold = '0
);

    localparam int SETTLE_W  = $clog2(LOCK_SETTLE + 1);
    localparam int STAGGER_W = $clog2(STAGGER + 1);
    localparam int PULSE_W   = $clog2(PULSE + 1);
    localparam int STOP_W    = $clog2(STOP_WAIT + 1);

    // Domain order of release
    localparam int TX   = 0;
    localparam int CORE = 1;
    localparam int RXL  = 2;
    localparam int RXR  = 3;

    // ------------------------------------------------------------------------
    // Locks, steady for LOCK_SETTLE cycles
    // ------------------------------------------------------------------------
    logic [3:0] lock_seen;
    logic [3:0] lock_ok;

    mmtp_sync_bit #(.WIDTH(4), .STAGES(2)) lock_sync (
        .clk (clk),
        .rst (por),
        .d   ({lock_eth, lock_right, lock_left, lock_core}),
        .q   (lock_seen)
    );

    for (genvar k = 0; k < 4; k++) begin : g_lock
        logic [SETTLE_W-1:0] steady = '0;

        always_ff @(posedge clk) begin
            if (por || !lock_seen[k])
                steady <= '0;
            else if (steady != SETTLE_W'(LOCK_SETTLE))
                steady <= steady + 1'b1;
        end

        assign lock_ok[k] = steady == SETTLE_W'(LOCK_SETTLE);
    end

    logic core_lock_ok, left_lock_ok, right_lock_ok, eth_lock_ok;

    assign {eth_lock_ok, right_lock_ok, left_lock_ok, core_lock_ok} = lock_ok;

    // ------------------------------------------------------------------------
    // Register commands
    // ------------------------------------------------------------------------
    logic [3:0] command;

    mmtp_sync_toggle core_command (.clk(clk), .rst(por), .toggle(core_toggle), .pulse(command[CORE]));
    mmtp_sync_toggle rxl_command  (.clk(clk), .rst(por), .toggle(rxl_toggle),  .pulse(command[RXL]));
    mmtp_sync_toggle rxr_command  (.clk(clk), .rst(por), .toggle(rxr_toggle),  .pulse(command[RXR]));
    mmtp_sync_toggle tx_command   (.clk(clk), .rst(por), .toggle(tx_toggle),   .pulse(command[TX]));

    // ------------------------------------------------------------------------
    // Holds
    // ------------------------------------------------------------------------
    // A domain is held while anything asks for it, and released once its
    // clock is steady, the domain before it in the order has been out of
    // reset for STAGGER cycles, and its command pulse has run out.
    logic [3:0] clock_ok;
    logic [3:0] request;

    // The holds are state here and asynchronous requests to the reset
    // synchronizers of their domains
    /* verilator lint_off SYNCASYNCNET */
    logic [3:0] hold = '0;
    /* verilator lint_on SYNCASYNCNET */
    logic [3:0] after_ok;
    logic [3:0] released_long;

    assign clock_ok[TX]   = left_lock_ok;
    assign clock_ok[CORE] = core_lock_ok;
    assign clock_ok[RXL]  = left_lock_ok;
    assign clock_ok[RXR]  = right_lock_ok;

    // A transmit reset command, and a loss of the transmit PLL's lock while
    // the transmitter runs, first stop the transmitter at a word boundary,
    // because the PLL keeps running for a while after its reference has
    // gone. A transmitter without a clock never answers, so the wait ends
    // after STOP_WAIT cycles.
    logic               stopped_seen;
    logic               stopping  = '0;
    logic               stop_done;
    logic               lock_lost;
    logic               lock_held = '0;
    logic [STOP_W-1:0]  stop_age  = '0;
    logic [3:0]         start;

    mmtp_sync_bit #(.WIDTH(1), .STAGES(2)) stopped_sync (
        .clk (clk),
        .rst (por),
        .d   (tx_stopped),
        .q   (stopped_seen)
    );

    assign stop_done = stopping && (stopped_seen || stop_age == STOP_W'(STOP_WAIT));
    assign lock_lost = !clock_ok[TX] && !hold[TX] && !lock_held;

    always_ff @(posedge clk) begin
        if (por) begin
            stopping <= 1'b0;
            stop_age <= '0;
        end else if (command[TX] || (lock_lost && !stopping)) begin
            stopping <= 1'b1;
            stop_age <= '0;
        end else if (stop_done) begin
            stopping <= 1'b0;
        end else if (stopping) begin
            stop_age <= stop_age + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (por || clock_ok[TX])
            lock_held <= 1'b0;
        else if (stop_done)
            lock_held <= 1'b1;
    end

    assign start[TX]   = stop_done && !command[TX];
    assign start[CORE] = command[CORE];
    assign start[RXL]  = command[RXL];
    assign start[RXR]  = command[RXR];

    for (genvar d = 0; d < 4; d++) begin : g_domain
        logic [PULSE_W-1:0]   pulse_left = '0;
        logic [STAGGER_W-1:0] age        = '0;

        always_ff @(posedge clk) begin
            if (por)
                pulse_left <= '0;
            else if (start[d])
                pulse_left <= PULSE_W'(PULSE);
            else if (pulse_left != '0)
                pulse_left <= pulse_left - 1'b1;
        end

        // A held domain stays held while its clock is bad. The transmitter
        // is held for a bad clock only once it has stopped.
        if (d == TX) begin : g_transmit
            assign request[d] = por || switching || pulse_left != '0
                             || (!clock_ok[d] && (hold[d] || lock_held));
        end else begin : g_other
            assign request[d] = por || switching || !clock_ok[d] || pulse_left != '0;
        end

        always_ff @(posedge clk) begin
            if (request[d])
                hold[d] <= 1'b1;
            else if (after_ok[d])
                hold[d] <= 1'b0;

            if (hold[d] || request[d])
                age <= '0;
            else if (age != STAGGER_W'(STAGGER))
                age <= age + 1'b1;
        end

        assign released_long[d] = age == STAGGER_W'(STAGGER);
    end

    assign after_ok[TX]   = 1'b1;
    assign after_ok[CORE] = released_long[TX];
    assign after_ok[RXL]  = released_long[CORE];
    assign after_ok[RXR]  = released_long[CORE];

    // The stop is held until the hold is released, so the transmitter never
    // starts a word that the hold would cut
    always_ff @(posedge clk)
        tx_stop <= por || switch_stop || stopping || start[TX] || request[TX] || hold[TX];

    assign tx_hold   = hold[TX];
    assign core_hold = hold[CORE];
    assign rxl_hold  = hold[RXL];
    assign rxr_hold  = hold[RXR];

    // ------------------------------------------------------------------------
    // Ethernet domain, on its own PLL only
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (por || !eth_lock_ok)
            eth_hold <= 1'b1;
        else
            eth_hold <= 1'b0;
    end

endmodule

`default_nettype wire
