// ----------------------------------------------------------------------------
// tb_paths.svh  Design under test and its probed signals
// ----------------------------------------------------------------------------

`ifndef TB_PATHS_SVH
`define TB_PATHS_SVH

`ifdef STANDIN

`define DUT_MODULE     tb_standin_top
`define DUT_PARAMETERS .LATENCY_PS(500000)
`define PROBES
`define PROBE_STB      dut.u_core.probe_present_stb
`define PROBE_BC       dut.u_core.probe_present_bc
`define PROBE_PRESENT  dut.u_core.probe_present
`define PROBE_FRAME(p) dut.u_core.plane_frame[p]
`define RESET_CORE     dut.core_hold
`define RESET_RXL      dut.rxl_hold
`define RESET_RXR      dut.rxr_hold
`define RESET_ETH      dut.eth_hold
`define STATE_LIVE     dut.u_core.datapath_live
`define STATE_RXL      dut.rxl_hold
`define STATE_RXR      dut.rxr_hold
`define STATE_ETH      dut.eth_hold
`define STATE_TX       dut.tx_accepted
`define STATE_LOCAL    dut.ref_local
`define STATE_ALIGNED  dut.u_core.plane_aligned
`define STATE_MASKED   dut.u_core.plane_masked
`define COUNT_BAD(p)   dut.u_core.plane_bad[p]
// Domain holds for the Ethernet checks
`define RESET_TX       dut.tx_hold
`define HOLD_CORE      dut.core_hold
`define HOLD_RXL       dut.rxl_hold
`define HOLD_RXR       dut.rxr_hold
`define HOLD_TX        dut.tx_hold
`define HOLD_ETH       dut.eth_hold

`elsif NETLIST

// The synthesized netlist keeps only the ports
`define DUT_MODULE     mmtp_top
`define DUT_PARAMETERS

`else

// Monitor windows and the receiver's orbit wait are shortened for
// simulation, see the testbench document
`define DUT_MODULE     mmtp_top
`define DUT_PARAMETERS .TABLE_DIR(TABLE_DIR), \
                       .MONITOR_RETURN_WINDOWS(MONITOR_RETURN_WINDOWS), \
                       .RX_ORBIT_WAIT(RX_ORBIT_WAIT), \
                       .PHY_RESET_CYCLES(PHY_RESET_CYCLES), \
                       .PHY_WAKE_CYCLES(PHY_WAKE_CYCLES), \
                       .MDC_HALF(MDC_HALF)
`define PROBES
`define PROBE_STB      dut.u_core.probe_present_stb
`define PROBE_BC       dut.u_core.probe_present_bc
`define PROBE_PRESENT  dut.u_core.probe_present
`define PROBE_FRAME(p) dut.u_core.plane_frame[p]
`define RESET_CORE     dut.u_reset_seq.core_hold
`define RESET_RXL      dut.u_reset_seq.rxl_hold
`define RESET_RXR      dut.u_reset_seq.rxr_hold
`define RESET_ETH      dut.u_reset_seq.eth_hold
`define STATE_LIVE     dut.u_core.datapath_live
`define STATE_RXL      dut.rxl_rst[0]
`define STATE_RXR      dut.rxr_rst[0]
`define STATE_ETH      dut.eth_rst[0]
`define STATE_TX       dut.tx_accepted
`define STATE_LOCAL    dut.ref_local
`define STATE_ALIGNED  dut.u_core.plane_aligned
`define STATE_MASKED   dut.u_core.plane_masked
`define COUNT_BAD(p)   dut.u_core.plane_bad[p]
// Domain holds for the Ethernet checks
`define RESET_TX       dut.u_reset_seq.tx_hold
`define HOLD_CORE      dut.u_reset_seq.core_hold
`define HOLD_RXL       dut.u_reset_seq.rxl_hold
`define HOLD_RXR       dut.u_reset_seq.rxr_hold
`define HOLD_TX        dut.u_reset_seq.tx_hold
`define HOLD_ETH       dut.u_reset_seq.eth_hold
// Every copy of a synchronized reset releases on the same edge
`define RST_CORE       dut.core_rst[0]
`define RST_RXL        dut.rxl_rst[0]
`define RST_RXR        dut.rxr_rst[0]
`define RST_ETH        dut.eth_rst[0]
// Datagram valid of the readout on UDP port 1
`define STATE_UTX1     dut.utx1_valid
// Register bus of the protocol engine, for the Ethernet and monitoring checks
`define BUS_CLK        dut.eth_clk
`define BUS_REQ_VALID  dut.master_req.req
`define BUS_REQ_ADDR   dut.master_req.addr
`define BUS_REQ_WRITE  dut.master_req.write
`define BUS_RSP_DONE   dut.master_rsp.done
`define BUS_RSP_ERR    dut.master_rsp.err
`define BUS_RSP_DATA   dut.master_rsp.rdata
// Transmit marker as the core sends it and as the transmitter takes it
`define TX_MARKER_CORE     dut.u_core.marker
`define TX_MARKER_IN       dut.u_link_tx.marker
`define TX_MARKER_TICK     dut.tx_marker_tick
`define TX_MARKER_COUNT    dut.u_core.marker_count
`define TX_MARKER_COUNT_IN dut.u_link_tx.marker_count
`define TX_MARKER_PHASE    dut.u_core.phase
`define TX_MARKER_CLK      dut.core_clk
`define TX_PHASE_WANT      dut.tx_phase
`define TX_SCLK            dut.tx_sclk
`define TX_DETECT          dut.u_link_tx.detect
`define TX_COUNT_SEEN      dut.u_link_tx.count_seen

`endif

`endif
