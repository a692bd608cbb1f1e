// ----------------------------------------------------------------------------
// mmtp_monitor.sv  Monitoring counters and histograms of the core
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_monitor
    import mmtp_pkg::*;
(
    input  wire                              clk,
    input  wire                              rst,

    // Commands from the Ethernet domain
    input  wire                              snapshot_toggle,
    input  wire                              clear_toggle,

    // Accepted frames and output words
    input  logic                             tap_frame_stb,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]                      tap_frame_bc,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [NPLANE-1:0]                tap_frame_ok,
    input  logic [NPLANE*FRAME_W-1:0]        tap_frames,
    input  logic                             tap_word_stb,
    input  logic [111:0]                     tap_words,

    // Unit counters and status, of which the counters give their low bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [NPLANE*32-1:0]             mon_good,
    input  logic [NPLANE*32-1:0]             mon_bad,
    input  logic [NPLANE*32-1:0]             mon_tags,
    input  logic [NPLANE*32-1:0]             mon_realigns,
    input  logic [NPLANE*32-1:0]             mon_parity,
    input  logic [NPLANE*32-1:0]             mon_range,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [NPLANE-1:0]                mon_masked,
    input  logic [NPLANE-1:0]                mon_aligned,
    input  logic [NQUARTER*8-1:0]            mon_overflow,
    input  logic [1:0]                       mon_fit_phase,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [NQUARTER*$bits(fit_t)-1:0] mon_fits,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [NQUARTER-1:0]              mon_fit_cut,
    input  logic [3:0]                       loss_gray,

    // Register target
    input  bus_req_t                         bus_req,
    output bus_rsp_t                         bus_rsp = '0
);

    // ------------------------------------------------------------------------
    // Counter slots
    // ------------------------------------------------------------------------
    // Slot 16 (p - 1) + k holds word k of plane p, slot 16 q + 12 + k word k
    // of quarter q, and slot 76 the candidate count
    localparam int K_GOOD          = 0;
    localparam int K_PARITY        = 4;
    localparam int K_RANGE         = 5;
    localparam int K_MASKS         = 8;
    localparam int K_HITS          = 9;
    localparam int K_STATUS        = 10;
    localparam int K_QUARTER       = 12;
    localparam int SLOT_CANDIDATES = 76;

    // Road overflows take 16 pending bits, events of at most one per
    // crossing take 8
    function automatic logic [127:0] wide_slots();
        logic [127:0] mask;
        mask = '0;
        for (int q = 0; q < NQUARTER; q++)
            mask[16 * q + K_QUARTER] = 1'b1;
        return mask;
    endfunction

    function automatic logic [127:0] short_slots();
        logic [127:0] mask;
        mask = '0;
        for (int p = 0; p < NPLANE; p++)
            for (int k = K_GOOD; k <= K_MASKS; k++)
                if (k != K_PARITY && k != K_RANGE)
                    mask[16 * p + k] = 1'b1;
        return mask;
    endfunction

    localparam logic [127:0] WIDE  = wide_slots();
    localparam logic [127:0] SHORT = short_slots();

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------
    logic snapshot_cmd;
    logic clear_cmd;

    mmtp_sync_toggle snapshot_sync (.clk(clk), .rst(rst), .toggle(snapshot_toggle), .pulse(snapshot_cmd));
    mmtp_sync_toggle clear_sync    (.clk(clk), .rst(rst), .toggle(clear_toggle),    .pulse(clear_cmd));

    // ------------------------------------------------------------------------
    // Slot groups
    // ------------------------------------------------------------------------
    // Every plane, every quarter and the candidate count keep their pending
    // counts and slots next to their sources, and hand the counter block a
    // registered OR of their taps
    localparam int G_QUARTER    = NPLANE;
    localparam int G_CANDIDATES = NPLANE + NQUARTER;
    localparam int GROUPS       = NPLANE + NQUARTER + 1;

    logic        copy_early;
    logic        tap_take;
    logic [6:0]  tap_slot;
    logic [15:0] part_now  [GROUPS];
    logic [15:0] part_copy [GROUPS];

    // Histogram controls
    logic              counting_next;
    logic              clear_we   = '0;
    logic [9:0]        clear_bin  = '0;
    logic [9:0]        read_bin   = '0;
    logic [NPLANE-1:0] read_plane = '0;
    logic              dt_read    = '0;

    // ------------------------------------------------------------------------
    // Planes
    // ------------------------------------------------------------------------
    logic [17:0]       half_a [NPLANE];
    logic [17:0]       half_b [NPLANE];
    logic [NPLANE-1:0] lost_a;
    logic [NPLANE-1:0] lost_b;

    for (genvar p = 0; p < NPLANE; p++) begin : g_plane
        mmtp_monitor_plane #(.PLANE(p)) plane (
            .clk           (clk),
            .rst           (rst),
            .tap_frame_stb (tap_frame_stb),
            .frame_ok      (tap_frame_ok[p]),
            .frame         (tap_frames[FRAME_W * p +: FRAME_W]),
            .good          (mon_good[32 * p +: 8]),
            .bad           (mon_bad[32 * p +: 8]),
            .tags          (mon_tags[32 * p +: 8]),
            .realigns      (mon_realigns[32 * p +: 8]),
            .parity        (mon_parity[32 * p +: 10]),
            .out_of_range  (mon_range[32 * p +: 10]),
            .masked        (mon_masked[p]),
            .copy_early    (copy_early),
            .tap_take      (tap_take),
            .tap_slot      (tap_slot),
            .part_now      (part_now[p]),
            .part_copy     (part_copy[p]),
            .counting_next (counting_next),
            .clear_we      (clear_we),
            .clear_bin     (clear_bin),
            .read_bin      (read_bin),
            .read_en       (read_plane[p]),
            .read_a        (half_a[p]),
            .read_b        (half_b[p]),
            .lost_a        (lost_a[p]),
            .lost_b        (lost_b[p])
        );
    end

    // ------------------------------------------------------------------------
    // Quarters
    // ------------------------------------------------------------------------
    // The road overflow input is the count of one crossing, held for its
    // three ticks, and is taken in the tick of fit phase 0
    for (genvar q = 0; q < NQUARTER; q++) begin : g_quarter
        logic        fit_pass  = '0;
        logic        fit_cut   = '0;
        logic [7:0]  road_over = '0;
        logic [15:0] own_roads = '0;
        logic [9:0]  own_pass  = '0;
        logic [9:0]  own_cut   = '0;
        logic [15:0] pending [3];

        always_ff @(posedge clk) begin
            fit_pass  <= mon_fits[$bits(fit_t) * q + $bits(fit_t) - 1];
            fit_cut   <= mon_fit_cut[q];
            road_over <= mon_fit_phase == 2'd0 ? mon_overflow[8 * q +: 8] : 8'd0;
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                own_roads <= '0;
                own_pass  <= '0;
                own_cut   <= '0;
            end else begin
                own_roads <= own_roads + 16'(road_over);
                own_pass  <= own_pass + 10'(fit_pass);
                own_cut   <= own_cut + 10'(fit_cut);
            end
        end

        assign pending[0] = own_roads;
        assign pending[1] = 16'(own_pass);
        assign pending[2] = 16'(own_cut);

        mmtp_monitor_slots #(.COUNT(3), .FIRST(7'(16 * q + K_QUARTER))) slots (
            .clk        (clk),
            .rst        (rst),
            .pending    (pending),
            .copy_early (copy_early),
            .tap_take   (tap_take),
            .tap_slot   (tap_slot),
            .part_now   (part_now[G_QUARTER + q]),
            .part_copy  (part_copy[G_QUARTER + q])
        );
    end

    // ------------------------------------------------------------------------
    // Candidates sent
    // ------------------------------------------------------------------------
    logic        word_stb   = '0;
    logic [1:0]  word_valid = '0;
    logic [9:0]  word_bin [2];
    logic [9:0]  own_words  = '0;
    logic [15:0] words_pending [1];

    initial
        for (int i = 0; i < 2; i++) word_bin[i] = '0;

    always_ff @(posedge clk) begin
        word_stb <= tap_word_stb && !rst;
        for (int c = 0; c < 2; c++) begin
            word_valid[c] <= tap_word_stb && tap_words[56 * c + 55];
            word_bin[c]   <= {2'b00, !tap_words[56 * c + 23], tap_words[56 * c + 16 +: 7]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            own_words <= '0;
        else
            own_words <= own_words + 10'(word_valid[0]) + 10'(word_valid[1]);
    end

    assign words_pending[0] = 16'(own_words);

    mmtp_monitor_slots #(.COUNT(1), .FIRST(7'(SLOT_CANDIDATES))) candidate_slots (
        .clk        (clk),
        .rst        (rst),
        .pending    (words_pending),
        .copy_early (copy_early),
        .tap_take   (tap_take),
        .tap_slot   (tap_slot),
        .part_now   (part_now[G_CANDIDATES]),
        .part_copy  (part_copy[G_CANDIDATES])
    );

    logic [17:0] dt_data;
    logic        dt_lost;

    mmtp_monitor_hist dt_hist (
        .clk           (clk),
        .rst           (rst),
        .start         (word_stb),
        .hit_valid     (word_valid),
        .hit_bin       (word_bin),
        .counting_next (counting_next),
        .clear_we      (clear_we),
        .clear_bin     (clear_bin),
        .read_bin      (read_bin),
        .read_en       (dt_read),
        .read_data     (dt_data),
        .lost          (dt_lost)
    );

    // ------------------------------------------------------------------------
    // Counter block
    // ------------------------------------------------------------------------
    logic        capture;
    logic        capture_clear;
    logic        shown_new;
    logic        snapshot_busy;
    logic        clear_busy;
    logic [7:0]  snapshots_done;
    logic [7:0]  clears_done;
    logic        count_req  = '0;
    logic [6:0]  count_slot = '0;
    logic        count_valid;
    logic [31:0] count_data;

    mmtp_monitor_count #(.GROUPS(GROUPS), .WIDE(WIDE), .SHORT(SHORT)) counters (
        .clk            (clk),
        .rst            (rst),
        .copy_early     (copy_early),
        .tap_take       (tap_take),
        .tap_slot       (tap_slot),
        .part_now       (part_now),
        .part_copy      (part_copy),
        .snapshot       (snapshot_cmd),
        .clear          (clear_cmd),
        .capture        (capture),
        .capture_clear  (capture_clear),
        .shown_new      (shown_new),
        .snapshot_busy  (snapshot_busy),
        .clear_busy     (clear_busy),
        .snapshots_done (snapshots_done),
        .clears_done    (clears_done),
        .read_req       (count_req),
        .read_slot      (count_slot),
        .read_valid     (count_valid),
        .read_data      (count_data)
    );

    // ------------------------------------------------------------------------
    // Clock losses
    // ------------------------------------------------------------------------
    // The clock monitor counts the losses on osc40_clk in Gray code. These
    // registers take no reset, so the count lives through the core reset
    // that follows every loss, and only a clear command empties it.
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) logic [3:0] loss_meta = '0;
    (* async_reg = "true" *) logic [3:0] loss_sync = '0;

    logic [3:0]  loss_total   = '0;
    logic [3:0]  loss_step    = '0;
    logic [31:0] losses       = '0;
    logic [31:0] losses_copy  = '0;
    logic [31:0] losses_shown = '0;
    /* verilator lint_on PROCASSINIT */

    logic [3:0] loss_binary;

    always_comb begin
        for (int i = 0; i < 4; i++)
            loss_binary[i] = ^(loss_sync >> i);
    end

    always_ff @(posedge clk) begin
        loss_meta  <= loss_gray;
        loss_sync  <= loss_meta;
        loss_total <= loss_binary;
        loss_step  <= loss_binary - loss_total;
    end

    always_ff @(posedge clk) begin
        if (capture_clear)
            losses <= 32'(loss_step);
        else
            losses <= losses + 32'(loss_step);
        if (capture)
            losses_copy <= losses;
        if (capture_clear)
            losses_shown <= '0;
        else if (shown_new)
            losses_shown <= losses_copy;
    end

    // ------------------------------------------------------------------------
    // Histogram control
    // ------------------------------------------------------------------------
    // A clear stops counting at once and starts writing zeros six cycles
    // later, when the last increments in flight have been written. One bin
    // is cleared every three cycles, in tick 1 of every block.
    logic       hist_enable    = '0;
    logic       hist_clear_req = '0;
    logic       hist_clearing  = '0;
    logic       counting;
    logic [2:0] clear_wait     = '0;
    logic [1:0] clear_step     = '0;
    logic       clear_done;

    assign clear_done = clear_we && clear_step == 2'd2 && clear_bin == '1;
    assign counting   = hist_enable && !hist_clearing;

    always_ff @(posedge clk) begin
        if (rst || hist_clear_req || capture_clear) begin
            clear_wait <= '0;
            clear_step <= '0;
            clear_bin  <= '0;
            clear_we   <= 1'b0;
        end else if (hist_clearing) begin
            if (!clear_we) begin
                clear_wait <= clear_wait + 3'd1;
                clear_we   <= clear_wait == 3'd5;
            end else begin
                clear_step <= clear_step == 2'd2 ? 2'd0 : clear_step + 2'd1;
                if (clear_step == 2'd2)
                    clear_bin <= clear_bin + 10'd1;
                if (clear_done)
                    clear_we <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Histogram overflow flags
    // ------------------------------------------------------------------------
    // Flags of increments still in flight when a clear starts are dropped
    logic [8:0] hist_over = '0;

    always_ff @(posedge clk) begin
        if (rst || hist_clear_req || capture_clear || (hist_clearing && !clear_we))
            hist_over <= '0;
        else
            hist_over <= hist_over | {dt_lost, lost_a | lost_b};
    end

    // ------------------------------------------------------------------------
    // Register target
    // ------------------------------------------------------------------------
    typedef enum logic [2:0] {
        B_IDLE,
        B_COUNT,
        B_HIST,
        B_SUM,
        B_DONE
    } bus_state_t;

    localparam logic [31:0] SATURATED = 32'h8000_0000;
    localparam int          HIST_WAIT = 8;

    bus_state_t  state      = B_IDLE;
    logic [12:0] addr       = '0;
    logic        write      = '0;
    logic [1:0]  wdata      = '0;
    logic [3:0]  wait_count = '0;

    // Address decode of the request
    typedef enum logic [3:0] {
        A_NONE,
        A_COUNT,
        A_STATUS,
        A_LOSSES,
        A_OVERFLOW,
        A_CONTROL,
        A_MON_STATUS,
        A_STRIP,
        A_DT
    } target_t;

    target_t     target      = A_NONE;
    target_t     target_next;
    logic [6:0]  target_slot = '0;
    logic [6:0]  slot_next;
    logic [23:0] req_addr;
    logic [17:0] bin_a       = '0;
    logic [17:0] bin_b       = '0;
    logic [17:0] bin_a_now;
    logic [17:0] bin_b_now;

    assign req_addr = bus_req.addr;

    // Every block but the one read holds zero
    always_comb begin
        bin_a_now = dt_data;
        bin_b_now = '0;
        for (int p = 0; p < NPLANE; p++) begin
            bin_a_now |= half_a[p];
            bin_b_now |= half_b[p];
        end
    end

    always_comb begin
        target_next = A_NONE;
        slot_next   = req_addr[6:0];
        if (req_addr[23:7] == 17'(24'h000100 >> 7)) begin
            if (req_addr[3:0] <= 4'(K_HITS))
                target_next = A_COUNT;
            else if (req_addr[3:0] == 4'(K_STATUS))
                target_next = A_STATUS;
        end else if (req_addr[23:6] == 18'(24'h000200 >> 6)) begin
            slot_next = {1'b0, req_addr[5:4], 4'(K_QUARTER) + req_addr[3:0]};
            if (req_addr[3:0] <= 4'd2)
                target_next = A_COUNT;
        end else if (req_addr[23:5] == 19'(24'h000240 >> 5)) begin
            slot_next = 7'(SLOT_CANDIDATES);
            case (req_addr[4:0])
                5'd0:    target_next = A_COUNT;
                5'd1:    target_next = A_LOSSES;
                5'd2:    target_next = A_OVERFLOW;
                5'd3:    target_next = A_CONTROL;
                5'd4:    target_next = A_MON_STATUS;
                default: target_next = A_NONE;
            endcase
        end else if (req_addr[23:13] == 11'(24'h030000 >> 13)) begin
            target_next = A_STRIP;
        end else if (req_addr[23:8] == 16'(24'h032000 >> 8)) begin
            target_next = A_DT;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state          <= B_IDLE;
            bus_rsp        <= '0;
            count_req      <= 1'b0;
            hist_clear_req <= 1'b0;
            read_bin       <= '0;
            read_plane     <= '0;
            dt_read        <= 1'b0;
        end else begin
            bus_rsp.done   <= 1'b0;
            count_req      <= 1'b0;
            hist_clear_req <= 1'b0;

            case (state)
                B_IDLE: begin
                    if (bus_req.req) begin
                        addr        <= bus_req.addr[12:0];
                        write       <= bus_req.write;
                        wdata       <= bus_req.wdata[1:0];
                        target      <= target_next;
                        target_slot <= slot_next;
                        state       <= B_DONE;
                    end
                end

                B_DONE: begin
                    state <= B_IDLE;
                    if (write) begin
                        if (target == A_CONTROL)
                            hist_clear_req <= wdata[1];
                        bus_rsp.done  <= 1'b1;
                        bus_rsp.err   <= target == A_NONE;
                        bus_rsp.rdata <= '0;
                    end else begin
                        case (target)
                            A_COUNT: begin
                                count_req  <= 1'b1;
                                count_slot <= target_slot;
                                state      <= B_COUNT;
                            end
                            A_STRIP, A_DT: begin
                                read_bin   <= target == A_DT ? {2'b00, addr[7:0]} : addr[9:0];
                                read_plane <= target == A_DT ? '0 : NPLANE'(1) << addr[12:10];
                                dt_read    <= target == A_DT;
                                wait_count <= '0;
                                state      <= B_HIST;
                            end
                            default: begin
                                bus_rsp.done  <= 1'b1;
                                bus_rsp.err   <= target == A_NONE;
                                bus_rsp.rdata <= register_word(target);
                            end
                        endcase
                    end
                end

                B_COUNT: begin
                    if (count_valid) begin
                        bus_rsp.done  <= 1'b1;
                        bus_rsp.err   <= 1'b0;
                        bus_rsp.rdata <= clear_busy ? '0 : count_data;
                        state         <= B_IDLE;
                    end
                end

                B_HIST: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == 4'(HIST_WAIT)) begin
                        bin_a <= bin_a_now;
                        bin_b <= bin_b_now;
                        state <= B_SUM;
                    end
                end

                B_SUM: begin
                    bus_rsp.done  <= 1'b1;
                    bus_rsp.err   <= 1'b0;
                    bus_rsp.rdata <= hist_clearing ? '0
                                   : (bin_a == '1 || bin_b == '1 ? SATURATED : '0) | 32'(19'(bin_a) + 19'(bin_b));
                    state         <= B_IDLE;
                end

                default: state <= B_IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Histogram state
    // ------------------------------------------------------------------------
    // The state is given as its next value, which every block registers as
    // its copy of the count enable
    logic enable_next;
    logic clearing_next;
    logic control_write;

    assign control_write = state == B_DONE && write && target == A_CONTROL;
    assign enable_next   = rst || (control_write ? wdata[0] : hist_enable);
    assign clearing_next = rst || hist_clear_req || capture_clear || (hist_clearing && !clear_done);
    assign counting_next = enable_next && !clearing_next;

    always_ff @(posedge clk) begin
        hist_enable   <= enable_next;
        hist_clearing <= clearing_next;
    end

`ifndef SYNTHESIS
    for (genvar p = 0; p < NPLANE; p++) begin : g_enable_check
        always @(posedge clk) begin
            if (g_plane[p].plane.slots_01.counting != counting || g_plane[p].plane.slots_23.counting != counting
                    || dt_hist.counting != counting)
                $error("mmtp_monitor: count enable copy of plane %0d apart from the enable", p + 1);
        end
    end
`endif

    function automatic logic [31:0] register_word(input target_t which);
        case (which)
            A_STATUS:     return {30'd0, mon_aligned[addr[6:4]], mon_masked[addr[6:4]]};
            A_LOSSES:     return losses_shown;
            A_OVERFLOW:   return {23'd0, hist_over};
            A_CONTROL:    return {29'd0, hist_clearing, 1'b0, hist_enable};
            A_MON_STATUS: return {8'd0, clears_done, snapshots_done, 6'd0, clear_busy, snapshot_busy};
            default:      return '0;
        endcase
    endfunction

endmodule

`default_nettype wire
