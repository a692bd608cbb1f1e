# ----------------------------------------------------------------------------
# bad_pin.sdc  Clock on a pin the test design does not have
# ----------------------------------------------------------------------------
create_clock -name clk_a -period 10.000 [get_ports clk_missing]
create_clock -name clk_b -period 20.000 [get_ports clk_b]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -name domains -group {clk_a} -group {clk_b}
