.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings of the plan and their cover
.. ----------------------------------------------------------------------------

=============
Design Review
=============

1 Findings
==========

The plan was reviewed against the requirements for faults in normal
operation, at limits, at errors and across mode changes, and its budgets
were recomputed. Every finding below was worked through a concrete case.
The table gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Test names are cases
of the top-level testbench (tb/top), of the unit testbenches (tb/unit) or
of the model tests (model/tests).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Hits of crossing N reach the road hit store at tick 19 and those of
       N-1 at tick 16, but the fitter reads crossing N at ticks 30 to 33.
       A four-crossing store has lost N-1 by tick 28, so fits use hits of
       later crossings.
     - Serious
     - Each plane's hit slots pass through a fixed delay line matched to
       the road finder latency, so N and N-1 sit in known registers for all
       three fitter reads (specification 7.1).
     - tb/top case r1_three_roads; model test of three roads in one
       quarter.
   * - R2
     - After a divider start the 140 MHz transmit clock falls on the even
       or odd 280 MHz edges, moving every output word by 3.57 ns on about
       half of all resets. A right receive reset restarted the shared
       divider.
     - Serious
     - The transmit phase is measured on both 140 MHz edges after each
       divider start and core reset, and the divider is restarted until
       the specified phase appears. Receive resets never touch the
       transmit clocking (specification 10.4).
     - tb/top cases r2_phase0, r2_phase1 and r2_right_reset.
   * - R3
     - A track with X1, X2 and the stereo hits at N and X3, X4 at N+1 fired
       roads at N and again at N+1, because a road held for the first time
       at N+1.
     - Serious
     - Hits of N-1 that made a road fire at N-1 are not used again at N
       within 2 W_PREC + 1 roads (specification 6.3).
     - Model test of the split track; tb/top case r3_split.
   * - R4
     - A restarted tool numbering from 1, or a late duplicate of write 41
       after 42, was answered from the stored reply or executed twice,
       shifting a table load by one address.
     - Serious
     - Per-client sessions and sequence numbers; last+1 executes, equal
       replays, anything else is dropped and counted (Register Protocol
       chapter).
     - Murphi model regproto_msg; case files tests/cases/regproto replayed
       by the protocol reference and by tb/unit/regproto against the
       engine RTL.
   * - R5
     - With an orbit of 3,564 crossings and reads at counter minus 4, the
       first reads after BCR hit addresses 124 to 127 with stale tags, so
       four crossings per orbit were lost.
     - Serious
     - Reads use a delayed copy of the local counter; the latency buffer
       uses a free-running pointer (specification 9.4).
     - tb/top cases r5_orbit_3564, r5_orbit_924, r5_orbit_4096; model
       tests of the three orbit lengths.
   * - R6
     - No pin can request training, so a receive reset or a cable glitch
       left planes masked for good.
     - Serious
     - Training frame in every BCR crossing; mask after MASK_BAD bad frames,
       realign from orbit frames (specification 3.3, 11).
     - tb/top cases r6_left_reset, r6_single_bad, r6_drop.
   * - R7
     - No VCO gives both 125 MHz and 40 MHz, so the fallback reference ran
       2.3% slow and the idles left at 546.9 Mb/s.
     - Serious
     - Local 40.000 MHz oscillator on a second PCLK pin of bank 0 as the
       fallback reference; output pairs static while the PLLs relock
       (specification 10.3).
     - tb/top case r7_clock_loss.
   * - R8
     - An 18-bit histogram bin on a strip firing every crossing wrapped in
       6.6 ms.
     - Minor
     - Bins saturate and set a per-plane overflow flag (specification
       15.5).
     - tb/unit/monitor saturation steps, plane and delta-theta bins below
       and at full scale with their overflow flags.
   * - R9
     - Garbage on the output pairs during loss or relock could decode as a
       valid candidate.
     - Minor
     - CRC-8 check field in every candidate word, and a fixed idle word
       (specification 4).
     - Model frame tests; tb/top decoder self-test on a corrupted word.
   * - S1
     - Track A in road 200 at crossing 100 and track B in the same road at
       102: with the inhibit on any road that held at N-1, B never fired,
       and a train every two crossings fired only once.
     - Serious
     - The repeat rule now withholds only the hits of N-1 that fired
       (specification 6.3), so B fires.
     - Model test of tracks two crossings apart; tb/top case trains.
   * - S2
     - A core reset alone, or an odd orbit length with a marker taken from
       bit 0 of the crossing counter, moved the transmit marker by one
       crossing, so every output word moved by 3.57 ns without any divider
       start.
     - Serious
     - The marker comes from a free-running two-crossing toggle that BCR
       does not touch, and the phase is checked after every core reset
       (specification 10.4).
     - tb/top case odd_orbit.
   * - S3
     - A late copy of a start request reset the client's sequence, write 1
       then ran twice, and the client's next request was dropped for ever.
     - Serious
     - A start performs no access and returns a new session number; the
       old session stays until a request with the new number arrives
       (Register Protocol chapter).
     - Murphi model regproto_msg; case files late_start_and_write and
       late_start_replaces_pending, also run by tb/unit/regproto.
   * - S4
     - The crossing-clock monitor and reference select were in the
       Ethernet domain, so an Ethernet reset either dropped the reference
       of three PLLs or stopped the trigger.
     - Serious
     - The monitor, reference select and crossing reset sequencer run
       from osc40_clk on their own power-on reset (specification 10.1).
     - tb/top cases eth_reset and eth_reset_lost.

