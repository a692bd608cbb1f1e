// ----------------------------------------------------------------------------
// mmtp_link_monitor.sv  Plane frame check, mask state and counters
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_link_monitor
    import mmtp_pkg::*;
(
    input  wire         clk,
    input  wire         rst,
    input  logic [1:0]  phase,
    input  logic        settled,
    input  logic        bcr_crossing,
    input  logic        absent,
    input  logic        tag_mismatch,
    input  logic        malformed,
    input  logic        training,

    // Receive side, quasi-static while aligned
    input  logic        rx_aligned,
    input  logic [6:0]  rx_tap [NLANE],
    input  logic [3:0]  rx_offset [NLANE],

    input  logic        plane_enable,
    input  logic [3:0]  mask_bad,
    input  logic [7:0]  unmask_good,

    output logic        frame_ok,
    output logic        realign_toggle,
    output logic        aligned,
    output logic        masked,
    output logic [6:0]  delay_tap [NLANE],
    output logic [3:0]  word_offset [NLANE],
    output logic [31:0] good_frames    = '0,
    output logic [31:0] bad_frames     = '0,
    output logic [31:0] tag_mismatches = '0,
    output logic [31:0] realigns       = '0
);

    initial begin
        for (int i = 0; i < NLANE; i++) delay_tap[i] = '0;
        for (int i = 0; i < NLANE; i++) word_offset[i] = '0;
    end

    localparam int LINK_FRAMES = 4;

    typedef enum logic [1:0] {
        M_MASKED,
        M_UNMASKING,
        M_RUN
    } mask_state_t;

    // ------------------------------------------------------------------------
    // Receiver status
    // ------------------------------------------------------------------------
    // The alignment belongs to the receive side, so the synchronizer has no
    // core reset and a core reset neither loses nor counts an alignment
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) logic aligned_meta = 1'b0;
    (* async_reg = "true" *) logic aligned_sync = 1'b0;
    logic aligned_last = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic aligned_rise;

    always_ff @(posedge clk) begin
        aligned_meta <= rx_aligned;
        aligned_sync <= aligned_meta;
        aligned_last <= aligned_sync;
    end

    assign aligned_rise = aligned_sync && !aligned_last;
    assign aligned      = aligned_sync;

    // Taps and offsets hold still from before the receiver reports aligned
    // until after it drops the flag. A receive reset can still start just
    // before the capture, and an sclk edge let through before the divider
    // stops clears them while the synchronized flag shows set. The capture
    // therefore goes to a shadow and is committed only if the flag stays
    // set for CONFIRM cycles. A core reset clears the status and takes it
    // again.
    //
    // The flag clears at once with the receive reset, and the two stages
    // above show the fall by the third core edge after it. CONFIRM is four
    // to keep a cycle to spare.
    localparam int CONFIRM = 4;

    logic [6:0] tap_shadow    [NLANE];
    logic [3:0] offset_shadow [NLANE];
    logic [2:0] held     = '0;
    logic       captured = '0;

    initial begin
        for (int i = 0; i < NLANE; i++) tap_shadow[i] = '0;
        for (int i = 0; i < NLANE; i++) offset_shadow[i] = '0;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            held     <= '0;
            captured <= 1'b0;
            for (int l = 0; l < NLANE; l++) begin
                delay_tap[l]   <= '0;
                word_offset[l] <= '0;
            end
        end else if (!aligned_sync) begin
            held     <= '0;
            captured <= 1'b0;
        end else if (!captured) begin
            if (held == 3'd0) begin
                for (int l = 0; l < NLANE; l++) begin
                    tap_shadow[l]    <= rx_tap[l];
                    offset_shadow[l] <= rx_offset[l];
                end
            end

            if (held == 3'(CONFIRM)) begin
                captured <= 1'b1;
                for (int l = 0; l < NLANE; l++) begin
                    delay_tap[l]   <= tap_shadow[l];
                    word_offset[l] <= offset_shadow[l];
                end
            end else begin
                held <= held + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame check
    // ------------------------------------------------------------------------
    // A training frame outside the BCR crossing comes from a concentrator in
    // continuous training. It is absent but neither good nor bad.
    logic frame_tick;
    logic data_ok;
    logic good;
    logic neutral;
    logic bad;

    assign frame_tick = phase == 2'd0 && settled && !rst;
    assign data_ok    = !absent && !training && !tag_mismatch && !malformed;
    assign good       = bcr_crossing ? training : data_ok;
    assign neutral    = !bcr_crossing && training;
    assign bad        = !good && !neutral;

    // The crossings read in the first frames after the receiver aligns were
    // received before it wrote to the buffer, among them the BCR frame that
    // ended word alignment, so they count for nothing. A core reset leaves
    // the count as it is. The flag itself gates linked, because the count
    // clears a cycle after the flag falls and a frame tick in that cycle
    // would still be judged.
    /* verilator lint_off PROCASSINIT */
    logic [2:0] linked_frames = '0;
    /* verilator lint_on PROCASSINIT */
    logic       linked;

    always_ff @(posedge clk) begin
        if (!aligned_sync)
            linked_frames <= '0;
        else if (frame_tick && !linked)
            linked_frames <= linked_frames + 3'd1;
    end

    assign linked = aligned_sync && linked_frames == 3'(LINK_FRAMES);

    // The verdict of a frame reaches the mask state, the realign request
    // and the counters a tick after the frame tick. The buffer decodes its
    // classification from the comparison in that same tick, and the next
    // frame tick comes two ticks later, so frame_ok still sees the state of
    // every frame before.
    logic judged          = '0;
    logic judged_good     = '0;
    logic judged_bad      = '0;
    logic judged_tag      = '0;
    logic judged_bcr      = '0;
    logic judged_training = '0;

    always_ff @(posedge clk) begin
        judged          <= frame_tick && linked;
        judged_good     <= good;
        judged_bad      <= bad;
        judged_tag      <= tag_mismatch;
        judged_bcr      <= bcr_crossing;
        judged_training <= training;
    end

    // ------------------------------------------------------------------------
    // Mask state
    // ------------------------------------------------------------------------
    // Only the BCR crossing tells whether the alignment holds, so a masked
    // plane asks for a realign when that crossing lacks its training frame,
    // and not for other bad frames. Those come from a concentrator whose
    // count is out of step until the BCR, and a realign would spend the BCR
    // frame on word alignment. The toggle has no reset, so that a core
    // reset makes no request.
    mask_state_t state      = M_MASKED;
    logic [3:0]  bad_run    = '0;
    logic [7:0]  good_run   = '0;
    logic        pending    = '0;
    logic        bad_limit  = '0;
    logic        good_limit = '0;
    logic        request;

    /* verilator lint_off PROCASSINIT */
    logic        toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */

    // The runs move only at phase 0, so the limits are compared a tick ahead
    always_ff @(posedge clk) begin
        bad_limit  <= 5'(bad_run) + 5'd1 >= 5'(mask_bad);
        good_limit <= 9'(good_run) + 9'd1 >= 9'(unmask_good);
    end

    always_comb begin
        request = 1'b0;
        if (judged && !pending)
            case (state)
                M_RUN:   request = judged_bad && bad_limit;
                default: request = state == M_MASKED && judged_bcr && !judged_training;
            endcase
    end

    always_ff @(posedge clk) begin
        if (request)
            toggle <= !toggle;
    end

    assign realign_toggle = toggle;

    always_ff @(posedge clk) begin
        if (rst) begin
            state    <= M_MASKED;
            bad_run  <= '0;
            good_run <= '0;
            pending  <= 1'b0;
        end else begin
            if (!aligned_sync)
                pending <= 1'b0;
            else if (request)
                pending <= 1'b1;

            if (frame_tick && !linked) begin
                state   <= M_MASKED;
                bad_run <= '0;
            end else if (judged) begin
                case (state)
                    M_RUN: begin
                        if (judged_good) begin
                            bad_run <= '0;
                        end else if (judged_bad && bad_limit) begin
                            state   <= M_MASKED;
                            bad_run <= '0;
                        end else if (judged_bad) begin
                            bad_run <= bad_run + 4'd1;
                        end
                    end

                    M_UNMASKING: begin
                        if (!judged_good) begin
                            state <= M_MASKED;
                        end else if (good_limit) begin
                            state   <= M_RUN;
                            bad_run <= '0;
                        end else begin
                            good_run <= good_run + 8'd1;
                        end
                    end

                    default: begin
                        if (judged_bcr && judged_training) begin
                            state    <= M_UNMASKING;
                            good_run <= '0;
                        end
                    end
                endcase
            end
        end
    end

    // The state is still M_RUN in the frame tick where the aligned flag has
    // just fallen. That frame is not judged, so it is refused as well.
    assign masked   = state != M_RUN;
    assign frame_ok = frame_tick && aligned_sync && data_ok && !bcr_crossing && state == M_RUN && plane_enable;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            good_frames    <= '0;
            bad_frames     <= '0;
            tag_mismatches <= '0;
            realigns       <= '0;
        end else begin
            if (judged && judged_good)
                good_frames <= good_frames + 32'd1;
            if (judged && judged_bad)
                bad_frames <= bad_frames + 32'd1;
            if (judged && judged_tag)
                tag_mismatches <= tag_mismatches + 32'd1;
            if (aligned_rise)
                realigns <= realigns + 32'd1;
        end
    end

endmodule

`default_nettype wire
