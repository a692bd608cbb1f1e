// ----------------------------------------------------------------------------
// mmtp_eth_cross.sv  Gray-coded counters between the receive domains
// ----------------------------------------------------------------------------

`default_nettype none

/* verilator lint_off DECLFILENAME */

// ----------------------------------------------------------------------------
// Counter crossing
// ----------------------------------------------------------------------------
// The source count may move by at most one per source cycle, so that
// consecutive Gray codes differ in one bit.
module mmtp_eth_gray #(
    parameter int WIDTH = 12
) (
    input  wire              src_clk,
    input  wire              src_rst,
    input  logic [WIDTH-1:0] src_count,

    input  wire              dst_clk,
    input  wire              dst_rst,
    output logic [WIDTH-1:0] dst_count = '0
);

    logic [WIDTH-1:0] gray = '0;
    logic [WIDTH-1:0] synced;

    always_ff @(posedge src_clk) begin
        if (src_rst)
            gray <= '0;
        else
            gray <= src_count ^ (src_count >> 1);
    end

    mmtp_sync_bit #(.WIDTH(WIDTH), .STAGES(2)) sync (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (gray),
        .q   (synced)
    );

    always_ff @(posedge dst_clk) begin
        if (dst_rst)
            dst_count <= '0;
        else
            for (int i = 0; i < WIDTH; i++)
                dst_count[i] <= ^(synced >> i);
    end

endmodule

// ----------------------------------------------------------------------------
// Event crossing
// ----------------------------------------------------------------------------
// Each source event steps a small count. The destination steps its own copy
// towards the crossed count and gives one pulse per step, so events in
// consecutive source cycles are all kept.
module mmtp_eth_events #(
    parameter int WIDTH = 3
) (
    input  wire  src_clk,
    input  wire  src_rst,
    input  logic event_in,

    input  wire  dst_clk,
    input  wire  dst_rst,
    output logic pulse = '0
);

    logic [WIDTH-1:0] count = '0;
    logic [WIDTH-1:0] crossed;
    logic [WIDTH-1:0] seen  = '0;

    always_ff @(posedge src_clk) begin
        if (src_rst)
            count <= '0;
        else if (event_in)
            count <= count + 1'b1;
    end

    mmtp_eth_gray #(.WIDTH(WIDTH)) count_cross (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_count (count),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_count (crossed)
    );

    always_ff @(posedge dst_clk) begin
        if (dst_rst) begin
            seen  <= '0;
            pulse <= 1'b0;
        end else begin
            pulse <= seen != crossed;
            if (seen != crossed)
                seen <= seen + 1'b1;
        end
    end

endmodule

/* verilator lint_on DECLFILENAME */

`default_nettype wire
