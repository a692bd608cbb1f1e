// ----------------------------------------------------------------------------
// mmtp_bus_ooc.sv  Register bus units wired for timing
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_bus_ooc
    import mmtp_pkg::*;
(
    // Ethernet domain
    input  wire           eth_clk,
    input  wire           eth_rst,
    input  bus_req_t      master_req,
    output bus_rsp_t      master_rsp,
    output bus_req_t      readout_req,
    input  bus_rsp_t      readout_rsp,
    output bus_req_t      eth_req,
    input  bus_rsp_t      eth_rsp,
    output bus_req_t      proto_req,
    input  bus_rsp_t      proto_rsp,
    input  wire  [3:0]    pll_lock,
    input  wire  [3:0]    status_in,
    output logic [6:0]    toggles,
    output logic [47:0]   board_mac,
    output logic [31:0]   board_ip,
    output logic [47:0]   readout_mac,
    output logic [31:0]   readout_ip,
    output logic [31:0]   readout_ports,
    output logic [20:0]   readout_marks,

    // Core domain
    input  wire           core_clk,
    input  wire           core_rst,
    input  wire           core_down,
    input  wire           datapath_live,
    output table_wr_t     table_wr,
    output table_rd_t     table_rd,
    input  logic [31:0]   table_rdata,
    input  logic          table_rvalid,
    output bus_req_t      monitor_req,
    input  bus_rsp_t      monitor_rsp,
    output trig_cfg_t     trig_cfg,
    output logic [46:0]   core_values,
    input  wire  [7:0]    rx_aligned,
    input  wire  [223:0]  rx_delay_tap,
    input  wire  [127:0]  rx_word_offset,

    // Transmit domain
    input  wire           tx_clk,
    input  wire           tx_rst,
    input  wire           tx_down,
    input  wire  [4:0]    tx_status
);

    bus_req_t regs_req, core_req, tx_req, core_far_req, tx_far_req, align_req;
    bus_rsp_t regs_rsp, core_rsp, tx_rsp, core_far_rsp, tx_far_rsp, align_rsp;

    mmtp_bus_fabric fabric (
        .clk         (eth_clk),
        .rst         (eth_rst),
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

    mmtp_regs regs (
        .clk                  (eth_clk),
        .rst                  (eth_rst),
        .req                  (regs_req),
        .rsp                  (regs_rsp),
        .pll_lock             (pll_lock),
        .bc_present           (status_in[0]),
        .ref_local            (status_in[1]),
        .tx_accepted          (status_in[2]),
        .trigger_running      (status_in[3]),
        .core_reset_toggle    (toggles[0]),
        .rxl_reset_toggle     (toggles[1]),
        .rxr_reset_toggle     (toggles[2]),
        .tx_reset_toggle      (toggles[3]),
        .readout_reset_toggle (toggles[4]),
        .snapshot_toggle      (toggles[5]),
        .clear_toggle         (toggles[6]),
        .board_mac            (board_mac),
        .board_ip             (board_ip),
        .l1a_latency          (readout_marks[8:0]),
        .busy_high            (readout_marks[14:9]),
        .busy_low             (readout_marks[20:15]),
        .readout_mac          (readout_mac),
        .readout_ip           (readout_ip),
        .readout_dst_port     (readout_ports[31:16]),
        .readout_src_port     (readout_ports[15:0]),
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .trig_cfg             (trig_cfg),
        .plane_enable         (core_values[7:0]),
        .bcr_offset           (core_values[19:8]),
        .trigger_enable       (core_values[20]),
        .tx_marker_tick       (core_values[22:21]),
        .tx_phase             (core_values[23]),
        .mask_bad             (core_values[27:24]),
        .unmask_good          (core_values[35:28])
    );

    assign core_values[46:36] = '0;

    // Core
    mmtp_bus_bridge core_bridge (
        .clk      (eth_clk),
        .rst      (eth_rst),
        .req      (core_req),
        .rsp      (core_rsp),
        .far_clk  (core_clk),
        .far_rst  (core_rst),
        .far_down (core_down),
        .far_req  (core_far_req),
        .far_rsp  (core_far_rsp)
    );

    mmtp_core_bus core_bus (
        .clk           (core_clk),
        .rst           (core_rst),
        .datapath_live (datapath_live),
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

    mmtp_bus_align align (
        .clk         (core_clk),
        .rst         (core_rst),
        .req         (align_req),
        .rsp         (align_rsp),
        .aligned     (rx_aligned),
        .delay_tap   (rx_delay_tap),
        .word_offset (rx_word_offset)
    );

    // Transmit
    mmtp_bus_bridge tx_bridge (
        .clk      (eth_clk),
        .rst      (eth_rst),
        .req      (tx_req),
        .rsp      (tx_rsp),
        .far_clk  (tx_clk),
        .far_rst  (tx_rst),
        .far_down (tx_down),
        .far_req  (tx_far_req),
        .far_rsp  (tx_far_rsp)
    );

    mmtp_bus_tx_status tx_status_target (
        .clk       (tx_clk),
        .rst       (tx_rst),
        .req       (tx_far_req),
        .rsp       (tx_far_rsp),
        .tx_status (tx_status)
    );

endmodule

`default_nettype wire
