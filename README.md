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

It checks the flow settings and the documents, lints the whole design,
runs the model tests, the pin checker, the edge clock checker, the carry
chain re-packer and the timing check tests with their failing cases, the
primitive models' tests, the unit testbenches (finder, fitter chain,
receiver, link monitor, register bus, readout, Ethernet, register protocol
engine, monitoring), the top-level testbench against the model and the
protocol reference (with three runs from random start states),
synthesizes the whole design, checks that every flip-flop without a reset
has an initial value, rebuilds its carry chains and packs it with its pins
and edge clocks, and runs the planted-bug table (tests/planted_bugs.tsv).

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | Murphi models of the register protocol (rumur) |
| `make pnr` | Whole-design place and route on four seeds, OpenSTA setup, hold and crossing check of each, bitstream of the committed seed |
| `make smoke` | Four-state smoke run of the RTL in Icarus and netlist run in Verilator against the model |
| `make readout-rate` | Full-length readout run at one accept per 400 crossings in bursts of eight |
| `make coverage` | Line coverage of the RTL over the top-level cases |
| `make release` | All of the above and the long top-level cases |

Build products go to `build/`, keyed on the content of their inputs
(scripts/keyed.py), so a stage whose inputs did not change is reused.

## Status

The table gives each target of the requirements, its state and where its
figure comes from. Figures name their run record and the commit it was run
at. The simulation rows hold for the RTL of commit 66add2c, on which the
CI test set passed; other figures name their own commit.

