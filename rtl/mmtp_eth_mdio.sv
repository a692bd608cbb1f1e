// ----------------------------------------------------------------------------
// mmtp_eth_mdio.sv  PHY reset, MDIO master and link polling
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_eth_mdio #(
    parameter int RESET_CYCLES = 1_250_000,
    parameter int WAKE_CYCLES  = 6_250_000,
    parameter int MDC_HALF     = 32
) (
    input  wire         clk,
    input  wire         rst,

    // PHY pins
    output logic        phy_reset_n = '0,
    output logic        phy_mdc     = '0,
    output logic        mdio_drive  = '0,
    output logic        mdio_out    = 1'b1,
    input  wire         mdio_in,
    input  wire         phy_int_n,

    // Settings and generic access
    input  logic [4:0]  phy_addr,
    input  logic        restart,
    input  logic        access_start,
    input  logic        access_write,
    input  logic [4:0]  access_reg,
    input  logic [15:0] access_data,
    output logic        access_busy,
    output logic [15:0] access_result = '0,

    // Link state
    output logic        configured   = '0,
    output logic [15:0] basic_status = '0,
    output logic        partner_1000 = '0,
    output logic        link_1000    = '0,
    output logic        interrupt
);

    // ------------------------------------------------------------------------
    // PHY reset and wake-up wait
    // ------------------------------------------------------------------------
    localparam int WAIT_W = $clog2(RESET_CYCLES + WAKE_CYCLES + 1);

    logic [WAIT_W-1:0] wait_count = '0;
    logic              waking     = 1'b1;

    always_ff @(posedge clk) begin
        if (rst || restart) begin
            wait_count  <= '0;
            phy_reset_n <= 1'b0;
            waking      <= 1'b1;
        end else if (waking) begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == WAIT_W'(RESET_CYCLES - 1))
                phy_reset_n <= 1'b1;
            if (wait_count == WAIT_W'(RESET_CYCLES + WAKE_CYCLES - 1))
                waking <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Input synchronizers
    // ------------------------------------------------------------------------
    logic mdio_sync;
    logic int_sync;

    mmtp_sync_bit #(.WIDTH(2), .STAGES(2), .RESET_VALUE(2'b11)) pin_sync (
        .clk (clk),
        .rst (rst),
        .d   ({mdio_in, phy_int_n}),
        .q   ({mdio_sync, int_sync})
    );

    assign interrupt = !int_sync;

    // ------------------------------------------------------------------------
    // Management frame engine
    // ------------------------------------------------------------------------
    // A frame is 64 bit times: 32 preamble ones, start, opcode, PHY and
    // register addresses, turnaround and 16 data bits. Output bits change
    // while MDC is low and input bits are taken just before MDC rises.
    localparam int HALF_W = $clog2(MDC_HALF);

    logic              frame_start;
    logic              frame_write;
    logic [4:0]        frame_reg;
    logic [15:0]       frame_data;
    logic              frame_busy   = '0;
    logic              frame_done   = '0;
    logic [HALF_W-1:0] half_count   = '0;
    logic              high_half    = '0;
    logic [5:0]        bit_index    = '0;
    logic [63:0]       shift        = '0;
    logic              reading      = '0;
    logic [15:0]       frame_result = '0;

    always_ff @(posedge clk) begin
        frame_done <= 1'b0;

        if (rst || restart) begin
            frame_busy <= 1'b0;
            phy_mdc    <= 1'b0;
            mdio_drive <= 1'b0;
            mdio_out   <= 1'b1;
        end else if (frame_start) begin
            frame_busy <= 1'b1;
            half_count <= '0;
            high_half  <= 1'b0;
            bit_index  <= '0;
            reading    <= !frame_write;
            shift      <= {32'hFFFF_FFFF, 2'b01, frame_write ? 2'b01 : 2'b10, phy_addr,
                           frame_reg, 2'b10, frame_data};
            mdio_drive <= 1'b1;
            mdio_out   <= 1'b1;
        end else if (frame_busy) begin
            half_count <= half_count + 1'b1;
            if (half_count == HALF_W'(MDC_HALF - 1)) begin
                half_count <= '0;
                high_half  <= !high_half;
                phy_mdc    <= !high_half;
                if (!high_half) begin
                    if (reading && bit_index[5:4] == 2'b11)
                        frame_result <= {frame_result[14:0], mdio_sync};
                end else begin
                    bit_index <= bit_index + 1'b1;
                    shift     <= {shift[62:0], 1'b1};
                    if (bit_index == 6'd63) begin
                        frame_busy <= 1'b0;
                        frame_done <= 1'b1;
                        mdio_drive <= 1'b0;
                    end
                    if (reading && bit_index == 6'd45)
                        mdio_drive <= 1'b0;
                end
            end
            if (half_count == '0 && !high_half)
                mdio_out <= shift[63];
        end
    end

    // ------------------------------------------------------------------------
    // Configuration and polling
    // ------------------------------------------------------------------------
    // After the wait the PHY gets three writes: 1000BASE-T control with full
    // duplex only, the advertisement with no 10 or 100 Mb/s ability, then
    // auto-negotiation enabled and restarted. Polling then reads the basic
    // status and the 1000BASE-T status in turn, with a pending generic
    // access served between two polls.
    typedef enum logic [2:0] {
        S_WAIT, S_CONTROL_1000, S_ADVERTISE, S_RESTART, S_POLL_STATUS, S_POLL_1000, S_ACCESS
    } step_t;

    step_t       step           = S_WAIT;
    logic        step_issued    = '0;
    logic        access_pending = '0;
    logic        pending_write  = '0;
    logic [4:0]  pending_reg    = '0;
    logic [15:0] pending_data   = '0;
    logic        polled         = '0;

    always_comb begin
        frame_write = 1'b0;
        frame_reg   = 5'd1;
        frame_data  = 16'h0000;
        case (step)
            S_CONTROL_1000: begin
                frame_write = 1'b1;
                frame_reg   = 5'd9;
                frame_data  = 16'h0200;
            end
            S_ADVERTISE: begin
                frame_write = 1'b1;
                frame_reg   = 5'd4;
                frame_data  = 16'h0001;
            end
            S_RESTART: begin
                frame_write = 1'b1;
                frame_reg   = 5'd0;
                frame_data  = 16'h1340;
            end
            S_POLL_1000:
                frame_reg = 5'd10;
            S_ACCESS: begin
                frame_write = pending_write;
                frame_reg   = pending_reg;
                frame_data  = pending_data;
            end
            default: ;
        endcase
    end

    assign frame_start = step != S_WAIT && !step_issued && !frame_busy && !frame_done;
    assign access_busy = access_pending;

    always_ff @(posedge clk) begin
        if (rst || restart) begin
            step           <= S_WAIT;
            step_issued    <= 1'b0;
            access_pending <= 1'b0;
            configured     <= 1'b0;
            polled         <= 1'b0;
            access_result  <= '0;
            basic_status   <= '0;
            partner_1000   <= 1'b0;
            link_1000      <= 1'b0;
        end else begin
            if (access_start && !access_pending) begin
                access_pending <= 1'b1;
                pending_write  <= access_write;
                pending_reg    <= access_reg;
                pending_data   <= access_data;
            end

            if (frame_start)
                step_issued <= 1'b1;

            case (step)
                S_WAIT:
                    if (!waking)
                        step <= S_CONTROL_1000;
                default:
                    if (frame_done) begin
                        step_issued <= 1'b0;
                        case (step)
                            S_CONTROL_1000: step <= S_ADVERTISE;
                            S_ADVERTISE:    step <= S_RESTART;
                            S_RESTART: begin
                                configured <= 1'b1;
                                step       <= S_POLL_STATUS;
                            end
                            S_POLL_STATUS: begin
                                basic_status <= frame_result;
                                step         <= S_POLL_1000;
                            end
                            S_POLL_1000: begin
                                partner_1000 <= frame_result[11];
                                polled       <= 1'b1;
                                if (access_pending)
                                    step <= S_ACCESS;
                                else
                                    step <= S_POLL_STATUS;
                            end
                            default: begin
                                access_pending <= 1'b0;
                                if (!pending_write)
                                    access_result <= frame_result;
                                step <= S_POLL_STATUS;
                            end
                        endcase
                    end
            endcase

            // All ones is what a bus without a PHY reads, so it never counts as a link
            link_1000 <= polled && basic_status[2] && basic_status[5] && partner_1000
                         && basic_status != 16'hFFFF;
        end
    end

endmodule

`default_nettype wire
