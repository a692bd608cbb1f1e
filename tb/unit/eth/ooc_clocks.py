# ----------------------------------------------------------------------------
# ooc_clocks.py  Out-of-context clocks of the Ethernet unit
# ----------------------------------------------------------------------------

# Both 125 MHz clocks with a third in hand
ctx.addClock("eth_clk", 167.0)
ctx.addClock("rgmii_rxc", 167.0)
