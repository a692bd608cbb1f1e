# Out-of-Context Timing of the Register Bus

## 1 Setup

The register bus units were synthesized together with Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut -abc9`, the flags of `flow/settings.mk`) and placed and routed alone with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 8, CABGA554, using `--out-of-context --placer static`. The wrapper `tb/unit/bus/mmtp_bus_ooc.sv` holds the fabric, `mmtp_regs`, the four bridges, `mmtp_core_bus` and the receive and transmit status targets, wired as the top level will wire them. The readout, Ethernet, protocol and monitor targets and the core tables are ports. Each clock is constrained a third above its frequency by `tb/unit/bus/ooc_clocks.py`: eth_clk 167 MHz, core_clk 160 MHz, and rxl_clk, rxr_clk and tx_clk 187 MHz.

    tb/unit/bus/ooc_timing.sh 1 2

The script runs seeds 1 and 2 side by side, prints the routed Fmax of every clock and the worst path of each report, and fails when a clock misses its target or a log has no routed figure.

## 2 Results

The routed maximum frequency of every clock for the final RTL is given in the following table.

| Clock    | Target (MHz) | Seed 1 | Seed 2 |
|----------|-------------:|-------:|-------:|
| eth_clk  | 167.0        | 175.99 | 183.59 |
| core_clk | 160.0        | 213.86 | 197.12 |
| rxl_clk  | 187.0        | 240.96 | 242.78 |
| rxr_clk  | 187.0        | 235.63 | 260.01 |
| tx_clk   | 187.0        | 278.78 | 262.81 |

Every clock passes on both seeds. The packed design of seed 1 uses 1,689 LUT4 (1,405 logic, 284 carry) and 3,364 flip-flops, with no block RAM and no multiplier. About 1,100 of the flip-flops are the two-stage synchronizers and the compared copies of the 180 alignment bits in each receive status target.

The worst routed paths on seed 1 are as follows.

```
eth_clk   regs.target -> regs.mask_bad_q                     5.68 ns (4.10 routing)
core_clk  core_bridge.far_req -> core_bus.to_monitor         4.68 ns (2.50 routing)
rxl_clk   rxl_status.status_sync.stage[0] -> rxl_status.same 4.15 ns (3.03 routing)
```

The eth_clk path is the write enable of a register from the decoded register index, and it is mostly routing. The margin of eth_clk is 5.4% on seed 1 and 9.9% on seed 2, the smallest of the five clocks.

nextpnr reports the cross-domain paths without a constraint. Their routed maxima are given in the following table. Each bridge path carries held data, which must settle within one period of the destination clock (Clocks and Resets, section 3), so the largest, 2.26 ns, leaves more than 3.7 ns.

| From     | To       | Seed 1 (ns) | Seed 2 (ns) |
|----------|----------|------------:|------------:|
| core_clk | eth_clk  | 2.17        | 2.20        |
| eth_clk  | core_clk | 1.33        | 1.60        |
| eth_clk  | rxl_clk  | 1.16        | 1.14        |
| eth_clk  | rxr_clk  | 1.42        | 1.18        |
| eth_clk  | tx_clk   | 1.12        | 1.18        |
| rxl_clk  | eth_clk  | 2.26        | 1.70        |
| rxr_clk  | eth_clk  | 1.93        | 1.91        |
| tx_clk   | eth_clk  | 1.83        | 1.73        |

The hit translator with its new read port was timed alone as in the record of the receiver (one nextpnr run per seed with `tb/unit/rx/ooc_translator_clocks.py`, clk at 160 MHz). The results are given in the following table.

| Translator           | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | DFF | DP16KD |
|----------------------|-------------:|-------------:|-----:|----:|-------:|
| Before the read port | 190.88       | 193.76       | 197  | 330 | 2      |
| With the read port   | 189.18       | 186.29       | 220  | 386 | 2      |

The table stays in two blocks, because the read uses port B in tick 2, whose data no lookup takes.

## 3 Changes

The first run missed every clock but one. The receive status targets selected the taps of a plane with a variable part-select, `kept_tap[7 * (NLANE * plane + l) +: 7]`, which synthesis built with six MULT18X18D and a shifter, and their decode, select and answer sat in one cycle (rxl_clk 86.30 MHz). The fabric encoded the decoded target to an index and forwarded through it (eth_clk 125.11 MHz), and the core bus decoded the address ranges of the request in the cycle it acted on them (core_clk 151.68 MHz).

The words of each plane are now wired with constant indices and the request is registered before the word is chosen. The fabric keeps the decode one-hot, takes the answer with an AND-OR, and the core bus decodes in a cycle of its own. The second run then met the core and transmit clocks and was limited by the 180-bit equality of the alignment samples and by the address decode of `mmtp_regs`, which fed the write enables of every register in the same cycle. The comparison is now made in 16-bit chunks a cycle ahead of the capture, and `mmtp_regs` decodes the address to a register index in the cycle the request arrives. The next limit was the forward strobe of the fabric, which depended on the hits and stale flags of all eight targets. Each strobe now depends on its own hit and stale flag only, and the bus answers are unchanged. Run 5 followed a change made for Icarus, which could not elaborate the arrays of structures in the fabric. Its target ports are now driven from one shared request register and a strobe per target.

The effect of each change is given in the following table (routed Fmax in MHz, seed 1 and seed 2).

| Run | Change                                                         | eth_clk       | core_clk      | rxl_clk       | rxr_clk       | tx_clk        | LUT4  |
|-----|----------------------------------------------------------------|---------------|---------------|---------------|---------------|---------------|------:|
| 1   | First version                                                  | 125.11/123.14 | 151.68/153.61 | 86.30/89.16   | 95.36/82.54   | 181.59/210.00 | 4,341 |
| 2   | Constant word select, registered decode, one-hot fabric answer | 148.83/145.20 | 216.03/188.25 | 134.14/162.10 | 147.97/151.86 | 277.70/293.08 | 1,832 |
| 3   | Chunked compare, register index in `mmtp_regs`                 | 152.39/186.39 | 220.85/203.46 | 225.63/253.23 | 250.44/269.61 | 300.12/292.65 | 1,719 |
| 4   | Forward strobe from its own target only                        | 171.88/170.77 | 203.75/226.86 | 232.02/244.56 | 263.85/239.29 | 281.29/279.72 | 1,760 |
| 5   | Fabric ports as plain vectors, one shared request register     | 175.99/183.59 | 213.86/197.12 | 240.96/242.78 | 235.63/260.01 | 278.78/262.81 | 1,689 |

The registered decode stages add one cycle to a read of the configuration block (two cycles after the target takes it) and one core cycle to each access through the core bus. The unit testbench (`tb/unit/bus/run.sh`) passed after each change.

## 4 Not Covered

Only seeds 1 and 2 were run. Hold is not reported by nextpnr-ecp5 0.11.1 and is not checked. The cross-domain paths are unconstrained, and the bound of one destination period on the held bus fields is met here by placement alone, with no constraint to keep it in the whole design. The tables, the monitor and the units behind the Ethernet-domain ports are not part of these figures. The bus has not been placed inside the whole design, because `mmtp_top` does not instance it yet.

## 5 Alignment Words in the Core Domain and a Pipelined Fabric

The placement of the wired image (runs/pnr-05-final.md) estimated eth_clk at 65 to 68 MHz and rxl_sclk at 51 to 81 MHz. The Ethernet-domain units were placed far apart, and the fabric reached every target in one cycle each way. The receive status targets read core-domain copies through about 1,100 synchronizer and compare flip-flops on the receive clocks, beside planes on both edges of the die.

The alignment words are now served by `mmtp_bus_align` on core_clk behind the core bridge, which selects the word of each plane into a register of its own, then each side, then the answer. The rxl and rxr bridges and status targets are removed. The fabric decodes the request into a register per target and passes it through a second register at the target port, and each answer passes a port register before the AND-OR, so an access takes one eth_clk cycle more. The decoders of the fabric and the core bus test aligned blocks instead of comparing ranges. `mmtp_regs` writes from a registered one-hot strobe and reads from copies of the stored values with a registered one-hot select. The core bus registers the table strobes, the table read data and the monitor and alignment answers, and the transmit status target registers its input.

The wrapper was changed to the new units only: the alignment inputs are core-domain ports, and rxl_clk and rxr_clk are gone. The figures of each commit are given in the following table (routed Fmax in MHz, seed 1/seed 2, and the synthesized cells of the bus units).

| Commit  | Change                                   | eth_clk       | core_clk      | rxl_clk       | rxr_clk       | tx_clk        | LUT4  | CCU2C | FF    |
|---------|------------------------------------------|---------------|---------------|---------------|---------------|---------------|------:|------:|------:|
| 6658328 | Before, as in section 2                  | 175.99/183.59 | 213.86/197.12 | 240.96/242.78 | 235.63/260.01 | 278.78/262.81 | 1,405 | 142   | 3,364 |
| 109227b | Alignment words in the core domain       | 176.77/178.92 | 211.77/206.02 | none          | none          | 277.24/283.77 | 989   | 167   | 1,569 |
| 194876e | Port registers, block decoders, stores   | 194.06/186.67 | 237.19/209.47 | none          | none          | 265.11/308.74 | 998   | 28    | 2,471 |
| 020d7fa | Read copies and one-hot read select      | 198.49/212.22 | 220.46/225.99 | none          | none          | 263.30/250.38 | 1,034 | 28    | 2,770 |

Every clock passes on both seeds at 020d7fa. The packed design of seed 1 uses 1,112 TRELLIS_COMB and 2,770 TRELLIS_FF, against 1,771 and 3,364 before. The read copies alone, with the old read multiplexer, gave 167.06/182.85 MHz on eth_clk, because the binary register index then fanned out to the whole multiplexer. The worst routed paths of seed 1 at 020d7fa are as follows.

```
eth_clk   fabric.g_port[0].port -> regs.read_select   5.04 ns (3.74 routing)
core_clk  core_bus.wait_count -> core_bus.rsp         4.54 ns (3.24 routing)
tx_clk    tx_status_target.restarts -> restarts       3.80 ns (2.68 routing)
```

The eth_clk path is the register decode of `mmtp_regs` after the port register. The cross-domain maxima at 020d7fa are 2.43/2.30 ns from core_clk to eth_clk, 1.38/1.21 ns from eth_clk to core_clk, 1.13/1.13 ns from eth_clk to tx_clk and 1.80/1.83 ns from tx_clk to eth_clk.

The out-of-context run cannot show the distances of the whole die, because the ports are free. The whole image has not been placed with these changes, so the placement estimates of runs/pnr-05-final.md are not yet answered. Only seeds 1 and 2 were run, and hold was not checked. The unit testbench fails two checks at 0x000180 (a refusal during a receive hold, answered at once), and the top-level case eth_resets fails its receive sweeps, because both expect the refusal of the removed receive bridges.