| Target | State | Figure and source |
|---|---|---|
| CI test set (`make -j3 test`) | Met | all stages pass in 1,579 s from a clean clone with an empty HOME at commit d75e3e7, beside four place-and-route processes (1,144 s alone at 929eac4); 61 top-level cases, of which 59 pass and 2 are listed misses (known issue 27), 9 unit testbenches (the receiver's with 31 listed misses of missing frames, known issue 28), the carry chain re-packer tests, the start-state check and its failing cases, and the planted-bug table (12 caught, 1 equivalent) |
| Bit-exact model of translation, voting and fitting | Met | model/mmtp_model, 240 model tests pass |
| Fixed-point delta-theta within 0.5 mrad of a double-precision fit for 99% of tracks | Met | 99.81% to 99.87% of fitted tracks on seeds 1 to 4, misses printed (runs/model-accuracy.md, commit ed497bd) |
| Trigger efficiency per coincidence mode, on time and with late planes | Recorded | runs/model-late-planes.md (commit 2ba454c); two late precision planes cost about a third of the tracks in 2X modes (known issue 9) |
| Register replay rule model-checked before its RTL | Met | 8 configurations, no error, 4 min 57 s (runs/model-murphi.md, commit 7ab5a52); the engine model was not run again for the RTL's choices (known issue 15) |
| RTL matches the model candidate for candidate, latency 20 crossings to the bit | Met in simulation | tb/top CI set, every case compares its words with the model; first bit at t(N) + 500 ns within 0.4 ps with zero-delay primitive models, except the two listed misses whose marker lies beyond its bound (known issue 27) |
| Ethernet, register protocol, register bus, tables loaded and read back through the pins | Met in simulation | tb/top eth_* cases: every protocol case file, ARP, ICMP, dropped frames, every configuration register, every table, resets of every domain with accesses in the first cycle after, clock loss |
| Readout of level-1 accepts through the pins | Met in simulation, the rate for the committed draw only | readout_burst and readout_full pass all 36 checks each, flag bit 3 and the dropped count included, with a slot freed once its frame is sent (RTL of commit 94d0023), and the readout unit testbench passes its 16 runs with scenarios around a BUSY rise, drops while the sender is held, a core hold, link outages and drops across readout resets (commit 1301693); full-length run of 63 bursts of eight at random starts, one accept per 396.8 crossings: 504 packets, no BUSY at a highest level of 24 against BUSY_HIGH 24, no drop, 106.6 kHz, back-to-back packets 4.128 us apart (runs/readout-rate.md section 9, RTL of 4920ad9); the readout unit testbench passes its 41 runs with discards while the next event is presented, fetched or kept by a readout reset (commit de9785e), and its 46 runs with an Ethernet reset in every sender state during a readout reset and the registered discard pulse (commit fd23c72), and readout_reset_eth_reset sends the event cut by an Ethernet reset after a readout reset (EVENTS_SENT +5, EVENTS_FLUSHED +25); the draw of bursts seed 1206 asserts BUSY for 68.9 us without a drop (RTL of 0452aa4), and a queue estimate gives BUSY in 53% of such draws, because packets leave 4.128 us apart (known issues 6 and 30) |
| Monitoring counters and histograms through the pins | Met in simulation | mon_counters: all 105 counter words, 773 strip bins and the delta-theta bins equal the stimulus and the model (runs/rx-aligned-fall.md, commit 4a9ef93); saturation of a bin and its flag in the release case mon_saturation; the check of a realigned plane depends on the phase of its realignment (known issue 7) |
| No cut word at the pins | Met in simulation for the register transmit reset, the crossing clock loss and a TX_PHASE write | tx_reset_words (eight resets, six in mid-word of a candidate), r7_clock_loss, eth_clock_loss, eth_reset_lost, and eth_config for one TX_PHASE write, which cut an idle word before commit 234fb0c (runs/tx-phase-write.md); a transmit PLL that loses lock by itself and stops within 400 ns can still cut (known issue 4) |
| Every IDDRX2F and ODDRX2F on the edge clock of its own divider | Met | scripts/check_eclk.py on every pack (40 cells, 0 faults), fails on tests/cases/eclk/second_sync.v (runs/clock-reference-select.md) |
| Whole image within 71,000 TRELLIS_COMB (85%) | Not met | 81,188 (97.1%) packed at commit 56512ac (runs/pnr-11-writeside.md), 363 fewer than b8a26c0 because the receivers no longer count the orbit; every synchronous set and reset is built in LUT4s (about 9,900) so that the image legalises and routes (runs/pnr-07-no-lsr.md); the image with LSR resets packed into 70,126 (83.8%) at 3ef0296 and did not route (runs/pnr-06-image.md). Resets of fewer than 16 flip-flops in LUTs gave 71,374 and legalised as badly as before, fewer than 64 gave 75,136 and routed more slowly than the session allowed; earlier steps: carry chains rebuilt (runs/area-carry.md), one coincidence per road (runs/area-finder-vote.md), bus pipeline (runs/ooc-bus.md), fitters (runs/area-fitter.md), receivers (runs/area-rx.md) |
| Each unit a third faster than its clock out of context | Met at the commits of the records, except the Ethernet unit at fd23c72 (known issue 32) | runs/ooc-finder.md, area-finder-vote.md, area-fitter.md, area-rx.md, rx-aligned-fall.md, ooc-tx.md, ooc-eth.md, ooc-regproto.md, ooc-bus.md, ooc-readout.md, ooc-monitor.md; the receiver with its eight-entry buffer (runs/ooc-rx.md section 7), the Ethernet unit and the readout after their mends (runs/ooc-eth.md, runs/ooc-readout.md, last sections) and the transmitter with the core's marker logic (runs/ooc-tx.md section 5) were timed again, and the receiver, readout and Ethernet unit again after the mends of b8a26c0 (runs/ooc-rx.md section 8, runs/ooc-readout.md section 8, runs/ooc-eth.md section 7); at 56512ac and fd23c72 the receiver passes on seeds 1 to 4 (sclk 187.86 to 203.67 MHz, runs/ooc-rx.md section 9) and the readout on seven of eight seeds, while the Ethernet unit misses eth_clk on seeds 1 and 4 of 8 (160.82 and 164.77 MHz against 167) through its IPv4 checksum, unchanged logic (runs/ooc-eth.md section 8, runs/ooc-readout.md section 9); the finder, fitters and monitor were not timed again after the per-unit copies of 3ef0296 or the initial values |
| Whole design meets every clock, setup and hold, on the committed seed and one of three others | Not met | The image of 66add2c on seeds 1, 2 and 4 (runs/pnr-12-kept.md, seed 3 not finished): core_clk 118.78, 109.08 and 110.82 MHz, rxl_sclk 124.91, 127.34 and 121.14 MHz, rxr_sclk 140.08 (met), 131.20 and 144.20 MHz (met), eth_clk 124.77, 125.87 (met) and 123.47 MHz, tx_sclk and rgmii_rxc met, hold met and no arc without an SDF value. The image of 56512ac routed on seeds 1 to 4 in 49 to 81 minutes each (runs/pnr-11-writeside.md): core_clk 112.25, 115.71, 111.48 and 96.88 MHz, rxl_sclk 127.70, 126.50, 127.73 and 121.04 MHz, rxr_sclk 144.55, 130.06, 143.80 and 140.69 MHz (met on seeds 1, 3 and 4), eth_clk 124.61, 120.92, 117.87 and 124.58 MHz, tx_sclk and rgmii_rxc met; OpenSTA gives hold met on every clock of every seed and no arc without an SDF value |
| Every clock crossing listed, synchronized and bounded in the routed delays | Not met | flow/sta.sh on the four routed seeds of 56512ac: every crossing within its bound of doc/clocks_resets.rst except core_clk to tx_sclk, the transmitter's restart register to the LSR of the output DDR cells (3.323 to 4.562 ns against 2.38 ns), and the marker on seeds 1, 2 and 4 (1.384 to 2.974 ns against its TX_MARKER_TICK 2 bound of 1.19 ns, 1.187 ns on seed 3); the marker count meets its 16.67 ns bound at 1.228 to 1.505 ns (runs/pnr-11-writeside.md) |
| Bitstream packs | Met | ecppack packed seed 1 of 66add2c, 1,810,163 bytes (runs/pnr-12-kept.md), and of 56512ac (runs/pnr-11-writeside.md) |
| Smoke test on the synthesized netlist | Met, two-state | Verilator run of the netlist with trained planes and tracks on background: 512 crossings, 321 candidates, every word equal to the model, on the netlist of 56512ac (stage synth-ccba2f95516d5cda, runs/smoke-netlist.md section 9), as before on b8a26c0, f300262, fdcbb09, 3ef0296 and cfc02dd |
| Four-state run in Icarus shows no unknown control output after reset | Met | tb/top/run_smoke.sh, 320 checks, 0 unknown (runs/smoke-netlist.md, RTL of cfc02dd and of 3ef0296, again at f300262, ed54a85 and ab5c6df) |
| Every flip-flop has a defined start after configuration | Met | scripts/check_start.py on every synthesis: 0 of the 53,490 flip-flop bits without a reset lack an initial value at 56512ac (stage synth-ccba2f95516d5cda of the pnr-11 run), fails on tests/cases/start; start_random_1 to 3 pass every check from random start states in CI, and release/start_random_4 to 8, which read every table word back, pass their 29 checks each at f300262 (runs/random-start.md, runs/start-state.md) |
| Line coverage of 90% | Met | 96.8% of the RTL lines with a coverage point (5,377 of 5,557) over the CI set (runs/coverage.md section 6, RTL of 56512ac) |
| Rotation correction (later release) | Not started | |

## Known Issues

Each entry gives the reason. Entries come from runs, from the testbenches
and from reading the design.

1. The whole image packs into 81,188 TRELLIS_COMB (97.1%) at commit
   56512ac, above the plan's ceiling of 71,000 (85%). nextpnr-ecp5 0.11.1
   places only flip-flops of one LSR net in a logic tile, and with 76% of
   the flip-flop sites in use the 695 LSR nets of the image at 70,126
   (83.8%) made the placer's legalisation add 60% to the wire length, so
   it never routed (runs/pnr-07-no-lsr.md). Synthesis now builds every
   synchronous set and reset in the LUTs, which costs about 9,900 LUT4.
   Resets of fewer than 16 flip-flops in LUTs (71,374) legalised as badly
   as before, and fewer than 64 (75,136) routed more slowly than the
   session allowed; removing resets that the datapath does not need, in
   the RTL, is the way back under the ceiling. The eight-entry receive
   buffers added 716 TRELLIS_COMB (runs/pnr-08-mends.md), their orbit
   count 683 more (runs/pnr-10-mends.md), and the write side without it
   363 fewer (runs/pnr-11-writeside.md). The
   rotation-correction release (about 2,000 more cells) has no room in
   this image. The carry chains are rebuilt after synthesis by
   scripts/carry_chains.py, tested in simulation (runs/area-carry.md); no
   formal equivalence of the whole netlist was run.
2. Timing closure is open. The image of 56512ac routed on seeds 1 to 4
   (runs/pnr-11-writeside.md): core_clk 96.88 to 115.71 MHz, rxl_sclk
   121.04 to 127.73 MHz, rxr_sclk 130.06 to 144.55 MHz (met on seeds 1, 3
   and 4), eth_clk 117.87 to 124.61 MHz. The receive buffer's decision
   is a registered path with slack on the right side, and the Ethernet
   unit's discard pulse no longer reaches the readout sender's state.
   Seed 3's eth_clk path from the sender's state through its start
   decision into the kept count led to commit 66add2c, which takes the
   count a cycle later. Its image (runs/pnr-12-kept.md, seeds 1, 2 and
   4; seed 3 was still routing when the session's run was recorded) gives
   core_clk 109.08 to 118.78 MHz, rxl_sclk 121.14 to 127.34 MHz, rxr_sclk
   met on seeds 1 and 4, eth_clk met on seed 2, and on seed 4 eth_clk
   misses by 0.099 ns from the sender's state through its start decision
   into the enable of `keeping`; registering the start decision a cycle
   ahead is the next fix of that path. The other worst paths route over 30 to 80 tiles:
   the left planes' lane logic far from their input cells, the fitter
   write enables across the core bus, a plane's buffer status through the
   translator into the monitor (seed 4, 10.5 ns against 8.33 ns), the
   right receive reset copies, and the parser and fabric enables of the
   Ethernet area. The floorplan with every block RAM and multiplier fixed (commit
   cc5a58d), which met rxl_sclk in a trial, and per-plane right receive
   reset copies are the next fixes. The crossing from the core clock to
   the transmitter's output cells misses its bound. The transmit phase
   margin at the marker flip-flops cannot be taken from the routed
   design, because nextpnr's SDF holds no edge clock delays (review
   finding F13).
3. Hold is analysed by OpenSTA from nextpnr's SDF (runs/sta-hold.md).
   The I/O logic holds are an assumed 0.30 ns, because nextpnr writes zero
   for them; every other arc has its SDF value (runs/sta-ram-variants.md). Nothing clocked by an edge clock is timed, nor any pad, input
   or output path. The asynchronous resets are checked as setup and hold,
   not as recovery and removal, at one corner.
4. A loss of lock of the left link PLL with its reference present (the PLL
   letting go by itself) holds the transmitter after a stop of at most
   400 ns; if the PLL output stops sooner, the word leaving is cut and a
   cut candidate passes the check field about once in 256 cuts. The rate
   of such losses is not known. The clean stop at a crossing clock loss
   rests on the PLL holding its frequency for at least 2 us after its
   reference stops, as the behavioural model does (200 reference periods);
   the device's free-running time is not given in the documents used.
5. The crossing reference select is a LUT multiplexer and a DCCA.
   PLLREFCS is not a cell of nextpnr-ecp5 0.11.1 or of Yosys's ECP5
   library (runs/clock-reference-select.md), and nextpnr cannot route a
   DCSC to a PLL. The reference path is therefore not compensated by the
   PLLs. Its routed delay from the bc_clk input cell to the PLL inputs is
   2.16 ns on the seed whose SDF was analysed, and the first output bit
   leaves about 506.0 ns after t(N) with the assumed pad and edge clock
   figures of the output timing budget (doc/interface.rst, section 4.4).
6. Readout: events accepted while the PHY link is not up, after
   configuration or an Ethernet reset, wait in the derandomizer, and the
   accepts beyond its 128 slots in a long outage are dropped. Back-to-back
   packets leave 4.128 us apart (tb/top case readout_spacing, RTL of commit
   4523b17), not 2.37 us, because the Ethernet unit fills its one transmit
   buffer only after the frame before has left.
   A packet takes its count of dropped events as header byte 5 leaves, so
   an accept dropped while the stack is taking a datagram is counted in
   the packet after it. The count comes from a 24-bit running total, and
   8,388,608 or more drops between two packets sent, possible only while
   the sender is held, would give a wrong count. Flag bit 3 takes BUSY as
   the edge that sampled ttc_l1a saw it, so an accept in the crossing in
   which BUSY rises is not flagged.
7. The mon_counters check of a realigned plane takes the crossings it
   misses from the time its aligned flag was low, rounded to whole
   crossings. The link monitor judges no frame in a frame tick with the
   flag low (runs/rx-aligned-fall.md), and the number of such ticks equals
   the rounded figure only for some phases of the flag's rise, so the
   check can fail on a correct count when the receive clock phase moves.
8. The Ethernet unit runs at 1000 Mb/s only. A link at 10 or 100 Mb/s
   counts as no link, and the PHY must be strapped for its receive clock
   delay. The RGMII and MDIO timing budgets rest on assumed figures
   (doc/interface.rst, section 12).
9. A track whose planes 7 and 8 fall one crossing late is fitted with
   planes 1 and 2 only in 2X modes, and 59% to 72% of such tracks give a
   candidate (runs/model-late-planes.md). The 60-tick schedule has no
   crossing for a later fit (Specification, section 6.3).
10. Resolved. The receive alignment words (0x000180 to 0x0001FF) are now
    served in the core domain, where the link monitors keep them, behind
    the core bridge. During a core reset an access to them ends with
    code 4, or code 5 when the reset meets it in flight, and after the
    reset with code 7 until the datapath runs. A receive reset no longer
    refuses them (doc/interface.rst, section 7.2). The bus unit testbench
    checks codes 4, 5 and 7, and eth_resets checks code 4 and the flags
    read through receive resets. Code 7 is not reached in the whole design,
    whose datapath runs 25 to 33 ns after the core reset ends, before the
    core bridge sees the core ready.
11. The bus fabric drops a stale answer mark after 16,384 cycles, so a
    target answering later than 131 us could answer a later request. A
    write that ends in an error may or may not have been performed.
12. Line coverage is measured as Verilator line coverage only (96.8%,
    runs/coverage.md section 4), without toggle or branch coverage, and
    five files lie between 84.4% and 88.0%.
13. The 19 accuracy misses of seed 1 all have an absolute delta-theta of 54 mrad or
    more, where the first-order KT correction does not follow atan. Every
    fit that passes the cut agrees.
14. The behavioural PLL model's phase rule, lock time and free-running time
    were chosen for the models, not confirmed in the Lattice guides.
15. The Murphi model of the protocol engine still has a two-entry input
    FIFO and a one-step slot write, which the RTL does not have; the
    register protocol document gives why that is safe, but the models were
    not run again.
16. The fitters rebuild a hit's slope from its road, so every translation
    entry must hold the road (S - 65536) >> 9 of its slope; the generated
    tables do, and nothing checks a table written by a user.
17. Monitoring: a snapshot shows a new copy about 4.3 us after the command,
    a histogram clear drops hits for 25.7 us, counters wrap at 2^32, and the
    delta-theta histogram counts the candidate words made for the output
    link rather than every passing fit.
18. The netlist smoke run is two-state (Verilator) and compares the words
    once every plane is unmasked. The fitter table read port was tested
    with one request outstanding only.
19. The readout unit testbench passes any dropped count inside a window of
    up to about four drops around the sample point, so a count shifted
    within that window is not caught, and flag bit 3 passes either value
    where BUSY changes inside the crossing. Drops across readout resets
    are in the unit testbench and in the top-level case readout_restart,
    which checks the counts around ten resets at the pins, but no scenario
    has a packet cut by an Ethernet reset that carries drops.
20. The top-level alignment checks compare only the aligned flags; the tap
    and offset words are not logged by the testbench, and the core hold
    sweep is tuned to the bus pace by a measured constant that a change of
    the bus latency would need retuned (the sweep's reach check fails when
    it drifts).
21. The per-unit copies of the datapath hold, the tick phase and the
    synchronized resets (commit 3ef0296) are checked cycle by cycle against
    their originals only in simulation (a fatal assertion); the phase of
    the finder, the store, the fitters and the selection comes from a delay
    line sized from the core's latency constants. Synthesis turns an array
    of kept registers written in one process into memory and drops the
    keep, so copies are declared in generate blocks. The Ethernet unit and
    its receive side still share one reset copy each. Every copy of a
    domain hold now samples a common third synchronizer stage, which gives
    a late release a further cycle to settle, and releases on the fourth
    edge after the hold (Design Review, finding F16). This rests on reading
    only, because simulation has no metastability, and no unit was timed
    with the added stage. The core's own hold, phase and phase delay line
    are kept apart from the copies (finding F17), which was checked in the
    netlist of commit 339d808 by cell names and loads.
22. The finder vote with one coincidence per chunk road was proven
    equivalent to the two-vote form by induction from all-zero registers
    only (runs/area-finder-vote.md).
23. A link monitor takes the receiver's delay taps and word offsets into a
    shadow in the first core cycle with the aligned flag set, and the
    alignment words take them only if the flag is still set four core
    cycles later, so a capture made as that receiver's reset starts is
    dropped (Design Review, finding F18). The unit testbench
    tb/unit/link_monitor checks the rule around the end of a datapath hold
    and fails on the monitor as it was before the fix. No top-level case
    can show it, because the receive hold stops sclk at once in the
    divider model. The words of a newly aligned plane keep their previous
    values for five core cycles while its flag already reads 1. After a
    unit reset with the flag still set, the monitor captures again without
    a new rise of the flag.
24. Resolved. The clock monitor counts every loss on osc40_clk, and the
    monitoring unit takes the count as a 4-bit Gray code through two
    stages without reset, so the loss hidden by the following core reset
    is counted. The release case mon_clock_loss now reads CLOCK_LOSSES
    as 1, and the monitor unit testbench checks a loss during a core reset
    and one after a clear. The new crossing has not been routed, and
    tb/unit/monitor/lockstep.sh was not run again, because its reference
    monitor has the old loss input.
25. The changes made after the image of fdcbb09 (monitoring groups, the
    loss count crossing, registered fitter write enables, translator
    status and Ethernet compares) are in the routed image of 56512ac
    (runs/pnr-11-writeside.md), where the fitter write enables and table reads
    and a plane's buffer status to its monitor still give the worst core
    paths, because of where the placer put them. PARITY_ERRORS steps two ticks after the plane's other
    counters, so one snapshot can hold a frame's good count without its
    parity errors, and every protocol reply leaves 20 cycles after its
    request for lookup and decision.
26. Every flip-flop of the RTL starts from an initial value, which
    configuration loads (runs/start-state.md). Yosys does not recode a
    state machine whose state register has an initial value, so 25 state
    registers are built as written. The initial values cost 2
    TRELLIS_COMB and save 74 flip-flops, and the image with them is
    routed on two seeds (runs/pnr-08-mends.md). The
    synthesis check covers flip-flops without a set or reset only, and
    Yosys counts a register cleared by a data condition as one with a
    synchronous reset, so such a register without an initial value would
    pass it. The start at the REGSET value rests on the ECP5 configuration
    behaviour as the Yosys and nextpnr documentation gives it, and the
    netlist has not been run from an unknown state in four-state
    simulation.
27. The count taken with the transmit marker is checked inside the design,
    not at the pins. tx_marker_count (marker 4.9 ns and count 3.4 ns late,
    TX_MARKER_TICK 2, TX_PHASE 0) checks the count at each of the 2,423
    tx_sclk edges with the detection high, and every one takes the
    marker's own count (runs/tx-marker-count.md section 7). Its words are
    not judged: such a marker is past its bound of 1.19 ns (Clocks and
    Resets, section 3.2), and TX_PHASE 0 then accepts the divider phase
    off the bit grid. tx_marker_late and tx_marker_late_p1 run the same
    delays and judge the words, which leave half a tick (2 UI) late; they
    stay in the CI set as listed misses. When TX_PHASE accepts the phase
    on the bit grid, the count is taken 4.76 ns after a TX_MARKER_TICK 2
    launch plus the edge clock's lag behind the core clock (below
    3.57 ns), a margin that no zero-delay run exercises. A marker 1.5 ns
    late with TX_MARKER_TICK 2 leaves the words on time with TX_PHASE 1
    and 2 UI late with TX_PHASE 0, so that setting must be chosen from the
    routed marker delay. The tick-2 marker bound of 1.19 ns is missed on
    every seed of the routed image (runs/pnr-10-mends.md).
