// ----------------------------------------------------------------------------
// mmtp_eth_parse.sv  Receive frame parser, ARP, IPv4, ICMP and UDP
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_eth_parse
    import mmtp_pkg::*;
#(
    parameter int          ADDR_W     = 12,
    parameter logic [15:0] LOCAL_PORT = 16'd50001
) (
    input  wire               clk,
    input  wire               rst,
    input  logic [47:0]       board_mac,
    input  logic [31:0]       board_ip,

    // Frame buffer
    output logic [ADDR_W-1:0] read_addr,
    input  logic [7:0]        read_data,
    input  logic [6:0]        frame_count,
    output logic [ADDR_W-1:0] release_ptr = '0,

    // Datagrams to the protocol engine
    output logic              urx_valid = '0,
    output logic [7:0]        urx_data  = '0,
    output logic              urx_last  = '0,
    output udp_meta_t         urx_meta,
    input  logic              urx_ready,

    // Replies to the transmitter
    output logic              reply_valid    = '0,
    output logic              reply_arp      = '0,
    output logic [47:0]       reply_mac,
    output logic [31:0]       reply_ip,
    output logic [15:0]       reply_length,
    output logic [15:0]       reply_checksum = '0,
    output logic [7:0]        reply_data,
    input  logic              reply_take,
    input  logic              reply_done,

    // Events
    output logic              frame_good    = '0,
    output logic              frame_dropped = '0,
    output logic              udp_delivered = '0,
    output logic              udp_dropped   = '0,
    output logic              ip_dropped    = '0
);

    typedef enum logic [3:0] {
        P_IDLE, P_LENGTH_LO, P_LENGTH_HI, P_HEADER, P_FOLD, P_CHECK, P_DECIDE,
        P_UDP, P_DRAIN, P_REPLY, P_RELEASE
    } parse_state_t;

    parse_state_t state = P_IDLE;

    // ------------------------------------------------------------------------
    // Read-ahead queue
    // ------------------------------------------------------------------------
    // Reads run two cycles ahead of the queue, and a read is issued only
    // while the queue and the read in flight leave a slot free. The queue
    // head is always entry 0, so the parser works from a register and never
    // from the block RAM output.
    localparam int DEPTH = 4;

    logic [ADDR_W-1:0] issue_ptr   = '0;
    logic              issue;
    logic              in_flight   = '0;
    logic              jump;
    logic [ADDR_W-1:0] jump_addr;
    logic [7:0]        queue [DEPTH];
    logic [2:0]        queue_count = '0;
    logic [2:0]        queue_count_next;
    logic              queue_room  = 1'b1;
    logic              head_valid;
    logic [7:0]        head;
    logic              pop;
    logic              push;

    initial
        for (int i = 0; i < DEPTH; i++) queue[i] = '0;

    assign read_addr  = issue_ptr;
    assign head       = queue[0];
    assign head_valid = queue_count != '0;
    assign issue      = !jump && state != P_IDLE && queue_room;
    assign push       = in_flight && !jump;

    // queue_room is the test queue_count + in_flight < DEPTH made on the
    // next values, because queue_count has a wide fanout and the test sat
    // in front of in_flight and the read address
    assign queue_count_next = jump ? '0 : queue_count + push - pop;

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_ptr   <= '0;
            in_flight   <= 1'b0;
            queue_count <= '0;
            queue_room  <= 1'b1;
        end else begin
            if (jump)
                issue_ptr <= jump_addr;
            else if (issue)
                issue_ptr <= issue_ptr + 1'b1;
            in_flight   <= issue;
            queue_count <= queue_count_next;
            queue_room  <= {1'b0, queue_count_next} + {3'd0, issue} < 4'(DEPTH);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (pop) begin
                if (push && 3'(i + 1) == queue_count)
                    queue[i] <= read_data;
                else if (i < DEPTH - 1)
                    queue[i] <= queue[i + 1];
            end else if (push && 3'(i) == queue_count)
                queue[i] <= read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------------
    logic [ADDR_W-1:0] start       = '0;
    logic [ADDR_W-1:0] next_start  = '0;
    logic [6:0]        taken       = '0;
    logic [10:0]       slot_length = '0;
    logic [5:0]        offset      = '0;
    logic [7:0]        expect_byte;

    // Header fields by offset, as masks so that no offset needs a comparator
    function automatic logic [63:0] span(input int first, input int last);
        logic [63:0] mask;
        mask = '0;
        for (int i = first; i <= last; i++)
            mask[i] = 1'b1;
        return mask;
    endfunction

    localparam logic [63:0] AT_DESTINATION = span(0, 5);
    localparam logic [63:0] AT_SOURCE      = span(6, 11);
    localparam logic [63:0] AT_ARP_FIXED   = span(14, 21);
    localparam logic [63:0] AT_ARP_SENDER  = span(22, 27);
    localparam logic [63:0] AT_IP_SOURCE   = span(26, 29);
    localparam logic [63:0] AT_ARP_SOURCE  = span(28, 31);
    localparam logic [63:0] AT_IP_TARGET   = span(30, 33);
    localparam logic [63:0] AT_TRANSPORT   = span(34, 39);
    localparam logic [63:0] AT_ARP_TARGET  = span(38, 41);
    localparam logic [63:0] AT_IP_HEADER   = span(14, 33);
    logic [7:0]        arp_byte;

    logic              mac_match     = 1'b0;
    logic              mac_broadcast = 1'b0;
    logic              type_high     = '0;
    logic              is_ip         = '0;
    logic              is_arp        = '0;
    logic              arp_fixed     = 1'b0;
    logic              ip_match      = 1'b0;
    logic              header_5      = '0;
    logic              fragment      = '0;
    logic              is_udp        = '0;
    logic              is_icmp       = '0;
    logic [47:0]       remote_mac    = '0;
    logic [31:0]       remote_ip     = '0;
    logic [15:0]       total_length  = '0;
    logic [47:0]       transport     = '0;
    logic [19:0]       sum           = '0;
    logic [16:0]       sum_fold      = '0;
    logic [10:0]       ip_room       = '0;
    logic [10:0]       udp_room      = '0;

    always_comb begin
        case (offset)
            6'd0:         expect_byte = board_mac[47:40];
            6'd1:         expect_byte = board_mac[39:32];
            6'd2:         expect_byte = board_mac[31:24];
            6'd3:         expect_byte = board_mac[23:16];
            6'd4:         expect_byte = board_mac[15:8];
            6'd5:         expect_byte = board_mac[7:0];
            6'd30, 6'd38: expect_byte = board_ip[31:24];
            6'd31, 6'd39: expect_byte = board_ip[23:16];
            6'd32, 6'd40: expect_byte = board_ip[15:8];
            6'd33, 6'd41: expect_byte = board_ip[7:0];
            default:      expect_byte = 8'h00;
        endcase

        case (offset)
            6'd15, 6'd16: arp_byte = offset == 6'd15 ? 8'h01 : 8'h08;
            6'd18:        arp_byte = 8'h06;
            6'd19:        arp_byte = 8'h04;
            6'd21:        arp_byte = 8'h01;
            default:      arp_byte = 8'h00;
        endcase
    end


    // ------------------------------------------------------------------------
    // Header fields, one cycle behind the queue
    // ------------------------------------------------------------------------
    logic       field_valid  = '0;
    logic [5:0] field_offset = '0;
    logic [7:0] field_byte   = '0;
    logic [7:0] field_expect = '0;
    logic [7:0] field_arp    = '0;
    logic [7:0] field_last   = '0;
    logic       field_match;

    assign field_match = field_byte == field_expect;

    always_ff @(posedge clk) begin
        field_valid  <= state == P_HEADER && head_valid;
        field_offset <= offset;
        field_byte   <= head;
        field_expect <= expect_byte;
        field_arp    <= arp_byte;
        if (field_valid)
            field_last <= field_byte;
    end

    always_ff @(posedge clk) begin
        if (state == P_LENGTH_HI) begin
            mac_match     <= 1'b1;
            mac_broadcast <= 1'b1;
            arp_fixed     <= 1'b1;
            ip_match      <= 1'b1;
            fragment      <= 1'b0;
            sum           <= '0;
        end else if (field_valid) begin
            // Destination and source
            if (AT_DESTINATION[field_offset]) begin
                mac_match     <= mac_match && field_match;
                mac_broadcast <= mac_broadcast && field_byte == 8'hFF;
            end
            if (AT_SOURCE[field_offset] || (is_arp && AT_ARP_SENDER[field_offset]))
                remote_mac <= {remote_mac[39:0], field_byte};
            if (field_offset == 6'd12)
                type_high <= field_byte == 8'h08;
            if (field_offset == 6'd13) begin
                is_ip  <= type_high && field_byte == 8'h00;
                is_arp <= type_high && field_byte == 8'h06;
            end

            // ARP fixed fields
            if (AT_ARP_FIXED[field_offset] && field_byte != field_arp)
                arp_fixed <= 1'b0;

            // IPv4 header
            if (field_offset == 6'd14)
                header_5 <= field_byte == 8'h45;
            if (field_offset == 6'd16 || field_offset == 6'd17)
                total_length <= {total_length[7:0], field_byte};
            if ((field_offset == 6'd20 && field_byte[5:0] != '0) || (field_offset == 6'd21 && field_byte != '0))
                fragment <= 1'b1;
            if (field_offset == 6'd23) begin
                is_udp  <= field_byte == 8'd17;
                is_icmp <= field_byte == 8'd1;
            end
            if (AT_IP_HEADER[field_offset] && field_offset[0])
                sum <= sum + {4'd0, field_last, field_byte};
            if (is_arp ? AT_ARP_SOURCE[field_offset] : AT_IP_SOURCE[field_offset])
                remote_ip <= {remote_ip[23:0], field_byte};

            // Target address, IPv4 destination or ARP target
            if ((is_arp ? AT_ARP_TARGET[field_offset] : AT_IP_TARGET[field_offset]) && !field_match)
                ip_match <= 1'b0;

            // UDP ports and length, ICMP type and checksum
            if (AT_TRANSPORT[field_offset])
                transport <= {transport[39:0], field_byte};

            if (field_offset == 6'd18)
                udp_room <= total_length[10:0] - 11'd20;
        end
    end

    // ------------------------------------------------------------------------
    // Frame sequence
    // ------------------------------------------------------------------------
    logic        checksum_ok    = '0;
    logic        total_ok       = '0;
    logic        udp_length_ok  = '0;
    logic        udp_empty      = '0;
    logic        port_match     = '0;
    logic        echo_request   = '0;
    logic [16:0] icmp_sum       = '0;
    logic [10:0] remaining      = '0;
    logic [10:0] payload_length = '0;
    logic        stream_valid;
    logic        stream_ready;
    logic        stream_ready_n = '0;
    logic        stream_last;
    logic [7:0]  skid_data      = '0;
    logic        skid_last      = '0;

    assign stream_valid = state == P_UDP && head_valid;
    assign stream_last  = remaining == 11'd1;

    always_comb begin
        pop       = 1'b0;
        jump      = 1'b0;
        jump_addr = start;

        case (state)
            P_IDLE:
                jump = frame_count != taken;
            P_LENGTH_LO, P_LENGTH_HI, P_HEADER:
                pop = head_valid;
            P_DECIDE: begin
                jump      = 1'b1;
                jump_addr = start + (is_icmp ? ADDR_W'(40) : ADDR_W'(44));
            end
            P_UDP:
                pop = stream_valid && stream_ready;
            P_REPLY:
                pop = reply_take;
            default: ;
        endcase
    end

    assign reply_data = head;

    always_ff @(posedge clk) begin
        frame_good    <= 1'b0;
        frame_dropped <= 1'b0;
        udp_delivered <= 1'b0;
        udp_dropped   <= 1'b0;
        ip_dropped    <= 1'b0;

        if (rst) begin
            state       <= P_IDLE;
            start       <= '0;
            taken       <= '0;
            reply_valid <= 1'b0;
        end else begin
            case (state)
                P_IDLE:
                    if (jump) begin
                        taken <= taken + 1'b1;
                        state <= P_LENGTH_LO;
                    end

                P_LENGTH_LO:
                    if (head_valid) begin
                        slot_length[7:0] <= head;
                        frame_good       <= 1'b1;
                        state            <= P_LENGTH_HI;
                    end

                P_LENGTH_HI:
                    if (head_valid) begin
                        slot_length[10:8] <= head[2:0];
                        offset            <= '0;
                        state             <= P_HEADER;
                    end

                P_HEADER:
                    if (head_valid) begin
                        offset <= offset + 1'b1;
                        if (offset == 6'd0) begin
                            next_start <= start + ADDR_W'(slot_length);
                            ip_room    <= slot_length - 11'd20;
                        end

                        if (offset == 6'd41)
                            state <= P_FOLD;
                    end

                P_FOLD: begin
                    sum_fold      <= {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
                    icmp_sum      <= {1'b0, ~transport[31:16]} + 17'h0F7FF;
                    total_ok      <= (total_length[10:5] != '0 || total_length[4:2] == 3'b111)
                                     && total_length[15:11] == '0 && ip_room >= total_length[10:0];
                    udp_length_ok <= transport[15:3] != '0 && transport[15:11] == '0
                                     && transport[10:0] <= udp_room;
                    udp_empty     <= transport[15:0] == 16'd8;
                    port_match    <= transport[31:16] == LOCAL_PORT;
                    echo_request  <= transport[47:32] == 16'h0800;
                    state         <= P_CHECK;
                end

                P_CHECK: begin
                    checksum_ok    <= sum_fold[15:0] + {15'd0, sum_fold[16]} == 16'hFFFF;
                    reply_checksum <= ~(icmp_sum[15:0] + icmp_sum[16]);
                    payload_length <= transport[10:0] - 11'd8;
                    state          <= P_DECIDE;
                end

                // The queue restarts at the UDP payload (offset 42) or at the
                // echo identifier (offset 38), behind the two length bytes
                P_DECIDE: begin
                    remaining <= payload_length;
                    state     <= P_RELEASE;
                    if (!(mac_match || (mac_broadcast && is_arp)) || !(is_ip || is_arp))
                        frame_dropped <= 1'b1;
                    else if (is_arp) begin
                        if (arp_fixed && ip_match) begin
                            reply_valid <= 1'b1;
                            reply_arp   <= 1'b1;
                            state       <= P_REPLY;
                        end else
                            frame_dropped <= 1'b1;
                    end else if (!header_5 || !checksum_ok || fragment || !total_ok)
                        ip_dropped <= 1'b1;
                    else if (!ip_match)
                        frame_dropped <= 1'b1;
                    else if (is_icmp) begin
                        if (echo_request) begin
                            reply_valid <= 1'b1;
                            reply_arp   <= 1'b0;
                            state       <= P_REPLY;
                        end else
                            frame_dropped <= 1'b1;
                    end else if (is_udp) begin
                        if (!udp_length_ok)
                            ip_dropped <= 1'b1;
                        else if (!port_match || udp_empty)
                            udp_dropped <= 1'b1;
                        else
                            state <= P_UDP;
                    end else
                        frame_dropped <= 1'b1;
                end

                P_UDP:
                    if (pop) begin
                        remaining <= remaining - 1'b1;
                        if (stream_last) begin
                            udp_delivered <= 1'b1;
                            state         <= P_DRAIN;
                        end
                    end

                P_DRAIN:
                    if (!urx_valid && !stream_ready_n)
                        state <= P_RELEASE;

                P_REPLY:
                    if (reply_done) begin
                        reply_valid <= 1'b0;
                        state       <= P_RELEASE;
                    end

                default: begin
                    start <= next_start;
                    state <= P_IDLE;
                end
            endcase
        end
    end

    assign reply_mac    = remote_mac;
    assign reply_ip     = remote_ip;
    assign reply_length = total_length;

    // ------------------------------------------------------------------------
    // Release pointer, one address per cycle
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst)
            release_ptr <= '0;
        else if (release_ptr != start)
            release_ptr <= release_ptr + 1'b1;
    end

    // ------------------------------------------------------------------------
    // Datagram output register with skid
    // ------------------------------------------------------------------------
    assign stream_ready = !stream_ready_n;

    always_ff @(posedge clk) begin
        if (rst) begin
            urx_valid      <= 1'b0;
            stream_ready_n <= 1'b0;
        end else if (urx_ready || !urx_valid) begin
            if (stream_ready_n) begin
                urx_data       <= skid_data;
                urx_last       <= skid_last;
                urx_valid      <= 1'b1;
                stream_ready_n <= 1'b0;
            end else begin
                urx_data  <= head;
                urx_last  <= stream_last;
                urx_valid <= stream_valid;
            end
        end else if (stream_valid && !stream_ready_n) begin
            skid_data      <= head;
            skid_last      <= stream_last;
            stream_ready_n <= 1'b1;
        end
    end

    assign urx_meta.remote_mac  = remote_mac;
    assign urx_meta.remote_ip   = remote_ip;
    assign urx_meta.remote_port = transport[47:32];
    assign urx_meta.local_port  = LOCAL_PORT;
    assign urx_meta.length      = {5'd0, payload_length};

endmodule

`default_nettype wire
