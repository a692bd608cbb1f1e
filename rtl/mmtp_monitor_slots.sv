// ----------------------------------------------------------------------------
// mmtp_monitor_slots.sv  Counter slots of one group, copies and taps
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_monitor_slots #(
    parameter int         COUNT = 1,
    parameter logic [6:0] FIRST = '0
) (
    input  wire         clk,
    input  wire         rst,

    // Pending counts of the slots FIRST to FIRST + COUNT - 1
    input  logic [15:0] pending [COUNT],

    // Sweep controls of the counter block
    input  logic        copy_early,
    input  logic        tap_take,
    input  logic [6:0]  tap_slot,

    // Taps of the slot being visited, zero outside the group
    output logic [15:0] part_now  = '0,
    output logic [15:0] part_copy = '0
);

    // ------------------------------------------------------------------------
    // Sweep controls
    // ------------------------------------------------------------------------
    // Every group takes its own copy of the controls. The process is kept,
    // because Yosys merges identical registers and would drive all groups
    // from one net across the die.
    logic       copy_now  = '0;
    logic       take      = '0;
    logic       load      = '0;
    logic [6:0] take_slot = '0;

    (* keep *) always_ff @(posedge clk) begin
        if (rst) begin
            copy_now <= 1'b0;
            take     <= 1'b0;
            load     <= 1'b0;
        end else begin
            copy_now <= copy_early;
            take     <= tap_take;
            load     <= take;
        end
        take_slot <= tap_slot;
    end

    // ------------------------------------------------------------------------
    // Slot select
    // ------------------------------------------------------------------------
    // The select moves on to a slot in the last cycle of the slot before it
    logic [COUNT-1:0] hot = '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            hot <= '0;
        end else if (take) begin
            hot[0] <= take_slot == FIRST;
            for (int k = 1; k < COUNT; k++)
                hot[k] <= hot[k - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Copies and taps
    // ------------------------------------------------------------------------
    // The copies have no reset, because the counter block takes zero in
    // their place for the clear pass after a reset
    logic [15:0] copy     [COUNT];
    logic [15:0] tap_now  [COUNT];
    logic [15:0] tap_copy [COUNT];

    initial begin
        for (int i = 0; i < COUNT; i++) copy[i] = '0;
        for (int i = 0; i < COUNT; i++) tap_now[i] = '0;
        for (int i = 0; i < COUNT; i++) tap_copy[i] = '0;
    end

    always_ff @(posedge clk) begin
        if (copy_now) begin
            for (int i = 0; i < COUNT; i++)
                copy[i] <= pending[i];
        end
    end

    // A tap is held at zero through its flip-flop reset outside its slot, so
    // an OR of the taps selects the slot without a multiplexer
    always_ff @(posedge clk) begin
        for (int i = 0; i < COUNT; i++) begin
            if (!hot[i]) begin
                tap_now[i]  <= '0;
                tap_copy[i] <= '0;
            end else if (load) begin
                tap_now[i]  <= pending[i];
                tap_copy[i] <= copy[i];
            end
        end
    end

    // Partial OR
    always_ff @(posedge clk) begin
        logic [15:0] any_now;
        logic [15:0] any_copy;
        any_now  = '0;
        any_copy = '0;
        for (int i = 0; i < COUNT; i++) begin
            any_now  |= tap_now[i];
            any_copy |= tap_copy[i];
        end
        part_now  <= any_now;
        part_copy <= any_copy;
    end

endmodule

`default_nettype wire
