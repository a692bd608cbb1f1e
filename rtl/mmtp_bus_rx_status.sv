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
    // The comparison is made in chunks a cycle ahead of the capture.
    localparam int CHUNKS = (STATUS_W + 15) / 16;

    logic [STATUS_W-1:0]   seen;
    logic [STATUS_W-1:0]   seen_last;
    logic [STATUS_W-1:0]   seen_before;
    logic [16*CHUNKS-1:0]  now_wide;
    logic [16*CHUNKS-1:0]  last_wide;
    logic [CHUNKS-1:0]     same;
    logic [STATUS_W-1:0]   kept;

    mmtp_sync_bit #(.WIDTH(STATUS_W), .STAGES(2)) status_sync (
        .clk (clk),
        .rst (rst),
        .d   ({aligned, delay_tap, word_offset}),
        .q   (seen)
    );

    assign now_wide  = (16*CHUNKS)'(seen);
    assign last_wide = (16*CHUNKS)'(seen_last);

    always_ff @(posedge clk) begin
        seen_last   <= seen;
        seen_before <= seen_last;
        for (int c = 0; c < CHUNKS; c++)
            same[c] <= now_wide[16 * c +: 16] == last_wide[16 * c +: 16];
        if (rst)
            kept <= '0;
        else if (&same)
            kept <= seen_before;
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
    logic [31:0] taps    [4];
    logic [31:0] offsets [4];

    for (genvar p = 0; p < 4; p++) begin : g_plane
        for (genvar l = 0; l < NLANE; l++) begin : g_lane
            assign taps[p][8 * l +: 8]    = {1'b0, kept_tap[7 * (NLANE * p + l) +: 7]};
            assign offsets[p][8 * l +: 8] = {4'd0, kept_offset[4 * (NLANE * p + l) +: 4]};
        end
    end

    // The request is registered first, which keeps the decode and the word
    // select in separate cycles
    logic       taken;
    logic       mapped;
    logic [1:0] plane;
    logic [1:0] word;

    always_ff @(posedge clk) begin
        taken  <= req.req && !rst;
        mapped <= req.addr[23:6] == BASE[23:6] && !req.write && req.addr[3:0] <= 4'd2;
        plane  <= req.addr[5:4];
        word   <= req.addr[1:0];
    end

    always_ff @(posedge clk) begin
        rsp <= '0;
        if (!rst && taken) begin
            rsp.done <= 1'b1;
            if (!mapped) begin
                rsp.err   <= 1'b1;
                rsp.rdata <= ERR_UNMAPPED;
            end else begin
                case (word)
                    2'd0:    rsp.rdata <= {31'd0, kept_aligned[plane]};
                    2'd1:    rsp.rdata <= taps[plane];
                    default: rsp.rdata <= offsets[plane];
                endcase
            end
        end
    end

endmodule

`default_nettype wire