2 Findings of the Implementation
================================

The following faults were found while the plan was built. The table is
set out as in section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The plan's DCSC reference select cannot feed a PLL: nextpnr-ecp5
       0.11.1 finds no route from the DCSC output to CLKI of any PLL.
     - Serious
     - A fabric multiplexer of the two clock pins followed by a DCCA. Every
       switch is followed by PLL relock and domain resets, so a glitch at
       the switch does no harm (Clocks and Resets, section 1.3).
     - tb/top case r7_clock_loss; runs/pnr-02-constrained.md.
   * - F2
     - With banks 2 and 3 both in use, the packer gave both banks edge
       clock 0, so the transmitter could not have a divider of its own.
     - Serious
     - The transmit edge clock is taken from the left link PLL through the
       left edge clock bridge onto edge clock 1 of bank 2, so the
       transmitter has CLKDIV1 and the right receive side keeps edge clock
       0 and CLKDIV0. Every IDDRX2F and ODDRX2F runs on the edge clock of
       its own divider (Clocks and Resets, section 1.4).
     - scripts/check_eclk.py on the pack of every make test run, with its
       failing cases (tests/eclk); tb/top case r2_right_reset.
   * - F3
     - Doublet-only local fits (planes 1 and 2 or 7 and 8) have
       coefficients up to 197, so 17-bit slope codes gave up to 0.7 mrad of
       delta-theta error and the accuracy figure fell to 98.97%.
     - Serious
     - 19-bit slope codes at 2^-20 (specification 2.2).
     - model/tests accuracy test; runs/model-accuracy.md.
   * - F4
     - No frequency passes the fabric reference multiplexer, so every clock
       of the crossing PLLs was timed against nextpnr's 12 MHz default.
     - Serious
     - Every internal clock is named with FREQUENCY NET in the LPF and
       checked by scripts/check_pins.py.
     - tests/pins case core_clk_frequency.lpf; runs/pnr-01-first-full.md.
   * - F5
     - Yosys merged the eight planes' identical crossing-number registers
       into one, whose fan-out across the die set the core clock's worst
       path.
     - Minor
     - One register per plane, kept apart from merging.
     - runs/pnr-02-constrained.md and the run after it.
   * - F6
     - Continuous training wrote every training frame into buffer entry 0,
       and a write between the two reads of the entry made the frame
       absent, so planes realigned for ever at many arrival phases.
     - Serious
     - Training frames leave a timestamp only; a training frame outside
       the BCR crossing is absent but not bad (specification 11.2).
     - tb/top cases tracks and r2_phase1; tb/unit/rx window sweep.
   * - F7
     - A frame carrying the previous crossing's number overwrote that
       crossing's unread frame and was accepted in its place.
     - Serious
     - Frames are written at the number the receiver expects, so a wrong
       number is a counted mismatch in its own crossing.
     - tb/top case r6_single_bad.
   * - F8
     - The core strobe was sampled as data over general routing and reached
       its flip-flop 4.8 to 6.2 ns after the PLL, so the core numbered its
       ticks one tick late on every routed seed.
     - Serious
     - The strobe clocks a toggle on the primary clock network, and the core
       samples the toggle (Clocks and Resets, section 4.1).
     - flow/sta.sh bound core_strobe to core_clk on every routed seed;
       runs/sta-hold.md section 5 and runs/pnr-05-final.md.
   * - F9
     - A crossing clock loss dropped the link PLL's lock within two
       reference periods, and the sequencer held the transmitter at once,
       cutting the word leaving (0x80 on pairs 3 and 7).
     - Serious
     - A lock loss while the transmitter runs first stops it at a word
       boundary after two idle words, as a transmit command does.
     - tb/top cases r7_clock_loss, eth_clock_loss and eth_reset_lost with
       the whole-word check of tb/top/check_cut.py.
   * - F10
     - A transmit reset or a reference switch stopped the pairs in the
       middle of a word, and a cut candidate passed the check field about
       once in 256 cuts.
     - Serious
     - The transmitter loads idle words and ends at a two-crossing boundary
       before the hold or the switch.
     - tb/top case tx_reset_words, eight resets, six in mid-word of a
       candidate; break case tx_hold_cut shows the check failing.
   * - F11
     - The receive IDDRX2F of bank 3 ran on edge clock 0 while their
       divider ran from edge clock 1, so their gearing depended on the
       untimed skew of two trees.
     - Serious
     - The transmit edge clock enters bank 2 as edge clock 1 through the
       left bridge, and the receive side takes edge clock 0 and CLKDIV0.
     - scripts/check_eclk.py on every pack; tests/eclk;
       runs/clock-reference-select.md.
   * - F12
     - The last 2-bit slice of the receiver's buffer comparison read one
       bit past its 62-bit entry; simulation read it as zero, synthesis
       removed the classification and with it every fitter.
     - Serious
     - The slice ends inside the entry.
     - Cell-count floor of flow/pack.sh; constant-output check of
       tb/unit/rx/ooc.sh.
   * - F13
     - With the transmit clock now from the left link PLL through the
       bridge, a marker arriving more than 2.38 ns after its launch can be
       missed by the first tx_sclk edge and taken by the next edge of the
       other polarity in either divider phase, so both phases measure the
       same and the output can move by 3.57 ns between resets.
     - Serious
     - The marker paths into tx_sclk are bounded by 1.19 ns, which holds
       for both legal values of TX_MARKER_TICK. The insertion delay of the
       bridged edge clock is not in the SDF, so the margin at the sampling
       flip-flops is not known from the routed design.
     - flow/sta.sh bound on every routed seed; not covered for the clock
       insertion (README known issue 2).
   * - F14
     - The timing constraints defined the transmit edge clock on CLKOS of
       the right link PLL, which the bridged clock plan left unconnected.
     - Serious
     - tx_eclk is defined at the bridge output, and the Liberty generator
       times the bridge.
     - flow/sta.sh on every routed seed (runs/pnr-05-final.md).
   * - F15
     - TX_RESTARTS was cleared by the reset that every divider restart
       asserts, so it always read zero.
     - Minor
     - The transmit status target resets with the transmit hold only.
     - Reading of the RTL only; no test reads TX_RESTARTS after a restart.
   * - F16
     - The copies of a reset synchronizer's last stage all sample the
       second stage. When a hold ends inside the recovery window of the
       first stage and the second stage is still settling a cycle later,
       copies placed far apart can release one edge apart, so a unit can
       leave reset a cycle before the bridge that refuses its accesses.
     - Minor
     - The three synchronizer stages are common and every copy samples
       the third, so the copies of a domain hold release together on the
       fourth edge after the hold ends, one edge later than before. A
       synchronizer with one user has no copies and still releases on the
       third edge.
     - No test of the spread, since simulation has no metastability. The
       netlist of 339d808 shows every copy fed by the third stage. eth_resets
       and core_reset, which access each domain in the first cycle after its
       reset, pass with the added edge. The bus unit testbench builds its
       synchronizers without copies and does not see it (README known
       issue 21).
   * - F17
     - Synthesis merges the core's own datapath hold and tick phase
       registers with the copies of plane 1, so those copies also drive
       the crossing-number line and the output write enable, and the phase
       delay line of the finder, store, fitters and selection is the same
       chain as the plane's own pipeline.
     - Minor
     - The core's own hold and phase are kept registers, and the phase
       delay line is built of kept stages declared one per generate block.
     - Reading of the netlist of 339d808: the hold, the phase and the 32
       line stages are flip-flops of their own, the copy of plane 1 drives
       only plane 1, and no unit copy feeds the line. The same reading of
       the netlist of 3927e23 shows the merge. README known issue 21.
   * - F18
     - A link monitor captures the delay taps and word offsets on the first
       core cycle with the aligned flag set after a datapath hold, even if
       the receiver is being reset at that moment, so the alignment words
       can keep a mixed value until the next alignment.
     - Minor
     - The capture goes to a shadow, which the alignment words take only if
       the synchronized flag is still set four core cycles later. The flag
       clears at once with a receive reset, and its fall passes the two
       synchronizer stages by the third core edge.
     - Unit testbench tb/unit/link_monitor: receive resets swept from three
       cycles before to four after the end of a datapath hold, the flag
       falling and the unit reset at each edge of the window, back-to-back
       rises and a long high period, 3,255 checks per seed; the monitor as
       it was before the fix fails 347 of them. The receive hold stops sclk
       at once in the divider model, so no top-level case can show it.

   * - F19
     - With an orbit of 1 or 2 crossings modulo 4, the BCR training frame
       was written into the entry of the last crossing of the orbit before
       that crossing was read, and a training frame outside the BCR
       crossing took entry 0 and moved the two data frames after it, so
       frames of other crossings were lost, counted bad and planes masked.
     - Serious
     - Eight buffer entries, crossings 0 to 3 of the orbit on their own; a
       training frame after a data frame and the data frames after it are
       stored at both candidate entries until a frame number settles which
       (Specification, section 9.2).
     - tb/top cases rx_orbit_89, rx_orbit_130 and rx_training; receiver
       unit testbench runs with orbits of 89 and 130.
   * - F20
     - Sixteen received frames waiting made the 4-bit stored and taken
       frame counts equal, so the parser idled and register requests were
       never answered.
     - Serious
     - Both counts 7 bits wide, above the 62 minimum frames that the
       buffer holds.
     - tb/top cases eth_arp_burst and eth_arp_held; Ethernet unit
       testbench bursts of 80 ARP requests.
   * - F21
     - The counter, loaded with BCR_OFFSET at the BCR and wrapping at
       4,096, did not pass 0 in the concentrators' BCR crossing for any
       orbit shorter than 4,096, so no BCR_OFFSET other than 0 worked.
     - Serious
     - With BCR_OFFSET above 0 the counter wraps after the orbit length
       measured between the last two BCRs (Specification, section 9.4).
     - tb/top cases bcr_offset_100 and bcr_offset_300.
   * - F22
     - Events waiting while the PHY link was not up, after configuration
       or an Ethernet reset, were taken and discarded by the transmitter.
     - Serious
     - A packet starts only with the link up, and its slot is freed once
       its frame is sent, so a discarded or cut packet is sent again.
     - tb/top case readout_relink; readout unit testbench link outages.
   * - F23
     - The latency buffer pointer stepped on the gated TTC tap, so it
       stopped during a core hold and rows written before it were read
       that many crossings off.
     - Serious
     - The pointer steps on a crossing strobe that runs through the hold.
     - tb/top case readout_core_reset; readout unit testbench core holds.
   * - F24
     - A drop of the old numbering that crossed after the readout reset's
       answer was counted in the new numbering.
     - Minor
     - The core records the old total in the cycle it restarts, and the
       sender takes its new base from that record.
     - tb/top case readout_restart; readout unit testbench drops across
       readout resets.
   * - F25
     - With TX_MARKER_TICK 2 the count sent with the marker changed 8.3 ns
       after it, so a marker routed 1.2 ns slower than its count could be
       read with the next count and the output one crossing early.
     - Serious
     - The count is a register of its own, steady from 16.7 ns before to
       25 ns after a marker of either tick; Clocks and Resets 3.2 bounds
       the marker per tick and the count as path groups of the routed
       crossing check.
     - tb/top case tx_marker_count, which checks the count taken at every
       detection of a marker 1.5 ns later than its count; flow/sta.sh path
       groups and their tests in tests/sta; runs/tx-marker-count.md. The
       output words of such a marker are off the bit grid on every RTL
       (README known issue 27).
   * - F26
     - Flip-flops with neither an initial value nor a reset started at an
       arbitrary value in simulation, which wrote registers, tables and
       the readout state before the first reset.
     - Serious
     - Every flip-flop has an initial value, which configuration loads,
       and synthesis fails on a flip-flop with neither.
     - tb/top cases start_random_1 to 3 and release/start_random_4 to 8;
       scripts/check_start.py with tests/cases/start.
   * - F27
     - A frame other than the training frame in the BCR crossing left the
       frames of crossings 1 to 3 in the shared entries, and a training
       frame in crossing 1 moved the frames of crossings 2 and 3, so each
       cost up to four bad frames, masks and realigns.
     - Serious
     - A frame that may be the BCR frame opens a guess whose frames get
       a second store in the entries of crossings 0 to 3, as in F30
       (Specification, section 9.2).
     - tb/top cases rx_bcr_frame, rx_bcr_frame_mask4, rx_training_1 and
       rx_training_128, with the plane counters read through the pins.
   * - F28
     - With BCR_OFFSET 0 the counter wrapped after the old orbit length in
       the first orbit of a longer one, so every plane read bad frames
       and an orbit 30 crossings longer masked them all.
     - Serious
     - With BCR_OFFSET 0 the counter wraps only at 4,096 (Specification,
       section 9.4).
     - tb/top cases orbit_longer_1 and orbit_longer_30.
   * - F29
     - Back-to-back event packets left 4.200 us apart, because the next
       event was fetched only after the frame before was reported sent.
     - Minor
     - The next event is presented while the frame before is pending and
       withdrawn on a discard, and the Ethernet unit takes a waiting
       client as its frame ends (Specification, section 12.6).
     - tb/top case readout_spacing; readout unit testbench discards with
       the next event presented.
   * - F30
     - Until the orbit length was known, and in orbits of a multiple of
       128 crossings, a data frame in the BCR crossing or a training frame
       in crossing 1 still cost crossings 1 to 3, and a 128-crossing orbit
       after a change of length was never located.
     - Serious
     - The write side keeps no orbit length. A frame that may start an
       orbit opens a guess whose frames get a second store in the entries
       of crossings 0 to 3 until a number decides (Specification, section
       9.2).
     - tb/unit/rx tb_rx_buffer (78 runs, orbits of 4 to 4,096 and changes
       of length); tb/top cases rx_bcr_empty_128, orbit_change_bcr_frame
       and orbit_change_training.
   * - F31
     - In an orbit of 130 crossings the frame of crossing 129, stored a
       second time in the entry of crossing 1, was read as crossing 1 when
       that crossing carried a training frame that left only a mark, so a
       frame of another crossing was accepted.
     - Serious
     - A guess that takes a frame for the BCR frame clears the entries of
       crossings 1 to 3.
     - tb_rx_buffer lengths scenario on the late window edge.
   * - F32
     - After alignment on continuous training, the first data frame was
       stored by a sequence unrelated to the crossings and overwrote the
       entry of a crossing still to be read, which counted a bad frame.
     - Minor
     - The first store after a training run waits for a BCR located once
       after the receiver reset.
     - tb/unit/rx run ``plane_window_p0_-3450`` (receiver with serial
       lanes).
   * - F33
     - An Ethernet reset just after a readout reset cleared the count of
       events kept through it, so the cut event was discarded with the
       queued ones.
     - Serious
     - The Ethernet reset adds the pending and presented events to the
       kept count (Specification, section 12.7).
     - tb/top case readout_reset_eth_reset; readout unit testbench
       reset_eth scenario.
