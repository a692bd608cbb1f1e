// ----------------------------------------------------------------------------
// mmtp_readout.sv  Latency buffer, level-1 accepts and derandomizer
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_readout
    import mmtp_pkg::*;
(
    // Core domain
    input  wire                        core_clk,
    input  wire                        core_rst,
    input  wire                        core_live,

    input  wire                        tap_cross_stb,
    input  wire                        tap_ttc_stb,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                        tap_bcr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                        tap_ecr,
    input  wire                        tap_l1a,
    input  wire  [11:0]                tap_bc,
    input  wire                        tap_running,

    input  wire                        tap_frame_stb,
    input  wire  [11:0]                tap_frame_bc,
    input  wire  [NPLANE-1:0]          tap_frame_ok,
    input  wire  [NPLANE*FRAME_W-1:0]  tap_frames,

    input  wire                        tap_word_stb,
    input  wire  [11:0]                tap_word_bc,
    input  wire  [111:0]               tap_words,

    input  wire                        mon_lost,
    output logic                       busy,

    // Ethernet domain
    input  wire                        eth_clk,
    input  wire                        eth_rst,

    input  wire  [8:0]                 l1a_latency,
    input  wire  [5:0]                 busy_high,
    input  wire  [5:0]                 busy_low,
    input  wire  [47:0]                readout_mac,
    input  wire  [31:0]                readout_ip,
    input  wire  [15:0]                readout_dst_port,
    input  wire  [15:0]                readout_src_port,
    input  wire                        readout_reset_toggle,
    input  wire                        snapshot_toggle,
    input  wire                        clear_toggle,

    input  wire                        link_up,
    output logic                       utx_valid,
    output logic [7:0]                 utx_data,
    output logic                       utx_last,
    output udp_meta_t                  utx_meta,
    input  wire                        utx_ready,
    input  wire                        utx_sent,
    input  wire                        utx_discarded,

    input  bus_req_t                   bus_req,
    output bus_rsp_t                   bus_rsp
);

    // Registers start from their configuration values where no reset may
    // touch them
    /* verilator lint_off PROCASSINIT */

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    // Frames of crossing N reach the taps with the TTC tap of crossing N + 4,
    // and the words of crossing N just after that of crossing N + 16.
    localparam int FRAME_LAG     = 4;
    localparam int WORD_LAG      = 16;
    localparam int LATENCY_MIN   = WORD_LAG + 1;

    localparam int ROW_W         = 9;
    localparam int SLOT_W        = 7;
    localparam int SLOTS         = 1 << SLOT_W;
    localparam int FRAME_ROW_W   = 12 + NPLANE + NPLANE * FRAME_W;
    localparam int WORD_ROW_W    = 1 + 112;
    localparam int RECORD_W      = 74 * 8;
    localparam int SPARE_W       = 20;
    localparam int QUEUE_W       = RECORD_W + SPARE_W;

    // ------------------------------------------------------------------------
    // Tap registers
    // ------------------------------------------------------------------------
    // The core holds its taps while its datapath is in reset, but its
    // crossing strobe runs on, so the rows stay in step with the crossings.
    logic                       cross_stb_q = 1'b0;
    logic                       ttc_stb_q   = 1'b0;
    logic                       ecr_q       = '0;
    logic                       l1a_q       = '0;
    logic [11:0]                bc_q        = '0;
    logic                       running_q   = '0;
    logic                       frame_stb_q = 1'b0;
    logic [11:0]                frame_bc_q  = '0;
    logic [NPLANE-1:0]          frame_ok_q  = '0;
    logic [NPLANE*FRAME_W-1:0]  frames_q    = '0;
    logic                       word_stb_q  = 1'b0;
    logic [11:0]                word_bc_q   = '0;
    logic [111:0]               words_q     = '0;

    always_ff @(posedge core_clk) begin
        cross_stb_q <= tap_cross_stb;
        ttc_stb_q   <= tap_ttc_stb;
        frame_stb_q <= tap_frame_stb;
        word_stb_q  <= tap_word_stb;
        ecr_q       <= tap_ecr;
        l1a_q       <= tap_l1a;
        bc_q        <= tap_bc;
        running_q   <= tap_running;
        frame_bc_q  <= tap_frame_bc;
        frame_ok_q  <= tap_frame_ok;
        frames_q    <= tap_frames;
        word_bc_q   <= tap_word_bc;
        words_q     <= tap_words;
    end

    // ------------------------------------------------------------------------
    // Settings from the Ethernet domain
    // ------------------------------------------------------------------------
    // The values are quasi-static. A set is taken only when two samples in a
    // row agree, so a write seen half old and half new is never used.
    (* async_reg = "true" *) logic [20:0] settings_meta = {9'd400, 6'd24, 6'd16};
    (* async_reg = "true" *) logic [20:0] settings_sync = {9'd400, 6'd24, 6'd16};
    logic [20:0] settings_last = {9'd400, 6'd24, 6'd16};
    logic [8:0]  latency       = 9'd400;
    logic [5:0]  mark_high     = 6'd24;
    logic [5:0]  mark_low      = 6'd16;

    always_ff @(posedge core_clk) begin
        settings_meta <= {l1a_latency, busy_high, busy_low};
        settings_sync <= settings_meta;
        settings_last <= settings_sync;
        if (settings_sync == settings_last) begin
            latency   <= settings_sync[20:12] < 9'(LATENCY_MIN) ? 9'(LATENCY_MIN)
                                                                : settings_sync[20:12];
            mark_high <= settings_sync[11:6];
            mark_low  <= settings_sync[5:0];
        end
    end

    // Commands, taken by level so that a change made while the core is held
    // is acted on once it runs
    (* async_reg = "true" *) logic [2:0] command_meta = '0;
    (* async_reg = "true" *) logic [2:0] command_sync = '0;
    logic flush_done    = 1'b0;
    logic snapshot_done = 1'b0;
    logic clear_done    = 1'b0;
    logic flush_request;
    logic snapshot_request;
    logic clear_request;

    always_ff @(posedge core_clk) begin
        command_meta <= {readout_reset_toggle, snapshot_toggle, clear_toggle};
        command_sync <= command_meta;
    end

    assign flush_request    = command_sync[2] != flush_done;
    assign snapshot_request = command_sync[1] != snapshot_done;
    assign clear_request    = command_sync[0] != clear_done;

    // ------------------------------------------------------------------------
    // Latency buffer
    // ------------------------------------------------------------------------
    // Rows follow the crossing strobe on a free-running pointer, and row_top
    // is the row of the newest crossing, this cycle's included. The frame
    // tap comes with the crossing strobe and the word tap a cycle after it.
    // A crossing whose tap is held fills the row that tap would have written,
    // with a clear accept mask or with the words on the tap and the trigger
    // not running, so no row older than a core reset is read as a new one.
    logic [ROW_W-1:0]       row_now     = '0;
    logic [ROW_W-1:0]       row_top;
    logic [WORD_LAG:0]      run_history = '0;
    logic                   cross_late  = 1'b0;
    logic [ROW_W-1:0]       read_row    = '0;
    logic [FRAME_ROW_W-1:0] frame_row;
    logic [WORD_ROW_W-1:0]  word_row;

    assign row_top = row_now + ROW_W'(cross_stb_q);

    always_ff @(posedge core_clk) begin
        cross_late <= cross_stb_q;
        if (cross_stb_q) begin
            row_now     <= row_top;
            run_history <= {run_history[WORD_LAG-1:0], ttc_stb_q && running_q};
        end
    end

    mmtp_readout_ram #(
        .WIDTH (FRAME_ROW_W),
        .DEPTH (1 << ROW_W)
    ) frame_buffer (
        .write_clk    (core_clk),
        .write_enable (frame_stb_q || cross_stb_q),
        .write_addr   (row_top - ROW_W'(FRAME_LAG)),
        .write_data   ({frame_bc_q, frame_stb_q ? frame_ok_q : '0, frames_q}),
        .read_clk     (core_clk),
        .read_addr    (read_row),
        .read_data    (frame_row)
    );

    mmtp_readout_ram #(
        .WIDTH (WORD_ROW_W),
        .DEPTH (1 << ROW_W)
    ) word_buffer (
        .write_clk    (core_clk),
        .write_enable (word_stb_q || cross_late),
        .write_addr   (row_top - ROW_W'(WORD_LAG)),
        .write_data   ({word_stb_q && run_history[WORD_LAG], words_q}),
        .read_clk     (core_clk),
        .read_addr    (read_row),
        .read_data    (word_row)
    );

    // ------------------------------------------------------------------------
    // Derandomizer pointers
    // ------------------------------------------------------------------------
    // Slots are allocated at the accept and committed after their third row
    // is written. No reset touches the pointers, because the other side of
    // the derandomizer keeps running through a reset of this one.
    logic [SLOT_W:0]  alloc       = '0;
    logic [SLOT_W:0]  commit      = '0;
    logic [SLOT_W:0]  commit_gray = '0;
    logic [SLOT_W:0]  flush_mark  = '0;
    logic [SLOT_W:0]  read_gray;
    logic [SLOT_W:0]  free_gray;
    logic [SLOT_W:0]  free_code;
    logic [SLOT_W:0]  free_bin    = '0;
    logic [SLOT_W:0]  queued      = '0;
    logic             room;
    logic             busy_q      = 1'b0;

    mmtp_sync_bit #(.WIDTH(SLOT_W + 1), .STAGES(2)) free_sync (
        .clk (core_clk),
        .rst (1'b0),
        .d   (read_gray),
        .q   (free_gray)
    );

    always_comb begin
        free_code[SLOT_W] = free_gray[SLOT_W];
        for (int i = SLOT_W - 1; i >= 0; i--)
            free_code[i] = free_code[i + 1] ^ free_gray[i];
    end

    // The level is registered and lags the allocation by a cycle, which the
    // three cycles between accepts cover
    always_ff @(posedge core_clk) begin
        free_bin <= free_code;
        queued   <= alloc - free_bin;
    end

    assign room = queued != (SLOT_W + 1)'(SLOTS);

    // ------------------------------------------------------------------------
    // Accepts, event numbers and flags
    // ------------------------------------------------------------------------
    // A readout reset or an ECR in the crossing of an accept acts first, so
    // that accept is event 0.
    logic        accept;
    logic        ecr;
    logic        keep;
    logic        drop;
    logic [23:0] event_number = '0;
    logic [7:0]  ecr_count    = '0;
    logic        lost_held    = 1'b0;
    logic [23:0] number_now;
    logic [7:0]  ecr_now;
    logic        lost_now;

    assign accept     = ttc_stb_q && l1a_q;
    assign ecr        = ttc_stb_q && ecr_q;
    assign keep       = accept && room;
    assign drop       = accept && !room;
    assign number_now = flush_request || ecr ? '0 : event_number;
    assign ecr_now    = (flush_request ? 8'd0 : ecr_count) + 8'(ecr);
    assign lost_now   = (lost_held && !flush_request) || (mon_lost && core_live);

    // BUSY at the pin over the last four cycles. The edge that samples
    // ttc_l1a lies four cycles before the accept reaches this point, so
    // flag bit 3 takes the oldest entry, the level that edge saw.
    logic [3:0] busy_history = '0;

    // Header fields of the event being copied
    logic [23:0] head_number = '0;
    logic [7:0]  head_ecr    = '0;
    logic        head_lost   = 1'b0;
    logic        head_busy   = 1'b0;

    always_ff @(posedge core_clk) begin
        if (flush_request || ecr)
            event_number <= 24'(accept);
        else if (accept)
            event_number <= event_number + 24'd1;
        ecr_count    <= ecr_now;
        busy_history <= {busy_history[2:0], busy_q};

        if (keep) begin
            lost_held   <= 1'b0;
            head_number <= number_now;
            head_ecr    <= ecr_now;
            head_lost   <= lost_now;
            head_busy   <= busy_history[3];
        end else begin
            lost_held   <= lost_now;
        end

        if (flush_request) begin
            flush_done <= command_sync[2];
            flush_mark <= alloc;
        end
    end

    // ------------------------------------------------------------------------
    // Dropped events
    // ------------------------------------------------------------------------
    // The count goes with the next event sent, which is already queued when
    // an accept is dropped, so the running total crosses to the sender in
    // Gray code. It steps a cycle after the drop, which keeps the slot
    // comparison off its carry chain.
    logic        dropped     = 1'b0;
    logic [23:0] drop_total  = '0;
    logic [23:0] drop_gray   = '0;
    logic [23:0] flush_drops = '0;

    always_ff @(posedge core_clk) begin
        dropped <= drop;
        if (dropped) begin
            drop_total <= drop_total + 24'd1;
            drop_gray  <= (drop_total + 24'd1) ^ ((drop_total + 24'd1) >> 1);
        end

        // Total of the old numbering, the drop still on its way included,
        // held for the sender with the readout reset answer
        if (flush_request)
            flush_drops <= drop_total + 24'(dropped);
    end

    // Record of one crossing in the order of the packet, first byte on top
    function automatic logic [RECORD_W-1:0] record(input logic [FRAME_ROW_W-1:0] frame_data,
                                                   input logic [WORD_ROW_W-1:0] word_data);
        logic [11:0]                bc;
        logic [NPLANE-1:0]          ok;
        logic [NPLANE*FRAME_W-1:0]  frames;
        logic [NPLANE*FRAME_W-1:0]  ordered;
        logic                       running;
        logic [111:0]               words;

        {bc, ok, frames} = frame_data;
        {running, words} = word_data;
        for (int p = 0; p < NPLANE; p++)
            ordered[FRAME_W * (NPLANE - 1 - p) +: FRAME_W] = frames[FRAME_W * p +: FRAME_W];
        return {4'd0, bc, 7'd0, running, ok, ordered, words[55:0], words[111:56]};
    endfunction

    // ------------------------------------------------------------------------
    // Copy of three rows into the derandomizer
    // ------------------------------------------------------------------------
    // The rows are read in the three ticks after the accept, so accepts in
    // consecutive crossings never wait. The pipeline has no reset, so a copy
    // under way when the core is held still completes.
    logic               read_active = 1'b0;
    logic [1:0]         read_index  = '0;
    logic [SLOT_W-1:0]  read_slot   = '0;
    logic               data_valid  = 1'b0;
    logic [1:0]         data_index  = '0;
    logic [SLOT_W-1:0]  data_slot   = '0;
    logic [SPARE_W-1:0] data_spare  = '0;
    logic               queue_we    = 1'b0;
    logic [1:0]         queue_index = '0;
    logic [SLOT_W-1:0]  queue_slot  = '0;
    logic [QUEUE_W-1:0] queue_row   = '0;
    logic [SPARE_W-1:0] spare;

    always_comb
        case (read_index)
            2'd0:    spare = head_number[23:4];
            2'd1:    spare = {head_number[3:0], head_ecr, 8'd0};
            default: spare = {1'b0, head_lost, head_busy, 17'd0};
        endcase

    always_ff @(posedge core_clk) begin
        if (keep) begin
            read_active <= 1'b1;
            read_index  <= 2'd0;
            read_slot   <= alloc[SLOT_W-1:0];
            read_row    <= row_top - latency - 1'd1;
            alloc       <= alloc + 1'd1;
        end else if (read_active) begin
            read_row    <= read_row + 1'd1;
            read_index  <= read_index + 2'd1;
            read_active <= read_index != 2'd2;
        end

        data_valid <= read_active;
        data_index <= read_index;
        data_slot  <= read_slot;
        data_spare <= spare;

        queue_we    <= data_valid;
        queue_index <= data_index;
        queue_slot  <= data_slot;
        queue_row   <= {record(frame_row, word_row), data_spare};

        if (queue_we && queue_index == 2'd2) begin
            commit      <= commit + 1'd1;
            commit_gray <= (commit + 1'd1) ^ ((commit + 1'd1) >> 1);
        end
    end


    // ------------------------------------------------------------------------
    // Derandomizer
    // ------------------------------------------------------------------------
    logic [SLOT_W+1:0]  queue_read_addr;
    logic [QUEUE_W-1:0] queue_read_data;

    mmtp_readout_ram #(
        .WIDTH (QUEUE_W),
        .DEPTH (4 * SLOTS)
    ) queue (
        .write_clk    (core_clk),
        .write_enable (queue_we),
        .write_addr   ({queue_slot, queue_index}),
        .write_data   (queue_row),
        .read_clk     (eth_clk),
        .read_addr    (queue_read_addr),
        .read_data    (queue_read_data)
    );

    // ------------------------------------------------------------------------
    // BUSY
    // ------------------------------------------------------------------------
    // Set above BUSY_HIGH and cleared at BUSY_LOW or fewer; setting wins when
    // BUSY_LOW is not below BUSY_HIGH.
    logic busy_next;

    always_comb begin
        busy_next = busy_q;
        if (queued > (SLOT_W + 1)'(mark_high))
            busy_next = 1'b1;
        else if (queued <= (SLOT_W + 1)'(mark_low))
            busy_next = 1'b0;
    end

    logic busy_last = 1'b0;

    always_ff @(posedge core_clk) begin
        busy_q    <= busy_next;
        busy_last <= busy_q;
    end

    assign busy = busy_q;

    // ------------------------------------------------------------------------
    // Counters and their snapshot
    // ------------------------------------------------------------------------
    logic [31:0]     count_accepts  = '0;
    logic [31:0]     count_dropped  = '0;
    logic [31:0]     count_ecr      = '0;
    logic [31:0]     count_busy     = '0;
    logic [31:0]     count_rises    = '0;
    logic [SLOT_W:0] high_water     = '0;
    logic [31:0]     snap_accepts   = '0;
    logic [31:0]     snap_dropped   = '0;
    logic [31:0]     snap_ecr       = '0;
    logic [31:0]     snap_busy      = '0;
    logic [31:0]     snap_rises     = '0;
    logic [31:0]     snap_level     = '0;
    logic [31:0]     snap_event     = '0;

    always_ff @(posedge core_clk) begin
        if (snapshot_request) begin
            snapshot_done <= command_sync[1];
            snap_accepts  <= count_accepts;
            snap_dropped  <= count_dropped;
            snap_ecr      <= count_ecr;
            snap_busy     <= count_busy;
            snap_rises    <= count_rises;
            snap_level    <= {8'd0, 8'(high_water), 8'd0, 8'(queued)};
            snap_event    <= {ecr_count, event_number};
        end

        if (clear_request) begin
            clear_done    <= command_sync[0];
            count_accepts <= '0;
            count_dropped <= '0;
            count_ecr     <= '0;
            count_busy    <= '0;
            count_rises   <= '0;
            high_water    <= queued;
        end else begin
            count_accepts <= count_accepts + 32'(accept);
            count_dropped <= count_dropped + 32'(drop);
            count_ecr     <= count_ecr + 32'(ecr);
            count_busy    <= count_busy + 32'(ttc_stb_q && busy_q);
            count_rises   <= count_rises + 32'(busy_q && !busy_last);
            if (queued > high_water)
                high_water <= queued;
        end
    end

    // ------------------------------------------------------------------------
    // Ethernet side
    // ------------------------------------------------------------------------
    mmtp_readout_send #(
        .SLOT_W   (SLOT_W),
        .RECORD_W (RECORD_W),
        .SPARE_W  (SPARE_W)
    ) send (
        .clk              (eth_clk),
        .rst              (eth_rst),
        .commit_gray      (commit_gray),
        .read_gray        (read_gray),
        .queue_read_addr  (queue_read_addr),
        .queue_read_data  (queue_read_data),
        .flush_toggle     (readout_reset_toggle),
        .flush_done       (flush_done),
        .flush_mark       (flush_mark),
        .flush_drops      (flush_drops),
        .drop_gray        (drop_gray),
        .snapshot_toggle  (snapshot_toggle),
        .snapshot_done    (snapshot_done),
        .clear_toggle     (clear_toggle),
        .busy             (busy_q),
        .snap_core        ({snap_event, snap_level, snap_rises, snap_busy, snap_ecr,
                            snap_dropped, snap_accepts}),
        .readout_mac      (readout_mac),
        .readout_ip       (readout_ip),
        .readout_dst_port (readout_dst_port),
        .readout_src_port (readout_src_port),
        .link_up          (link_up),
        .utx_valid        (utx_valid),
        .utx_data         (utx_data),
        .utx_last         (utx_last),
        .utx_meta         (utx_meta),
        .utx_ready        (utx_ready),
        .utx_sent         (utx_sent),
        .utx_discarded    (utx_discarded),
        .bus_req          (bus_req),
        .bus_rsp          (bus_rsp)
    );

    // ------------------------------------------------------------------------
    // Tap schedule check
    // ------------------------------------------------------------------------
    // Every row written must belong to the crossing its pointer says. The
    // check waits 32 crossings after a core reset, whose first crossings
    // carry numbers from an empty delay line.
`ifndef SYNTHESIS
    logic [11:0] row_bc [1 << ROW_W];

    initial
        for (int i = 0; i < 1 << ROW_W; i++) row_bc[i] = '0;

    int          settled;
    int          rows_checked = 0;

    always_ff @(posedge core_clk) begin
        if (core_rst || !core_live)
            settled <= 0;
        else if (ttc_stb_q && settled < 32)
            settled <= settled + 1;

        if (cross_stb_q)
            row_bc[row_top] <= bc_q;

        if (settled == 32 && frame_stb_q && row_bc[row_top - ROW_W'(FRAME_LAG)] != frame_bc_q)
            $error("mmtp_readout: frames of crossing %0d written to the row of crossing %0d",
                   frame_bc_q, row_bc[row_top - ROW_W'(FRAME_LAG)]);
        if (settled == 32 && word_stb_q && row_bc[row_top - ROW_W'(WORD_LAG)] != word_bc_q)
            $error("mmtp_readout: words of crossing %0d written to the row of crossing %0d",
                   word_bc_q, row_bc[row_top - ROW_W'(WORD_LAG)]);
        if (settled == 32 && word_stb_q)
            rows_checked <= rows_checked + 1;

        if (settled == 32 && frame_stb_q && !cross_stb_q)
            $error("mmtp_readout: frame tap outside the tick of the crossing strobe");
        if (settled == 32 && word_stb_q && !cross_late)
            $error("mmtp_readout: word tap outside the tick after the crossing strobe");
    end

    final
        $display("mmtp_readout: %0d rows checked against the tap schedule", rows_checked);
`else
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_bc;
    assign unused_bc = ^{bc_q, word_bc_q};
    /* verilator lint_on UNUSEDSIGNAL */
`endif

    /* verilator lint_on PROCASSINIT */

endmodule

`default_nettype wire
