// ----------------------------------------------------------------------------
// mmtp_link_tx.sv  Candidate link transmitter and its phase procedure
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_link_tx
    import mmtp_pkg::*;
#(
    parameter bit IO_CELLS      = 1'b1,
    parameter int SETTLE_TICKS  = 48,
    parameter int RESTART_TICKS = 8,
    parameter int GIVE_UP_TICKS = 192
) (
    // Core side
    input  wire          clk,
    input  wire          rst,
    input  wire          tx_hold,
    input  wire          stop_req,
    output logic         stopped  = '0,
    input  logic         marker,
    input  logic [2:0]   marker_count,
    input  logic [1:0]   marker_tick,
    input  logic         phase_want,
    input  logic         wr_en,
    input  logic [2:0]   wr_addr,
    input  logic [111:0] wr_words,
    output logic         accepted = '0,

    // Transmit clocks
    input  wire          eclk,
    input  wire          sclk,
    output logic         div_rst,
    output logic [4:0]   tx_status,

    output wire  [7:0]   link_tx
);

    // ------------------------------------------------------------------------
    // Output crossing buffer
    // ------------------------------------------------------------------------
    // Entry k holds the two words due in the crossings whose count is k
    // modulo 8. The transmitter loads an entry at least 32 ns before it is
    // due, and it is not rewritten for eight crossings.
    logic [111:0] buffer [8];

    always_ff @(posedge clk) begin
        if (wr_en)
            buffer[wr_addr] <= wr_words;
    end

    // ------------------------------------------------------------------------
    // Divider reset
    // ------------------------------------------------------------------------
    // The sequencer's hold and the phase procedure's restart both start the
    // divider again, and the ODDRX2F registers take the same reset so that
    // their load edges follow the new divider phase.
    logic restart = '0;
    logic hold_core;

    assign div_rst = tx_hold || restart;

    mmtp_sync_reset hold_sync (
        .clk     (clk),
        .rst_in  (tx_hold),
        .rst_out (hold_core)
    );

    // ------------------------------------------------------------------------
    // Transmit domain
    // ------------------------------------------------------------------------
    logic tx_rst_settings;
    logic tx_rst_read;
    logic tx_rst_lock;
    logic tx_rst_grid;
    logic accepted_tx;
    logic want_tx;
    logic stop_tx;
    logic [1:0] tick_tx;

    // One release flip-flop for each group of the transmit logic, so that
    // no gate on the reset is shared across the unit
    mmtp_sync_reset #(.COPIES(4)) tx_reset_sync (
        .clk     (sclk),
        .rst_in  (div_rst),
        .rst_out ({tx_rst_grid, tx_rst_lock, tx_rst_read, tx_rst_settings})
    );

    mmtp_sync_bit #(.WIDTH(5), .STAGES(2)) tx_settings (
        .clk (sclk),
        .rst (tx_rst_settings),
        .d   ({stop_req, accepted, phase_want, marker_tick}),
        .q   ({stop_tx, accepted_tx, want_tx, tick_tx})
    );

    // ------------------------------------------------------------------------
    // Marker on both edges
    // ------------------------------------------------------------------------
    // The marker and its count come from the core PLL, which is locked to
    // the same reference, so they are sampled as timed signals. The count
    // is taken at the rising edge after the first sight of the marker, at
    // most 7.1 ns after it arrives, and it is steady from 16.7 ns before the
    // marker leaves the core to 25 ns after.
    logic       marker_fall = '0;
    logic       seen_fall   = '0;
    logic       seen_rise   = '0;
    logic       seen_last   = '0;
    logic [2:0] count_seen  = '0;

    always_ff @(negedge sclk)
        marker_fall <= marker;

    always_ff @(posedge sclk) begin
        seen_rise  <= marker;
        seen_fall  <= marker_fall;
        seen_last  <= seen_rise;
        count_seen <= marker_count;
    end

    // Found on the falling edge first gives phase 0, on the rising edge 1
    logic detect;
    logic measured;

    assign detect   = !tx_rst_lock && (seen_fall || seen_rise) && !seen_last;
    assign measured = !seen_fall;

    // ------------------------------------------------------------------------
    // Gearbox cycle
    // ------------------------------------------------------------------------
    // Seven ticks carry two crossings: the first from D0 of position 0, the
    // second from D2 of position 3. Position 0 is loaded at the crossing edge
    // of a marker crossing K and starts the crossing due at K + 1. With zero
    // marker delay the detection is registered by the edge of position
    // TX_MARKER_TICK + 1, so the next position is TX_MARKER_TICK + 2.
    //
    // slot is the position the next edge loads, and base the count of the
    // marker crossing of its cycle. Both are kept a tick ahead, so a new
    // alignment takes effect one edge late. That edge falls before the
    // phase is accepted.
    //
    // The first crossing of a cycle is read at position 6 of the cycle
    // before and the second at position 2, so one read port serves both.
    logic [2:0] slot = '0;
    logic [2:0] slot_next;
    logic [2:0] slot_forced;
    logic [2:0] base = '0;
    logic [2:0] base_next;
    logic       consistent;

    assign slot_forced = 3'(tick_tx) + 3'd2;
    assign consistent  = slot_forced == slot && count_seen == base;

    always_comb begin
        slot_next = slot == 3'd6 ? 3'd0 : slot + 3'd1;
        base_next = slot == 3'd6 ? base + 3'd2 : base;
        if (detect) begin
            slot_next = slot_forced + 3'd1;
            base_next = count_seen;
        end
    end

    logic [111:0] hold_a    = {IDLE_WORD, IDLE_WORD};
    logic [111:0] hold_b    = {IDLE_WORD, IDLE_WORD};
    logic [2:0]   read_addr = '0;
    logic [111:0] entry;
    logic         leaving;

    assign entry = accepted_tx && !leaving ? buffer[read_addr] : {IDLE_WORD, IDLE_WORD};

    always_ff @(posedge sclk) begin
        if (tx_rst_read) begin
            slot      <= '0;
            base      <= '0;
            read_addr <= '0;
            hold_a    <= {IDLE_WORD, IDLE_WORD};
            hold_b    <= {IDLE_WORD, IDLE_WORD};
        end else begin
            slot      <= slot_next;
            base      <= base_next;
            read_addr <= slot_next == 3'd6 ? base_next + 3'd3 : base_next + 3'd2;
            if (slot == 3'd6)
                hold_a <= entry;
            if (slot == 3'd2)
                hold_b <= entry;
        end
    end

    // ------------------------------------------------------------------------
    // Lock of the measurement
    // ------------------------------------------------------------------------
    // Two detections in a row that each agree with the cycle and the phase
    // left by the one before make the measurement good. A marker is due
    // every seven ticks, and nine ticks without one drop it.
    logic [3:0] quiet      = '0;
    logic [1:0] agreed     = '0;
    logic       phase_held = '0;
    logic       locked_tx  = '0;

    always_ff @(posedge sclk) begin
        if (tx_rst_lock) begin
            quiet      <= '0;
            agreed     <= '0;
            phase_held <= 1'b0;
        end else if (detect) begin
            quiet      <= '0;
            phase_held <= measured;
            if (consistent && measured == phase_held)
                agreed <= agreed == 2'd2 ? 2'd2 : agreed + 2'd1;
            else
                agreed <= '0;
        end else if (quiet == 4'd9) begin
            agreed <= '0;
        end else begin
            quiet <= quiet + 4'd1;
        end
    end

    always_ff @(posedge sclk)
        locked_tx <= !tx_rst_lock && agreed == 2'd2;

    // Status for the bus, transmit domain
    assign tx_status = {tx_rst_lock, locked_tx, phase_held, want_tx, accepted_tx};

    // ------------------------------------------------------------------------
    // Output enable
    // ------------------------------------------------------------------------
    // The gearbox is on the bit grid only while the measurement holds the
    // wanted phase, and any word sent otherwise would be shifted by half a
    // tick, so the pairs are held low then. The output starts at the first
    // crossing of a cycle. It stops on the lock before its register, so a
    // detection that moves the cycle sends no torn word, and on the reset,
    // which asserts with the divider stopped while this state is stale.
    //
    // A stop request turns the next two loads into idle words and then ends
    // the output at the cycle boundary after them, so a reset or a reference
    // switch that waits for stopped never cuts a word.
    //
    // A write that changes TX_PHASE ends the output the same way. The words
    // in flight are on the grid of the old phase, so the grid is judged
    // against that phase until the output has stopped. Judged against the
    // new one at once, the pairs fell low in mid-word.
    logic       grid_ok;
    logic       on_grid    = '0;
    logic       want_grid  = '0;
    logic [1:0] idle_loads = '0;

    always_ff @(posedge sclk) begin
        if (tx_rst_grid || !on_grid)
            want_grid <= want_tx;
    end

    assign leaving = stop_tx || want_tx != want_grid;
    assign grid_ok = !tx_rst_grid && agreed == 2'd2 && phase_held == want_grid;

    always_ff @(posedge sclk) begin
        if (tx_rst_grid || !leaving)
            idle_loads <= '0;
        else if ((slot == 3'd6 || slot == 3'd2) && idle_loads != 2'd2)
            idle_loads <= idle_loads + 2'd1;
    end

    always_ff @(posedge sclk) begin
        if (!grid_ok)
            on_grid <= 1'b0;
        else if (slot == 3'd6)
            on_grid <= leaving ? on_grid && idle_loads != 2'd2 : 1'b1;
    end

    always_ff @(posedge sclk)
        stopped <= tx_rst_grid || (stop_tx && !on_grid);

    // ------------------------------------------------------------------------
    // Serializers
    // ------------------------------------------------------------------------
    // Pair 4 c + l carries lane l of candidate c, most significant bit first.
    // The divider reset clears the gearbox at once, because the ODDRX2F takes
    // its inputs at the first edge after a restart, before a synchronous
    // reset could act, and would send the last bits from before the restart.
    logic [3:0] gear      [8];
    logic [3:0] gear_next [8];

    initial
        for (int i = 0; i < 8; i++) gear[i] = '0;

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            for (int l = 0; l < NLANE; l++) begin
                logic [27:0] stream;
                stream = {hold_a[56 * c + 55 - LANE_W * l -: LANE_W],
                          hold_b[56 * c + 55 - LANE_W * l -: LANE_W]};
                for (int d = 0; d < 4; d++)
                    gear_next[NLANE * c + l][d] = on_grid && grid_ok && stream[27 - 4 * slot - d];
            end
        end
    end

    always_ff @(posedge sclk or posedge div_rst) begin
        if (div_rst) begin
            for (int k = 0; k < 8; k++)
                gear[k] <= '0;
        end else begin
            for (int k = 0; k < 8; k++)
                gear[k] <= gear_next[k];
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_pair
        if (IO_CELLS) begin : io
            ODDRX2F serializer (
                .SCLK (sclk),
                .ECLK (eclk),
                .RST  (div_rst),
                .D0   (gear[k][0]),
                .D1   (gear[k][1]),
                .D2   (gear[k][2]),
                .D3   (gear[k][3]),
                .Q    (link_tx[k])
            );
        end else begin : fabric
            // Out-of-context builds cannot place IOLOGIC, so a register
            // stands in for the serializer and keeps the gearbox alive
            logic stand_in = '0;

            always_ff @(posedge sclk)
                stand_in <= ^gear[k];

            assign link_tx[k] = stand_in;
        end
    end

    // ------------------------------------------------------------------------
    // Phase procedure, core domain
    // ------------------------------------------------------------------------
    // After a divider start or a core reset the measurement is awaited for
    // SETTLE_TICKS. A good measurement of the wrong phase restarts the
    // divider, and so does none within GIVE_UP_TICKS.
    //
    // A restart is released at the marker, and every second one a crossing
    // later. A crossing is seven edge clock periods, an odd number, so a
    // divider whose start phase is set by the release time rather than by
    // chance still comes up in the other phase on the next try.
    typedef enum logic [1:0] {
        P_WAIT,
        P_RESTART,
        P_RELEASE,
        P_ACCEPT
    } procedure_t;

    logic       control_rst;
    logic       locked;
    logic       phase_now;
    procedure_t state  = P_WAIT;
    logic [7:0] timer  = 8'(SETTLE_TICKS);
    logic [7:0] waited = '0;
    logic       longer = '0;

    assign control_rst = rst || hold_core;

    mmtp_sync_bit #(.WIDTH(2), .STAGES(2)) measure_sync (
        .clk (clk),
        .rst (control_rst),
        .d   ({locked_tx, phase_held}),
        .q   ({locked, phase_now})
    );

    always_ff @(posedge clk) begin
        if (control_rst) begin
            state    <= P_WAIT;
            timer    <= 8'(SETTLE_TICKS);
            waited   <= '0;
            restart  <= 1'b0;
            accepted <= 1'b0;
            longer   <= 1'b0;
        end else begin
            case (state)
                P_WAIT: begin
                    accepted <= 1'b0;
                    if (timer != '0) begin
                        timer <= timer - 8'd1;
                    end else if (locked && phase_now == phase_want) begin
                        state <= P_ACCEPT;
                    end else if (locked || waited == 8'(GIVE_UP_TICKS)) begin
                        state   <= P_RESTART;
                        timer   <= 8'(RESTART_TICKS);
                        restart <= 1'b1;
                        longer  <= !longer;
                    end else begin
                        waited <= waited + 8'd1;
                    end
                end

                P_RESTART: begin
                    if (timer != '0) begin
                        timer <= timer - 8'd1;
                    end else if (marker) begin
                        state <= P_RELEASE;
                        timer <= longer ? 8'd4 : 8'd1;
                    end
                end

                P_RELEASE: begin
                    if (timer != '0) begin
                        timer <= timer - 8'd1;
                    end else begin
                        state   <= P_WAIT;
                        timer   <= 8'(SETTLE_TICKS);
                        waited  <= '0;
                        restart <= 1'b0;
                    end
                end

                default: begin
                    accepted <= 1'b1;
                    if (!locked || phase_now != phase_want) begin
                        state    <= P_WAIT;
                        timer    <= 8'(SETTLE_TICKS);
                        waited   <= '0;
                        accepted <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
