# Micromegas Segment-Finding Trigger Processor

Production image of a segment-finding trigger for eight-plane Micromegas
chambers on one LFE5U-85F, speed grade 8, CABGA554. Eight 4-pair LVDS
plane links at 560 Mb/s enter the board, every hit is translated to one of
512 slope roads, a two-crossing hit map of 512 roads by 8 planes is voted
against a coincidence mode, four fitters compute the global slopes, the
local precision fit, delta-theta and the region of interest, and the best
two candidates of each crossing leave on an 8-pair LVDS link 20 crossings
(500 ns) after the frame entered. The core runs at 120 MHz, three ticks
per 40 MHz crossing. Gigabit Ethernet on RGMII carries the register
protocol, table loads, monitoring counters and histograms, and the event
packets of the level-1 readout.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Normative datasheet: geometry, frames, tables, finder, fitter, latency, clocks and resets, readout, registers, Ethernet, monitoring |
| doc/interface.rst | Ports, frames, registers, events and timing budgets as seen from outside, and the outcome where requests meet on one resource |
| doc/pinout.rst | Pin and bank plan, edge clocks and PLL sites |
| doc/clocks_resets.rst | Clock and reset plan, clock-domain crossings and their routed bounds, latency arithmetic |
| doc/register_protocol.rst | Register protocol over UDP, its replay rules, its engine and what its models found |
| doc/design_review.rst | Review findings of the plan, their fixes and the tests that cover them |
| runs/ | Run records of every run that decided something |

## Build and Test

The tools are those of the machine image: Yosys 0.69 with read_slang,
nextpnr-ecp5 0.11.1, ecppack, OpenSTA 3.1.0 (sta), Verilator 5.046, Icarus
Verilog 13 and Python 3.11 with numpy; pytest and docutils are installed by
`.ci/run` when missing, and rumur (Debian package) by `make model`. The
test command, which CI runs from `.ci/run`, is

    make -j3 test

It checks the flow settings and the documents, lints the whole design, runs
the model tests, the pin checker, the edge clock checker and the timing
check tests with their failing cases, the primitive models' tests, the unit
testbenches (finder, fitter chain, receiver, register bus, readout,
Ethernet, register protocol engine, monitoring), the top-level testbench
against the model and the protocol reference, synthesizes the whole design
and packs it with its pins and edge clocks, and runs the planted-bug table
(tests/planted_bugs.tsv).

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | Murphi models of the register protocol (rumur) |
| `make pnr` | Whole-design place and route on four seeds, OpenSTA setup, hold and crossing check of each, bitstream of the committed seed |
| `make smoke` | Four-state smoke run of the RTL in Icarus and netlist run in Verilator against the model |
| `make readout-rate` | Full-length readout run at one accept per 400 crossings in bursts of eight |
| `make release` | All of the above and the long top-level cases |

Build products go to `build/`, keyed on the content of their inputs
(scripts/keyed.py), so a stage whose inputs did not change is reused.

## Status

STATUS_TABLE

## Known Issues

KNOWN_ISSUES
