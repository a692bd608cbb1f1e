# Run Record: Smoke Runs of the RTL and the Synthesized Netlist

## 1 Run

`tb/top/run_smoke.sh` (the RTL part of `make smoke` plus the netlist of the
committed synthesis) was run on the netlist that `make synth` wrote for the
RTL of commit cfc02dd (synthesis stage synth-1d2b95be0d670343, the one that
`make pnr` placed in runs/pnr-05-final.md).

    tb/top/run_smoke.sh build/keyed/synth-1d2b95be0d670343

The RTL runs in Icarus Verilog 13, four-state, with the primitive models of
sim/ecp5, for 300 crossings after 400 of training. The netlist runs in
Verilator 5.046, two-state, with Yosys's ECP5 logic cell models and the
project's models of the I/O, clock and block RAM primitives (DP16KD with
ports of 1, 2, 4, 9, 18 and 36 bits). Its planes train for 3,600 crossings,
every receiver aligns, and 600 crossings of the tracks case (tracks on
background, parity errors, phase drift) follow. The netlist holds the table
images it was synthesized with, which carry no alignment constants, so the
stimulus is given the same constants before the model runs.

## 2 Results

The results are given in the following table.

| Run | Checks | Figure | Build | Simulation |
|---|---|---|---:|---:|
| RTL, Icarus | 3 passed | 320 control output checks, 0 unknown after reset, 300 idle word pairs | 0 s | 66 s |
| Netlist, Verilator | 5 passed | 512 crossings compared with the model after every plane is unmasked, 321 model candidates, 0 crossings differ, no valid bit with a bad check field | 348 s | 168 s |

The comparison fails as it must on a flipped bit of one expected word
(`check_top.py --netlist --inject expect-bit`: 1 crossing differs).

## 3 Not Checked

The netlist run is two-state, so it cannot show unknown values, and it has
no probes, so every plane is taken as present and the first 88 crossings,
up to the unmasking that follows the first BCR, are not compared. The Ethernet port, the readout and
the monitoring carry no traffic in this run. The block RAM models of 1, 2
and 4 bits were checked by this comparison only (the receive buffers use a
4-bit write port), not by a test of their own.

## 4 Netlist with Rebuilt Carry Chains

`make smoke` was run again at commit 2f7ac10, whose synthesis rebuilds
every carry chain before packing (runs/area-carry.md) and writes the
simulation netlist from the rebuilt design. Both parts passed. The RTL run
gave the same figures as above, and the netlist run compared 512 crossings
with 321 model candidates, no crossing differing (build 377 s, simulation
106 s). The first attempt at e22618b did not build, because the netlist
tied open sum outputs to x, which Verilator refuses as a short; the
simulation netlist now gives every open output a net of its own.

## 5 Final Image

`make smoke` at commit 3ef0296 (synthesis stage synth-2db3f7d27661d32a,
the netlist of run B of runs/pnr-06-image.md, with one vote per finder road
and the per-unit control copies) passed both parts: the RTL run with 320
control output checks and no unknown value, and the netlist run with 512
crossings compared, 321 model candidates and no crossing differing (build
381 s, simulation 110 s).

## 6 Netlist with Every Synchronous Reset in LUTs

`make smoke` was run on the netlist of commit fdcbb09, in which synthesis
builds every synchronous set and reset in the LUTs (stage
synth-7c97539b83247f95, runs/pnr-07-no-lsr.md).

    PASS rtl: 3 passed, 0 failed, control outputs known after reset: 320 checks 0 unknown, 300 idle word pairs, build 1 s, simulation 62 s
    PASS netlist (two-state): 5 passed, 0 failed, words equal the model: 512 crossings compared, 321 model candidates, 0 crossings differ, build 390 s, simulation 119 s

## 7 Netlist with Initial Values

`make smoke` was run on the netlist of commit f300262, in which every
flip-flop has an initial value and the receive buffer has eight entries
(stage synth-c4b62b80fc167dde, runs/pnr-08-mends.md).

    PASS rtl: 3 passed, 0 failed, control outputs known after reset: 320 checks 0 unknown, 300 idle word pairs, build 0 s, simulation 49 s
    PASS netlist (two-state): 5 passed, 0 failed, words equal the model: 512 crossings compared, 321 model candidates, 0 crossings differ, build 564 s, simulation 141 s

## 8 Netlist with the Receive Buffer, Counter and Readout Mends

`make smoke` ran on the synthesis stage synth-b4c40215ca516c3b (RTL of
commit b8a26c0) with the testbench of commit ed54a85, whose marker
detection flag is declared before its first use. Before that change the
Icarus build stopped at that flag, so the four-state run gave no result.

    PASS rtl: 3 passed, 0 failed, control outputs known after reset: 320 checks 0 unknown, 300 idle word pairs, build 1 s, simulation 43 s
    PASS netlist (two-state): 5 passed, 0 failed, words equal the model: 512 crossings compared, 321 model candidates, 0 crossings differ, build 373 s, simulation 129 s

## 9 Netlist with the New Buffer Write Side and Readout Mends

`tb/top/run_smoke.sh` ran on the synthesis stage synth-ccba2f95516d5cda
(RTL of commit 56512ac, the netlist of runs/pnr-11-writeside.md) with the
four-state run on the RTL of commit ab5c6df, which differs
from 56512ac only in a compare that Icarus builds and that Yosys proves
equal. The first `make smoke` stopped at the Icarus build, which does not
take an `inside` expression in the buffer.

    PASS rtl: 3 passed, 0 failed, control outputs known after reset: 320 checks 0 unknown, 300 idle word pairs, build 0 s, simulation 54 s
    PASS netlist (two-state): 5 passed, 0 failed, words equal the model: 512 crossings compared, 321 model candidates, 0 crossings differ, build 405 s, simulation 139 s
