# Out-of-Context Timing of the Register Protocol Engine

## 1 Setup

The protocol engine (`mmtp_regproto` with `mmtp_regproto_counters`) was synthesized alone with Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut -abc9`, the flags of `flow/settings.mk`) and placed and routed with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 8, CABGA554, using `--out-of-context --placer static --freq 167`. The engine runs on eth_clk at 125 MHz, and 167 MHz is that clock with a third of margin. The figures below are from the RTL at commit 73a0018.

    tb/unit/regproto/ooc.sh 1 2

The script runs one nextpnr process per seed side by side, prints the Fmax and the worst path of each report, and fails when a seed misses 167 MHz or a log has no Fmax line.

## 2 Results

The routed maximum frequency of eth_clk, constrained to 167 MHz, is given in the following table.

| Seed | Fmax (MHz) | Worst path                                             | Logic (ns) | Routing (ns) |
|-----:|-----------:|--------------------------------------------------------|-----------:|-------------:|
| 1    |     189.65 | request buffer output to its fabric register           |       4.26 |         1.01 |
| 2    |     188.04 | `step` through the state decode to `reply_raddr`       |       1.58 |         3.74 |

Both seeds pass. The utilization after synthesis and after packing is given in the following table.

| Figure                       | Count |
|------------------------------|------:|
| LUT4 (logic, without carry)  |   977 |
| CCU2C                        |   135 |
| TRELLIS_FF                   |   919 |
| DP16KD                       |     6 |
| TRELLIS_COMB after packing   | 1,333 |

The six blocks are the request buffer (512 x 32), the reply memory (2,048 x 36 in four blocks, one byte lane each) and the counters with their snapshot copies (32 x 32).

## 3 Worst Paths

On seed 1 the worst path is a block output, which goes straight into its fabric register.

    clk-to-q  4.26  request_ram DOB13
    routing   1.01  (64,46) -> req_data[31]   M
    total     5.27 ns (189.65 MHz)

A DP16KD needs 4.26 ns from clock to data, so every block output path has about 0.7 to 1.5 ns of slack at 167 MHz, depending on the route. On seed 2 the worst path is a decision of one cycle, most of it routing, from the step counter through four LUT levels of the state decode into the synchronous reset of `reply_raddr` (5.32 ns, 3.74 ns routing). The earlier runs of the final structure had the same kinds of worst path, the header comparison into the `header1` enable (5.56 ns) and the choice of the first pending counter event into the counter memory address (5.35 ns).

## 4 Changes

The first RTL evaluated each operation descriptor, the slot fields and the session rules straight from the block outputs and reached 73.42 and 75.84 MHz. The worst path ran from the request buffer through the operation decode and the reply-length sum into `reply_words` (13.62 ns, 6.75 ns routing). Every block output now passes a fabric register first, so a word is ready two cycles after its address, and the operation check, the header check and the session rules each take two steps, the first registering the comparisons and the second acting on them.

The engine then met 167 MHz but used 1,458 LUT4. Four parallel 48-bit address comparisons cost about 240 LUT4, and the comparisons of the working copy of the slot fields about 160. The slot fields moved into their own words of the reply memory. The lookup reads the address and port words of the four slots through one comparator, the load compares every session word with the request header as it passes, and the commit writes only the words that change. A promotion swaps the pending and current session words by a flip bit per slot instead of copying one into the other. Operation counts were cut to nine bits, since a count of 512 or more never fits.

These steps moved the worst path into the receive path and the state decode, 162.39 MHz on seed 2, with `state` driving the header capture through 4.86 ns of routing. The header words are now read back from the request buffer after the last byte, and the engine state has no start-up value, so Yosys recodes it one hot. Yosys cannot do so for a register with an initial value, and rst is asserted by the reset sequencer at power-on.

Yosys had added collision logic behind all three memories to return the old word when a read meets a write to the same address, because the blocks do not guarantee it across ports. That logic cost 137 LUT4, 225 FF and one LUT level on every block output. No read whose data is used meets such a write, so the memories carry `no_rw_check`. The counter copy and clear hold their write in the cycle the counter target reads, and the unit testbench fails any read in a using state that meets a write.

The steps are given in the following table, with seeds 1 and 2 at every step.

| Step                                            | LUT4  | CCU2C | FF    | Seed 1 (MHz) | Seed 2 (MHz) |
|-------------------------------------------------|------:|------:|------:|-------------:|-------------:|
| First RTL, logic behind the block outputs       | 1,475 |   154 | 1,171 |        73.42 |        75.84 |
| Block outputs registered, two-step decisions    | 1,458 |   164 | 1,443 |       167.25 |       167.06 |
| Slot fields in the reply memory, flip bit       | 1,095 |   135 | 1,153 |       165.07 |       162.39 |
| One-hot state, header read back                 | 1,100 |   135 | 1,145 |       168.52 |       167.31 |
| START reply written by the header state         | 1,109 |   135 | 1,144 |       172.29 |       169.43 |
| No collision logic                              |   972 |   135 |   919 |       173.58 |       176.99 |
| No enum ternaries for Icarus                    |   979 |   135 |   919 |       186.78 |       179.73 |
| Toggles ignored during reset (final)            |   977 |   135 |   919 |       189.65 |       188.04 |

The no-collision step was placed twice, at 178.13 and 174.49 MHz and, after signals were renamed, at 173.58 and 176.99 MHz, so the placement alone moves the result by about 5 MHz.

## 5 Unit Testbench

`tb/unit/regproto/run.sh` passes with this RTL. It compares 135,799 lines (replies byte for byte, counters and registers) over the 11 case files of tests/cases/regproto, the 7 of tests/cases/regproto_rtl and two random runs of 3,000 packets, with no difference. The comparison rejected the expectation with one reply bit changed, and the bench flagged five planted faults: configuration writes spaced by 1 cycle (10 accesses), a counter copy that does not hold its write for the target (23 collisions), a START reply read from a word being written (6 collisions), a clear toggle taken during a reset (25 of 70 lines differ), and a reset wait of 100 cycles (an access requested while the one cut by the reset was still open).

## 6 Not Checked

- Hold time, which nextpnr-ecp5 0.11.1 does not report.
- The engine inside the whole design. It is not yet in `rtl/files.f` or `rtl/mmtp_top.sv`, so no whole-design run includes it.
- Seeds other than 1 and 2.
- The output registers of the DP16KD, which Yosys does not infer and which would cut the 4.26 ns from clock to data.
- Collisions in the request buffer. The only write that can meet a used read is the last word of a payload shorter than 8 bytes, which is malformed by its length, and the bench does not check it.

## 7 Slot Comparison a Cycle Ahead

In the routed image the worst eth_clk path of the engine ran from `header1` through the 16-bit comparison `low_equal` into `pending_hit` and the enable of `header1`. The comparisons of a slot word with the header (`high_equal`, `low_equal`) and its valid bit are now registered every cycle, and LOAD acts on them one step later, in steps 3 to 6 instead of 2 to 5. Only the session half of `header1` can change during LOAD, and only for a START request, for which `high_equal` is no longer used. The lookup, load and decision therefore take 20 cycles instead of 19, and every reply leaves one cycle later. The Register Protocol document, section 4.2, gives the new figure, and no rule of the protocol or of the Interface document depends on it.

The engine was placed and routed with the same script and seeds as section 1 before and after the change. The figures are given in the following table.

| Commit  | LUT4 | FF  | Packed COMB | Seed 1 (MHz) | Seed 2 (MHz) |
|---------|-----:|----:|------------:|-------------:|-------------:|
| 255a879 |  977 | 919 |       1,333 |       189.65 |       188.04 |
| ddda09d |  950 | 938 |       1,306 |       187.93 |       176.24 |

Both seeds pass. The comparison paths no longer appear among the worst paths, which are a state decision into `position` on seed 1 and the step counter into `byte_phase` on seed 2.

    seed 1  op_ok -> position        5.32 ns (3.74 routing)
    seed 2  step -> byte_phase       5.67 ns (4.09 routing)

Seed 2 lost 11.8 MHz on a path that the change did not touch. Section 4 records placement alone moving the result by about 5 MHz, and with two seeds the remainder cannot be told from placement. The whole image was not placed and routed again.
