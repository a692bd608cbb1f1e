# ----------------------------------------------------------------------------
# ooc_clocks.py  Out-of-context clocks of the readout
# ----------------------------------------------------------------------------

# Core side, 120 MHz with a third in hand
ctx.addClock("core_clk", 160.0)

# Ethernet side, 125 MHz with a third in hand
ctx.addClock("eth_clk", 167.0)
