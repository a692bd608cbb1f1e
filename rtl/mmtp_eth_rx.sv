// ----------------------------------------------------------------------------
// mmtp_eth_rx.sv  RGMII receive MAC and store-and-forward frame buffer
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_eth_rx
    import mmtp_eth_pkg::*;
#(
    parameter bit IO_CELLS = 1'b1,
    parameter int ADDR_W   = 12
) (
    // PHY side
    input  wire               rgmii_rxc,
    input  wire               rgmii_rx_ctl,
    input  wire  [3:0]        rgmii_rxd,

    // Ethernet domain
    input  wire               clk,
    input  wire               rst,
    input  logic              link_up,
    input  logic [ADDR_W-1:0] read_addr,
    output logic [7:0]        read_data,
    output logic [6:0]        frame_count,
    input  logic [ADDR_W-1:0] release_ptr,
    output logic              fcs_error,
    output logic              length_error,
    output logic              overflow
);

    // ------------------------------------------------------------------------
    // Receive domain reset and link state
    // ------------------------------------------------------------------------
    logic rx_hold = '0;
    logic rx_rst;
    logic link_rx;

    // The reset crosses from its own register, so that rst itself is only
    // ever taken synchronously
    always_ff @(posedge clk)
        rx_hold <= rst;

    mmtp_sync_reset rx_reset_sync (
        .clk     (rgmii_rxc),
        .rst_in  (rx_hold),
        .rst_out (rx_rst)
    );

    mmtp_sync_bit #(.WIDTH(1), .STAGES(2)) link_sync (
        .clk (rgmii_rxc),
        .rst (rx_rst),
        .d   (link_up),
        .q   (link_rx)
    );

    // ------------------------------------------------------------------------
    // DDR input cells
    // ------------------------------------------------------------------------
    // The PHY delays rgmii_rxc by 2 ns, so both edges fall in the middle of
    // the data eye and the cells take the pins with no delay of their own.
    logic [3:0] rxd_rise;
    logic [3:0] rxd_fall;
    logic       ctl_rise;
    logic       ctl_fall;

    if (IO_CELLS) begin : io
        IDDRX1F rx_ctl_ddr (
            .D    (rgmii_rx_ctl),
            .SCLK (rgmii_rxc),
            .RST  (1'b0),
            .Q0   (ctl_rise),
            .Q1   (ctl_fall)
        );

        for (genvar i = 0; i < 4; i++) begin : g_rxd
            IDDRX1F rxd_ddr (
                .D    (rgmii_rxd[i]),
                .SCLK (rgmii_rxc),
                .RST  (1'b0),
                .Q0   (rxd_rise[i]),
                .Q1   (rxd_fall[i])
            );
        end
    end else begin : fabric
        // Out-of-context builds cannot place IOLOGIC, so fabric registers
        // on both edges stand in for the input cells
        logic [4:0] rise_bits = '0;
        logic [4:0] fall_bits = '0;

        always_ff @(posedge rgmii_rxc)
            rise_bits <= {rgmii_rx_ctl, rgmii_rxd};

        always_ff @(negedge rgmii_rxc)
            fall_bits <= {rgmii_rx_ctl, rgmii_rxd};

        always_ff @(posedge rgmii_rxc)
            {ctl_rise, rxd_rise, ctl_fall, rxd_fall} <= {rise_bits, fall_bits};
    end

    logic [7:0] rx_byte = '0;
    logic       rx_dv   = '0;
    logic       rx_er   = '0;

    always_ff @(posedge rgmii_rxc) begin
        rx_byte <= {rxd_fall, rxd_rise};
        rx_dv   <= ctl_rise;
        rx_er   <= ctl_rise ^ ctl_fall;
    end

    // ------------------------------------------------------------------------
    // Read pointer from the Ethernet domain
    // ------------------------------------------------------------------------
    logic [ADDR_W-1:0] release_rx;

    mmtp_eth_gray #(.WIDTH(ADDR_W)) release_cross (
        .src_clk   (clk),
        .src_rst   (rst),
        .src_count (release_ptr),
        .dst_clk   (rgmii_rxc),
        .dst_rst   (rx_rst),
        .dst_count (release_rx)
    );

    // ------------------------------------------------------------------------
    // Frame reception
    // ------------------------------------------------------------------------
    typedef enum logic [2:0] {
        R_IDLE, R_PREAMBLE, R_DATA, R_DISCARD, R_CHECK, R_LENGTH
    } rx_state_t;

    rx_state_t         state          = R_IDLE;
    logic [ADDR_W-1:0] start          = '0;
    logic [ADDR_W-1:0] write_ptr      = '0;
    logic [ADDR_W:0]   room           = '0;
    logic [10:0]       count          = '0;
    logic [31:0]       crc            = '1;
    logic              saw_error      = '0;
    logic              full           = '0;
    logic              crc_match      = '0;
    logic [ADDR_W:0]   free_space     = '0;
    logic              room_zero      = '0;
    logic              reached_min    = '0;
    logic              reached_max    = '0;
    logic              over_max       = '0;
    logic [10:0]       slot_length;
    logic              write_en       = '0;
    logic [ADDR_W-1:0] write_addr     = '0;
    logic [7:0]        write_data     = '0;
    logic [6:0]        stored         = '0;
    logic              fcs_event      = '0;
    logic              length_event   = '0;
    logic              overflow_event = '0;
    logic              frame_fcs_bad;
    logic              frame_length_bad;

    assign frame_fcs_bad    = saw_error || !crc_match;
    assign frame_length_bad = !reached_min || over_max;
    assign slot_length      = count + 11'd2;

    // Free space ahead of the frame start, less the two length bytes, and the
    // FCS residue test, both one cycle behind their inputs
    always_ff @(posedge rgmii_rxc) begin
        free_space <= {1'b0, release_rx - start - 1'b1} - (ADDR_W + 1)'(2);
        crc_match  <= crc == FCS_RESIDUE;
    end

    always_ff @(posedge rgmii_rxc) begin
        write_en       <= 1'b0;
        fcs_event      <= 1'b0;
        length_event   <= 1'b0;
        overflow_event <= 1'b0;

        if (rx_rst) begin
            state         <= R_IDLE;
            start         <= '0;
            write_ptr     <= '0;
            stored        <= '0;
            room          <= '0;
            count         <= '0;
            crc           <= '1;
            saw_error     <= 1'b0;
            full          <= 1'b0;
        end else begin
            case (state)
                R_IDLE, R_PREAMBLE: begin
                    if (!rx_dv)
                        state <= R_IDLE;
                    else if (!link_rx)
                        state <= R_DISCARD;
                    else if (rx_byte == 8'hD5) begin
                        state       <= R_DATA;
                        write_ptr   <= start + ADDR_W'(2);
                        room        <= free_space;
                        room_zero   <= free_space == '0 || free_space[ADDR_W];
                        count       <= '0;
                        crc         <= '1;
                        saw_error   <= 1'b0;
                        full        <= 1'b0;
                        reached_min <= 1'b0;
                        reached_max <= 1'b0;
                        over_max    <= 1'b0;
                    end else if (rx_byte == 8'h55)
                        state <= R_PREAMBLE;
                    else
                        state <= R_DISCARD;
                end

                R_DATA: begin
                    if (rx_dv) begin
                        crc       <= crc32_next(crc, rx_byte);
                        saw_error <= saw_error || rx_er;
                        if (count != '1)
                            count <= count + 1'b1;
                        if (count == 11'(FRAME_MIN - 1))
                            reached_min <= 1'b1;
                        if (count == 11'(FRAME_MAX - 1))
                            reached_max <= 1'b1;
                        if (count == 11'(FRAME_MAX))
                            over_max <= 1'b1;
                        if (!reached_max && !full) begin
                            if (room_zero)
                                full <= 1'b1;
                            else begin
                                write_en   <= 1'b1;
                                write_addr <= write_ptr;
                                write_data <= rx_byte;
                                write_ptr  <= write_ptr + 1'b1;
                                room       <= room - 1'b1;
                                room_zero  <= room == (ADDR_W + 1)'(1);
                            end
                        end
                    end else
                        state <= R_CHECK;
                end

                R_CHECK: begin
                    if (frame_fcs_bad || frame_length_bad || full) begin
                        fcs_event      <= frame_fcs_bad;
                        length_event   <= !frame_fcs_bad && frame_length_bad;
                        overflow_event <= !frame_fcs_bad && !frame_length_bad;
                        state          <= R_IDLE;
                    end else begin
                        write_en   <= 1'b1;
                        write_addr <= start;
                        write_data <= slot_length[7:0];
                        state      <= R_LENGTH;
                    end
                end

                R_LENGTH: begin
                    write_en   <= 1'b1;
                    write_addr <= start + 1'b1;
                    write_data <= {5'd0, slot_length[10:8]};
                    start      <= write_ptr;
                    stored     <= stored + 1'b1;
                    state      <= R_IDLE;
                end

                default: begin
                    if (!rx_dv)
                        state <= R_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Frame buffer
    // ------------------------------------------------------------------------
    logic [7:0] buffer [2**ADDR_W];

    always_ff @(posedge rgmii_rxc) begin
        if (write_en)
            buffer[write_addr] <= write_data;
    end

    always_ff @(posedge clk)
        read_data <= buffer[read_addr];

    // ------------------------------------------------------------------------
    // Stored frame count to the Ethernet domain
    // ------------------------------------------------------------------------
    // The count steps in the cycle that writes the high length byte, and its
    // Gray code leaves a cycle later, so the whole frame is in the buffer
    // before the parser can see it. Stored frames are at least 70 cycles
    // apart, so the count moves by one at a time. It wraps at 128, above the
    // 62 frames of 64 bytes that the buffer can hold, so a full buffer never
    // reads as empty to the parser.
    mmtp_eth_gray #(.WIDTH(7)) stored_cross (
        .src_clk   (rgmii_rxc),
        .src_rst   (rx_rst),
        .src_count (stored),
        .dst_clk   (clk),
        .dst_rst   (rst),
        .dst_count (frame_count)
    );

    // ------------------------------------------------------------------------
    // Error events
    // ------------------------------------------------------------------------
    mmtp_eth_events fcs_cross (
        .src_clk  (rgmii_rxc),
        .src_rst  (rx_rst),
        .event_in (fcs_event),
        .dst_clk  (clk),
        .dst_rst  (rst),
        .pulse    (fcs_error)
    );

    mmtp_eth_events length_cross (
        .src_clk  (rgmii_rxc),
        .src_rst  (rx_rst),
        .event_in (length_event),
        .dst_clk  (clk),
        .dst_rst  (rst),
        .pulse    (length_error)
    );

    mmtp_eth_events overflow_cross (
        .src_clk  (rgmii_rxc),
        .src_rst  (rx_rst),
        .event_in (overflow_event),
        .dst_clk  (clk),
        .dst_rst  (rst),
        .pulse    (overflow)
    );

endmodule

`default_nettype wire
