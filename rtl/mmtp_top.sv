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
    parameter int          RX_ORBIT_WAIT          = 16384,
    parameter int          PHY_RESET_CYCLES       = 1250000,
    parameter int          PHY_WAKE_CYCLES        = 6250000,
    parameter int          MDC_HALF               = 32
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
    logic [3:0] loss_gray;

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
        .loss_gray  (loss_gray),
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

    // Every unit gets its own release flip-flop after the common stages.
    // The copies release on the same edge, so a bridge still refuses
    // exactly as long as the logic behind it is held.
    localparam int CORE_REGS       = 0;
    localparam int CORE_BRIDGE     = 1;
    localparam int CORE_BUS        = 2;
    localparam int CORE_ALIGN      = 3;
    localparam int CORE_TRIGGER    = 4;
    localparam int CORE_READOUT    = 5;
    localparam int CORE_MONITOR    = 6;

    localparam int ETH_FABRIC      = 0;
    localparam int ETH_REGS        = 1;
    localparam int ETH_CORE_BRIDGE = 2;
    localparam int ETH_TX_BRIDGE   = 3;
    localparam int ETH_READOUT     = 4;
    localparam int ETH_ETH         = 5;
    localparam int ETH_PROTO       = 6;

    localparam int TX_BRIDGE       = 0;
    localparam int TX_STATUS       = 1;

    logic [6:0] core_rst;
    logic [3:0] rxl_rst;
    logic [3:0] rxr_rst;
    logic [6:0] eth_rst;
    logic [1:0] tx_rst;

    mmtp_sync_reset #(.COPIES(7)) core_reset_sync (.clk(core_clk), .rst_in(core_hold), .rst_out(core_rst));
    mmtp_sync_reset #(.COPIES(4)) rxl_reset_sync  (.clk(rxl_sclk), .rst_in(rxl_hold),  .rst_out(rxl_rst));
    mmtp_sync_reset #(.COPIES(4)) rxr_reset_sync  (.clk(rxr_sclk), .rst_in(rxr_hold),  .rst_out(rxr_rst));
    mmtp_sync_reset #(.COPIES(7)) eth_reset_sync  (.clk(eth_clk),  .rst_in(eth_hold),  .rst_out(eth_rst));
    mmtp_sync_reset #(.COPIES(2)) tx_reset_sync   (.clk(tx_sclk),  .rst_in(tx_hold),   .rst_out(tx_rst));

    // ------------------------------------------------------------------------
    // Core outputs used by the bus, readout and monitoring
    // ------------------------------------------------------------------------
    logic         tx_marker;
    logic [2:0]   tx_count;
    logic         out_we;
    logic [2:0]   out_addr;
    logic [111:0] out_words;
    logic         datapath_live;

    logic [31:0]  table_rdata;
    logic         table_rvalid;
    logic         tap_cross_stb, tap_ttc_stb, tap_bcr, tap_ecr, tap_l1a, tap_running;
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


    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------
    trig_cfg_t   trig_cfg;
    table_wr_t   table_wr;
    table_rd_t   table_rd;
    logic [7:0]  plane_enable;
    logic [11:0] bcr_offset;
    logic        trigger_enable;
    logic [1:0]  tx_marker_tick;
    logic        tx_phase;
    logic [3:0]  mask_bad;
    logic [7:0]  unmask_good;
    logic        tx_accepted;
    logic        trigger_running;
    logic [4:0]  tx_status;

    logic        readout_toggle;
    logic        snapshot_toggle;
    logic        clear_toggle;
    logic [8:0]  l1a_latency;
    logic [5:0]  busy_high;
    logic [5:0]  busy_low;
    logic [47:0] board_mac;
    logic [31:0] board_ip;
    logic [47:0] readout_mac;
    logic [31:0] readout_ip;
    logic [15:0] readout_dst_port;
    logic [15:0] readout_src_port;

    bus_req_t master_req, regs_req, readout_req, eth_req, proto_req, core_req, tx_req;
    bus_rsp_t master_rsp, regs_rsp, readout_rsp, eth_rsp, proto_rsp, core_rsp, tx_rsp;

    mmtp_bus_fabric u_fabric (
        .clk         (eth_clk),
        .rst         (eth_rst[ETH_FABRIC]),
        .req         (master_req),
        .rsp         (master_rsp),
        .regs_req    (regs_req),
        .regs_rsp    (regs_rsp),
        .readout_req (readout_req),
        .readout_rsp (readout_rsp),
        .eth_req     (eth_req),
        .eth_rsp     (eth_rsp),
        .proto_req   (proto_req),
        .proto_rsp   (proto_rsp),
        .core_req    (core_req),
        .core_rsp    (core_rsp),
        .tx_req      (tx_req),
        .tx_rsp      (tx_rsp)
    );

    mmtp_regs #(
        .VERSION (VERSION)
    ) u_regs (
        .clk                  (eth_clk),
        .rst                  (eth_rst[ETH_REGS]),
        .req                  (regs_req),
        .rsp                  (regs_rsp),
        .pll_lock             ({eth_lock, right_lock, left_lock, core_lock}),
        .bc_present           (bc_present),
        .ref_local            (ref_local),
        .tx_accepted          (tx_accepted),
        .trigger_running      (trigger_running),
        .core_reset_toggle    (core_toggle),
        .rxl_reset_toggle     (rxl_toggle),
        .rxr_reset_toggle     (rxr_toggle),
        .tx_reset_toggle      (tx_toggle),
        .readout_reset_toggle (readout_toggle),
        .snapshot_toggle      (snapshot_toggle),
        .clear_toggle         (clear_toggle),
        .board_mac            (board_mac),
        .board_ip             (board_ip),
        .l1a_latency          (l1a_latency),
        .busy_high            (busy_high),
        .busy_low             (busy_low),
        .readout_mac          (readout_mac),
        .readout_ip           (readout_ip),
        .readout_dst_port     (readout_dst_port),
        .readout_src_port     (readout_src_port),
        .core_clk             (core_clk),
        .core_rst             (core_rst[CORE_REGS]),
        .trig_cfg             (trig_cfg),
        .plane_enable         (plane_enable),
        .bcr_offset           (bcr_offset),
        .trigger_enable       (trigger_enable),
        .tx_marker_tick       (tx_marker_tick),
        .tx_phase             (tx_phase),
        .mask_bad             (mask_bad),
        .unmask_good          (unmask_good)
    );

    // Bridges, each refusing while its domain is held or its clock unlocked
    bus_req_t core_far_req, tx_far_req;
    bus_rsp_t core_far_rsp, tx_far_rsp;
    logic     core_live;

    assign core_live = datapath_live;

    mmtp_bus_bridge u_core_bridge (
        .clk      (eth_clk),
        .rst      (eth_rst[ETH_CORE_BRIDGE]),
        .req      (core_req),
        .rsp      (core_rsp),
        .far_clk  (core_clk),
        .far_rst  (core_rst[CORE_BRIDGE]),
        .far_down (core_hold || !core_lock),
        .far_req  (core_far_req),
        .far_rsp  (core_far_rsp)
    );

    mmtp_bus_bridge u_tx_bridge (
        .clk      (eth_clk),
        .rst      (eth_rst[ETH_TX_BRIDGE]),
        .req      (tx_req),
        .rsp      (tx_rsp),
        .far_clk  (tx_sclk),
        .far_rst  (tx_rst[TX_BRIDGE]),
        .far_down (tx_hold || !left_lock),
        .far_req  (tx_far_req),
        .far_rsp  (tx_far_rsp)
    );

    bus_req_t monitor_req, align_req;
    bus_rsp_t monitor_rsp, align_rsp;

    mmtp_core_bus u_core_bus (
        .clk           (core_clk),
        .rst           (core_rst[CORE_BUS]),
        .datapath_live (core_live),
        .req           (core_far_req),
        .rsp           (core_far_rsp),
        .table_wr      (table_wr),
        .table_rd      (table_rd),
        .table_rdata   (table_rdata),
        .table_rvalid  (table_rvalid),
        .monitor_req   (monitor_req),
        .monitor_rsp   (monitor_rsp),
        .align_req     (align_req),
        .align_rsp     (align_rsp)
    );

    mmtp_bus_align u_align (
        .clk         (core_clk),
        .rst         (core_rst[CORE_ALIGN]),
        .req         (align_req),
        .rsp         (align_rsp),
        .aligned     (mon_aligned),
        .delay_tap   (rx_delay_tap),
        .word_offset (rx_word_offset)
    );

    mmtp_bus_tx_status u_tx_status (
        .clk       (tx_sclk),
        .rst       (tx_rst[TX_STATUS]),
        .req       (tx_far_req),
        .rsp       (tx_far_rsp),
        .tx_status (tx_status)
    );

    // ------------------------------------------------------------------------
    // Trigger core
    // ------------------------------------------------------------------------
    mmtp_core #(
        .TABLE_DIR     (TABLE_DIR),
        .RX_ORBIT_WAIT (RX_ORBIT_WAIT)
    ) u_core (
        .clk             (core_clk),
        .rst             (core_rst[CORE_TRIGGER]),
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
        .table_rd        (table_rd),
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
        .tap_cross_stb   (tap_cross_stb),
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
        .tx_status    (tx_status),
        .eclk         (tx_eclk),
        .sclk         (tx_sclk),
        .div_rst      (tx_div_rst),
        .link_tx      (link_tx)
    );

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------
    logic        utx1_valid, utx1_last, utx1_ready, utx1_sent, utx1_discarded;
    logic [7:0]  utx1_data;
    udp_meta_t   utx1_meta;
    logic        link_up;

    mmtp_readout u_readout (
        .core_clk             (core_clk),
        .core_rst             (core_rst[CORE_READOUT]),
        .core_live            (core_live),
        .tap_cross_stb        (tap_cross_stb),
        .tap_ttc_stb          (tap_ttc_stb),
        .tap_bcr              (tap_bcr),
        .tap_ecr              (tap_ecr),
        .tap_l1a              (tap_l1a),
        .tap_bc               (tap_bc),
        .tap_running          (tap_running),
        .tap_frame_stb        (tap_frame_stb),
        .tap_frame_bc         (tap_frame_bc),
        .tap_frame_ok         (tap_frame_ok),
        .tap_frames           (tap_frames),
        .tap_word_stb         (tap_word_stb),
        .tap_word_bc          (tap_word_bc),
        .tap_words            (tap_words),
        .mon_lost             (mon_lost),
        .busy                 (busy),
        .eth_clk              (eth_clk),
        .eth_rst              (eth_rst[ETH_READOUT]),
        .l1a_latency          (l1a_latency),
        .busy_high            (busy_high),
        .busy_low             (busy_low),
        .readout_mac          (readout_mac),
        .readout_ip           (readout_ip),
        .readout_dst_port     (readout_dst_port),
        .readout_src_port     (readout_src_port),
        .readout_reset_toggle (readout_toggle),
        .snapshot_toggle      (snapshot_toggle),
        .clear_toggle         (clear_toggle),
        .link_up              (link_up),
        .utx_valid            (utx1_valid),
        .utx_data             (utx1_data),
        .utx_last             (utx1_last),
        .utx_meta             (utx1_meta),
        .utx_ready            (utx1_ready),
        .utx_sent             (utx1_sent),
        .utx_discarded        (utx1_discarded),
        .bus_req              (readout_req),
        .bus_rsp              (readout_rsp)
    );

    // ------------------------------------------------------------------------
    // Monitoring
    // ------------------------------------------------------------------------
    mmtp_monitor u_monitoring (
        .clk             (core_clk),
        .rst             (core_rst[CORE_MONITOR]),
        .snapshot_toggle (snapshot_toggle),
        .clear_toggle    (clear_toggle),
        .tap_frame_stb   (tap_frame_stb),
        .tap_frame_bc    (tap_frame_bc),
        .tap_frame_ok    (tap_frame_ok),
        .tap_frames      (tap_frames),
        .tap_word_stb    (tap_word_stb),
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
        .loss_gray       (loss_gray),
        .bus_req         (monitor_req),
        .bus_rsp         (monitor_rsp)
    );

    // ------------------------------------------------------------------------
    // Ethernet and register protocol
    // ------------------------------------------------------------------------
    logic        urx_valid, urx_last, urx_ready;
    logic [7:0]  urx_data;
    udp_meta_t   urx_meta;
    logic        utx0_valid, utx0_last, utx0_ready;
    logic [7:0]  utx0_data;
    udp_meta_t   utx0_meta;

    mmtp_eth #(
        .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
        .PHY_WAKE_CYCLES  (PHY_WAKE_CYCLES),
        .MDC_HALF         (MDC_HALF)
    ) u_eth (
        .eth_clk         (eth_clk),
        .eth_clk90       (eth_clk90),
        .eth_rst         (eth_rst[ETH_ETH]),
        .rgmii_rxc       (rgmii_rxc),
        .rgmii_rx_ctl    (rgmii_rx_ctl),
        .rgmii_rxd       (rgmii_rxd),
        .rgmii_txc       (rgmii_txc),
        .rgmii_tx_ctl    (rgmii_tx_ctl),
        .rgmii_txd       (rgmii_txd),
        .phy_mdc         (phy_mdc),
        .phy_mdio        (phy_mdio),
        .phy_reset_n     (phy_reset_n),
        .phy_int_n       (phy_int_n),
        .link_up         (link_up),
        .board_mac       (board_mac),
        .board_ip        (board_ip),
        .urx_valid       (urx_valid),
        .urx_data        (urx_data),
        .urx_last        (urx_last),
        .urx_meta        (urx_meta),
        .urx_ready       (urx_ready),
        .utx0_valid      (utx0_valid),
        .utx0_data       (utx0_data),
        .utx0_last       (utx0_last),
        .utx0_meta       (utx0_meta),
        .utx0_ready      (utx0_ready),
        .utx1_valid      (utx1_valid),
        .utx1_data       (utx1_data),
        .utx1_last       (utx1_last),
        .utx1_meta       (utx1_meta),
        .utx1_ready      (utx1_ready),
        .utx1_sent       (utx1_sent),
        .utx1_discarded  (utx1_discarded),
        .bus_req         (eth_req),
        .bus_rsp         (eth_rsp),
        .snapshot_toggle (snapshot_toggle),
        .clear_toggle    (clear_toggle)
    );

    mmtp_regproto u_regproto (
        .clk             (eth_clk),
        .rst             (eth_rst[ETH_PROTO]),
        .urx_valid       (urx_valid),
        .urx_data        (urx_data),
        .urx_last        (urx_last),
        .urx_meta        (urx_meta),
        .urx_ready       (urx_ready),
        .utx_valid       (utx0_valid),
        .utx_data        (utx0_data),
        .utx_last        (utx0_last),
        .utx_meta        (utx0_meta),
        .utx_ready       (utx0_ready),
        .bus_req         (master_req),
        .bus_rsp         (master_rsp),
        .cnt_req         (proto_req),
        .cnt_rsp         (proto_rsp),
        .snapshot_toggle (snapshot_toggle),
        .clear_toggle    (clear_toggle)
    );

endmodule

`default_nettype wire
