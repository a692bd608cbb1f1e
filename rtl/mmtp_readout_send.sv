// ----------------------------------------------------------------------------
// mmtp_readout_send.sv  Event packets, readout reset and readout registers
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_readout_send
    import mmtp_pkg::*;
#(
    parameter int SLOT_W   = 7,
    parameter int RECORD_W = 592,
    parameter int SPARE_W  = 20
) (
    input  wire                          clk,
    input  wire                          rst,

    // Derandomizer, pointers from the core domain in Gray code
    input  wire  [SLOT_W:0]              commit_gray,
    output logic [SLOT_W:0]              read_gray,
    output logic [SLOT_W+1:0]            queue_read_addr = '0,
    input  wire  [RECORD_W+SPARE_W-1:0]  queue_read_data,

    // Commands and their answers from the core domain
    input  wire                          flush_toggle,
    input  wire                          flush_done,
    input  wire  [SLOT_W:0]              flush_mark,
    input  wire  [23:0]                  flush_drops,
    input  wire  [23:0]                  drop_gray,
    input  wire                          snapshot_toggle,
    input  wire                          snapshot_done,
    input  wire                          clear_toggle,
    input  wire                          busy,
    input  wire  [7*32-1:0]              snap_core,

    // Destination
    input  wire  [47:0]                  readout_mac,
    input  wire  [31:0]                  readout_ip,
    input  wire  [15:0]                  readout_dst_port,
    input  wire  [15:0]                  readout_src_port,

    // UDP transmit port
    input  wire                          link_up,
    output logic                         utx_valid = '0,
    output logic [7:0]                   utx_data  = '0,
    output logic                         utx_last  = '0,
    output udp_meta_t                    utx_meta  = '0,
    input  wire                          utx_ready,
    input  wire                          utx_sent,
    input  wire                          utx_discarded,

    // Register target
    input  bus_req_t                     bus_req,
    output bus_rsp_t                     bus_rsp = '0
);

    /* verilator lint_off PROCASSINIT */

    localparam int          RECORD_BYTES = RECORD_W / 8;
    localparam logic [15:0] EVENT_BYTES  = 16'(8 + 3 * RECORD_BYTES);

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    logic [SLOT_W:0] commit_seen;
    logic            flush_seen;
    logic            snapshot_seen;
    logic            busy_seen;

    mmtp_sync_bit #(.WIDTH(SLOT_W + 4), .STAGES(2)) core_sync (
        .clk (clk),
        .rst (1'b0),
        .d   ({commit_gray, flush_done, snapshot_done, busy}),
        .q   ({commit_seen, flush_seen, snapshot_seen, busy_seen})
    );

    logic [SLOT_W:0] commit_code;
    logic [SLOT_W:0] commit_bin = '0;

    always_comb begin
        commit_code[SLOT_W] = commit_seen[SLOT_W];
        for (int i = SLOT_W - 1; i >= 0; i--)
            commit_code[i] = commit_code[i + 1] ^ commit_seen[i];
    end

    always_ff @(posedge clk)
        commit_bin <= commit_code;

    // ------------------------------------------------------------------------
    // Readout reset
    // ------------------------------------------------------------------------
    // A request stops new packets until the core has answered with the slot
    // where the new numbering starts. Older slots are then skipped. The state
    // has no reset, so an Ethernet reset never loses a request.
    logic [SLOT_W:0] read_ptr     = '0;
    logic [SLOT_W:0] read_code    = '0;
    logic [SLOT_W:0] read_plus;
    logic            flush_last   = 1'b0;
    logic            flush_active = 1'b0;
    logic [SLOT_W:0] flush_target = '0;
    logic            flush_wait;
    logic            flush_step;
    logic            flush_reached  = 1'b1;
    logic            waiting_events = 1'b0;
    logic            waiting_more   = 1'b0;

    logic            flush_new;

    assign flush_new  = flush_toggle != flush_seen;
    assign flush_wait = flush_new || flush_seen != flush_last || flush_active;

    // ------------------------------------------------------------------------
    // Packet sender
    // ------------------------------------------------------------------------
    // A packet starts only while the link is up, and its slot is freed only
    // once the Ethernet unit has sent its frame. A datagram that the unit
    // discards, or a frame cut by an Ethernet reset, is sent again from the
    // same slot, because the unit takes and discards datagrams while the
    // link is down.
    //
    // The next event is fetched and presented while the frame before is
    // pending, so the unit can take it in the cycle after its sent pulse.
    // The unit takes no byte before that pulse, so a discard withdraws the
    // next event and sends the pending one again. A unit that saw the
    // withdrawn byte is already filling for this port and is owed a
    // datagram, which then starts at once. The withdrawn event, when it was
    // presented or already kept, and the one sent again are kept through a
    // readout reset. An Ethernet reset keeps the pending event and the one
    // under way in the same way, so a readout reset during or after it
    // cannot skip them.
    //
    // The discard pulse is registered before use, because it comes from
    // the far side of the die. The unit passes this port over in the pulse
    // cycle, so the withdrawn byte is still never taken.
    typedef enum logic [1:0] {IDLE, FETCH, SEND, FINISH} state_t;

    state_t                state         = IDLE;
    logic [2:0]            fetch_step    = '0;
    logic [1:0]            part          = '0;
    logic [6:0]            index         = '0;
    logic                  byte_last     = '0;
    logic [SLOT_W-1:0]     slot          = '0;
    logic [RECORD_W-1:0]   record        = '0;
    logic [SPARE_W-1:0]    spare [3];
    logic [2:0]            running       = '0;
    logic [11:0]           center_bc     = '0;
    logic                  start;
    logic [63:0]           head_group;
    logic [63:0]           head          = '0;
    logic [31:0]           count_sent    = '0;
    logic [31:0]           count_flushed = '0;
    logic                  pending       = '0;
    logic                  discard_seen  = '0;
    logic                  withdraw;
    logic                  owed          = '0;
    logic [1:0]            kept          = '0;
    logic                  kept_taken    = '0;
    logic                  keeping       = '0;
    logic                  presented;
    logic                  abandon;

    logic link_seen = 1'b0;

    always_ff @(posedge clk)
        link_seen <= link_up;

    initial
        for (int i = 0; i < 3; i++) spare[i] = '0;

    // Packets presented before a readout reset request are completed
    assign start      = state == IDLE && (pending ? waiting_more : waiting_events)
                        && (owed || (link_seen && (kept != '0 || !flush_wait)));
    assign flush_step = state == IDLE && flush_active && !flush_reached && waiting_events
                        && !pending && kept == '0;
    assign withdraw   = pending && discard_seen;
    assign presented  = state != IDLE && (utx_valid || keeping);
    assign abandon    = flush_new && !keeping;

    always_ff @(posedge clk)
        discard_seen <= utx_discarded;

    // Header fields from the spare bits of the three rows
    logic [23:0] head_number;
    logic [7:0]  head_ecr;
    logic [7:0]  head_flags;
    logic [7:0]  drop_byte;

    assign head_number = {spare[0], spare[1][19:16]};
    assign head_ecr    = spare[1][15:8];
    assign head_flags  = {4'd0, spare[2][17], !(&running), spare[2][18], 1'b0};

    assign head_group = {head_ecr, head_number, 4'd0, center_bc, head_flags, 8'd0};

    // A queue row holds its record on top of its spare bits. The RAM output
    // passes one register before any logic, because its clock-to-output
    // time leaves too little of the cycle for a multiplexer.
    logic [RECORD_W-1:0] row_record = '0;
    logic [SPARE_W-1:0]  row_spare  = '0;

    always_ff @(posedge clk)
        {row_record, row_spare} <= queue_read_data;

    // Bytes pass an output register with a skid register behind it, so the
    // serializer steps on a registered condition and utx_ready reaches only
    // the two registers
    logic       push;
    logic [7:0] push_data;
    logic       push_last;
    logic       skid_valid = '0;
    logic [7:0] skid_data  = '0;
    logic       skid_last  = '0;

    always_comb begin
        push      = 1'b0;
        push_data = part == 2'd0 ? head[63:56] | drop_byte : record[RECORD_W-1 -: 8];
        push_last = part == 2'd3 && byte_last;
        if (state == FETCH && fetch_step == 3'd5 && !abandon) begin
            push      = 1'b1;
            push_data = head_group[63:56];
            push_last = 1'b0;
        end else if (state == SEND) begin
            push = !skid_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            utx_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (withdraw) begin
            utx_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (!utx_valid || utx_ready) begin
            utx_valid  <= skid_valid || push;
            utx_data   <= skid_valid ? skid_data : push_data;
            utx_last   <= skid_valid ? skid_last : push_last;
            skid_valid <= 1'b0;
        end else if (push) begin
            skid_valid <= 1'b1;
            skid_data  <= push_data;
            skid_last  <= push_last;
        end
    end

    // A kept event that starts is taken off the count a cycle later, which
    // keeps the start decision off the count's update. Nothing reads the
    // count in that cycle, because a start leaves the idle state.
    always_ff @(posedge clk) begin
        kept_taken <= !rst && !withdraw && state == IDLE && start && kept != '0;

        if (rst || withdraw)
            kept <= kept + 2'(pending) + 2'(presented) - 2'(kept_taken);
        else if (kept_taken)
            kept <= kept - 2'd1;

        if (rst) begin
            state      <= IDLE;
            fetch_step <= '0;
            pending    <= 1'b0;
            owed       <= 1'b0;
        end else if (withdraw) begin
            state   <= IDLE;
            pending <= 1'b0;
            owed    <= utx_valid;
        end else begin
            if (utx_sent)
                pending <= 1'b0;

            case (state)
                IDLE: begin
                    fetch_step      <= '0;
                    slot            <= pending ? read_plus[SLOT_W-1:0] : read_ptr[SLOT_W-1:0];
                    queue_read_addr <= {pending ? read_plus[SLOT_W-1:0] : read_ptr[SLOT_W-1:0], 2'd0};
                    if (start) begin
                        state    <= FETCH;
                        owed     <= 1'b0;
                        keeping  <= kept != '0;
                        utx_meta <= {readout_mac, readout_ip, readout_dst_port,
                                     readout_src_port, EVENT_BYTES};
                    end
                end

                // Rows 0, 1 and 2 for their spare bits, then row 0 again to
                // send and row 1 behind it. A readout reset stops the fetch,
                // so only a packet whose first byte is out is completed.
                FETCH: begin
                    fetch_step <= fetch_step + 3'd1;
                    if (abandon)
                        state <= IDLE;
                    case (fetch_step)
                        3'd0: queue_read_addr <= {slot, 2'd1};
                        3'd1: queue_read_addr <= {slot, 2'd2};
                        3'd2: begin
                            queue_read_addr <= {slot, 2'd0};
                            spare[0]        <= row_spare;
                            running[0]      <= row_record[RECORD_W - 24];
                        end
                        3'd3: begin
                            spare[1]        <= row_spare;
                            running[1]      <= row_record[RECORD_W - 24];
                            center_bc       <= row_record[RECORD_W - 5 -: 12];
                        end
                        3'd4: begin
                            spare[2]        <= row_spare;
                            running[2]      <= row_record[RECORD_W - 24];
                        end
                        default: begin
                            queue_read_addr <= {slot, 2'd1};
                            head            <= {head_group[55:0], 8'd0};
                            part            <= 2'd0;
                            index           <= 7'd1;
                            byte_last       <= 1'b0;
                            if (!abandon)
                                state <= SEND;
                        end
                    endcase
                end

                // Header and record shift out a byte at a time from their
                // top, which keeps a wide multiplexer out of the byte path
                SEND: begin
                    if (push) begin
                        if (byte_last) begin
                            part      <= part + 2'd1;
                            index     <= '0;
                            byte_last <= 1'b0;
                            if (part != 2'd0)
                                queue_read_addr <= {slot, 2'd2};
                            if (part == 2'd3)
                                state <= FINISH;
                        end else begin
                            index     <= index + 7'd1;
                            byte_last <= index + 7'd1 == (part == 2'd0 ? 7'd7
                                                                       : 7'(RECORD_BYTES - 1));
                            if (part == 2'd0)
                                head <= head << 8;
                        end
                    end
                end

                default: begin
                    if (utx_valid && utx_ready && utx_last) begin
                        state   <= IDLE;
                        pending <= 1'b1;
                    end
                end
            endcase
        end
    end

    // The record takes row 0 in the last fetch step and each next row after
    // the last byte of a record. Its 592 enables and load selects are
    // decoded from registers in at most two levels, without the reset or the
    // readout reset request. The fetch load may fall in the idle state after
    // a request, which is harmless because every packet starts with a fetch.
    logic fetch_load = 1'b0;
    logic record_step;

    assign record_step = state == SEND && part != 2'd0 && !skid_valid;

    always_ff @(posedge clk) begin
        fetch_load <= state == FETCH && fetch_step == 3'd4;
        if (fetch_load || record_step)
            record <= fetch_load || byte_last ? row_record : record << 8;
    end

    // ------------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------------
    // Comparisons are made on the next pointer values and registered, so the
    // decisions of the idle state come straight from flip-flops
    logic            sent;
    logic            handed;
    logic [SLOT_W:0] read_next;
    logic            read_step;
    logic [SLOT_W:0] target_next;

    assign sent        = !rst && pending && utx_sent;
    assign handed      = !rst && state == FINISH && utx_valid && utx_ready && utx_last;
    assign read_plus   = read_ptr + 1'd1;
    assign read_step   = sent || flush_step;
    assign read_next   = read_step ? read_plus : read_ptr;
    assign target_next = flush_seen != flush_last ? flush_mark : flush_target;

    always_ff @(posedge clk) begin
        read_ptr       <= read_next;
        read_code      <= read_next ^ (read_next >> 1);
        flush_target   <= target_next;
        waiting_events <= read_step ? commit_bin != read_plus : commit_bin != read_ptr;
        waiting_more   <= read_step ? commit_bin != read_ptr + (SLOT_W + 1)'(2) : commit_bin != read_plus;
        flush_reached  <= read_step ? target_next == read_plus : target_next == read_ptr;

        flush_last <= flush_seen;
        if (flush_seen != flush_last)
            flush_active <= 1'b1;
        else if (state == IDLE && flush_reached)
            flush_active <= 1'b0;
    end

    assign read_gray = read_code;

    // ------------------------------------------------------------------------
    // Dropped events
    // ------------------------------------------------------------------------
    // A packet holds the count from the push of header byte 5, by which time
    // the stack has begun to take it, and merges it into bytes 6 and 7 as
    // they pass. The drops are consumed once the last byte is handed over,
    // which the next packet's count needs while the frame is pending, and
    // given back when the frame is withdrawn or cut by an Ethernet reset, so
    // the packet sent again takes them again.
    //
    // A readout reset starts the count at the total of the old numbering,
    // which the core records in the cycle it restarts the numbering. The
    // base is therefore exact however late the total crosses, and a count
    // below the base, while the last old drops are still crossing, reads 0.
    logic [23:0] drop_seen;
    logic [23:0] drop_code;
    logic [23:0] drop_now   = '0;
    logic [23:0] drop_mark  = '0;
    logic [23:0] drop_taken = '0;
    logic [23:0] drop_base  = '0;
    logic [23:0] drop_saved = '0;
    logic [23:0] drop_pending;
    logic [7:0]  drop_count = '0;
    logic [7:0]  drop_held  = '0;
    logic        drop_flag  = 1'b0;
    logic        drop_open;
    logic        drop_behind;

    mmtp_sync_bit #(.WIDTH(24), .STAGES(2)) drop_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (drop_gray),
        .q   (drop_seen)
    );

    always_comb
        for (int i = 0; i < 24; i++)
            drop_code[i] = ^(drop_seen >> i);

    assign drop_pending = drop_now - drop_base;
    assign drop_behind  = drop_taken - drop_base >= 24'h800000;
    assign drop_open    = state == IDLE || state == FETCH
                          || (state == SEND && part == 2'd0 && index < 7'd6);
    assign drop_byte    = index == 7'd6 ? {7'd0, drop_flag} : index == 7'd7 ? drop_held : 8'd0;

    always_ff @(posedge clk) begin
        drop_now   <= drop_code;
        drop_mark  <= drop_now;
        drop_count <= drop_pending[23] ? 8'd0 : drop_pending[22:8] != '0 ? 8'hFF : drop_pending[7:0];

        if (drop_open) begin
            drop_held  <= drop_count;
            drop_flag  <= drop_count != 8'd0;
            drop_taken <= drop_mark;
        end

        // A packet under way at a readout reset may have taken its count on
        // either side of the new start
        if (flush_seen != flush_last) begin
            drop_base  <= flush_drops;
            drop_saved <= flush_drops;
        end else if (withdraw || (rst && pending)) begin
            drop_base  <= drop_saved;
        end else if (handed) begin
            drop_saved <= drop_base;
            if (!drop_behind)
                drop_base <= drop_taken;
        end
    end

    // ------------------------------------------------------------------------
    // Counters and snapshot
    // ------------------------------------------------------------------------
    logic        snapshot_last = 1'b0;
    logic        clear_last    = 1'b0;
    logic [31:0] snap_sent     = '0;
    logic [31:0] snap_flushed  = '0;
    logic        snapshot_wait;

    assign snapshot_wait = snapshot_toggle != snapshot_seen;

    always_ff @(posedge clk) begin
        snapshot_last <= snapshot_toggle;
        clear_last    <= clear_toggle;

        if (snapshot_toggle != snapshot_last) begin
            snap_sent    <= count_sent;
            snap_flushed <= count_flushed;
        end

        if (clear_toggle != clear_last) begin
            count_sent    <= '0;
            count_flushed <= '0;
        end else begin
            count_sent    <= count_sent + 32'(sent);
            count_flushed <= count_flushed + 32'(flush_step);
        end
    end

    // ------------------------------------------------------------------------
    // Register target
    // ------------------------------------------------------------------------
    // The core-domain copies are read only once the core has answered the
    // last snapshot, when they no longer change. A core that does not answer
    // within 48 cycles gets err.
    localparam logic [18:0] BLOCK      = 19'h18;
    localparam int          REGS       = 10;
    localparam int          WAIT_LIMIT = 48;

    logic        waiting    = '0;
    logic [3:0]  wait_reg   = '0;
    logic [5:0]  wait_count = '0;
    logic [31:0] status;
    logic [31:0] reg_value [REGS];

    assign status = {16'd0, 8'(commit_bin - read_ptr), 5'd0, state != IDLE || pending, flush_wait, busy_seen};

    assign reg_value[0] = status;
    assign reg_value[1] = snap_core[0 +: 32];
    assign reg_value[2] = snap_sent;
    assign reg_value[3] = snap_core[32 +: 32];
    assign reg_value[4] = snap_flushed;
    assign reg_value[5] = snap_core[64 +: 32];
    assign reg_value[6] = snap_core[96 +: 32];
    assign reg_value[7] = snap_core[128 +: 32];
    assign reg_value[8] = snap_core[160 +: 32];
    assign reg_value[9] = snap_core[192 +: 32];

    always_ff @(posedge clk) begin
        bus_rsp <= '0;
        if (rst) begin
            waiting <= 1'b0;
        end else if (waiting) begin
            wait_count <= wait_count + 6'd1;
            if (!snapshot_wait) begin
                waiting       <= 1'b0;
                bus_rsp.done  <= 1'b1;
                bus_rsp.rdata <= reg_value[wait_reg];
            end else if (wait_count == 6'(WAIT_LIMIT - 1)) begin
                waiting      <= 1'b0;
                bus_rsp.done <= 1'b1;
                bus_rsp.err  <= 1'b1;
            end
        end else if (bus_req.req) begin
            if (bus_req.write || bus_req.addr[23:5] != BLOCK || bus_req.addr[4:0] >= 5'(REGS)) begin
                bus_rsp.done <= 1'b1;
                bus_rsp.err  <= 1'b1;
            end else begin
                waiting    <= 1'b1;
                wait_reg   <= bus_req.addr[3:0];
                wait_count <= '0;
            end
        end
    end

    /* verilator lint_on PROCASSINIT */

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{bus_req.wdata, spare[2][19], spare[2][16:0], spare[1][7:0]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
