// ----------------------------------------------------------------------------
// mmtp_sync.sv  Synchronizers for clock-domain crossings
// ----------------------------------------------------------------------------

`default_nettype none

/* verilator lint_off DECLFILENAME */

// ----------------------------------------------------------------------------
// Level synchronizer
// ----------------------------------------------------------------------------
// Every bit is synchronized on its own, so a multi-bit input must be a
// Gray code or quasi-static. The reset belongs to the destination domain.
module mmtp_sync_bit #(
    parameter int          WIDTH  = 1,
    parameter int          STAGES = 2,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  wire              clk,
    input  wire              rst,
    input  wire  [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    (* async_reg = "true" *) logic [WIDTH-1:0] stage [STAGES];

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int s = 0; s < STAGES; s++)
                stage[s] <= RESET_VALUE;
        end else begin
            stage[0] <= d;
            for (int s = 1; s < STAGES; s++)
                stage[s] <= stage[s - 1];
        end
    end

    assign q = stage[STAGES - 1];

endmodule

// ----------------------------------------------------------------------------
// Reset synchronizer
// ----------------------------------------------------------------------------
// Asserts at once, also with the clock stopped, and releases on the
// STAGES-th clock edge after the request falls. The last stage is built
// COPIES times, each copy fed by the stage before it, so that every unit
// gets its own release flip-flop and all copies release on the same edge.
// The copies are kept because synthesis would merge them into one.
module mmtp_sync_reset #(
    parameter int STAGES = 3,
    parameter int COPIES = 1
) (
    input  wire               clk,
    input  wire               rst_in,
    output logic [COPIES-1:0] rst_out
);

    (* async_reg = "true" *) logic [STAGES-2:0] chain;

    always_ff @(posedge clk or posedge rst_in) begin
        if (rst_in)
            chain <= '1;
        else
            chain <= (STAGES-1)'({chain, 1'b0});
    end

    for (genvar c = 0; c < COPIES; c++) begin : g_copy
        (* async_reg = "true", keep *) logic last;

        (* keep *) always_ff @(posedge clk or posedge rst_in) begin
            if (rst_in)
                last <= 1'b1;
            else
                last <= chain[STAGES - 2];
        end

        assign rst_out[c] = last;
    end

endmodule

// ----------------------------------------------------------------------------
// Toggle receiver
// ----------------------------------------------------------------------------
// The source flips a toggle once per event. The destination synchronizes it
// and gives one pulse per change, so events must be at least three
// destination cycles apart. The first cycle after reset only takes the
// present level, so a reset of either side never makes an event.
module mmtp_sync_toggle #(
    parameter int STAGES = 2
) (
    input  wire  clk,
    input  wire  rst,
    input  wire  toggle,
    output logic pulse
);

    logic synced;
    logic last;
    logic primed;

    // The chain has no reset, so it always holds the source level
    mmtp_sync_bit #(.WIDTH(1), .STAGES(STAGES)) sync (
        .clk (clk),
        .rst (1'b0),
        .d   (toggle),
        .q   (synced)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            last   <= 1'b0;
            primed <= 1'b0;
        end else begin
            last   <= synced;
            primed <= 1'b1;
        end
    end

    assign pulse = primed && synced != last;

endmodule

/* verilator lint_on DECLFILENAME */

`default_nettype wire
