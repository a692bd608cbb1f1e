# ----------------------------------------------------------------------------
# mmtp.sdc  Clocks and domains of the routed design for OpenSTA
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Board clocks
# ----------------------------------------------------------------------------
create_clock -name bc_clk    -period 25.000 [get_ports bc_clk]
create_clock -name osc40_clk -period 25.000 [get_ports osc40_clk]
create_clock -name rgmii_rxc -period  8.000 [get_ports rgmii_rxc]

# ----------------------------------------------------------------------------
# Core PLL
# ----------------------------------------------------------------------------
# The strobe output has no register of its own domain. It is sampled as data
# by the core, so it is defined only to time that path.
create_clock -name core_clk    -period  8.333 [get_pins {u_clocking.core_pll/CLKOP}]
create_clock -name core_strobe -period 25.000 -waveform {4.167 16.667} \
    [get_pins {u_clocking.core_pll/CLKOS}]

# ----------------------------------------------------------------------------
# Link PLLs, edge clocks and dividers
# ----------------------------------------------------------------------------
create_clock -name rxl_eclk -period 3.571 [get_pins {u_clocking.left_pll/CLKOP}]
create_clock -name rxr_eclk -period 3.571 [get_pins {u_clocking.right_pll/CLKOP}]
create_clock -name tx_eclk  -period 3.571 [get_pins {u_clocking.right_pll/CLKOS}]

create_generated_clock -name rxl_sclk -divide_by 2 -master_clock rxl_eclk \
    -source [get_pins {u_clocking.rxl_div/CLKI}] [get_pins {u_clocking.rxl_div/CDIVX}]
create_generated_clock -name rxr_sclk -divide_by 2 -master_clock rxr_eclk \
    -source [get_pins {u_clocking.rxr_div/CLKI}] [get_pins {u_clocking.rxr_div/CDIVX}]
create_generated_clock -name tx_sclk  -divide_by 2 -master_clock tx_eclk \
    -source [get_pins {u_clocking.tx_div/CLKI}]  [get_pins {u_clocking.tx_div/CDIVX}]

# ----------------------------------------------------------------------------
# Ethernet PLL
# ----------------------------------------------------------------------------
create_clock -name eth_clk   -period 8.000 [get_pins {u_clocking.eth_pll/CLKOP}]
create_clock -name eth_clk90 -period 8.000 -waveform {2.000 6.000} \
    [get_pins {u_clocking.eth_pll/CLKOS}]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
# Every crossing is synchronized or read while static, so the setup and hold
# check keeps to paths inside one clock. The crossing report removes these
# groups and bounds each pair of clocks on its own.
set_clock_groups -asynchronous -name domains \
    -group {bc_clk} \
    -group {osc40_clk} \
    -group {rgmii_rxc} \
    -group {core_clk} \
    -group {core_strobe} \
    -group {rxl_eclk} \
    -group {rxl_sclk} \
    -group {rxr_eclk} \
    -group {rxr_sclk} \
    -group {tx_eclk} \
    -group {tx_sclk} \
    -group {eth_clk} \
    -group {eth_clk90}
