rtl/mmtp_pkg.sv
rtl/mmtp_sync.sv
rtl/mmtp_clock_monitor.sv
rtl/mmtp_reset_seq.sv
rtl/mmtp_clocking.sv
rtl/mmtp_regs.sv
rtl/mmtp_bus_fabric.sv
rtl/mmtp_bus_bridge.sv
rtl/mmtp_bus_core.sv
rtl/mmtp_bus_align.sv
rtl/mmtp_bus_tx_status.sv
rtl/mmtp_rx_buffer.sv
rtl/mmtp_link_monitor.sv
rtl/mmtp_plane_rx.sv
rtl/mmtp_hit_translator.sv
rtl/mmtp_finder_map.sv
rtl/mmtp_finder_coinc.sv
rtl/mmtp_finder_vote.sv
rtl/mmtp_finder_pick.sv
rtl/mmtp_finder_quarter.sv
rtl/mmtp_road_finder.sv
rtl/mmtp_hit_store.sv
rtl/mmtp_fit_select.sv
rtl/mmtp_track_fitter.sv
rtl/mmtp_cand_select.sv
rtl/mmtp_core.sv
rtl/mmtp_link_tx.sv
rtl/mmtp_readout_ram.sv
rtl/mmtp_readout_send.sv
rtl/mmtp_readout.sv
rtl/mmtp_monitor_ram.sv
rtl/mmtp_monitor_count.sv
rtl/mmtp_monitor_hist.sv
rtl/mmtp_monitor_slots.sv
rtl/mmtp_monitor_plane.sv
rtl/mmtp_monitor.sv
rtl/mmtp_regproto_counters.sv
rtl/mmtp_regproto.sv
rtl/mmtp_eth_pkg.sv
rtl/mmtp_eth_cross.sv
rtl/mmtp_eth_rx.sv
rtl/mmtp_eth_parse.sv
rtl/mmtp_eth_tx.sv
rtl/mmtp_eth_mdio.sv
rtl/mmtp_eth.sv
rtl/mmtp_top.sv
