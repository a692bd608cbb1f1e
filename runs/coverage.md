# Run Record: Line Coverage of the Top-Level Testbench

## 1 Run

`make coverage` built the top-level testbench with Verilator 5.046 and
`--coverage-line`, ran every case of tests/cases/top (28 runs wrote their
data; readout_burst, readout_full and mon_counters are listed misses and ran
to their end), merged the data with `verilator_coverage` and counted, for
every file of rtl/files.f, the source lines that carry a line coverage
point and were hit at least once. The RTL is that of commit cfc02dd and the
testbench that of the commit of this record.

## 2 Results

The line coverage of the RTL is 95.8% (3,987 of 4,161 lines), against the
limit of 90%. The files below 90% are given in the following table.

| File                         | Lines hit | Lines | Coverage |
|------------------------------|----------:|------:|---------:|
| rtl/mmtp_bus_core.sv         |        54 |    67 |    80.6% |
| rtl/mmtp_eth.sv              |       108 |   128 |    84.4% |
| rtl/mmtp_bus_rx_status.sv    |        22 |    26 |    84.6% |
| rtl/mmtp_regs.sv             |       124 |   146 |    84.9% |
| rtl/mmtp_bus_tx_status.sv    |        20 |    23 |    87.0% |
| rtl/mmtp_monitor.sv          |       211 |   240 |    87.9% |
| rtl/mmtp_bus_fabric.sv       |        60 |    68 |    88.2% |
| rtl/mmtp_eth_mdio.sv         |       106 |   120 |    88.3% |
| rtl/mmtp_bus_bridge.sv       |        48 |    54 |    88.9% |

Twenty files are at 100%. rtl/mmtp_pkg.sv, rtl/mmtp_eth_pkg.sv,
rtl/mmtp_monitor_ram.sv and rtl/mmtp_top.sv carry no coverage point (a
package, a block RAM wrapper and the wiring of the top level).
`scripts/coverage.py` exits 1 on the same data with a limit of 99% and on a
folder without coverage data.

## 3 Not Checked

Only line coverage was measured, not toggle, branch or expression
coverage. A line counts when any of its coverage points was hit. The unit
testbenches are not part of the figure, and neither are the cases under
tests/cases/top/release, breaks and rate.

## 4 RTL of f300262

`make coverage` was run again on the RTL of f300262, with the receive
buffer of eight entries, the readout and Ethernet mends and the initial
values, over the 46 cases of the CI set (the two listed misses of README
known issue 27 included; every other case passed). It took 5 minutes
beside four place-and-route processes.

    coverage: total 5214 of 5388 lines, 96.8% (limit 90%, 46 runs)

The files below 90% are given in the following table.

| File                         | Lines hit | Lines | Coverage |
|------------------------------|----------:|------:|---------:|
| rtl/mmtp_bus_bridge.sv       |        54 |    64 |    84.4% |
| rtl/mmtp_regs.sv             |       141 |   162 |    87.0% |
| rtl/mmtp_eth.sv              |       141 |   161 |    87.6% |
| rtl/mmtp_bus_core.sv         |        94 |   107 |    87.9% |
| rtl/mmtp_monitor.sv          |       198 |   225 |    88.0% |

## 5 RTL of ed54a85

`make coverage` was run on the RTL of commit ed54a85, with the receive
buffer's orbit count, the counter that wraps only at 4,096 with
BCR_OFFSET 0 and the readout that presents the next event while a frame
is pending, over the CI set (every case passed but the two listed misses
of README known issue 27; the script counts 54 runs with coverage data),
beside four place-and-route processes.

    coverage: total 5276 of 5458 lines, 96.7% (limit 90%, 54 runs)

The receive buffer is covered in full (240 of 240 lines) and the readout
sender to 93.7% (222 of 237). The files below 90% are the five of
section 4 with the same figures.

## 6 RTL of 56512ac

`make coverage` was run on the RTL of commit 56512ac, with the receive
buffer's new write side and the readout mends, over the CI set with the
four new cases (every case passed but the two listed misses of README
known issue 27; the script counts 58 runs with coverage data), beside
four place-and-route processes.

    coverage: total 5377 of 5557 lines, 96.8% (limit 90%, 58 runs)

The receive buffer is covered in full (336 of 336 lines), the receiver
to 96.4% (403 of 418) and the readout sender to 94.6% (227 of 240). The
files below 90% are the five of section 4: mmtp_regs 87.0%,
mmtp_bus_bridge 84.4%, mmtp_bus_core 87.9%, mmtp_monitor 88.0% and
mmtp_eth 87.6%.
