# ----------------------------------------------------------------------------
# broken.sdc  Clock without its period, which OpenSTA refuses
# ----------------------------------------------------------------------------
create_clock -name clk_a -period [get_ports clk_a]
create_clock -name clk_b -period 20.000 [get_ports clk_b]
