// ----------------------------------------------------------------------------
// mmtp_bus_tx_status.sv  Transmit phase status and divider restarts
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_bus_tx_status
    import mmtp_pkg::*;
#(
    parameter logic [23:0] BASE = 24'h000360
) (
    input  wire         clk,
    input  wire         rst,
    /* verilator lint_off UNUSEDSIGNAL */
    input  bus_req_t    req,
    /* verilator lint_on UNUSEDSIGNAL */
    output bus_rsp_t    rsp = '0,

    // From mmtp_link_tx, transmit domain
    input  wire  [4:0]  tx_status
);

    localparam logic [31:0] ERR_UNMAPPED = 32'h0000_0006;

    // ------------------------------------------------------------------------
    // Divider restarts
    // ------------------------------------------------------------------------
    // The status is taken into a register beside the target first, because
    // the transmitter sits at its pins. A restart asserts the transmitter's
    // own reset with the divider stopped, so the first edges after it show
    // the reset already high. The transmit hold resets this count as well.
    logic [4:0]  status          = '0;
    logic        restarting;
    logic        restarting_last = 1'b1;
    logic [15:0] restarts        = '0;

    always_ff @(posedge clk)
        status <= tx_status;

    assign restarting = status[4];

    always_ff @(posedge clk) begin
        if (rst) begin
            restarting_last <= 1'b1;
            restarts        <= '0;
        end else begin
            restarting_last <= restarting;
            if (restarting && !restarting_last && restarts != '1)
                restarts <= restarts + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Words
    // ------------------------------------------------------------------------
    logic taken  = '0;
    logic mapped = '0;
    logic second = '0;

    always_ff @(posedge clk) begin
        taken  <= req.req && !rst;
        mapped <= req.addr[23:4] == BASE[23:4] && !req.write && req.addr[3:1] == 3'd0;
        second <= req.addr[0];
    end

    always_ff @(posedge clk) begin
        rsp <= '0;
        if (!rst && taken) begin
            rsp.done <= 1'b1;
            if (!mapped) begin
                rsp.err   <= 1'b1;
                rsp.rdata <= ERR_UNMAPPED;
            end else if (!second) begin
                rsp.rdata <= {28'd0, status[3:0]};
            end else begin
                rsp.rdata <= {16'd0, restarts};
            end
        end
    end

endmodule

`default_nettype wire
