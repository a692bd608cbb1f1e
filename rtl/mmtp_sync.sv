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

    initial
        for (int i = 0; i < STAGES; i++) stage[i] = '0;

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
// STAGES-th clock edge after the request falls. With COPIES above one,
// every unit gets its own release flip-flop after the last common stage,
// so the copies release one edge later, on the (STAGES + 1)-th edge.
//
// The copies sample the last common stage. Fed from a stage that can still
// be settling after a release inside the recovery window, copies placed
// far apart could release an edge apart, and a unit would leave reset
// before the bridge that refuses its accesses. The copies are kept,
// because synthesis would merge them into one.
module mmtp_sync_reset #(
    parameter int STAGES = 3,
    parameter int COPIES = 1
) (
    input  wire               clk,
    input  wire               rst_in,
    output logic [COPIES-1:0] rst_out
);

    (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;

    always_ff @(posedge clk or posedge rst_in) begin
        if (rst_in)
            chain <= '1;
        else
            chain <= STAGES'({chain, 1'b0});
    end

    if (COPIES == 1) begin : g_single
        assign rst_out = chain[STAGES - 1];
    end else begin : g_copies
        for (genvar c = 0; c < COPIES; c++) begin : g_copy
            (* keep *) logic last = 1'b1;

            (* keep *) always_ff @(posedge clk or posedge rst_in) begin
                if (rst_in)
                    last <= 1'b1;
                else
                    last <= chain[STAGES - 1];
            end

            assign rst_out[c] = last;
        end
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
    logic last   = 1'b0;
    logic primed = '0;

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
