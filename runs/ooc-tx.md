# Out-of-Context Timing of the Candidate Link Transmitter

## 1 Setup

The transmitter (`mmtp_link_tx` with its output crossing buffer, gearbox, marker detection and phase procedure) was synthesized with Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut -abc9`) and placed and routed alone with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 8, CABGA554, using `--out-of-context --placer static`. As for the other units, each clock is timed a third faster than it runs, so the transmit clock (sclk) is constrained to 187 MHz and the core clock (clk) to 160 MHz. The commands were:

```
yosys -p "read_slang rtl/mmtp_pkg.sv rtl/mmtp_sync.sv rtl/mmtp_link_tx.sv -G IO_CELLS=0 --top mmtp_link_tx;
          synth_ecp5 -nowidelut -abc9 -top mmtp_link_tx -json mmtp_link_tx.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json mmtp_link_tx.json --out-of-context \
    --placer static --seed N --pre-pack clocks.py --report report-N.json
```

with `clocks.py` holding `ctx.addClock("clk", 160.0)` and `ctx.addClock("sclk", 187.0)`, for seeds 1 to 4.

nextpnr cannot place ODDRX2F without its pin, so the transmitter is built with `IO_CELLS = 0`, in which a register per pair stands in for the serializer. The ODDRX2F, the edge clock and the path from the gearbox register into the I/O logic are therefore not part of these figures.

## 2 Results

The routed maximum frequency of both clocks on every seed is given in the following table.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------|-------------:|-------:|-------:|-------:|-------:|
| sclk  | 187.0        | 282.33 | 212.90 | 262.40 | 259.61 |
| clk   | 160.0        | 269.69 | 257.40 | 231.05 | 270.71 |

Both clocks pass on all four seeds. Yosys reports 368 LUT4, 8 CCU2C, 28 TRELLIS_DPR16X4 (the eight-entry buffer, one read port) and 327 flip-flops.

The worst routed paths on seed 1 are as follows.

```
sclk  slot.Q -> slot_next -> read_addr.DI                 3.54 ns (1.12 logic, 2.43 routing)
clk   waited.Q -> locked test -> longer.CE                3.71 ns (1.12 logic, 2.59 routing)
```

## 3 Changes

The first version missed sclk on every seed. Its worst path ran from the marker samples through the detection into the next gearbox position, then into the buffer read address, through the distributed RAM and the idle multiplexer into the hold registers. The read address is now registered one tick ahead of its load. The second version was limited by the same detection feeding the 28-to-1 position multiplexer of every pair. The position to be loaded next is now itself a register (slot), so a detection takes effect one edge later, before the phase can be accepted. The effect of each change is given in the following table.

| Run | Change                                    | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----|-------------------------------------------|-------:|-------:|-------:|-------:|
| 1   | First version                             | 158.28 | 150.85 | 157.36 | 169.38 |
| 2   | Read address registered a tick ahead      | 197.16 | 186.22 | 201.53 | 188.82 |
| 3   | Next position held in a register          | 230.04 | 267.02 | 262.19 | 265.39 |
| 4   | Locked flag registered before it crosses  | 282.33 | 212.90 | 262.40 | 259.61 |

The figures are sclk in MHz. Run 4 is the version of section 2. Its change only takes a decoded flag out of the path into the clk synchronizer, so the spread against run 3 is placement noise.

## 4 Not Covered

nextpnr-ecp5 printed no hold analysis, so hold is unchecked. The cross-domain paths are reported but not constrained. The worst ones are the divider restart into the reset synchronizer of sclk (1.63 ns) and the locked flag into its two-stage synchronizer (0.92 ns). The write of the output buffer in the clk domain and its read in the sclk domain do not appear in the cross-domain report. Their safety rests on the schedule (an entry is written at least 22.6 ns before it is loaded and is not rewritten for eight crossings), not on routed delay. The marker and its count are sampled by sclk as timed signals from a related clock, which the out-of-context run cannot express.

## 5 Marker Count Register

The count that goes with the marker is now a register of the core, loaded at tick 2 of the odd crossing before each marker (commit c9b3f70). The transmitter was synthesized and routed alone again with the commands of section 1, and a second time inside a wrapper that holds the core's marker logic as in `mmtp_core` (strobe toggle, tick phase, crossing count, marker and marker count) around `mmtp_link_tx` with `IO_CELLS = 0`. The wrapper's strobe was constrained to 53.3 MHz, and its clk and sclk as in section 1. The wrapper was run with the marker logic before and after the change. The routed maximum frequencies for seeds 1 to 4 are given in the following table.

| Design                               | LUT4 | FF  | clk (160 MHz)      | sclk (187 MHz)     |
|--------------------------------------|-----:|----:|--------------------|--------------------|
| Transmitter alone, c9b3f70           | 414  | 340 | 245.40 to 275.94   | 223.76 to 244.50   |
| Marker logic and transmitter, before | 420  | 349 | 234.85 to 267.67   | 218.82 to 247.65   |
| Marker logic and transmitter, after  | 425  | 352 | 261.16 to 275.71   | 226.30 to 243.61   |

Every seed passes both clocks. The register costs three flip-flops and five LUT4, and the spread between the two wrapper rows is placement noise. The worst paths lie in the transmitter's own logic on every row, for example on seed 1 after the change:

```
sclk  tx_reset_sync copy 3 -> want_grid -> gearbox stand-in of pair 5    4.42 ns (1.12 logic, 3.30 routing)
clk   timer -> phase procedure tests -> timer clock enable                  3.65 ns (1.12 logic, 2.54 routing)
```

The transmitter alone includes the stop logic added after section 2, so its first row replaces the figures of section 2 for the current RTL.

flow/sta.sh was run on the four routed wrappers, with the clocks named core_clk, core_strobe and tx_sclk and the path groups of Clocks and Resets, section 3.2. The results are given in the following table.

| Seed | Marker (bound 1.19 ns) | Marker count (bound 16.67 ns) | Other core_clk to tx_sclk (bound 2.38 ns) |
|-----:|-----------------------:|------------------------------:|------------------------------------------:|
| 1    | 1.124                  | 1.137                         | 2.651, FAIL                               |
| 2    | 0.967                  | 1.177                         | 2.409, FAIL                               |
| 3    | 1.138                  | 1.115                         | 2.447, FAIL                               |
| 4    | 1.113                  | 1.189                         | 2.416, FAIL                               |

The marker group includes the falling-edge sample (`u_link_tx.marker_fall`), which OpenSTA checks against the same 1.19 ns. The other paths fail on the divider restart into the reset of the gearbox stand-ins, as in the routed image. Out of context the marker register lies beside the transmitter, so its figures are not those of the image, and the margin of 0.05 to 0.22 ns to the marker bound is small for a register that the image places in the core.
