// ----------------------------------------------------------------------------
// mmtp_regs.sv  Configuration registers and their crossing into the core
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_regs
    import mmtp_pkg::*;
#(
    parameter logic [31:0] VERSION = 32'h0001_0000
) (
    // Register bus, Ethernet domain
    input  wire         clk,
    input  wire         rst,
    input  bus_req_t    req,
    output bus_rsp_t    rsp = '0,

    // Status, asynchronous
    input  wire  [3:0]  pll_lock,
    input  wire         bc_present,
    input  wire         ref_local,
    input  wire         tx_accepted,
    input  wire         trigger_running,

    // Commands, one toggle per request
    output logic        core_reset_toggle,
    output logic        rxl_reset_toggle,
    output logic        rxr_reset_toggle,
    output logic        tx_reset_toggle,
    output logic        readout_reset_toggle,
    output logic        snapshot_toggle,
    output logic        clear_toggle,

    // Board addresses, Ethernet domain
    output logic [47:0] board_mac,
    output logic [31:0] board_ip,

    // Readout settings, Ethernet domain
    output logic [8:0]  l1a_latency,
    output logic [5:0]  busy_high,
    output logic [5:0]  busy_low,
    output logic [47:0] readout_mac,
    output logic [31:0] readout_ip,
    output logic [15:0] readout_dst_port,
    output logic [15:0] readout_src_port,

    // Core domain
    input  wire         core_clk,
    input  wire         core_rst,
    output trig_cfg_t   trig_cfg       = '0,
    output logic [7:0]  plane_enable   = '0,
    output logic [11:0] bcr_offset     = '0,
    output logic        trigger_enable = '0,
    output logic [1:0]  tx_marker_tick = '0,
    output logic        tx_phase       = '0,
    output logic [3:0]  mask_bad       = '0,
    output logic [7:0]  unmask_good    = '0
);

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------
    localparam logic [23:0] A_ID             = 24'h000000;
    localparam logic [23:0] A_VERSION        = 24'h000001;
    localparam logic [23:0] A_CONTROL        = 24'h000002;
    localparam logic [23:0] A_STATUS         = 24'h000003;
    localparam logic [23:0] A_COINC_MODE     = 24'h000010;
    localparam logic [23:0] A_ROAD_WINDOW    = 24'h000011;
    localparam logic [23:0] A_DT_LIMIT       = 24'h000012;
    localparam logic [23:0] A_PLANE_ENABLE   = 24'h000013;
    localparam logic [23:0] A_BCR_OFFSET     = 24'h000014;
    localparam logic [23:0] A_L1A_LATENCY    = 24'h000015;
    localparam logic [23:0] A_TX_TIMING      = 24'h000016;
    localparam logic [23:0] A_BUSY_MARKS     = 24'h000017;
    localparam logic [23:0] A_LINK_LIMITS    = 24'h000018;
    localparam logic [23:0] A_MAC_ADDR_HI    = 24'h000020;
    localparam logic [23:0] A_MAC_ADDR_LO    = 24'h000021;
    localparam logic [23:0] A_IP_ADDR        = 24'h000022;
    localparam logic [23:0] A_READOUT_MAC_HI = 24'h000028;
    localparam logic [23:0] A_READOUT_MAC_LO = 24'h000029;
    localparam logic [23:0] A_READOUT_IP     = 24'h00002A;
    localparam logic [23:0] A_READOUT_PORTS  = 24'h00002B;

    localparam logic [31:0] ID_VALUE         = 32'h4D4D5450;
    localparam logic [11:0] DT_LIMIT_MAX     = 12'd3932;
    localparam logic [31:0] ERR_UNMAPPED     = 32'h0000_0006;

    // Configuration and reset commands travel on toggles, which take one
    // change per three cycles of the slowest receiver (osc40_clk, 75 ns),
    // so a write is answered only after WRITE_GAP cycles.
    localparam int          WRITE_GAP        = 12;

    function automatic logic [2:0] clamp3(input logic [2:0] value, input logic [2:0] low,
                                          input logic [2:0] high);
        return value < low ? low : value > high ? high : value;
    endfunction

    // ------------------------------------------------------------------------
    // Stored values
    // ------------------------------------------------------------------------
    // The values start from the configuration image and no reset touches
    // them, so an Ethernet reset leaves the trigger settings as they were.
    /* verilator lint_off PROCASSINIT */
    trig_cfg_t   trig_cfg_q        = TRIG_CFG_RESET;
    logic [7:0]  plane_enable_q    = 8'hFF;
    logic [11:0] bcr_offset_q      = 12'd0;
    logic [8:0]  l1a_latency_q     = 9'd400;
    logic [1:0]  marker_tick_q     = 2'd1;
    logic        tx_phase_q        = 1'b0;
    logic [5:0]  busy_high_q       = 6'd24;
    logic [5:0]  busy_low_q        = 6'd16;
    logic [3:0]  mask_bad_q        = 4'd4;
    logic [7:0]  unmask_good_q     = 8'd64;
    logic        trigger_enable_q  = 1'b1;
    logic [47:0] board_mac_q       = 48'h02_4D_4D_54_50_01;
    logic [31:0] board_ip_q        = {8'd192, 8'd168, 8'd1, 8'd10};
    logic [47:0] readout_mac_q     = 48'hFF_FF_FF_FF_FF_FF;
    logic [31:0] readout_ip_q      = {8'd192, 8'd168, 8'd1, 8'd1};
    logic [15:0] readout_dst_q     = 16'd50002;
    logic [15:0] readout_src_q     = 16'd50002;

    logic        config_toggle     = 1'b0;
    logic        core_toggle_q     = 1'b0;
    logic        rxl_toggle_q      = 1'b0;
    logic        rxr_toggle_q      = 1'b0;
    logic        tx_toggle_q       = 1'b0;
    logic        readout_toggle_q  = 1'b0;
    logic        snapshot_toggle_q = 1'b0;
    logic        clear_toggle_q    = 1'b0;
    /* verilator lint_on PROCASSINIT */

    assign core_reset_toggle    = core_toggle_q;
    assign rxl_reset_toggle     = rxl_toggle_q;
    assign rxr_reset_toggle     = rxr_toggle_q;
    assign tx_reset_toggle      = tx_toggle_q;
    assign readout_reset_toggle = readout_toggle_q;
    assign snapshot_toggle      = snapshot_toggle_q;
    assign clear_toggle         = clear_toggle_q;
    assign board_mac            = board_mac_q;
    assign board_ip             = board_ip_q;
    assign l1a_latency          = l1a_latency_q;
    assign busy_high            = busy_high_q;
    assign busy_low             = busy_low_q;
    assign readout_mac          = readout_mac_q;
    assign readout_ip           = readout_ip_q;
    assign readout_dst_port     = readout_dst_q;
    assign readout_src_port     = readout_src_q;

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    logic [7:0] status_seen;

    mmtp_sync_bit #(.WIDTH(8), .STAGES(2)) status_sync (
        .clk (clk),
        .rst (rst),
        .d   ({trigger_running, tx_accepted, ref_local, bc_present, pll_lock}),
        .q   (status_seen)
    );

    // ------------------------------------------------------------------------
    // Bus
    // ------------------------------------------------------------------------
    // The address is decoded to a register index in the cycle the request
    // arrives, and the register is read or written in the next.
    typedef enum logic [4:0] {
        R_NONE, R_ID, R_VERSION, R_CONTROL, R_STATUS, R_COINC_MODE, R_ROAD_WINDOW,
        R_DT_LIMIT, R_PLANE_ENABLE, R_BCR_OFFSET, R_L1A_LATENCY, R_TX_TIMING,
        R_BUSY_MARKS, R_LINK_LIMITS, R_MAC_ADDR_HI, R_MAC_ADDR_LO, R_IP_ADDR,
        R_READOUT_MAC_HI, R_READOUT_MAC_LO, R_READOUT_IP, R_READOUT_PORTS
    } register_t;

    function automatic register_t register_of(input logic [23:0] addr);
        case (addr)
            A_ID:             return R_ID;
            A_VERSION:        return R_VERSION;
            A_CONTROL:        return R_CONTROL;
            A_STATUS:         return R_STATUS;
            A_COINC_MODE:     return R_COINC_MODE;
            A_ROAD_WINDOW:    return R_ROAD_WINDOW;
            A_DT_LIMIT:       return R_DT_LIMIT;
            A_PLANE_ENABLE:   return R_PLANE_ENABLE;
            A_BCR_OFFSET:     return R_BCR_OFFSET;
            A_L1A_LATENCY:    return R_L1A_LATENCY;
            A_TX_TIMING:      return R_TX_TIMING;
            A_BUSY_MARKS:     return R_BUSY_MARKS;
            A_LINK_LIMITS:    return R_LINK_LIMITS;
            A_MAC_ADDR_HI:    return R_MAC_ADDR_HI;
            A_MAC_ADDR_LO:    return R_MAC_ADDR_LO;
            A_IP_ADDR:        return R_IP_ADDR;
            A_READOUT_MAC_HI: return R_READOUT_MAC_HI;
            A_READOUT_MAC_LO: return R_READOUT_MAC_LO;
            A_READOUT_IP:     return R_READOUT_IP;
            A_READOUT_PORTS:  return R_READOUT_PORTS;
            default:          return R_NONE;
        endcase
    endfunction

    localparam int REGISTERS = int'(R_READOUT_PORTS) + 1;

    // The stored values are pulled towards the units they drive, so reads
    // take them from copies beside the read multiplexer, one cycle behind.
    // A write is answered long after its copy has been taken.
    typedef struct packed {
        logic        trigger_enable;
        trig_cfg_t   trig_cfg;
        logic [7:0]  plane_enable;
        logic [11:0] bcr_offset;
        logic [8:0]  l1a_latency;
        logic [1:0]  marker_tick;
        logic        tx_phase;
        logic [5:0]  busy_high;
        logic [5:0]  busy_low;
        logic [3:0]  mask_bad;
        logic [7:0]  unmask_good;
        logic [47:0] board_mac;
        logic [31:0] board_ip;
        logic [47:0] readout_mac;
        logic [31:0] readout_ip;
        logic [15:0] readout_dst;
        logic [15:0] readout_src;
    } stored_t;

    stored_t readback = '0;

    always_ff @(posedge clk)
        readback <= {trigger_enable_q, trig_cfg_q, plane_enable_q, bcr_offset_q, l1a_latency_q,
                     marker_tick_q, tx_phase_q, busy_high_q, busy_low_q, mask_bad_q, unmask_good_q,
                     board_mac_q, board_ip_q, readout_mac_q, readout_ip_q, readout_dst_q,
                     readout_src_q};

    logic                 taken       = 1'b0;
    logic                 taken_write = 1'b0;
    logic [31:0]          wdata       = '0;
    register_t            target      = R_NONE;
    logic                 writing     = 1'b0;
    logic [3:0]           gap         = '0;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [REGISTERS-1:0] store       = '0;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        taken  <= req.req && !rst;
        target <= register_of(req.addr);
        if (req.req) begin
            taken_write <= req.write;
            wdata       <= req.wdata;
        end
    end

    // Read words, chosen by a one-hot select decoded beside the index
    logic [REGISTERS-1:0] read_select = '0;
    logic [31:0]          word_of [REGISTERS];
    logic [31:0]          read_word;

    always_ff @(posedge clk) begin
        read_select <= '0;
        if (req.req && !req.write)
            read_select[register_of(req.addr)] <= 1'b1;
    end

    assign word_of[R_NONE]           = '0;
    assign word_of[R_ID]             = ID_VALUE;
    assign word_of[R_VERSION]        = VERSION;
    assign word_of[R_CONTROL]        = {31'd0, readback.trigger_enable};
    assign word_of[R_STATUS]         = {24'd0, status_seen};
    assign word_of[R_COINC_MODE]     = {23'd0, readback.trig_cfg.both_uv, 1'b0, readback.trig_cfg.thr_uv,
                                        1'b0, readback.trig_cfg.thr_x};
    assign word_of[R_ROAD_WINDOW]    = {24'd0, readback.trig_cfg.w_stereo, 2'd0, readback.trig_cfg.w_prec};
    assign word_of[R_DT_LIMIT]       = {20'd0, readback.trig_cfg.dt_limit};
    assign word_of[R_PLANE_ENABLE]   = {24'd0, readback.plane_enable};
    assign word_of[R_BCR_OFFSET]     = {20'd0, readback.bcr_offset};
    assign word_of[R_L1A_LATENCY]    = {23'd0, readback.l1a_latency};
    assign word_of[R_TX_TIMING]      = {27'd0, readback.tx_phase, 2'd0, readback.marker_tick};
    assign word_of[R_BUSY_MARKS]     = {18'd0, readback.busy_low, 2'd0, readback.busy_high};
    assign word_of[R_LINK_LIMITS]    = {16'd0, readback.unmask_good, 4'd0, readback.mask_bad};
    assign word_of[R_MAC_ADDR_HI]    = {16'd0, readback.board_mac[47:32]};
    assign word_of[R_MAC_ADDR_LO]    = readback.board_mac[31:0];
    assign word_of[R_IP_ADDR]        = readback.board_ip;
    assign word_of[R_READOUT_MAC_HI] = {16'd0, readback.readout_mac[47:32]};
    assign word_of[R_READOUT_MAC_LO] = readback.readout_mac[31:0];
    assign word_of[R_READOUT_IP]     = readback.readout_ip;
    assign word_of[R_READOUT_PORTS]  = {readback.readout_dst, readback.readout_src};

    always_comb begin
        read_word = '0;
        for (int r = 0; r < REGISTERS; r++)
            read_word = read_word | (read_select[r] ? word_of[r] : 32'd0);
    end

    // A write is decoded to a one-hot store strobe in the cycle after the
    // index, and the register takes wdata, still held, in the next. The
    // stored values drive units all over the die, so the strobe reaches
    // them straight from a register.
    always_ff @(posedge clk) begin
        store <= '0;
        rsp   <= '0;

        if (rst) begin
            writing <= 1'b0;
        end else if (writing) begin
            gap <= gap - 4'd1;
            if (gap == 4'd0) begin
                writing  <= 1'b0;
                rsp.done <= 1'b1;
            end
        end else if (taken && target == R_NONE) begin
            rsp.done  <= 1'b1;
            rsp.err   <= 1'b1;
            rsp.rdata <= ERR_UNMAPPED;
        end else if (taken && taken_write) begin
            writing       <= 1'b1;
            gap           <= 4'(WRITE_GAP - 3);
            store[target] <= 1'b1;
        end else if (taken) begin
            rsp.done <= 1'b1;
            rsp.rdata <= read_word;
        end
    end

    // Store stage
    logic stored = 1'b0;

    always_ff @(posedge clk) begin
        stored <= taken && taken_write && !writing && target != R_NONE && !rst;

        if (stored)
            config_toggle <= !config_toggle;

        if (store[R_CONTROL]) begin
            trigger_enable_q <= wdata[0];
            if (wdata[1]) core_toggle_q     <= !core_toggle_q;
            if (wdata[2]) rxl_toggle_q      <= !rxl_toggle_q;
            if (wdata[3]) rxr_toggle_q      <= !rxr_toggle_q;
            if (wdata[4]) tx_toggle_q       <= !tx_toggle_q;
            if (wdata[5]) readout_toggle_q  <= !readout_toggle_q;
            if (wdata[8]) snapshot_toggle_q <= !snapshot_toggle_q;
            if (wdata[9]) clear_toggle_q    <= !clear_toggle_q;
        end
        if (store[R_COINC_MODE]) begin
            trig_cfg_q.thr_x   <= clamp3(wdata[2:0], 3'd2, 3'd4);
            trig_cfg_q.thr_uv  <= clamp3(wdata[6:4], 3'd1, 3'd4);
            trig_cfg_q.both_uv <= wdata[8];
        end
        if (store[R_ROAD_WINDOW]) begin
            trig_cfg_q.w_prec   <= wdata[1:0];
            trig_cfg_q.w_stereo <= wdata[7:4];
        end
        if (store[R_DT_LIMIT])
            trig_cfg_q.dt_limit <= wdata[11:0] > DT_LIMIT_MAX ? DT_LIMIT_MAX : wdata[11:0];
        if (store[R_PLANE_ENABLE]) plane_enable_q <= wdata[7:0];
        if (store[R_BCR_OFFSET])   bcr_offset_q   <= wdata[11:0];
        if (store[R_L1A_LATENCY])  l1a_latency_q  <= wdata[8:0];
        if (store[R_TX_TIMING]) begin
            marker_tick_q <= wdata[1:0] == 2'd3 ? 2'd2 : wdata[1:0];
            tx_phase_q    <= wdata[4];
        end
        if (store[R_BUSY_MARKS]) begin
            busy_high_q <= wdata[5:0];
            busy_low_q  <= wdata[13:8];
        end
        if (store[R_LINK_LIMITS]) begin
            mask_bad_q    <= wdata[3:0] == 4'd0 ? 4'd1 : wdata[3:0];
            unmask_good_q <= wdata[15:8] == 8'd0 ? 8'd1 : wdata[15:8];
        end
        if (store[R_MAC_ADDR_HI])    board_mac_q[47:32]   <= wdata[15:0];
        if (store[R_MAC_ADDR_LO])    board_mac_q[31:0]    <= wdata;
        if (store[R_IP_ADDR])        board_ip_q           <= wdata;
        if (store[R_READOUT_MAC_HI]) readout_mac_q[47:32] <= wdata[15:0];
        if (store[R_READOUT_MAC_LO]) readout_mac_q[31:0]  <= wdata;
        if (store[R_READOUT_IP])     readout_ip_q         <= wdata;
        if (store[R_READOUT_PORTS]) begin
            readout_dst_q <= wdata[31:16];
            readout_src_q <= wdata[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------
    // The values are quasi-static: the core takes all of them together after
    // each write has reached it through the toggle, and follows them freely
    // while it is in reset.
    logic config_now;

    mmtp_sync_toggle config_arrival (
        .clk    (core_clk),
        .rst    (core_rst),
        .toggle (config_toggle),
        .pulse  (config_now)
    );

    always_ff @(posedge core_clk) begin
        if (core_rst || config_now) begin
            trig_cfg       <= trig_cfg_q;
            plane_enable   <= plane_enable_q;
            bcr_offset     <= bcr_offset_q;
            trigger_enable <= trigger_enable_q;
            tx_marker_tick <= marker_tick_q;
            tx_phase       <= tx_phase_q;
            mask_bad       <= mask_bad_q;
            unmask_good    <= unmask_good_q;
        end
    end

endmodule

`default_nettype wire
