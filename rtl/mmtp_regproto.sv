// ----------------------------------------------------------------------------
// mmtp_regproto.sv  Register protocol engine over UDP
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_regproto
    import mmtp_pkg::*;
(
    input  wire logic       clk,
    input  wire logic       rst,

    // UDP receive
    input  wire logic       urx_valid,
    input  wire logic [7:0] urx_data,
    input  wire logic       urx_last,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire udp_meta_t  urx_meta,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic            urx_ready,

    // UDP transmit, port 0
    output logic            utx_valid,
    output logic [7:0]      utx_data,
    output logic            utx_last,
    output udp_meta_t       utx_meta,
    input  wire logic       utx_ready,

    // Register bus master
    output bus_req_t        bus_req = '0,
    input  wire bus_rsp_t   bus_rsp,

    // Own counters
    input  wire bus_req_t   cnt_req,
    output bus_rsp_t        cnt_rsp,
    input  wire logic       snapshot_toggle,
    input  wire logic       clear_toggle
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam logic [15:0] MAGIC       = 16'h4D54;
    localparam logic [15:0] LOCAL_PORT  = 16'd50001;
    localparam int          MAX_BYTES   = 1472;
    localparam int          MAX_WORDS   = MAX_BYTES / 4;
    localparam int          SLOTS       = 4;

    // Word offsets inside a slot's 512-word reply area
    localparam logic [8:0]  START_AREA  = 9'd400;
    localparam logic [8:0]  FIELD_AREA  = 9'd408;

    // Slot field words at FIELD_AREA + n. Words 0 and 1 hold the pending
    // and the current session, in the order given by the slot's flip bit,
    // so a promotion swaps them instead of copying.
    //   0, 1 session {valid, session number, nonce}
    //   2    last    {REPLY_VALID, CLIENT_PORT, LAST}
    //   3    next    {reply words in 24:16, LAST + 1}
    //   4    address {CLIENT_IP}
    localparam logic [2:0]  WORD_PENDING = 3'd0;
    localparam logic [2:0]  WORD_CURRENT = 3'd1;
    localparam logic [2:0]  WORD_LAST    = 3'd2;
    localparam logic [2:0]  WORD_NEXT    = 3'd3;
    localparam logic [2:0]  WORD_ADDRESS = 3'd4;

    // The fabric ends a lost access with err after 1,024 cycles and a target
    // answers within 64, so no response to an access made before a reset
    // arrives after this wait.
    localparam int          RESET_WAIT_CYCLES = 1088;

    // Next access no earlier than 80 ns after a configuration write
    localparam int          CONFIG_GAP  = 10;

    localparam logic [1:0]  STATUS_OK        = 2'd0;
    localparam logic [1:0]  STATUS_BUS_ERROR = 2'd1;
    localparam logic [1:0]  STATUS_SKIPPED   = 2'd2;

    // Counter events, in the order of the counter addresses
    localparam int EVENT_STARTS         = 0;
    localparam int EVENT_REQUESTS       = 1;
    localparam int EVENT_EXECUTED       = 2;
    localparam int EVENT_RESENT         = 3;
    localparam int EVENT_DROP_MALFORMED = 4;
    localparam int EVENT_DROP_CLIENT    = 5;
    localparam int EVENT_DROP_SESSION   = 6;
    localparam int EVENT_DROP_SEQUENCE  = 7;
    localparam int EVENT_EVICTIONS      = 8;
    localparam int EVENT_BUS_ERRORS     = 9;
    localparam int EVENT_RESETS         = 10;
    localparam int EVENT_REPLIES        = 11;
    localparam int COUNTERS             = 12;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    typedef enum logic [4:0] {
        S_RESET_WAIT,
        S_FINISH,
        S_RECEIVE,
        S_CHECK,
        S_FETCH,
        S_CHECK_OP,
        S_LOOKUP,
        S_LOAD,
        S_DECIDE,
        S_EXECUTE_OP,
        S_PREPARE,
        S_ISSUE,
        S_WAIT,
        S_RESULT,
        S_HEADER,
        S_COMMIT,
        S_SEND_PREPARE,
        S_SEND
    } state_t;

    // The state has no start-up value, so that synthesis can recode it one
    // hot. rst must therefore be asserted once after configuration.
    state_t               state      = S_RESET_WAIT;
    logic [3:0]           step       = '0;
    logic [10:0]          wait_count = '0;
    logic                 counters_busy;

    // Start-up values. The session counter and the slot valid bits start
    // from configuration, and an Ethernet reset keeps the session counter.
    /* verilator lint_off PROCASSINIT */
    logic                 rst_seen        = 1'b0;
    logic [COUNTERS-1:0]  count_event     = '0;
    logic                 req_we          = 1'b0;
    logic                 reply_we        = 1'b0;
    logic [SLOTS-1:0]     slot_valid      = '0;
    logic [15:0]          session_counter = '0;
    logic [3:0]           gap             = '0;
    logic                 sending         = 1'b0;
    /* verilator lint_on PROCASSINIT */

    // ------------------------------------------------------------------------
    // Request memory
    // ------------------------------------------------------------------------
    // Both memories have a fabric register after the block output, so a word
    // is in req_data or reply_data two cycles after its address.
    //
    // No read that is used ever meets a write to the same word in the same
    // cycle, so synthesis is told not to add collision logic after the block
    // outputs (no_rw_check). It would cost a LUT level on these paths.
    (* no_rw_check *)
    logic [31:0] request_ram [512];
    logic [8:0]  req_waddr = '0;
    logic [31:0] req_wdata = '0;
    logic [8:0]  req_raddr = '0;
    logic [31:0] req_rdata = '0;
    logic [31:0] req_data  = '0;

    always_ff @(posedge clk) begin
        if (req_we)
            request_ram[req_waddr] <= req_wdata;
        req_rdata <= request_ram[req_raddr];
        req_data  <= req_rdata;
    end

    // ------------------------------------------------------------------------
    // Reply memory
    // ------------------------------------------------------------------------
    // One 512-word area per slot: the stored reply from word 0, the START
    // reply at START_AREA and the slot fields at FIELD_AREA. The words are
    // 36 bits wide, as the four blocks are, and bit 32 of a field word is
    // its valid flag.
    (* no_rw_check *)
    logic [35:0] reply_ram [2048];
    logic [10:0] reply_waddr = '0;
    logic [35:0] reply_wdata = '0;
    logic [10:0] reply_raddr = '0;
    logic [35:0] reply_rdata = '0;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] reply_data = '0;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        if (reply_we)
            reply_ram[reply_waddr] <= reply_wdata;
        reply_rdata <= reply_ram[reply_raddr];
        reply_data  <= reply_rdata;
    end

    // ------------------------------------------------------------------------
    // Received request
    // ------------------------------------------------------------------------
    logic [10:0] rx_bytes    = '0;
    logic        rx_first    = '0;
    logic        rx_full     = '0;
    logic        rx_long     = '0;
    logic [23:0] rx_word     = '0;
    logic [31:0] header0     = '0;
    logic [31:0] header1     = '0;
    logic [47:0] client_mac  = '0;
    logic [31:0] client_ip   = '0;
    logic [15:0] client_port = '0;

    wire  [31:0] rx_assembled    = {rx_word, urx_data};
    wire  [8:0]  payload_words   = rx_bytes[10:2];
    wire  [7:0]  op_count        = header0[7:0];
    wire         header_start    = header0[8];
    wire  [15:0] header_session  = header1[31:16];
    wire  [15:0] header_sequence = header1[15:0];

    logic        header_ok      = '0;
    logic        start_ok       = '0;
    logic        normal_ok      = '0;
    logic        sequence_one   = '0;
    logic [15:0] sequence_after = '0;

    assign urx_ready = state == S_RECEIVE;

    // ------------------------------------------------------------------------
    // Operation walk
    // ------------------------------------------------------------------------
    // The request is walked twice, once to check it and once to execute it.
    logic [8:0]  position      = '0;
    logic [7:0]  ops_left      = '0;
    logic [8:0]  reply_words   = '0;
    logic [31:0] descriptor0   = '0;
    logic [31:0] descriptor1   = '0;
    logic        executing     = '0;
    logic        op_read       = '0;
    logic        op_write      = '0;
    logic        op_increment  = '0;
    logic [9:0]  next_position = '0;
    logic [9:0]  next_reply    = '0;
    logic [24:0] op_end        = '0;
    logic        op_ok         = '0;

    wire  [7:0]  opcode     = descriptor0[31:24];
    wire  [8:0]  op_length  = descriptor0[8:0];
    wire         code_read  = opcode == 8'd1 || opcode == 8'd3;
    wire         code_write = opcode == 8'd2 || opcode == 8'd4;

    // ------------------------------------------------------------------------
    // Client slots
    // ------------------------------------------------------------------------
    // Valid bits and ages are registers, every other slot field is a word in
    // the slot's reply area. The lookup reads the address and port words of
    // the four slots through one comparator, and the load compares each
    // session word with the request header as it passes.
    logic [1:0]       slot_age [SLOTS];
    logic [SLOTS-1:0] match         = '0;
    logic             address_equal = '0;
    logic [1:0]       match_index;
    logic [1:0]       free_index;
    logic [1:0]       victim_index;
    logic             any_free;

    initial
        for (int i = 0; i < SLOTS; i++) slot_age[i] = '0;

    always_comb begin
        match_index  = '0;
        free_index   = '0;
        victim_index = '0;
        any_free     = 1'b0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (match[s])
                match_index = 2'(s);
            if (!slot_valid[s]) begin
                free_index = 2'(s);
                any_free   = 1'b1;
            end
            if (slot_age[s] == 2'd3)
                victim_index = 2'(s);
        end
    end

    logic [1:0]  slot           = '0;
    logic        slot_found     = '0;
    logic        slot_new       = '0;
    logic        slot_evict     = '0;
    logic        touch          = 1'b0;
    logic [2:0]  lookup_address = '0;
    wire  [1:0]  lookup_slot = 2'(step[3:1] - 3'd1);

    logic [SLOTS-1:0] slot_flip = '0;
    logic        pending_index  = '0;
    logic        pending_hit    = '0;
    logic        current_hit    = '0;
    logic        promote        = '0;
    logic        session_equal  = '0;
    logic        sequence_equal = '0;
    logic        sequence_next  = '0;
    logic        stored_valid   = '0;
    logic [8:0]  stored_words   = '0;
    logic [15:0] session_next   = '0;

    wire ip_equal    = reply_data[31:0] == client_ip;
    wire port_equal  = reply_data[31:16] == client_port;

    // Slot words are compared with the header a cycle before the load acts
    // on them. Only the session half of header1 can change during the load,
    // and only while header_start, when high_equal is no longer used.
    logic        high_equal  = '0;
    logic        low_equal   = '0;
    logic        field_valid = '0;
    logic [15:0] field_high  = '0;

    always_ff @(posedge clk) begin
        high_equal  <= reply_data[31:16] == header1[31:16];
        low_equal   <= reply_data[15:0] == header1[15:0];
        field_valid <= reply_data[32] && !slot_new;
        field_high  <= reply_data[31:16];
    end

    // Field writes of the commit, one flag per word
    logic [4:0]  field_write = '0;
    logic        executed    = '0;

    always_ff @(posedge clk)
        session_next <= session_counter == 16'hFFFF ? 16'd1 : session_counter + 16'd1;

    function automatic logic [10:0] lookup_read(input logic [2:0] index);
        return {index[2:1], FIELD_AREA + (index[0] ? 9'(WORD_LAST) : 9'(WORD_ADDRESS))};
    endfunction

    // ------------------------------------------------------------------------
    // Execution
    // ------------------------------------------------------------------------
    logic [7:0]  op_code_held      = '0;
    logic        op_read_held      = '0;
    logic        op_write_held     = '0;
    logic        op_increment_held = '0;
    logic [8:0]  op_left           = '0;
    logic [8:0]  op_done           = '0;
    logic [23:0] access_address    = '0;
    logic [8:0]  data_pointer      = '0;
    logic [1:0]  status            = '0;
    logic        failed            = '0;

    // ------------------------------------------------------------------------
    // Transmit
    // ------------------------------------------------------------------------
    logic        reply_wanted = 1'b0;
    logic [8:0]  send_words   = '0;
    logic [10:0] bytes_left   = '0;
    logic [1:0]  byte_phase   = '0;
    logic [31:0] send_hold    = '0;

    assign utx_valid = sending;
    assign utx_data  = send_hold[31:24];
    assign utx_last  = bytes_left == 11'd1;
    // Fields in declaration order, since Icarus takes no named pattern
    assign utx_meta  = {client_mac, client_ip, client_port, LOCAL_PORT, 5'd0, send_words, 2'b00};

    // ------------------------------------------------------------------------
    // Reply memory write data
    // ------------------------------------------------------------------------
    // One multiplexer for every word the engine writes, so that a source used
    // by several states enters it once.
    always_ff @(posedge clk)
        if (state == S_WAIT)
            reply_wdata <= {4'd0, bus_rsp.rdata};
        else if (state == S_RESULT)
            reply_wdata <= {4'd0, op_code_held, 6'd0, status, 7'd0, op_done};
        else if (state == S_HEADER && !step[0])
            reply_wdata <= {4'd0, MAGIC, 6'd0, 1'b1, header_start, op_count};
        else if (state == S_HEADER || step[2:1] == 2'd0)
            reply_wdata <= {3'd0, state == S_COMMIT && header_start && !step[0], header1};
        else if (step[2:0] == {1'b0, WORD_LAST[1:0]})
            reply_wdata <= {3'd0, executed, client_port, header_sequence};
        else if (step[2:0] == {1'b0, WORD_NEXT[1:0]})
            reply_wdata <= {11'd0, reply_words, sequence_after};
        else
            reply_wdata <= {4'd0, client_ip};

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        count_event <= '0;
        req_we      <= 1'b0;
        reply_we    <= 1'b0;
        bus_req.req <= 1'b0;
        rst_seen    <= rst;

        if (gap != '0)
            gap <= gap - 1'b1;

        if (rst) begin
            state      <= S_RESET_WAIT;
            wait_count <= '0;
            slot_valid <= '0;
            sending    <= 1'b0;
            bytes_left <= '0;
            if (!rst_seen)
                count_event[EVENT_RESETS] <= 1'b1;
        end else begin
            case (state)

                // Drain of accesses made before the reset
                S_RESET_WAIT: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == 11'(RESET_WAIT_CYCLES - 1))
                        state <= S_FINISH;
                end

                // Counters settle before the next request
                S_FINISH: begin
                    rx_bytes <= '0;
                    rx_first <= 1'b1;
                    rx_full  <= 1'b0;
                    rx_long  <= 1'b0;
                    gap      <= '0;
                    if (!counters_busy)
                        state <= S_RECEIVE;
                end

                // ------------------------------------------------------------
                // Receive
                // ------------------------------------------------------------
                S_RECEIVE:
                    if (urx_valid) begin
                        rx_first <= 1'b0;
                        if (rx_first) begin
                            client_mac  <= urx_meta.remote_mac;
                            client_ip   <= urx_meta.remote_ip;
                            client_port <= urx_meta.remote_port;
                        end
                        rx_word     <= rx_assembled[23:0];
                        req_we      <= rx_bytes[1:0] == 2'd3 && !rx_long;
                        req_waddr   <= payload_words;
                        req_wdata   <= rx_assembled;
                        if (rx_full) begin
                            rx_long <= 1'b1;
                        end else begin
                            rx_bytes <= rx_bytes + 1'b1;
                            rx_full  <= rx_bytes == 11'(MAX_BYTES - 1);
                        end
                        req_raddr <= '0;
                        step      <= '0;
                        if (urx_last)
                            state <= S_CHECK;
                    end

                // ------------------------------------------------------------
                // Header and slot choice
                // ------------------------------------------------------------
                // The header words are read back from the request buffer
                S_CHECK: begin
                    step <= step + 1'b1;
                    if (step == 4'd1)
                        req_raddr <= 9'd1;
                    if (step == 4'd3)
                        header0 <= req_data;
                    if (step == 4'd4)
                        header1 <= req_data;
                    if (step == 4'd5) begin
                        header_ok      <= !rx_long && rx_bytes[1:0] == 2'd0 && rx_bytes >= 11'd8
                                          && header0[31:16] == MAGIC && header0[15:9] == '0;
                        start_ok       <= op_count == '0 && header_session == '0 && payload_words == 9'd2;
                        normal_ok      <= op_count != '0 && header_session != '0 && header_sequence != '0;
                        sequence_one   <= header_sequence == 16'd1;
                        sequence_after <= header_sequence == 16'hFFFF ? 16'd1 : header_sequence + 16'd1;
                    end else if (step == 4'd6) begin
                        position    <= 9'd2;
                        req_raddr   <= 9'd2;
                        ops_left    <= op_count;
                        reply_words <= 9'd2;
                        executing   <= 1'b0;
                        step        <= '0;
                        if (!header_ok || (header_start ? !start_ok : !normal_ok)) begin
                            count_event[EVENT_REQUESTS]       <= 1'b1;
                            count_event[EVENT_DROP_MALFORMED] <= 1'b1;
                            state <= S_FINISH;
                        end else begin
                            reply_raddr    <= lookup_read(3'd0);
                            lookup_address <= 3'd1;
                            if (header_start)
                                state <= S_LOOKUP;
                            else
                                state <= S_FETCH;
                        end
                    end
                end

                // ------------------------------------------------------------
                // Descriptor fetch, shared by both walks
                // ------------------------------------------------------------
                S_FETCH: begin
                    step <= step + 1'b1;
                    case (step)
                        4'd0:
                            req_raddr <= req_raddr + 1'b1;
                        4'd2:
                            descriptor0 <= req_data;
                        4'd3: begin
                            descriptor1   <= req_data;
                            op_read       <= code_read;
                            op_write      <= code_write;
                            op_increment  <= opcode == 8'd3 || opcode == 8'd4;
                            next_position <= 10'(position) + 10'd2 + (code_write ? 10'(op_length) : 10'd0);
                            next_reply    <= 10'(reply_words) + 10'd1 + (code_read ? 10'(op_length) : 10'd0);
                            op_end        <= 25'(req_data[23:0]) + 25'(op_length);
                            step          <= '0;
                            if (executing)
                                state <= S_EXECUTE_OP;
                            else
                                state <= S_CHECK_OP;
                        end
                        default: ;
                    endcase
                end

                // ------------------------------------------------------------
                // Check walk
                // ------------------------------------------------------------
                S_CHECK_OP: begin
                    step <= step + 1'b1;
                    if (step == 4'd0) begin
                        // A count of 512 or more never fits, so nine bits are kept
                        op_ok <= (op_read || op_write) && descriptor0[23:9] == '0 && op_length != '0
                                 && descriptor1[31:24] == '0
                                 && (!op_increment || !op_end[24] || op_end[23:0] == '0)
                                 && next_position <= 10'(payload_words)
                                 && next_reply <= 10'(MAX_WORDS)
                                 && (ops_left != 8'd1 || next_position == 10'(payload_words));
                    end else begin
                        step <= '0;
                        if (!op_ok) begin
                            count_event[EVENT_REQUESTS]       <= 1'b1;
                            count_event[EVENT_DROP_MALFORMED] <= 1'b1;
                            state <= S_FINISH;
                        end else begin
                            position       <= next_position[8:0];
                            req_raddr      <= next_position[8:0];
                            reply_words    <= next_reply[8:0];
                            ops_left       <= ops_left - 1'b1;
                            reply_raddr    <= lookup_read(3'd0);
                            lookup_address <= 3'd1;
                            if (ops_left == 8'd1)
                                state <= S_LOOKUP;
                            else
                                state <= S_FETCH;
                        end
                    end
                end

                // ------------------------------------------------------------
                // Client lookup
                // ------------------------------------------------------------
                // Reads address and last words of slots 0 to 3 in turn. The
                // data of read n is in reply_data at step n + 2.
                S_LOOKUP: begin
                    step           <= step + 1'b1;
                    lookup_address <= lookup_address + 1'b1;
                    reply_raddr    <= lookup_read(lookup_address);
                    if (step >= 4'd2 && step < 4'd10) begin
                        if (!step[0])
                            address_equal <= ip_equal;
                        else
                            match[lookup_slot] <= slot_valid[lookup_slot] && address_equal && port_equal;
                    end
                    if (step == 4'd10) begin
                        slot_found <= match != '0;
                        slot_new   <= match == '0;
                        slot_evict <= match == '0 && !any_free;
                        slot       <= match != '0 ? match_index : any_free ? free_index : victim_index;
                    end
                    if (step == 4'd11) begin
                        pending_index <= slot_flip[slot] && !slot_new;
                        reply_raddr   <= {slot, FIELD_AREA + 9'(slot_flip[slot])};
                        step          <= '0;
                        state         <= S_LOAD;
                    end
                end

                // ------------------------------------------------------------
                // Slot fields against the header
                // ------------------------------------------------------------
                S_LOAD: begin
                    step <= step + 1'b1;
                    case (step)
                        4'd0: reply_raddr <= {slot, FIELD_AREA + 9'(!pending_index)};
                        4'd1: reply_raddr <= {slot, FIELD_AREA + 9'(WORD_LAST)};
                        4'd2: reply_raddr <= {slot, FIELD_AREA + 9'(WORD_NEXT)};
                        default: ;
                    endcase

                    // The START reply takes a matching session word as it is
                    case (step)
                        4'd3: begin
                            promote     <= field_valid && high_equal && !header_start;
                            pending_hit <= field_valid && low_equal;
                            if (header_start && field_valid && low_equal)
                                header1[31:16] <= field_high;
                        end
                        4'd4: begin
                            session_equal <= field_valid && high_equal;
                            current_hit   <= field_valid && low_equal;
                            if (header_start && field_valid && low_equal && !pending_hit)
                                header1[31:16] <= field_high;
                        end
                        4'd5: begin
                            stored_valid   <= field_valid;
                            sequence_equal <= low_equal;
                        end
                        4'd6: begin
                            stored_words  <= field_high[8:0];
                            sequence_next <= low_equal;
                            step          <= '0;
                            state         <= S_DECIDE;
                        end
                        default: ;
                    endcase
                end

                // ------------------------------------------------------------
                // Session rules
                // ------------------------------------------------------------
                S_DECIDE: begin
                    step         <= '0;
                    reply_wanted <= 1'b0;
                    touch        <= 1'b0;
                    executed     <= 1'b0;
                    field_write  <= '0;

                    if (header_start) begin
                        count_event[EVENT_STARTS]    <= 1'b1;
                        count_event[EVENT_EVICTIONS] <= slot_evict;
                        touch <= 1'b1;
                        if (!pending_hit && !current_hit) begin
                            session_counter           <= session_next;
                            header1[31:16]            <= session_next;
                            field_write[WORD_PENDING] <= 1'b1;
                        end
                        if (slot_new) begin
                            field_write[WORD_CURRENT] <= 1'b1;
                            field_write[WORD_LAST]    <= 1'b1;
                            field_write[WORD_ADDRESS] <= 1'b1;
                        end
                        reply_raddr <= {slot, START_AREA};
                        reply_words <= 9'd2;
                        state       <= S_HEADER;

                    end else begin
                        count_event[EVENT_REQUESTS] <= 1'b1;
                        reply_raddr <= {slot, 9'd0};

                        // Promotion: the pending word becomes the current one
                        // and the old current word is cleared as the pending
                        if (promote) begin
                            pending_index <= !pending_index;
                            field_write[WORD_PENDING] <= 1'b1;
                            field_write[WORD_LAST]    <= 1'b1;
                            field_write[WORD_NEXT]    <= 1'b1;
                        end

                        if (!slot_found) begin
                            count_event[EVENT_DROP_CLIENT] <= 1'b1;
                            state <= S_FINISH;
                        end else if (!promote && !session_equal) begin
                            count_event[EVENT_DROP_SESSION] <= 1'b1;
                            state <= S_FINISH;
                        end else if (promote ? sequence_one : sequence_next) begin
                            count_event[EVENT_EXECUTED] <= 1'b1;
                            position    <= 9'd2;
                            req_raddr   <= 9'd2;
                            ops_left    <= op_count;
                            reply_words <= 9'd2;
                            executing   <= 1'b1;
                            failed      <= 1'b0;
                            state       <= S_FETCH;
                        end else if (!promote && sequence_equal && stored_valid) begin
                            count_event[EVENT_RESENT] <= 1'b1;
                            touch        <= 1'b1;
                            reply_wanted <= 1'b1;
                            send_words   <= stored_words;
                            state        <= S_COMMIT;
                        end else begin
                            count_event[EVENT_DROP_SEQUENCE] <= 1'b1;
                            sequence_after <= 16'd1;
                            if (promote)
                                state <= S_COMMIT;
                            else
                                state <= S_FINISH;
                        end
                    end
                end

                // ------------------------------------------------------------
                // Execution walk
                // ------------------------------------------------------------
                S_EXECUTE_OP: begin
                    op_code_held      <= opcode;
                    op_read_held      <= op_read;
                    op_write_held     <= op_write;
                    op_increment_held <= op_increment;
                    op_left           <= op_length;
                    access_address    <= descriptor1[23:0];
                    op_done           <= '0;
                    data_pointer      <= reply_words + 1'b1;
                    req_raddr         <= req_raddr + 1'b1;
                    position          <= next_position[8:0];
                    step              <= '0;
                    if (failed) begin
                        status <= STATUS_SKIPPED;
                        state  <= S_RESULT;
                    end else begin
                        state  <= S_PREPARE;
                    end
                end

                // Write data reaches req_data two cycles after its address
                S_PREPARE: begin
                    step <= step + 1'b1;
                    if (step == 4'd1)
                        state <= S_ISSUE;
                end

                S_ISSUE:
                    if (gap == '0) begin
                        bus_req.req   <= 1'b1;
                        bus_req.write <= op_write_held;
                        bus_req.addr  <= access_address;
                        bus_req.wdata <= req_data;
                        step          <= '0;
                        state         <= S_WAIT;
                    end

                S_WAIT:
                    if (bus_rsp.done) begin
                        if (bus_rsp.err) begin
                            count_event[EVENT_BUS_ERRORS] <= 1'b1;
                            status <= STATUS_BUS_ERROR;
                            failed <= 1'b1;
                            state  <= S_RESULT;
                        end else begin
                            if (op_read_held) begin
                                reply_we     <= 1'b1;
                                reply_waddr  <= {slot, data_pointer};
                                data_pointer <= data_pointer + 1'b1;
                            end
                            if (op_write_held && access_address[23:8] == '0)
                                gap <= 4'(CONFIG_GAP);
                            if (op_increment_held)
                                access_address <= access_address + 1'b1;
                            op_done       <= op_done + 1'b1;
                            op_left       <= op_left - 1'b1;
                            if (op_write_held)
                                req_raddr <= req_raddr + 1'b1;
                            if (op_left == 9'd1) begin
                                status <= STATUS_OK;
                                state  <= S_RESULT;
                            end else begin
                                state  <= S_PREPARE;
                            end
                        end
                    end

                S_RESULT: begin
                    reply_we    <= 1'b1;
                    reply_waddr <= {slot, reply_words};
                    reply_words <= data_pointer;
                    req_raddr   <= next_position[8:0];
                    ops_left    <= ops_left - 1'b1;
                    step        <= '0;
                    if (ops_left == 8'd1)
                        state <= S_HEADER;
                    else
                        state <= S_FETCH;
                end

                // Reply header. A START reply is kept apart from the stored
                // reply, and its OP_COUNT is the request's, zero.
                S_HEADER: begin
                    step        <= step + 1'b1;
                    reply_we    <= 1'b1;
                    reply_waddr <= {slot, (header_start ? START_AREA : 9'd0) + 9'(step[0])};
                    if (step == 4'd1) begin
                        if (!header_start) begin
                            executed <= 1'b1;
                            field_write[WORD_LAST] <= 1'b1;
                            field_write[WORD_NEXT] <= 1'b1;
                        end
                        touch        <= 1'b1;
                        reply_wanted <= 1'b1;
                        send_words   <= reply_words;
                        step         <= '0;
                        state        <= S_COMMIT;
                    end
                end

                // ------------------------------------------------------------
                // Slot write-back
                // ------------------------------------------------------------
                // Only the words that change are written. LAST is read only
                // with a stored reply, and a word whose valid bit is clear
                // may hold anything in its other bits.
                S_COMMIT: begin
                    step        <= step + 1'b1;
                    reply_we    <= field_write[step[2:0]];
                    reply_waddr <= {slot, FIELD_AREA + 9'({step[2:1], step[0] ^ (step[2:1] == 2'd0 && pending_index)})};
                    if (step == 4'd4) begin
                        slot_valid[slot] <= 1'b1;
                        slot_flip[slot]  <= pending_index;
                        if (touch)
                            for (int s = 0; s < SLOTS; s++)
                                if (2'(s) == slot)
                                    slot_age[s] <= '0;
                                else if (slot_valid[s] && (slot_new || slot_age[s] < slot_age[slot]))
                                    slot_age[s] <= slot_age[s] + 1'b1;
                        step  <= '0;
                        if (reply_wanted)
                            state <= S_SEND_PREPARE;
                        else
                            state <= S_FINISH;
                    end
                end

                // ------------------------------------------------------------
                // Transmit from the reply memory
                // ------------------------------------------------------------
                S_SEND_PREPARE: begin
                    step <= step + 1'b1;
                    if (step == 4'd0)
                        reply_raddr <= reply_raddr + 1'b1;
                    if (step == 4'd2) begin
                        send_hold  <= reply_data[31:0];
                        bytes_left <= {send_words, 2'b00};
                        byte_phase <= '0;
                        sending    <= 1'b1;
                        state      <= S_SEND;
                    end
                end

                S_SEND:
                    if (utx_ready) begin
                        bytes_left <= bytes_left - 1'b1;
                        byte_phase <= byte_phase + 1'b1;
                        if (byte_phase == 2'd3) begin
                            send_hold   <= reply_data[31:0];
                            reply_raddr <= reply_raddr + 1'b1;
                        end else begin
                            send_hold <= send_hold << 8;
                        end
                        if (bytes_left == 11'd1) begin
                            count_event[EVENT_REPLIES] <= 1'b1;
                            sending <= 1'b0;
                            state   <= S_FINISH;
                        end
                    end

                default:
                    state <= S_RESET_WAIT;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    mmtp_regproto_counters #(
        .COUNTERS        (COUNTERS)
    ) u_counters (
        .clk             (clk),
        .rst             (rst),
        .count_event     (count_event),
        .busy            (counters_busy),
        .snapshot_toggle (snapshot_toggle),
        .clear_toggle    (clear_toggle),
        .cnt_req         (cnt_req),
        .cnt_rsp         (cnt_rsp)
    );

endmodule
