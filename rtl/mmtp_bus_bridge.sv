// ----------------------------------------------------------------------------
// mmtp_bus_bridge.sv  Register bus bridge into another clock domain
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_bus_bridge
    import mmtp_pkg::*;
#(
    parameter int STAGES = 2
) (
    // Ethernet side, target
    input  wire       clk,
    input  wire       rst,
    input  bus_req_t  req,
    output bus_rsp_t  rsp = '0,

    // Far side, master
    input  wire       far_clk,
    input  wire       far_rst,
    input  wire       far_down,
    output bus_req_t  far_req = '0,
    input  bus_rsp_t  far_rsp
);

    localparam logic [31:0] ERR_BUSY = 32'h0000_0003;
    localparam logic [31:0] ERR_DOWN = 32'h0000_0004;
    localparam logic [31:0] ERR_MET  = 32'h0000_0005;

    // ------------------------------------------------------------------------
    // Handshake levels
    // ------------------------------------------------------------------------
    // A request is open while the two levels differ. Neither level has a
    // reset, so a reset of either side can never make or drop a change; the
    // far side returns the level of a request it will not serve instead.
    /* verilator lint_off PROCASSINIT */
    logic request_level = 1'b0;
    logic answer_level  = 1'b0;
    /* verilator lint_on PROCASSINIT */

    logic request_seen;
    logic answer_seen;

    // Held fields, stable while the request is open
    logic        held_write  = '0;
    logic [23:0] held_addr   = '0;
    logic [31:0] held_wdata  = '0;
    logic        answer_err  = 1'b0;
    logic [31:0] answer_data = '0;

    // ------------------------------------------------------------------------
    // Ethernet side
    // ------------------------------------------------------------------------
    logic down_seen;
    logic ready_seen;
    logic far_ready = '0;
    logic down;
    logic open;
    logic owed      = '0;

    mmtp_sync_bit #(.WIDTH(1), .STAGES(STAGES), .RESET_VALUE(1'b1)) down_sync (
        .clk (clk),
        .rst (rst),
        .d   (far_down),
        .q   (down_seen)
    );

    mmtp_sync_bit #(.WIDTH(1), .STAGES(STAGES)) ready_sync (
        .clk (clk),
        .rst (rst),
        .d   (far_ready),
        .q   (ready_seen)
    );

    mmtp_sync_bit #(.WIDTH(1), .STAGES(STAGES)) answer_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (answer_level),
        .q   (answer_seen)
    );

    assign down = down_seen || !ready_seen;
    assign open = request_level != answer_seen;

    // The answer fields were set with the answer level and have been
    // steady for two cycles when the level is seen here.
    always_ff @(posedge clk) begin
        rsp <= '0;

        if (rst) begin
            owed <= 1'b0;
        end else if (req.req) begin
            rsp.done <= 1'b1;
            if (open) begin
                rsp.err   <= 1'b1;
                rsp.rdata <= ERR_BUSY;
            end else if (down) begin
                rsp.err   <= 1'b1;
                rsp.rdata <= ERR_DOWN;
            end else begin
                rsp.done      <= 1'b0;
                held_write    <= req.write;
                held_addr     <= req.addr;
                held_wdata    <= req.wdata;
                request_level <= !request_level;
                owed          <= 1'b1;
            end
        end else if (owed && !open) begin
            rsp.done  <= 1'b1;
            rsp.err   <= answer_err;
            rsp.rdata <= answer_data;
            owed      <= 1'b0;
        end else if (owed && down) begin
            // The far side will still return the level, which then finds
            // nothing owed and is dropped
            rsp.done  <= 1'b1;
            rsp.err   <= 1'b1;
            rsp.rdata <= ERR_MET;
            owed      <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Far side
    // ------------------------------------------------------------------------
    logic busy = '0;

    mmtp_sync_bit #(.WIDTH(1), .STAGES(STAGES)) request_sync (
        .clk (far_clk),
        .rst (1'b0),
        .d   (request_level),
        .q   (request_seen)
    );

    // A request seen during the far reset is answered with an error and
    // never forwarded, so the target behind it sees only requests made
    // after the reset.
    always_ff @(posedge far_clk) begin
        far_req.req <= 1'b0;

        if (far_rst) begin
            busy      <= 1'b0;
            far_ready <= 1'b0;
            if (request_seen != answer_level) begin
                answer_err   <= 1'b1;
                answer_data  <= ERR_MET;
                answer_level <= request_seen;
            end
        end else begin
            far_ready <= 1'b1;
            if (busy) begin
                if (far_rsp.done) begin
                    busy         <= 1'b0;
                    answer_err   <= far_rsp.err;
                    answer_data  <= far_rsp.rdata;
                    answer_level <= !answer_level;
                end
            end else if (request_seen != answer_level) begin
                busy          <= 1'b1;
                far_req.req   <= 1'b1;
                far_req.write <= held_write;
                far_req.addr  <= held_addr;
                far_req.wdata <= held_wdata;
            end
        end
    end

endmodule

`default_nettype wire
