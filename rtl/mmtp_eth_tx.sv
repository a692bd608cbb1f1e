// ----------------------------------------------------------------------------
// mmtp_eth_tx.sv  Transmit buffer, frame builder and RGMII output
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_eth_tx
    import mmtp_pkg::*;
    import mmtp_eth_pkg::*;
#(
    parameter bit IO_CELLS = 1'b1
) (
    input  wire         clk,
    input  wire         clk90,
    input  wire         rst,
    input  logic        link_up,
    input  logic [47:0] board_mac,
    input  logic [31:0] board_ip,

    // Client ports, 0 ahead of 1
    input  logic        utx0_valid,
    input  logic [7:0]  utx0_data,
    input  logic        utx0_last,
    input  udp_meta_t   utx0_meta,
    output logic        utx0_ready = '0,
    input  logic        utx1_valid,
    input  logic [7:0]  utx1_data,
    input  logic        utx1_last,
    input  udp_meta_t   utx1_meta,
    output logic        utx1_ready     = '0,
    output logic        utx1_sent      = '0,
    output logic        utx1_discarded = '0,

    // Replies from the parser
    input  logic        reply_valid,
    input  logic        reply_arp,
    input  logic [47:0] reply_mac,
    input  logic [31:0] reply_ip,
    input  logic [15:0] reply_length,
    input  logic [15:0] reply_checksum,
    input  logic [7:0]  reply_data,
    output logic        reply_take,
    output logic        reply_done = '0,

    // PHY pins
    output wire         rgmii_txc,
    output wire         rgmii_tx_ctl,
    output wire  [3:0]  rgmii_txd,

    // Events
    output logic        frame_sent = '0,
    output logic        arp_sent   = '0,
    output logic        icmp_sent  = '0
);

    // ------------------------------------------------------------------------
    // Datagram buffer
    // ------------------------------------------------------------------------
    // One datagram is taken whole before its frame starts, so a client may
    // pause inside a datagram. Filling and sending take turns.
    typedef enum logic [1:0] {F_FREE, F_FILL, F_FULL, F_SEND} fill_state_t;

    fill_state_t fill_state = F_FREE;
    logic        fill_port  = '0;
    logic [10:0] fill_count = '0;

    // The lengths sent come from the bytes counted, not from meta.length
    /* verilator lint_off UNUSEDSIGNAL */
    udp_meta_t   fill_meta = '0;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        fill_oversize = '0;
    logic        in_valid;
    logic [7:0]  in_data;
    logic        in_last;
    logic        beat;
    logic        send_start;
    logic        send_end      = '0;

    assign in_valid   = fill_port ? utx1_valid : utx0_valid;
    assign in_data    = fill_port ? utx1_data  : utx0_data;
    assign in_last    = fill_port ? utx1_last  : utx0_last;
    assign beat       = fill_state == F_FILL && in_valid;

    logic        write_en   = '0;
    logic [10:0] write_addr = '0;
    logic [7:0]  write_data = '0;

    // The ready outputs are registers that follow F_FILL and fill_port
    // exactly. They run across the die to the readout sender and the
    // protocol engine, so no logic may sit between them and the flip-flop.
    // The readout sender keeps each event until its frame is sent, so port 1
    // also reports whether its datagram was sent or discarded.
    //
    // Port 1 is passed over in the cycle of its discard pulse. The readout
    // registers the pulse and withdraws the byte it presents only in the
    // next cycle, so that byte must not be taken.
    always_ff @(posedge clk) begin
        write_en       <= 1'b0;
        utx0_ready     <= 1'b0;
        utx1_ready     <= 1'b0;
        utx1_sent      <= 1'b0;
        utx1_discarded <= 1'b0;

        if (rst)
            fill_state <= F_FREE;
        else begin
            case (fill_state)
                F_FREE: begin
                    fill_count    <= '0;
                    fill_oversize <= 1'b0;
                    if (utx0_valid) begin
                        fill_port  <= 1'b0;
                        fill_meta  <= utx0_meta;
                        fill_state <= F_FILL;
                        utx0_ready <= 1'b1;
                    end else if (utx1_valid && !utx1_discarded) begin
                        fill_port  <= 1'b1;
                        fill_meta  <= utx1_meta;
                        fill_state <= F_FILL;
                        utx1_ready <= 1'b1;
                    end
                end

                F_FILL: begin
                    utx0_ready <= !fill_port && !(beat && in_last);
                    utx1_ready <= fill_port && !(beat && in_last);
                    if (beat) begin
                        if (fill_count == 11'(UDP_DATA_MAX))
                            fill_oversize <= 1'b1;
                        else begin
                            write_en   <= 1'b1;
                            write_addr <= fill_count;
                            write_data <= in_data;
                            fill_count <= fill_count + 1'b1;
                        end
                        if (in_last) begin
                            if (fill_oversize || fill_count == 11'(UDP_DATA_MAX) || !link_up) begin
                                fill_state     <= F_FREE;
                                utx1_discarded <= fill_port;
                            end else
                                fill_state <= F_FULL;
                        end
                    end
                end

                F_FULL:
                    if (send_start)
                        fill_state <= F_SEND;
                    else if (!link_up) begin
                        fill_state     <= F_FREE;
                        utx1_discarded <= fill_port;
                    end

                // A client already waiting is taken as the frame ends, so a
                // queue of datagrams loses no cycle to the free state
                default:
                    if (send_end) begin
                        utx1_sent     <= fill_port;
                        fill_count    <= '0;
                        fill_oversize <= 1'b0;
                        if (utx0_valid) begin
                            fill_port  <= 1'b0;
                            fill_meta  <= utx0_meta;
                            fill_state <= F_FILL;
                            utx0_ready <= 1'b1;
                        end else if (utx1_valid) begin
                            fill_port  <= 1'b1;
                            fill_meta  <= utx1_meta;
                            fill_state <= F_FILL;
                            utx1_ready <= 1'b1;
                        end else begin
                            fill_state <= F_FREE;
                        end
                    end
            endcase
        end
    end

    (* no_rw_check *) logic [7:0] buffer [2048];
    logic [10:0] payload_addr = '0;
    logic [7:0]  buffer_q     = '0;
    logic [7:0]  payload_q    = '0;

    always_ff @(posedge clk) begin
        if (write_en)
            buffer[write_addr] <= write_data;
        buffer_q  <= buffer[payload_addr];
        payload_q <= buffer_q;
    end

    // ------------------------------------------------------------------------
    // Frame builder
    // ------------------------------------------------------------------------
    typedef enum logic [2:0] {
        T_IDLE, T_PREAMBLE, T_HEADER, T_PAYLOAD, T_PAD, T_FCS, T_GAP
    } tx_state_t;

    typedef enum logic [1:0] {K_ARP, K_ICMP, K_UDP} kind_t;

    tx_state_t   state         = T_IDLE;
    kind_t       kind          = K_ARP;
    logic [47:0] dst_mac       = '0;
    logic [31:0] dst_ip        = '0;
    logic [15:0] ip_total      = '0;
    logic [15:0] udp_length    = '0;
    logic [10:0] payload_count = '0;
    logic [5:0]  header_last   = '0;
    logic [10:0] offset        = '0;
    logic        padded        = '0;
    logic [3:0]  step          = '0;
    logic [19:0] sum           = '0;
    logic [15:0] ip_checksum   = '0;
    logic [5:0]  ahead         = '0;
    logic [7:0]  header_next   = '0;

    logic [7:0]  build_byte = '0;
    logic        build_en   = '0;
    logic        build_crc  = '0;
    logic        build_fcs  = '0;

    // The parser and the datagram buffer hold the addresses until the frame
    // is sent. The copies lag kind by a cycle, which is harmless because the
    // first use is in step 3 of the preamble, and they take the kind
    // multiplexer out of the header lookup.
    always_ff @(posedge clk) begin
        dst_mac <= kind == K_UDP ? fill_meta.remote_mac : reply_mac;
        dst_ip  <= kind == K_UDP ? fill_meta.remote_ip  : reply_ip;
    end

    function automatic logic [7:0] header_at(input logic [5:0] index);
        logic [7:0] header_byte;
        case (index)
            6'd0:  header_byte = dst_mac[47:40];
            6'd1:  header_byte = dst_mac[39:32];
            6'd2:  header_byte = dst_mac[31:24];
            6'd3:  header_byte = dst_mac[23:16];
            6'd4:  header_byte = dst_mac[15:8];
            6'd5:  header_byte = dst_mac[7:0];
            6'd6:  header_byte = board_mac[47:40];
            6'd7:  header_byte = board_mac[39:32];
            6'd8:  header_byte = board_mac[31:24];
            6'd9:  header_byte = board_mac[23:16];
            6'd10: header_byte = board_mac[15:8];
            6'd11: header_byte = board_mac[7:0];
            6'd12: header_byte = 8'h08;
            6'd13: header_byte = kind == K_ARP ? 8'h06 : 8'h00;
            default: header_byte = 8'h00;
        endcase

        if (kind == K_ARP) begin
            case (index)
                6'd15: header_byte = 8'h01;
                6'd16: header_byte = 8'h08;
                6'd18: header_byte = 8'h06;
                6'd19: header_byte = 8'h04;
                6'd21: header_byte = 8'h02;
                6'd22: header_byte = board_mac[47:40];
                6'd23: header_byte = board_mac[39:32];
                6'd24: header_byte = board_mac[31:24];
                6'd25: header_byte = board_mac[23:16];
                6'd26: header_byte = board_mac[15:8];
                6'd27: header_byte = board_mac[7:0];
                6'd28: header_byte = board_ip[31:24];
                6'd29: header_byte = board_ip[23:16];
                6'd30: header_byte = board_ip[15:8];
                6'd31: header_byte = board_ip[7:0];
                6'd32: header_byte = dst_mac[47:40];
                6'd33: header_byte = dst_mac[39:32];
                6'd34: header_byte = dst_mac[31:24];
                6'd35: header_byte = dst_mac[23:16];
                6'd36: header_byte = dst_mac[15:8];
                6'd37: header_byte = dst_mac[7:0];
                6'd38: header_byte = dst_ip[31:24];
                6'd39: header_byte = dst_ip[23:16];
                6'd40: header_byte = dst_ip[15:8];
                6'd41: header_byte = dst_ip[7:0];
                default: ;
            endcase
        end else begin
            case (index)
                6'd14: header_byte = 8'h45;
                6'd16: header_byte = ip_total[15:8];
                6'd17: header_byte = ip_total[7:0];
                6'd20: header_byte = 8'h40;
                6'd22: header_byte = 8'h40;
                6'd23: header_byte = kind == K_UDP ? 8'd17 : 8'd1;
                6'd24: header_byte = ip_checksum[15:8];
                6'd25: header_byte = ip_checksum[7:0];
                6'd26: header_byte = board_ip[31:24];
                6'd27: header_byte = board_ip[23:16];
                6'd28: header_byte = board_ip[15:8];
                6'd29: header_byte = board_ip[7:0];
                6'd30: header_byte = dst_ip[31:24];
                6'd31: header_byte = dst_ip[23:16];
                6'd32: header_byte = dst_ip[15:8];
                6'd33: header_byte = dst_ip[7:0];
                default: ;
            endcase
            if (kind == K_UDP) begin
                case (index)
                    6'd34: header_byte = fill_meta.local_port[15:8];
                    6'd35: header_byte = fill_meta.local_port[7:0];
                    6'd36: header_byte = fill_meta.remote_port[15:8];
                    6'd37: header_byte = fill_meta.remote_port[7:0];
                    6'd38: header_byte = udp_length[15:8];
                    6'd39: header_byte = udp_length[7:0];
                    default: ;
                endcase
            end else begin
                case (index)
                    6'd36: header_byte = reply_checksum[15:8];
                    6'd37: header_byte = reply_checksum[7:0];
                    default: ;
                endcase
            end
        end
        return header_byte;
    endfunction

    // The header is looked up two cycles ahead of its use, in two halves so
    // that each multiplexer stays shallow
    logic [7:0] header_low   = '0;
    logic [7:0] header_high  = '0;
    logic       header_upper = '0;

    always_ff @(posedge clk) begin
        header_low   <= header_at({1'b0, ahead[4:0]});
        header_high  <= header_at({1'b1, ahead[4:0]});
        header_upper <= ahead[5];
        header_next  <= header_upper ? header_high : header_low;
    end

    assign send_start = state == T_IDLE && link_up && !reply_valid && fill_state == F_FULL;
    assign reply_take = state == T_PAYLOAD && kind == K_ICMP;

    always_ff @(posedge clk) begin
        reply_done <= 1'b0;
        send_end   <= 1'b0;
        frame_sent <= 1'b0;
        arp_sent   <= 1'b0;
        icmp_sent  <= 1'b0;
        build_en   <= 1'b0;
        build_crc  <= 1'b0;
        build_fcs  <= 1'b0;
        build_byte <= 8'h00;

        if (rst) begin
            state <= T_IDLE;
            step  <= '0;
        end else begin
            case (state)
                T_IDLE: begin
                    step         <= '0;
                    offset       <= '0;
                    padded       <= 1'b0;
                    payload_addr <= '0;
                    if (reply_valid && !link_up) begin
                        reply_done <= 1'b1;
                        state      <= T_GAP;
                    end else if (reply_valid) begin
                        kind          <= kind_t'(reply_arp ? K_ARP : K_ICMP);
                        ip_total      <= reply_length;
                        payload_count <= reply_arp ? 11'd0 : reply_length[10:0] - 11'd24;
                        header_last   <= reply_arp ? 6'd41 : 6'd37;
                        sum           <= 20'h0C501;
                        state         <= T_PREAMBLE;
                    end else if (send_start) begin
                        kind          <= K_UDP;
                        ip_total      <= {5'd0, fill_count + 11'd28};
                        udp_length    <= {5'd0, fill_count + 11'd8};
                        payload_count <= fill_count;
                        header_last   <= 6'd41;
                        sum           <= 20'h0C511;
                        state         <= T_PREAMBLE;
                    end
                end

                // The IPv4 header checksum is summed while the preamble goes out
                T_PREAMBLE: begin
                    ahead      <= step == 4'd6 ? 6'd1 : step == 4'd7 ? 6'd2 : 6'd0;
                    build_en   <= 1'b1;
                    build_byte <= step == 4'd7 ? 8'hD5 : 8'h55;
                    step       <= step + 1'b1;
                    case (step)
                        4'd0:    sum <= sum + {4'd0, ip_total};
                        4'd1:    sum <= sum + {4'd0, board_ip[31:16]};
                        4'd2:    sum <= sum + {4'd0, board_ip[15:0]};
                        4'd3:    sum <= sum + {4'd0, dst_ip[31:16]};
                        4'd4:    sum <= sum + {4'd0, dst_ip[15:0]};
                        4'd5:    sum <= {4'd0, sum[15:0]} + {16'd0, sum[19:16]};
                        4'd6:    sum <= {4'd0, sum[15:0]} + {19'd0, sum[16]};
                        default: begin
                            ip_checksum <= ~sum[15:0];
                            step        <= '0;
                            state       <= T_HEADER;
                        end
                    endcase
                end

                T_HEADER: begin
                    build_en   <= 1'b1;
                    build_crc  <= 1'b1;
                    build_byte <= header_next;
                    offset     <= offset + 1'b1;
                    ahead      <= ahead + 1'b1;
                    if (offset[5:0] == 6'd40 || offset[5:0] == 6'd41)
                        payload_addr <= payload_addr + 1'b1;
                    if (offset[5:0] == header_last)
                        state <= tx_state_t'(payload_count != '0 ? T_PAYLOAD : T_PAD);
                end

                T_PAYLOAD: begin
                    build_en      <= 1'b1;
                    build_crc     <= 1'b1;
                    build_byte    <= kind == K_UDP ? payload_q : reply_data;
                    offset        <= offset + 1'b1;
                    payload_addr  <= payload_addr + 1'b1;
                    payload_count <= payload_count - 1'b1;
                    if (offset == 11'd58)
                        padded <= 1'b1;
                    if (payload_count == 11'd1)
                        state <= tx_state_t'(padded ? T_FCS : T_PAD);
                end

                T_PAD: begin
                    build_en   <= 1'b1;
                    build_crc  <= 1'b1;
                    offset     <= offset + 1'b1;
                    if (offset == 11'd58)
                        padded <= 1'b1;
                    if (padded)
                        state <= T_FCS;
                end

                T_FCS: begin
                    build_en  <= 1'b1;
                    build_fcs <= 1'b1;
                    step      <= step + 1'b1;
                    if (step == 4'd3) begin
                        step       <= '0;
                        frame_sent <= 1'b1;
                        arp_sent   <= kind == K_ARP;
                        icmp_sent  <= kind == K_ICMP;
                        reply_done <= kind != K_UDP;
                        send_end   <= kind == K_UDP;
                        state      <= T_GAP;
                    end
                end

                default: begin
                    step <= step + 1'b1;
                    if (step == 4'd11)
                        state <= T_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Frame check sequence
    // ------------------------------------------------------------------------
    logic [31:0] crc      = '1;
    logic [7:0]  out_byte = '0;
    logic        out_en   = '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            crc      <= '1;
            out_byte <= '0;
            out_en   <= 1'b0;
        end else begin
            out_en <= build_en;
            if (build_fcs) begin
                out_byte <= ~crc[7:0];
                crc      <= {8'hFF, crc[31:8]};
            end else begin
                out_byte <= build_byte;
                if (build_crc)
                    crc <= crc32_next(crc, build_byte);
                else
                    crc <= '1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // DDR output cells
    // ------------------------------------------------------------------------
    // TXC comes from the 90-degree clock, so its edges sit 2 ns into the
    // data eye and the PHY needs no delay of its own on the transmit side.
    // The cells take no reset, so TXC runs whenever clk90 does, and TX_CTL
    // falls through its register within two cycles of a reset.
    if (IO_CELLS) begin : io
        ODDRX1F txc_ddr (
            .SCLK (clk90),
            .RST  (1'b0),
            .D0   (1'b1),
            .D1   (1'b0),
            .Q    (rgmii_txc)
        );

        ODDRX1F tx_ctl_ddr (
            .SCLK (clk),
            .RST  (1'b0),
            .D0   (out_en),
            .D1   (out_en),
            .Q    (rgmii_tx_ctl)
        );

        for (genvar i = 0; i < 4; i++) begin : g_txd
            ODDRX1F txd_ddr (
                .SCLK (clk),
                .RST  (1'b0),
                .D0   (out_byte[i]),
                .D1   (out_byte[i + 4]),
                .Q    (rgmii_txd[i])
            );
        end
    end else begin : fabric
        // Out-of-context builds cannot place IOLOGIC, so registers stand in
        // for the output cells and keep the byte path alive
        logic [4:0] stand_in = '0;

        always_ff @(posedge clk)
            stand_in <= {out_en, out_byte[3:0] ^ out_byte[7:4]};

        assign rgmii_tx_ctl = stand_in[4];
        assign rgmii_txd    = stand_in[3:0];
        assign rgmii_txc    = clk90;
    end

endmodule

`default_nettype wire