28. Receive buffer: a data frame or a damaged training frame in the BCR
    crossing, and a training frame in any other crossing, cost only their
    own crossing in every orbit, including the orbits after an alignment
    or a change of length and orbits of a multiple of 128 crossings
    (tb_rx_buffer, 78 runs, and the top-level cases rx_bcr_empty_128,
    orbit_change_bcr_frame and orbit_change_training, commit 56512ac). What
    remains: a BCR data frame numbered 1 to 3, or one carrying the number
    that follows the last crossing of the orbit before, reads as absent or
    as another crossing's frame, so it is bad but never counted stale. Two
    faults within a few crossings of each other can cost up to three
    further crossings (reported by tb_rx_buffer, not judged). An all-zero
    frame from a static link in a crossing numbered a nonzero multiple of
    128 matches as an empty frame and is accepted (Specification, section
    9.2). A frame missing altogether, with no rx_valid, moves the first
    store of the next frames by one entry until two frames in a row set
    the sequence again, so it costs the one or two crossings after it,
    which read the next crossing's frame and are bad; a missing BCR frame
    after an orbit of 129 or 130 crossings reads the frame of crossing 128
    numbered 0, which the link monitor rejects only because the BCR
    crossing needs the training frame. The 31 tb_rx_buffer runs with
    missing frames are listed misses (tb/unit/rx/known_misses.txt). The receiver takes 1,522 LUT4 and 1,308 flip-flops per
    plane out of context (runs/ooc-rx.md section 9).
