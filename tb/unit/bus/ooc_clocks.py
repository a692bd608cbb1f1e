# ----------------------------------------------------------------------------
# ooc_clocks.py  Out-of-context clocks of the register bus
# ----------------------------------------------------------------------------

# Ethernet domain, 125 MHz with a third in hand
ctx.addClock("eth_clk", 167.0)

# Core domain, 120 MHz with a third in hand
ctx.addClock("core_clk", 160.0)

# Transmit domain, 140 MHz with a third in hand
ctx.addClock("tx_clk", 187.0)
