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
