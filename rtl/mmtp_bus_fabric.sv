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
    output bus_rsp_t  rsp = '0,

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

    localparam int REQ_W = $bits(bus_req_t);
    localparam int RSP_W = $bits(bus_rsp_t);

    localparam logic [31:0] ERR_NONE    = 32'h0000_0001;
    localparam logic [31:0] ERR_TIMEOUT = 32'h0000_0002;
    localparam logic [31:0] ERR_STALE   = 32'h0000_0003;

    localparam int TIMER_W = $clog2(TIMEOUT);
    localparam int STALE_W = $clog2(STALE_LIMIT);

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------
    // Every range is a union of aligned blocks, so each test is an equality
    // on the high address bits and the decode stays two to three LUTs deep
    function automatic logic in_block(input logic [23:0] addr, input logic [23:0] base,
                                      input logic [23:0] mask);
        return (addr & mask) == base;
    endfunction

    function automatic logic [TARGETS-1:0] decode(input logic [23:0] addr);
        logic [TARGETS-1:0] hit;
        hit            = '0;
        hit[T_REGS]    = in_block(addr, 24'h000000, 24'hFFFF00);
        hit[T_READOUT] = in_block(addr, 24'h000300, 24'hFFFFE0);
        hit[T_ETH]     = in_block(addr, 24'h000320, 24'hFFFFE0);
        hit[T_PROTO]   = in_block(addr, 24'h000340, 24'hFFFFE0);
        hit[T_CORE]    = in_block(addr, 24'h000100, 24'hFFFF00)
                      || in_block(addr, 24'h000200, 24'hFFFFC0)
                      || in_block(addr, 24'h000240, 24'hFFFFE0)
                      || in_block(addr, 24'h010000, 24'hFFE000)
                      || in_block(addr, 24'h020000, 24'hFFFF80)
                      || in_block(addr, 24'h020100, 24'hFFFFC0)
                      || in_block(addr, 24'h021000, 24'hFFF000)
                      || in_block(addr, 24'h030000, 24'hFFE000)
                      || in_block(addr, 24'h032000, 24'hFFFF00);
        hit[T_TX]      = in_block(addr, 24'h000360, 24'hFFFFF0);
        return hit;
    endfunction

    // ------------------------------------------------------------------------
    // Transfer state
    // ------------------------------------------------------------------------
    // A target that missed the time-out is stale until its late done comes,
    // and requests to it end in an error at once meanwhile, so the late done
    // can never answer a later request. A stale flag left for STALE_LIMIT
    // cycles without a new one is dropped, because a target reset of its own
    // may have lost the request for good.
    logic [TARGETS-1:0]  hit;
    logic [TARGETS-1:0]  forward;
    logic                taken     = '0;
    logic [TARGETS-1:0]  taken_hit = '0;
    logic                busy      = '0;
    logic [TARGETS-1:0]  selected  = '0;
    logic [TIMER_W-1:0]  timer     = '0;
    logic                expired;
    logic [TARGETS-1:0]  stale     = '0;
    logic [TARGETS-1:0]  stale_set;
    logic [STALE_W-1:0]  stale_age = '0;
    logic [TARGETS-1:0]  late;

    assign hit     = decode(req.addr);
    assign forward = req.req && !busy ? hit & ~stale : '0;

    // ------------------------------------------------------------------------
    // Target ports
    // ------------------------------------------------------------------------
    // Each request passes a register of its own target at the fabric and a
    // plain register at the target port, and each answer a plain register at
    // the port before the AND-OR, so the placer can stretch every link of
    // the bus over two cycles each way. The fields of a target load only
    // with its own requests, which also keeps synthesis from merging the
    // per-target copies. Plain vectors, because Icarus cannot elaborate
    // arrays of structures.
    logic [REQ_W-1:0]   port_req [TARGETS];
    logic [RSP_W-1:0]   rsp_of   [TARGETS];
    logic [31:0]        rdata_of [TARGETS];
    wire  [TARGETS-1:0] sent;
    wire  [TARGETS-1:0] done_of;
    wire  [TARGETS-1:0] err_of;

    assign rsp_of[T_REGS]    = regs_rsp;
    assign rsp_of[T_READOUT] = readout_rsp;
    assign rsp_of[T_ETH]     = eth_rsp;
    assign rsp_of[T_PROTO]   = proto_rsp;
    assign rsp_of[T_CORE]    = core_rsp;
    assign rsp_of[T_TX]      = tx_rsp;

    for (genvar t = 0; t < TARGETS; t++) begin : g_port
        logic             send       = '0;
        logic             send_write = '0;
        logic [23:0]      send_addr  = '0;
        logic [31:0]      send_wdata = '0;
        logic [REQ_W-1:0] port       = '0;
        logic             done       = '0;
        logic             err        = '0;
        logic [31:0]      rdata      = '0;

        always_ff @(posedge clk) begin
            if (req.req && hit[t]) begin
                send_write <= req.write;
                send_addr  <= req.addr;
                send_wdata <= req.wdata;
            end
            send <= forward[t] && !rst;
            port <= {send && !rst, send_write, send_addr, send_wdata};

            {done, err, rdata} <= rsp_of[t];
            if (rst)
                done <= 1'b0;
        end

        assign sent[t]     = send;
        assign port_req[t] = port;
        assign done_of[t]  = done;
        assign err_of[t]   = err;
        assign rdata_of[t] = rdata;
    end

    assign regs_req    = port_req[T_REGS];
    assign readout_req = port_req[T_READOUT];
    assign eth_req     = port_req[T_ETH];
    assign proto_req   = port_req[T_PROTO];
    assign core_req    = port_req[T_CORE];
    assign tx_req      = port_req[T_TX];

    // ------------------------------------------------------------------------
    // Answer
    // ------------------------------------------------------------------------
    // The ranges do not overlap, so the decode is one-hot and the answer of
    // the selected target is taken with an AND-OR
    logic        answer_done;
    logic        answer_err;
    logic [31:0] answer_data;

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

    // The request is forwarded in the cycle it arrives, and the fabric
    // answers or starts to wait one cycle later, from the targets it was
    // sent to. The master keeps one request outstanding, so a request while
    // busy is not expected and is dropped.
    always_ff @(posedge clk) begin
        taken     <= req.req && !rst;
        taken_hit <= hit;
    end

    always_ff @(posedge clk) begin
        rsp <= '0;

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
        end else if (taken) begin
            if (taken_hit == '0) begin
                rsp.done  <= 1'b1;
                rsp.err   <= 1'b1;
                rsp.rdata <= ERR_NONE;
            end else if (sent == '0) begin
                rsp.done  <= 1'b1;
                rsp.err   <= 1'b1;
                rsp.rdata <= ERR_STALE;
            end else begin
                busy     <= 1'b1;
                selected <= sent;
                timer    <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Late answers
    // ------------------------------------------------------------------------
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
