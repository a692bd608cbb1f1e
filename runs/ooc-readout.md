# Out-of-Context Timing of the Readout

## 1 Setup

`mmtp_readout` with its sender and its three block memories was synthesized alone with Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut -abc9`, the flags of `flow/settings.mk`) and placed and routed with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 8, CABGA554, with `--out-of-context --placer static`. The core clock is constrained to 160 MHz and the Ethernet clock to 167 MHz, a third above 120 and 125 MHz (`tb/unit/readout/ooc_clocks.py`).

    tb/unit/readout/ooc.sh 1 2

## 2 Results

The routed maximum frequencies of the final RTL (commit fdd55b3) are given in the following table.

| Seed | core_clk (MHz) | eth_clk (MHz) | Result |
|-----:|---------------:|--------------:|--------|
|    1 |         178.13 |        177.71 | Pass   |
|    2 |         179.95 |        181.98 | Pass   |

The utilization is given in the following table. The LUT4 total counts both halves of every CCU2C.

| LUT4 total | Logic | Carry | TRELLIS_COMB after packing |    FF | DP16KD |
|-----------:|------:|------:|---------------------------:|------:|-------:|
|      2,184 | 1,790 |   394 |                      2,290 | 4,773 |     34 |

The 34 blocks are the frame memory of the latency buffer (13), its word memory (4) and the derandomizer (17). About 1,800 of the flip-flops are staging registers without logic: the tap inputs, the row copied into the derandomizer and the RAM output register of the sender.

## 3 Worst Paths

On seed 1 the worst core path starts at the latency buffer output, whose clock-to-output time without the block's own output register is 4.26 ns.

    clk-to-q  4.26  frame_buffer.mem.0.4   DOB11
    routing   1.05  -> LUT4
    logic     0.18
    routing   0.12  -> queue_row           DI
    total     5.61 ns (178.1 MHz)

The worst Ethernet path is the enable of the 592-bit record register, one LUT level from the fetch counter with 2.28 ns of routing to its farthest bit (5.63 ns). The worst crossing path reported is 3.99 ns from a core snapshot copy to the bus response register, which is quasi-static and not timed as a constraint.

## 4 Changes

The first run reached 112.56 MHz on the core clock and 122.46 MHz on the Ethernet clock. The core path ran from the read pointer synchronizer through the level subtraction and the BUSY comparison into the incrementer of the BUSY counter. The level is now a register, which the three cycles between accepts allow, and the counter counts rising edges of the BUSY register. The Ethernet path was a 74-to-1 byte multiplexer over the record. The header and the record now shift out a byte at a time from their top.

After that the sender decisions were the limit. The comparisons of the read pointer with the write pointer and the flush target are made on the next pointer values and registered, and the first byte of a packet now leaves from the fetch, which removed the readout-reset check from the byte path. On two seeds the Ethernet clock then missed by 2.2 to 2.8 MHz, on paths from the block RAM output through the record multiplexer. A register behind the RAM output fixed them and moved the limit to the enable of the record register, which depended on utx_ready through three LUT levels. A skid register on the UDP port lets the sender step on a registered condition, and utx_ready now reaches only the two output registers. The steps are given in the following table.

| Step                                   | core_clk (MHz)   | eth_clk (MHz)    | Seeds |
|----------------------------------------|------------------|------------------|------:|
| First version                          | 112.56           | 122.46           |     1 |
| Registered level, 8-byte output group  | 164.12           | 132.19           |     1 |
| Bytes shifted out of header and record | 168.86           | 138.77           |     1 |
| Registered pointer comparisons         | 173.25           | 154.85           |     1 |
| First byte from the fetch              | 162.68           | 167.67           |     1 |
| Event number restart off the adder     | 175.01 to 176.06 | 164.18 to 164.83 |  1, 2 |
| RAM output register in the sender      | 177.59 to 178.51 | 134.81 to 150.78 |  1, 2 |
| Skid register on the UDP port (final)  | 178.13 to 179.95 | 177.71 to 181.98 |  1, 2 |

## 5 Not Checked

Hold is not reported by nextpnr-ecp5 0.11.1 and was not checked. The crossing paths between the two clocks are reported but not constrained, and the derandomizer data crosses inside the block RAM. Only seeds 1 and 2 were run. The readout has not been placed inside the whole design, where its tap inputs come from the plane receivers at both die edges and from the candidate selection, so the routed delays of the tap registers are unknown.

## 6 Dropped Count and Flag Bit 3

After the dropped count moved to the next event sent and flag bit 3 to the
edge that sampled the accept (commits c67a4ad to 7624548), the unit was
timed again with the same script on seeds 1 and 2. The first version of
the count missed eth_clk (138 to 156 MHz); the record register of 592 bits
in a process of its own, with an enable decoded from registers, restored
it. The figures are given in the following table.

| Commit  | core_clk (MHz)   | eth_clk (MHz)    | Packed COMB | FF    |
|---------|------------------|------------------|------------:|------:|
| 6658328 | 178.13 / 179.95  | 177.71 / 181.98  | 2,290       | 4,773 |
| 7624548 | 179.12 / 178.70  | 184.67 / 175.41  | 2,440       | 4,948 |

## 7 Crossing Strobe, Frame Wait and Restart Total

Three changes were timed with `tb/unit/readout/ooc.sh 1 2`. The row
pointer now steps on a crossing strobe that runs through a core hold, and
a crossing whose tap is held writes its rows with fill values. The sender
starts a packet only while the link is up and frees the slot only on the
Ethernet unit's report that the frame was sent. A readout reset takes the
dropped count base from a 24-bit total that the core records at its
restart. The figures are given in the following table.

| Commit  | core_clk (MHz)   | eth_clk (MHz)    | LUT4  | Carry LUT4 | Packed COMB | FF    |
|---------|------------------|------------------|------:|-----------:|------------:|------:|
| 8729a42 | 179.12 / 178.70  | 184.67 / 175.41  | 1,858 |        464 | 2,440       | 4,948 |
| 94d0023 | 179.37 / 177.02  | 177.78 / 181.82  | 1,865 |        488 | 2,475       | 4,976 |

Both clocks pass on both seeds. The worst core paths are still the
latency buffer outputs into the derandomizer row (5.57 and 5.65 ns, 4.26
of them block RAM clock to output). The worst Ethernet paths are the
flushed-event counter behind `waiting_events` on seed 1 (5.62 ns) and the
dropped count with its new test for a count below the base on seed 2
(5.50 ns). Out of context `link_up`, `utx_sent` and `utx_discarded` have
no far end, and the restart total crosses from core_clk as a quasi-static
word, which is not timed here.

## 8 Next Event Presented While a Frame Is Pending

The sender now fetches and presents the next event while the frame before
is pending, withdraws it on a discard and keeps a count of the events that
a readout reset must complete (Specification, section 12.6).
`tb/unit/readout/ooc.sh 1 2` on the RTL of commit 4523b17 gave the
following figures against the targets of section 1.

| Seed | core_clk (MHz) | eth_clk (MHz) |
|-----:|---------------:|--------------:|
| 1    | 181.49         | 173.04        |
| 2    | 176.06         | 176.30        |

Both clocks pass on both seeds. The kept count of commit 223d4c8, a 2-bit
addition in place of a constant, was not timed again.

## 9 Registered Discard Pulse and Kept Count Through an Ethernet Reset

The sender registers the Ethernet unit's discard pulse before use, and an
Ethernet reset adds the pending and presented events to the kept count
instead of clearing it (commit fd23c72). `tb/unit/readout/ooc.sh` was run
on seeds 1 to 8 on the RTL before (bd13055) and after, against 160 MHz
core_clk and 167 MHz eth_clk. The figures are given in the following
table.

| Seed | core_clk before | core_clk after | eth_clk before | eth_clk after |
|-----:|----------------:|---------------:|---------------:|--------------:|
| 1    | 177.78          | 180.02         | 168.55         | 181.55        |
| 2    | 180.05          | 175.16         | 169.12         | 176.40        |
| 3    | 179.44          | 177.87         | 173.97         | 183.52        |
| 4    | 173.94          | 178.79         | 165.32 (fail)  | 169.61        |
| 5    | 176.15          | 179.18         | 179.34         | 164.99 (fail) |
| 6    | 176.09          | 181.49         | 149.05 (fail)  | 182.02        |
| 7    | 180.05          | 173.88         | 155.04 (fail)  | 176.65        |
| 8    | 176.03          | 175.13         | 176.24         | 173.79        |

eth_clk misses on three of eight seeds before and on one after. In the
synthesized netlist `utx_discarded` drives only the new register, where
it drove two LUT4 before. The worst eth_clk paths after the change are
the 592-bit record register enables from `part` and the block RAM output
into `row_record` (about 6.1 ns on seed 5), none through the changed
logic; seed 1's worst is the new kept update from `state` at 5.51 ns.
Seeds 3 to 8 were not run before at earlier commits, so the spread of
earlier records covers seeds 1 and 2 only.

## 10 Kept Count Taken a Cycle After a Start

A kept event that starts is now taken off the kept count a cycle later
(commit 66add2c), after the whole image of 56512ac showed the sender's
start decision feeding the count's update as its worst eth_clk path on
seed 3 (runs/pnr-11-writeside.md). `tb/unit/readout/ooc.sh 1 2 3 4` gave
the following figures.

| Seed | core_clk (MHz) | eth_clk (MHz) |
|-----:|---------------:|--------------:|
| 1    | 178.09         | 171.56        |
| 2    | 173.01         | 166.64 (fail) |
| 3    | 180.02         | 182.65        |
| 4    | 180.02         | 173.58        |

eth_clk misses by 0.36 MHz on seed 2. The worst eth_clk paths of seeds 1
and 2 are the status read of the derandomizer level (`commit_bin` and
`read_ptr`) into `bus_rsp`, 5.83 and 6.00 ns, not through the kept count.