29. With BCR_OFFSET above 0 the crossing counter wraps after the orbit
    length measured between the last two BCRs, so in the first orbit of a
    new length crossing 0 comes early or late, and the planes read bad
    frames there; after a core reset the planes unmask almost two orbits
    later than with BCR_OFFSET 0 (Specification, section 9.4). With
    BCR_OFFSET 0 a change of orbit length costs nothing (orbit_longer_1,
    orbit_longer_30).
30. The readout rate holds for the committed draw only. At one accept per
    396.8 crossings in bursts of eight with random starts, a 5 ms run
    asserts BUSY in about half of the draws (53.0% of 1,000 seeds by
    tb/top/readout_queue.py at 4.128 us a packet, 12.7% at the 2.37 us
    spacing of the Specification, section 12.3), because packets leave
    4.128 us apart (known issue 6) and BUSY_HIGH is 24. The committed draw
    reaches a level of 24, and the draw of seed 1206 reached 32 and held
    BUSY for 68.9 us without a drop (runs/readout-rate.md). No draw
    approaches the 128 slots.
31. Readout checks with known gaps. An Ethernet reset in the very cycle
    of a sent pulse loses the pulse, so the event goes out twice on the
    wire while EVENTS_SENT counts it once (read from the RTL and the
    readout unit testbench's notes, not driven). The readout unit
    testbench does not judge the dropped count of a packet that took it
    before a readout reset while drops were still crossing. When no
    accept follows a readout reset, the top-level BUSY check lets BUSY
    fall up to 20 us after the reset's reply. tb/top/run_readout_breaks.sh
    fails on readout_relink, which writes no readout_plan.json.
32. The Ethernet unit out of context misses eth_clk on seeds 1 and 4 of 8
    at commit fd23c72 (160.82 and 164.77 MHz against 167), so
    `tb/unit/eth/ooc.sh 1 2` fails there. The worst paths are the
    transmit IPv4 checksum adder, the parser queue and the header lookup,
    none changed by that commit; the committed RTL before it missed on
    seeds 4, 5, 7 and 8, which the earlier records, run on seeds 1 and 2
    only, did not show (runs/ooc-eth.md section 8).
