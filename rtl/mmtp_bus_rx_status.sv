// ----------------------------------------------------------------------------
// mmtp_bus_rx_status.sv  Receiver alignment status of four planes
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_bus_rx_status
    import mmtp_pkg::*;
#(
    parameter logic [23:0] BASE = 24'h000180
) (
    input  wire                   clk,
    input  wire                   rst,
    /* verilator lint_off UNUSEDSIGNAL */
    input  bus_req_t              req,
    /* verilator lint_on UNUSEDSIGNAL */
    output bus_rsp_t              rsp,

    // Alignment of the four planes, quasi-static, any domain
    input  wire  [3:0]            aligned,
    input  wire  [4*NLANE*7-1:0]  delay_tap,
    input  wire  [4*NLANE*4-1:0]  word_offset
);

    localparam int STATUS_W = 4 + 4 * NLANE * 11;

    localparam logic [31:0] ERR_UNMAPPED = 32'h0000_0006;

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------
    // The values change only when a plane aligns or its status is cleared.
    // Each bit passes two stages, and a sample is kept only when it equals
    // the one before, so a read never returns a mix of old and new bits.
    logic [STATUS_W-1:0] seen;
    logic [STATUS_W-1:0] seen_last;
    logic [STATUS_W-1:0] kept;

    mmtp_sync_bit #(.WIDTH(STATUS_W), .STAGES(2)) status_sync (
        .clk (clk),
        .rst (rst),
        .d   ({aligned, delay_tap, word_offset}),
        .q   (seen)
    );

    always_ff @(posedge clk) begin
        seen_last <= seen;
        if (rst)
            kept <= '0;
        else if (seen == seen_last)
            kept <= seen;
    end

    logic [3:0]           kept_aligned;
    logic [4*NLANE*7-1:0] kept_tap;
    logic [4*NLANE*4-1:0] kept_offset;

    assign {kept_aligned, kept_tap, kept_offset} = kept;

    // ------------------------------------------------------------------------
    // Words, 16 per plane
    // ------------------------------------------------------------------------
    // Word 0 holds the aligned flag, word 1 the delay taps and word 2 the
    // word offsets, lane l in byte l
    logic [1:0]  plane;
    logic [3:0]  word;
    logic [31:0] taps;
    logic [31:0] offsets;

    assign plane = req.addr[5:4];
    assign word  = req.addr[3:0];

    always_comb begin
        for (int l = 0; l < NLANE; l++) begin
            taps[8 * l +: 8]    = {1'b0, kept_tap[7 * (NLANE * plane + l) +: 7]};
            offsets[8 * l +: 8] = {4'd0, kept_offset[4 * (NLANE * plane + l) +: 4]};
        end
    end

    always_ff @(posedge clk) begin
        rsp <= '0;
        if (!rst && req.req) begin
            rsp.done <= 1'b1;
            if (req.addr[23:6] != BASE[23:6] || req.write || word > 4'd2) begin
                rsp.err   <= 1'b1;
                rsp.rdata <= ERR_UNMAPPED;
            end else begin
                case (word)
                    4'd0:    rsp.rdata <= {31'd0, kept_aligned[plane]};
                    4'd1:    rsp.rdata <= taps;
                    default: rsp.rdata <= offsets;
                endcase
            end
        end
    end

endmodule

`default_nettype wire
