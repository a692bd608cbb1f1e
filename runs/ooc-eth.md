# Out-of-Context Timing of the Ethernet Unit

## 1 Setup

The Ethernet unit (`mmtp_eth` with its receive buffer, parser, transmitter, management master and counter store) was synthesized alone with Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut -abc9` as in `flow/settings.mk`) and placed and routed with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 8, CABGA554, using `--out-of-context --placer static`. Both 125 MHz clocks are constrained a third faster, eth_clk and rgmii_rxc each to 167 MHz (`tb/unit/eth/ooc_clocks.py`). Seeds 1 and 2 were run side by side with `tb/unit/eth/ooc.sh 1 2`, which also writes the summary to `build/eth/ooc/summary.txt`.

nextpnr cannot place IOLOGIC or a tristate pad without pins, so the unit is built with `IO_CELLS = 0`. Fabric registers on both edges of rgmii_rxc then stand in for the IDDRX1F cells, one register per output stands in for the ODDRX1F cells, and phy_mdio is driven as a plain output. The pad paths and eth_clk90 are therefore not part of these figures.

## 2 Results

The cells after synthesis are given in the following table.

| LUT4  | CCU2C | FF    | DP16KD |
|------:|------:|------:|-------:|
| 1,935 | 285   | 1,561 | 4      |

After packing this is 2,505 LUT4 in total (1,935 logic and 570 carry), against the aim of about 2,500. The four DP16KD are the receive buffer (two), the transmit buffer and the counter store.

The routed maximum frequency of each clock on each seed is given in the following table.

| Clock     | Target (MHz) | Seed 1 | Seed 2 |
|-----------|-------------:|-------:|-------:|
| eth_clk   | 167.0        | 174.46 | 175.99 |
| rgmii_rxc | 167.0        | 226.40 | 214.04 |

Both clocks pass on both seeds. The worst routed path of each clock and seed is as follows.

```
seed 1  eth_clk    u_tx.kind.Q -> u_tx.sum.DI                    5.73 ns
seed 2  eth_clk    u_rx.buffer DOB1 -> u_parse.queue[0].DI       5.68 ns (4.26 block RAM clock to out)
seed 1  rgmii_rxc  u_rx.start.Q -> u_rx.free_space.DI            4.42 ns
seed 2  rgmii_rxc  u_rx.rx_byte.Q -> u_rx.write_ptr.CE           4.67 ns
```

The first eth_clk path is the IPv4 header checksum of the transmitter, summed through the choice between the parser's and the datagram buffer's destination address. The second is the receive buffer read into the parser's read-ahead queue. The rgmii_rxc paths are the free-space subtraction of the receive buffer and the write enable behind the preamble decode.

## 3 Changes

The first synthesis gave 3,132 LUT4 after packing, 984 of them in carry chains, and placement stopped on the MDIO tristate, for which no pad exists out of context. Eleven 32-bit counters with their own incrementers took 352 carry LUT4, and every header offset range of the parser and transmitter had been written as a pair of magnitude comparisons, each a short carry chain. The counters moved into one block RAM with a single adder that visits a counter every two cycles, and the offset ranges became constant masks indexed by the offset. The MDIO pad got a fabric stand-in for `IO_CELLS = 0`.

The first routed run missed both clocks. On rgmii_rxc the 32-bit FCS residue compare and the buffer-room test fed the write enables of the frame buffer in the same cycle. Both are now registered a cycle ahead. On eth_clk the path ran from the counter RAM output through the register read multiplexer. A counter read now passes through a register, and the RAMs are marked `no_rw_check`, because Yosys had added a read-during-write bypass to the counter RAM output although the unit never reads and writes one word in the same cycle.

The remaining eth_clk limits were the header field logic of the parser, where the queue head, the offset decode and the address compare met in one cycle, and the header multiplexer of the transmitter. The parser now works on a copy of the header byte one cycle behind the queue. The transmitter looks its header bytes up two cycles ahead, in two halves of 32 offsets each, and a register picks between them. The effect of each step on seed 1 is given in the following table.

| Run | Change                                              | LUT4  | eth_clk (MHz) | rgmii_rxc (MHz) |
|-----|-----------------------------------------------------|------:|--------------:|----------------:|
| 1   | First version                                       | 3,132 | no placement  | no placement    |
| 2   | Counters in block RAM, offset masks, MDIO stand-in  | 2,607 | 138.41        | 158.28          |
| 3   | FCS residue and buffer room registered              | 2,595 | 142.82        | 227.53          |
| 4   | Parser fields a cycle behind the queue              | 2,634 | 146.52        | 207.60          |
| 5   | Header looked up a cycle ahead                      | 2,690 | 162.97        | 168.98          |
| 6   | RAMs without read-during-write bypass               | 2,659 | 163.48        | 187.72          |
| 7   | Header two cycles ahead in two halves               | 2,530 | 176.62        | 215.05          |
| 8   | All-ones PHY status is no link                      | 2,534 | 182.35        | 213.17          |
| 9   | Buffer slot length stored, narrower length adders   | 2,499 | 177.40        | 218.01          |
| 10  | Icarus-compatible coding, management result reset   | 2,496 | 174.95        | 222.97          |
| 11  | Ethernet reset taken only synchronously             | 2,505 | 174.46        | 226.40          |

Run 3 also took the transmit header fields straight from the parser and datagram buffer registers instead of copies and put the counter read through a register. Runs 8 and 9 met both clocks on seed 2 as well (169.61 and 228.57 MHz, 172.18 and 215.75 MHz). In run 9 the receive side stores the length of the whole buffer slot in place of the frame length, so the parser finds the next frame with one adder, and the transmit and parser length arithmetic is 11 bits wide. Run 10 met seed 2 at 181.00 and 217.72 MHz. In run 11 the receive-domain reset crosses from a register of its own and the DDR output cells take no reset. Run 11 is the committed RTL (section 2).

## 4 Not Covered

nextpnr-ecp5 printed no hold analysis, so hold is unchecked. The paths between eth_clk and rgmii_rxc are reported but not constrained (at most 1.20 ns routed). They are the Gray-coded frame count, release pointer and event counts, and the link flag, each taken through a two-stage synchronizer. The block RAM path from the receive-domain write to the eth_clk read is not in the report. Its safety rests on the frame count, which steps only after the frame and its length are written. The RGMII pad timing is budgeted in section 11 of the Interface document with assumed figures and was not checked by a tool.

The transmitter alone synthesizes to about 1,170 LUT4 of the 2,505, most of them in the header multiplexer and the capture of the two client ports' metadata. The smallest margin is 7.46 MHz, eth_clk on seed 1.

## 5 Registered Ready and Read-Ahead Room

In the routed image the worst eth_clk paths of the unit began at `u_tx.fill_port`, whose ready decode crossed the die to the readout sender and the protocol engine, and at `u_parse.queue_count`, whose room test fed `in_flight` and the read address. `utx0_ready` and `utx1_ready` are now flip-flops set on the next values of `fill_state` and `fill_port`, so they hold exactly the former decode and no cycle of the handshake moves. The parser keeps `queue_room`, the test `queue_count + in_flight < 4` made on the next values, in a register. Neither change moves a frame by a cycle.

The first run after these two changes missed on seed 2. Its worst path was the transmit header lookup, untouched by the change, which Yosys had mapped differently.

```
seed 2  u_tx.ahead.Q -> u_tx.header_low.DI   5.99 ns (1.48 logic, 4.52 routing)
```

The destination addresses are therefore copied into registers every cycle, which takes the kind multiplexer out of the lookup. The copies lag `kind` by one cycle, and the first use is in step 3 of the preamble. The runs are given in the following table, with the same script and seeds as section 1.

| Commit  | Change                                     | LUT4  | FF    | Packed LUT4 | eth_clk s1 | eth_clk s2 | rgmii_rxc s1 | rgmii_rxc s2 |
|---------|--------------------------------------------|------:|------:|------------:|-----------:|-----------:|-------------:|-------------:|
| 255a879 | Before                                     | 1,935 | 1,561 |       2,505 |     174.46 |     175.99 |       226.40 |       214.04 |
| 59ef727 | Registered ready and read-ahead room       | 1,875 | 1,564 |       2,445 |     167.34 |     166.89 |       220.65 |       204.08 |
| 3c42681 | Destination addresses copied               | 1,873 | 1,644 |       2,443 |     171.64 |     169.09 |       218.77 |       220.85 |

The last row passes on both seeds, with 2.09 MHz of margin on seed 2. Its worst paths are the header lookup on both seeds (5.83 and 5.91 ns, 4.35 and 4.44 ns of routing), so the margin lost against the first row lies in the mapping of that multiplexer and not in the paths that were cut. Out of context the ready and valid ports have no far end, so the gain on the path to the readout sender can only be seen in the routed image, which was not run again.

## 6 Frame Counts of 7 Bits and the Port 1 Outcome

The stored frame count of the receive side and the taken count of the parser wrapped at 16, so with 16 frames waiting the parser read the buffer as empty. Both counts are now 7 bits wide, and the stored count still crosses to eth_clk as a Gray code. The transmitter now reports for port 1 whether the datagram in its buffer was sent (`utx1_sent`) or discarded (`utx1_discarded`), from two flip-flops, and the unit brings `link_up` out to the readout. The unit was timed again with the same script and seeds as section 1. The figures are given in the following table.

| Commit  | Change                                   | LUT4  | FF    | Packed LUT4 | eth_clk s1 | eth_clk s2 | rgmii_rxc s1 | rgmii_rxc s2 |
|---------|------------------------------------------|------:|------:|------------:|-----------:|-----------:|-------------:|-------------:|
| 8729a42 | Before                                   | 1,873 | 1,644 |       2,443 |     171.64 |     169.09 |       218.77 |       220.85 |
| 94d0023 | 7-bit frame counts, port 1 outcome       | 1,893 | 1,664 |       2,479 |     170.91 |     178.44 |       185.29 |       196.89 |

Both clocks pass on both seeds, and the smallest margin is 3.91 MHz (eth_clk, seed 1). The worst paths are given below.

```
seed 1  eth_clk    u_parse.offset.Q -> u_parse.field_expect.DI     5.85 ns
seed 2  eth_clk    u_tx.ahead.Q -> u_tx.header_high.DI             5.60 ns
seed 1  rgmii_rxc  u_rx.rx_byte.Q -> u_rx.write_ptr.CE             5.40 ns (1.48 logic, 3.92 routing)
```

The rgmii_rxc figure fell by about 30 MHz on both seeds, but its worst path is the write enable behind the preamble decode, which the change does not touch (section 2 gives the same path at 4.67 ns on seed 2), so the loss lies in the placement. The wider counts were not timed in the routed image, and hold is unchecked as in section 4.

## 7 Waiting Client Taken as the Frame Ends

The transmit buffer now takes a client whose utx_valid is high in the
cycle its frame ends, instead of passing through the free state first.
`tb/unit/eth/ooc.sh 1 2` on the RTL of commit 4523b17 gave eth_clk
167.64 and 172.21 MHz and rgmii_rxc 214.04 and 218.20 MHz on seeds 1 and
2, against 167 MHz. eth_clk passes with 0.6 MHz to spare on seed 1.

## 8 Port 1 Passed Over in Its Discard Pulse Cycle

Port 1 is no longer chosen in the cycle of its own discard pulse, because
the readout sender now withdraws the presented byte a cycle later (commit
fd23c72). `tb/unit/eth/ooc.sh` was run on seeds 1 to 8 before (bd13055)
and after, against 167 MHz. The figures are given in the following table.

| Seed | eth_clk before | eth_clk after | rgmii_rxc after |
|-----:|---------------:|--------------:|----------------:|
| 1    | 167.64         | 160.82 (fail) | 197.43          |
| 2    | 172.21         | 178.09        | 195.12          |
| 3    | 170.85         | 171.23        | 208.46          |
| 4    | 160.26 (fail)  | 164.77 (fail) | 203.33          |
| 5    | 153.33 (fail)  | 170.10        | 203.17          |
| 6    | 171.94         | 173.64        | 206.83          |
| 7    | 162.97 (fail)  | 175.72        | 213.81          |
| 8    | 157.95 (fail)  | 173.01        | 202.06          |

eth_clk misses on four of eight seeds before and on two after, seed 1
among them, so `tb/unit/eth/ooc.sh 1 2` fails on the RTL of fd23c72. The
worst paths of the failing seeds are the transmit IPv4 checksum `sum`
(6.22 ns on seed 1), the parser queue and the header lookup, none through
the changed select. The unit was 1,929 LUT4 before and 1,926 after. The
earlier sections ran seeds 1 and 2 only, which both passed, so the
misses on seeds 4, 5, 7 and 8 of the committed RTL were not seen before.
