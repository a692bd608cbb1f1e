# ----------------------------------------------------------------------------
# sta_case.sdc  Clocks of the routed timing check tests
# ----------------------------------------------------------------------------
create_clock -name clk_a -period 10.000 [get_ports clk_a]
create_clock -name clk_b -period 20.000 [get_ports clk_b]
set_propagated_clock [all_clocks]

# flow/sta.tcl removes this group by name for the crossing report
set_clock_groups -asynchronous -name domains -group {clk_a} -group {clk_b}
