// ----------------------------------------------------------------------------
// mmtp_bus_fabric.sv  Register bus address decoder and time-out
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_bus_fabric
    import mmtp_pkg::*;
#(
    parameter int TIMEOUT     = 1024,
    parameter int STALE_LIMIT = 16384
) (
    input  wire       clk,
    input  wire       rst,

    // Master, register protocol engine
    input  bus_req_t  req,
    output bus_rsp_t  rsp,

    // Targets in the Ethernet domain
    output bus_req_t  regs_req,
    input  bus_rsp_t  regs_rsp,
    output bus_req_t  readout_req,
    input  bus_rsp_t  readout_rsp,
    output bus_req_t  eth_req,
    input  bus_rsp_t  eth_rsp,
    output bus_req_t  proto_req,
    input  bus_rsp_t  proto_rsp,

    // Bridges
    output bus_req_t  core_req,
    input  bus_rsp_t  core_rsp,
    output bus_req_t  tx_req,
    input  bus_rsp_t  tx_rsp
);

    localparam int TARGETS = 6;

    localparam int T_REGS    = 0;
    localparam int T_READOUT = 1;
    localparam int T_ETH     = 2;
    localparam int T_PROTO   = 3;
    localparam int T_CORE    = 4;
    localparam int T_TX      = 5;

    localparam logic [31:0] ERR_NONE    = 32'h0000_0001;
    localparam logic [31:0] ERR_TIMEOUT = 32'h0000_0002;
    localparam logic [31:0] ERR_STALE   = 32'h0000_0003;

    localparam int TIMER_W = $clog2(TIMEOUT);
    localparam int STALE_W = $clog2(STALE_LIMIT);

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------
    function automatic logic in_range(input logic [23:0] addr, input logic [23:0] low,
                                    input logic [23:0] high);
        return addr >= low && addr <= high;
    endfunction

    function automatic logic [TARGETS-1:0] decode(input logic [23:0] addr);
        logic [TARGETS-1:0] hit;
        hit            = '0;
        hit[T_REGS]    = in_range(addr, 24'h000000, 24'h0000FF);
        hit[T_READOUT] = in_range(addr, 24'h000300, 24'h00031F);
        hit[T_ETH]     = in_range(addr, 24'h000320, 24'h00033F);
        hit[T_PROTO]   = in_range(addr, 24'h000340, 24'h00035F);
        hit[T_CORE]    = in_range(addr, 24'h000100, 24'h0001FF)
                      || in_range(addr, 24'h000200, 24'h00025F)
                      || in_range(addr, 24'h010000, 24'h011FFF)
                      || in_range(addr, 24'h020000, 24'h02007F)
                      || in_range(addr, 24'h020100, 24'h02013F)
                      || in_range(addr, 24'h021000, 24'h021FFF)
                      || in_range(addr, 24'h030000, 24'h0320FF);
        hit[T_TX]      = in_range(addr, 24'h000360, 24'h00036F);
        return hit;
    endfunction

    // ------------------------------------------------------------------------
    // Request capture and decode
    // ------------------------------------------------------------------------
    bus_req_t           taken;
    logic [TARGETS-1:0] taken_hit;

    always_ff @(posedge clk) begin
        taken     <= req;
        taken_hit <= decode(req.addr);
        if (rst)
            taken.req <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Target ports
    // ------------------------------------------------------------------------
    // Plain vectors rather than arrays of structures, which Icarus cannot
    // elaborate. The request fields are shared and only the strobe is per
    // target.
    logic               forward_write;
    logic [23:0]        forward_addr;
    logic [31:0]        forward_wdata;
    logic [TARGETS-1:0] strobe;
    logic [TARGETS-1:0] done_of;
    logic [TARGETS-1:0] err_of;
    logic [31:0]        rdata_of [TARGETS];

    assign regs_req    = {strobe[T_REGS],    forward_write, forward_addr, forward_wdata};
    assign readout_req = {strobe[T_READOUT], forward_write, forward_addr, forward_wdata};
    assign eth_req     = {strobe[T_ETH],     forward_write, forward_addr, forward_wdata};
    assign proto_req   = {strobe[T_PROTO],   forward_write, forward_addr, forward_wdata};
    assign core_req    = {strobe[T_CORE],    forward_write, forward_addr, forward_wdata};
    assign tx_req      = {strobe[T_TX],      forward_write, forward_addr, forward_wdata};

    assign done_of = {tx_rsp.done, core_rsp.done, proto_rsp.done, eth_rsp.done,
                      readout_rsp.done, regs_rsp.done};
    assign err_of  = {tx_rsp.err, core_rsp.err, proto_rsp.err, eth_rsp.err,
                      readout_rsp.err, regs_rsp.err};

    assign rdata_of[T_REGS]    = regs_rsp.rdata;
    assign rdata_of[T_READOUT] = readout_rsp.rdata;
    assign rdata_of[T_ETH]     = eth_rsp.rdata;
    assign rdata_of[T_PROTO]   = proto_rsp.rdata;
    assign rdata_of[T_CORE]    = core_rsp.rdata;
    assign rdata_of[T_TX]      = tx_rsp.rdata;

    // ------------------------------------------------------------------------
    // Transfer
    // ------------------------------------------------------------------------
    // A target that missed the time-out is stale until its late done comes,
    // and requests to it end in an error at once meanwhile, so the late done
    // can never answer a later request. A stale flag left for STALE_LIMIT
    // cycles without a new one is dropped, because a target reset of its own
    // may have lost the request for good.
    logic                busy;
    logic [TARGETS-1:0]  selected;
    logic [TIMER_W-1:0]  timer;
    logic                answer_done;
    logic                answer_err;
    logic [31:0]         answer_data;
    logic                expired;
    logic [TARGETS-1:0]  stale;
    logic [TARGETS-1:0]  stale_set;
    logic [STALE_W-1:0]  stale_age;
    logic [TARGETS-1:0]  late;
    logic [TARGETS-1:0]  forward;

    // The ranges do not overlap, so the decode is one-hot and the answer of
    // the selected target is taken with an AND-OR
    always_comb begin
        answer_data = '0;
        for (int t = 0; t < TARGETS; t++)
            answer_data = answer_data | (selected[t] ? rdata_of[t] : 32'd0);
    end

    assign answer_done = busy && (done_of & selected) != '0;
    assign answer_err  = (err_of & selected) != '0;
    assign late        = done_of & stale;
    assign expired     = busy && !answer_done && timer == TIMER_W'(TIMEOUT - 1);
    assign stale_set   = expired ? selected : '0;
    assign forward     = taken.req && !busy ? taken_hit & ~stale : '0;

    // The master keeps one request outstanding, so a request while busy is
    // not expected and is dropped
    always_ff @(posedge clk) begin
        rsp           <= '0;
        forward_write <= taken.write;
        forward_addr  <= taken.addr;
        forward_wdata <= taken.wdata;
        strobe        <= rst ? '0 : forward;

        if (rst) begin
            busy <= 1'b0;
        end else if (busy) begin
            timer <= timer + 1'b1;
            if (answer_done) begin
                rsp.done  <= 1'b1;
                rsp.err   <= answer_err;
                rsp.rdata <= answer_data;
                busy      <= 1'b0;
            end else if (expired) begin
                rsp.done  <= 1'b1;
                rsp.err   <= 1'b1;
                rsp.rdata <= ERR_TIMEOUT;
                busy      <= 1'b0;
            end
        end else if (taken.req) begin
            if (taken_hit == '0) begin
                rsp.done  <= 1'b1;
                rsp.err   <= 1'b1;
                rsp.rdata <= ERR_NONE;
            end else if ((taken_hit & stale) != '0) begin
                rsp.done  <= 1'b1;
                rsp.err   <= 1'b1;
                rsp.rdata <= ERR_STALE;
            end else begin
                busy     <= 1'b1;
                selected <= taken_hit;
                timer    <= '0;
            end
        end
    end

    // Late answers
    always_ff @(posedge clk) begin
        if (rst) begin
            stale     <= '0;
            stale_age <= '0;
        end else begin
            stale     <= stale & ~late | stale_set;
            stale_age <= stale == '0 || stale_set != '0 ? '0 : stale_age + 1'b1;
            if (stale_age == STALE_W'(STALE_LIMIT - 1))
                stale <= stale_set;
        end
    end

endmodule

`default_nettype wire
