// ----------------------------------------------------------------------------
// mmtp_bus_align.sv  Receiver alignment words in the core domain
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_bus_align
    import mmtp_pkg::*;
#(
    parameter logic [23:0] BASE = 24'h000180
) (
    input  wire                        clk,
    input  wire                        rst,
    /* verilator lint_off UNUSEDSIGNAL */
    input  bus_req_t                   req,
    /* verilator lint_on UNUSEDSIGNAL */
    output bus_rsp_t                   rsp = '0,

    // Link monitor copies, core domain
    input  wire  [NPLANE-1:0]          aligned,
    input  wire  [NPLANE*NLANE*7-1:0]  delay_tap,
    input  wire  [NPLANE*NLANE*4-1:0]  word_offset
);

    localparam int SIDES = 2;
    localparam int SIDE_PLANES = NPLANE / SIDES;

    localparam logic [31:0] ERR_UNMAPPED = 32'h0000_0006;

    // ------------------------------------------------------------------------
    // Words, 16 per plane
    // ------------------------------------------------------------------------
    // Word 0 holds the aligned flag, word 1 the delay taps and word 2 the
    // word offsets, lane l in byte l
    logic [31:0] flags   [NPLANE];
    logic [31:0] taps    [NPLANE];
    logic [31:0] offsets [NPLANE];

    for (genvar p = 0; p < NPLANE; p++) begin : g_words
        assign flags[p] = {31'd0, aligned[p]};
        for (genvar l = 0; l < NLANE; l++) begin : g_lane
            assign taps[p][8 * l +: 8]    = {1'b0, delay_tap[7 * (NLANE * p + l) +: 7]};
            assign offsets[p][8 * l +: 8] = {4'd0, word_offset[4 * (NLANE * p + l) +: 4]};
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------
    // The planes sit on both edges of the die. A read takes the word of each
    // plane in a register of its own, then the planes of each side, then
    // the answer, so no cycle holds more than a short select and half the
    // die. The request decodes to one-hot selects first.
    logic              taken          = '0;
    logic              mapped         = '0;
    logic [2:0]        word_select    = '0;
    logic [NPLANE-1:0] plane_select   = '0;
    logic [1:0]        pending        = '0;
    logic [1:0]        pending_mapped = '0;
    logic [31:0]       plane_word [NPLANE];
    logic [31:0]       side_any   [SIDES];
    logic [31:0]       side_word  [SIDES];

    initial begin
        for (int i = 0; i < NPLANE; i++) plane_word[i] = '0;
        for (int i = 0; i < SIDES; i++) side_word[i] = '0;
    end

    always_ff @(posedge clk) begin
        taken        <= req.req && !rst;
        mapped       <= req.addr[23:7] == BASE[23:7] && !req.write && req.addr[3:0] <= 4'd2;
        word_select  <= 3'b001 << req.addr[1:0];
        plane_select <= NPLANE'(1) << req.addr[6:4];
    end

    always_comb begin
        for (int s = 0; s < SIDES; s++) begin
            side_any[s] = '0;
            for (int p = 0; p < SIDE_PLANES; p++)
                side_any[s] = side_any[s] | plane_word[SIDE_PLANES * s + p];
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < NPLANE; p++)
            plane_word[p] <= !plane_select[p] ? '0
                           : (word_select[0] ? flags[p]   : '0)
                           | (word_select[1] ? taps[p]    : '0)
                           | (word_select[2] ? offsets[p] : '0);
        for (int s = 0; s < SIDES; s++)
            side_word[s] <= side_any[s];
    end

    // Answer three cycles after the request is taken
    always_ff @(posedge clk) begin
        pending        <= rst ? '0 : {pending[0], taken};
        pending_mapped <= {pending_mapped[0], mapped};

        rsp <= '0;
        if (!rst && pending[1]) begin
            rsp.done <= 1'b1;
            if (!pending_mapped[1]) begin
                rsp.err   <= 1'b1;
                rsp.rdata <= ERR_UNMAPPED;
            end else begin
                rsp.rdata <= side_word[0] | side_word[1];
            end
        end
    end

endmodule

`default_nettype wire
