// ----------------------------------------------------------------------------
// mmtp_top.sv  Top level with clocking, resets, core and links
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_top
    import mmtp_pkg::*;
#(
    parameter              TABLE_DIR              = "build/tables",
    parameter logic [31:0] VERSION                = 32'h0001_0000,
    parameter int          MONITOR_WINDOW         = 64,
    parameter int          MONITOR_LOSS_EDGES     = 60,
    parameter int          MONITOR_RETURN_WINDOWS = 1024,
    parameter int          MONITOR_SWITCH_HOLD    = 256,
    parameter int          RESET_LOCK_SETTLE      = 32,
    parameter int          RESET_STAGGER          = 16,
    parameter int          RESET_PULSE            = 16,
    parameter int          RX_ORBIT_WAIT          = 16384
) (
    input  wire [31:0] link_rx,
    output wire [7:0]  link_tx,

    input  wire        bc_clk,
    input  wire        osc40_clk,
    input  wire        ttc_bcr,
    input  wire        ttc_ecr,
    input  wire        ttc_l1a,
    output wire        busy,

    input  wire        osc25_clk,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,
    input  wire        phy_int_n
);

    // ------------------------------------------------------------------------
    // Crossing clock monitor and reference select, local oscillator
    // ------------------------------------------------------------------------
    logic por;
    logic ref_local;
    logic clock_lost;
    logic bc_present;
    logic switching;
    logic switch_stop;
    logic tx_stop;
    logic tx_stopped;

    mmtp_clock_monitor #(
        .WINDOW_CYCLES  (MONITOR_WINDOW),
        .LOSS_EDGES     (MONITOR_LOSS_EDGES),
        .RETURN_WINDOWS (MONITOR_RETURN_WINDOWS),
        .SWITCH_HOLD    (MONITOR_SWITCH_HOLD)
    ) u_monitor (
        .osc40_clk  (osc40_clk),
        .bc_clk     (bc_clk),
        .por        (por),
        .ref_local  (ref_local),
        .clock_lost (clock_lost),
        .bc_present (bc_present),
        .switching  (switching),
        .tx_stopped (tx_stopped),
        .tx_stop    (switch_stop)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    wire core_clk, core_strobe, core_lock;
    wire rxl_eclk, rxl_sclk, left_lock;
    wire rxr_eclk, rxr_sclk, tx_eclk, tx_sclk, right_lock;
    wire eth_clk, eth_clk90, eth_lock;
    wire tx_div_rst;

    logic tx_hold, core_hold, rxl_hold, rxr_hold, eth_hold;

    mmtp_clocking u_clocking (
        .bc_clk      (bc_clk),
        .osc40_clk   (osc40_clk),
        .osc25_clk   (osc25_clk),
        .ref_local   (ref_local),
        .rxl_div_rst (rxl_hold),
        .rxr_div_rst (rxr_hold),
        .tx_div_rst  (tx_div_rst),
        .core_clk    (core_clk),
        .core_strobe (core_strobe),
        .core_lock   (core_lock),
        .rxl_eclk    (rxl_eclk),
        .rxl_sclk    (rxl_sclk),
        .left_lock   (left_lock),
        .rxr_eclk    (rxr_eclk),
        .rxr_sclk    (rxr_sclk),
        .tx_eclk     (tx_eclk),
        .tx_sclk     (tx_sclk),
        .right_lock  (right_lock),
        .eth_clk     (eth_clk),
        .eth_clk90   (eth_clk90),
        .eth_lock    (eth_lock)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic core_toggle, rxl_toggle, rxr_toggle, tx_toggle;

    mmtp_reset_seq #(
        .LOCK_SETTLE (RESET_LOCK_SETTLE),
        .STAGGER     (RESET_STAGGER),
        .PULSE       (RESET_PULSE)
    ) u_reset_seq (
        .clk         (osc40_clk),
        .por         (por),
        .lock_core   (core_lock),
        .lock_left   (left_lock),
        .lock_right  (right_lock),
        .lock_eth    (eth_lock),
        .switching   (switching),
        .core_toggle (core_toggle),
        .rxl_toggle  (rxl_toggle),
        .rxr_toggle  (rxr_toggle),
        .tx_toggle   (tx_toggle),
        .switch_stop (switch_stop),
        .tx_stopped  (tx_stopped),
        .tx_stop     (tx_stop),
        .tx_hold     (tx_hold),
        .core_hold   (core_hold),
        .rxl_hold    (rxl_hold),
        .rxr_hold    (rxr_hold),
        .eth_hold    (eth_hold)
    );

    logic core_rst, rxl_rst, rxr_rst, eth_rst;

    mmtp_sync_reset core_reset_sync (.clk(core_clk), .rst_in(core_hold), .rst_out(core_rst));
    mmtp_sync_reset rxl_reset_sync  (.clk(rxl_sclk), .rst_in(rxl_hold),  .rst_out(rxl_rst));
    mmtp_sync_reset rxr_reset_sync  (.clk(rxr_sclk), .rst_in(rxr_hold),  .rst_out(rxr_rst));
    mmtp_sync_reset eth_reset_sync  (.clk(eth_clk),  .rst_in(eth_hold),  .rst_out(eth_rst));

    // ------------------------------------------------------------------------
    // Registers, bus tied off until the Ethernet unit exists
    // ------------------------------------------------------------------------
    trig_cfg_t   trig_cfg;
    table_wr_t   table_wr;
    logic [7:0]  plane_enable;
    logic [11:0] bcr_offset;
    logic        trigger_enable;
    logic [1:0]  tx_marker_tick;
    logic        tx_phase;
    logic [3:0]  mask_bad;
    logic [7:0]  unmask_good;
    logic        tx_accepted;
    logic        trigger_running;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] bus_rdata;
    logic        bus_ack;
    logic        bus_err;
    logic        readout_toggle;
    logic        snapshot_toggle;
    logic [8:0]  l1a_latency;
    logic [5:0]  busy_high;
    logic [5:0]  busy_low;
    /* verilator lint_on UNUSEDSIGNAL */

    mmtp_regs #(
        .VERSION (VERSION)
    ) u_regs (
        .clk                  (eth_clk),
        .rst                  (eth_rst),
        .addr                 (24'd0),
        .wdata                (32'd0),
        .we                   (1'b0),
        .re                   (1'b0),
        .rdata                (bus_rdata),
        .ack                  (bus_ack),
        .err                  (bus_err),
        .pll_lock             ({eth_lock, right_lock, left_lock, core_lock}),
        .bc_present           (bc_present),
        .ref_local            (ref_local),
        .tx_accepted          (tx_accepted),
        .trigger_running      (trigger_running),
        .core_in_reset        (core_hold),
        .core_reset_toggle    (core_toggle),
        .rxl_reset_toggle     (rxl_toggle),
        .rxr_reset_toggle     (rxr_toggle),
        .tx_reset_toggle      (tx_toggle),
        .readout_reset_toggle (readout_toggle),
        .snapshot_toggle      (snapshot_toggle),
        .l1a_latency          (l1a_latency),
        .busy_high            (busy_high),
        .busy_low             (busy_low),
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .trig_cfg             (trig_cfg),
        .plane_enable         (plane_enable),
        .bcr_offset           (bcr_offset),
        .trigger_enable       (trigger_enable),
        .tx_marker_tick       (tx_marker_tick),
        .tx_phase             (tx_phase),
        .mask_bad             (mask_bad),
        .unmask_good          (unmask_good),
        .table_wr             (table_wr)
    );

    // ------------------------------------------------------------------------
    // Trigger core
    // ------------------------------------------------------------------------
    logic         tx_marker;
    logic [2:0]   tx_count;
    logic         out_we;
    logic [2:0]   out_addr;
    logic [111:0] out_words;
    logic         datapath_live;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]  table_rdata;
    logic         table_rvalid;
    logic         tap_ttc_stb, tap_bcr, tap_ecr, tap_l1a, tap_running;
    logic [11:0]  tap_bc;
    logic         tap_frame_stb;
    logic [11:0]  tap_frame_bc;
    logic [7:0]   tap_frame_ok;
    logic [447:0] tap_frames;
    logic         tap_word_stb;
    logic [11:0]  tap_word_bc;
    logic [111:0] tap_words;
    logic [255:0] mon_good, mon_bad, mon_tags, mon_realigns, mon_parity, mon_range;
    logic [7:0]   mon_masked, mon_aligned;
    logic [31:0]  mon_overflow;
    logic [1:0]   mon_fit_phase;
    logic [NQUARTER*$bits(fit_t)-1:0] mon_fits;
    logic [3:0]   mon_fit_cut;
    logic         mon_lost;
    logic [223:0] rx_delay_tap;
    logic [127:0] rx_word_offset;
    /* verilator lint_on UNUSEDSIGNAL */

    mmtp_core #(
        .TABLE_DIR     (TABLE_DIR),
        .RX_ORBIT_WAIT (RX_ORBIT_WAIT)
    ) u_core (
        .clk             (core_clk),
        .rst             (core_rst),
        .strobe          (core_strobe),
        .ttc_bcr         (ttc_bcr),
        .ttc_ecr         (ttc_ecr),
        .ttc_l1a         (ttc_l1a),
        .link_rx         (link_rx),
        .rxl_eclk        (rxl_eclk),
        .rxl_sclk        (rxl_sclk),
        .rxl_rst         (rxl_rst),
        .rxr_eclk        (rxr_eclk),
        .rxr_sclk        (rxr_sclk),
        .rxr_rst         (rxr_rst),
        .trig_cfg        (trig_cfg),
        .plane_enable    (plane_enable),
        .bcr_offset      (bcr_offset),
        .trigger_enable  (trigger_enable),
        .tx_marker_tick  (tx_marker_tick),
        .mask_bad        (mask_bad),
        .unmask_good     (unmask_good),
        .table_wr        (table_wr),
        .table_rd        ('0),
        .table_rdata     (table_rdata),
        .table_rvalid    (table_rvalid),
        .clock_lost      (clock_lost),
        .ref_local       (ref_local),
        .tx_marker       (tx_marker),
        .tx_count        (tx_count),
        .out_we          (out_we),
        .out_addr        (out_addr),
        .out_words       (out_words),
        .trigger_running (trigger_running),
        .datapath_live   (datapath_live),
        .tap_ttc_stb     (tap_ttc_stb),
        .tap_bcr         (tap_bcr),
        .tap_ecr         (tap_ecr),
        .tap_l1a         (tap_l1a),
        .tap_bc          (tap_bc),
        .tap_running     (tap_running),
        .tap_frame_stb   (tap_frame_stb),
        .tap_frame_bc    (tap_frame_bc),
        .tap_frame_ok    (tap_frame_ok),
        .tap_frames      (tap_frames),
        .tap_word_stb    (tap_word_stb),
        .tap_word_bc     (tap_word_bc),
        .tap_words       (tap_words),
        .mon_good        (mon_good),
        .mon_bad         (mon_bad),
        .mon_tags        (mon_tags),
        .mon_realigns    (mon_realigns),
        .mon_parity      (mon_parity),
        .mon_range       (mon_range),
        .mon_masked      (mon_masked),
        .mon_aligned     (mon_aligned),
        .mon_overflow    (mon_overflow),
        .mon_fit_phase   (mon_fit_phase),
        .mon_fits        (mon_fits),
        .mon_fit_cut     (mon_fit_cut),
        .mon_lost        (mon_lost),
        .rx_delay_tap    (rx_delay_tap),
        .rx_word_offset  (rx_word_offset)
    );

    // ------------------------------------------------------------------------
    // Candidate link
    // ------------------------------------------------------------------------
    mmtp_link_tx u_link_tx (
        .clk          (core_clk),
        .rst          (!datapath_live),
        .tx_hold      (tx_hold),
        .stop_req     (tx_stop),
        .stopped      (tx_stopped),
        .marker       (tx_marker),
        .marker_count (tx_count),
        .marker_tick  (tx_marker_tick),
        .phase_want   (tx_phase),
        .wr_en        (out_we),
        .wr_addr      (out_addr),
        .wr_words     (out_words),
        .accepted     (tx_accepted),
        .eclk         (tx_eclk),
        .sclk         (tx_sclk),
        .div_rst      (tx_div_rst),
        .link_tx      (link_tx)
    );

    // ------------------------------------------------------------------------
    // Readout stub
    // ------------------------------------------------------------------------
    assign busy = 1'b0;

    // ------------------------------------------------------------------------
    // Ethernet PHY, idle
    // ------------------------------------------------------------------------
    // The receive pins end in their DDR registers and the transmitter sends
    // a clock at 90 degrees with TX_CTL low. MDC stays low and MDIO is left
    // to its pull-up. The PHY leaves reset with the Ethernet domain.
    logic [9:0] rgmii_rx_pair;

    IDDRX1F rgmii_rx_ctl_ddr (
        .D    (rgmii_rx_ctl),
        .SCLK (rgmii_rxc),
        .RST  (1'b0),
        .Q0   (rgmii_rx_pair[8]),
        .Q1   (rgmii_rx_pair[9])
    );

    for (genvar i = 0; i < 4; i++) begin : g_rgmii_rx
        IDDRX1F rxd_ddr (
            .D    (rgmii_rxd[i]),
            .SCLK (rgmii_rxc),
            .RST  (1'b0),
            .Q0   (rgmii_rx_pair[2 * i]),
            .Q1   (rgmii_rx_pair[2 * i + 1])
        );
    end

    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic [9:0] rgmii_rx_seen;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge rgmii_rxc)
        rgmii_rx_seen <= rgmii_rx_pair;

    ODDRX1F rgmii_txc_ddr (
        .SCLK (eth_clk90),
        .RST  (eth_hold),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

    ODDRX1F rgmii_tx_ctl_ddr (
        .SCLK (eth_clk),
        .RST  (eth_hold),
        .D0   (1'b0),
        .D1   (1'b0),
        .Q    (rgmii_tx_ctl)
    );

    for (genvar i = 0; i < 4; i++) begin : g_rgmii_tx
        ODDRX1F txd_ddr (
            .SCLK (eth_clk),
            .RST  (eth_hold),
            .D0   (1'b0),
            .D1   (1'b0),
            .Q    (rgmii_txd[i])
        );
    end

    wire mdio_drive = 1'b0;

    assign phy_mdc  = 1'b0;
    assign phy_mdio = mdio_drive ? 1'b0 : 1'bz;

    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic [1:0] phy_seen;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                  phy_released;

    always_ff @(posedge eth_clk)
        phy_seen <= {phy_int_n, phy_mdio};

    always_ff @(posedge eth_clk)
        phy_released <= !eth_rst;

    assign phy_reset_n = phy_released;

endmodule

`default_nettype wire
