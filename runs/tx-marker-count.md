# Run Record: Marker Count Sampled at Its Change

## 1 Cause

The core raised the transmit marker at the edge that starts tick
TX_MARKER_TICK and stepped the 3-bit count that goes with it at the edge
that ends tick 2. The transmitter takes the count at the rising tx_sclk edge
after its first sight of the marker, which can fall up to 7.14 ns after the
marker arrives. With TX_MARKER_TICK 1 the count was steady for 16.67 ns after
the marker's launch, and with TX_MARKER_TICK 2 for 8.33 ns only. That leaves
1.19 ns less the amount by which the marker's route exceeds the count's. The
only check on both paths was the 2.38 ns bound of the core_clk to tx_sclk
pair, derived for TX_MARKER_TICK 1, which a marker of 2.0 ns and a count of
0.5 ns both meet. The transmitter then takes K + 1 at every marker, locks,
and reads the output buffer one entry ahead.

The simulation has no clock insertion delay, and there the first tx_sclk
edge falls 1.19 ns after a TX_MARKER_TICK 2 launch in either divider phase.
A marker arriving after that edge moves the measured phase, so TX_PHASE 0
accepts the divider phase off the bit grid before the count can go wrong.
The count is taken past its change only with a marker more than 4.76 ns
later than its count, or with the sample edge on the count edge itself.

## 2 Fix

The count now leaves the core from a register of its own, loaded at the
edge that starts tick 2 of the odd crossing before each marker (commit
c9b3f70). It is steady from 16.67 ns before a TX_MARKER_TICK 1 marker to
33.33 ns after it, and from 25.00 ns before to 25.00 ns after a
TX_MARKER_TICK 2 marker. The value at the marker, the transmitter and the
latency are unchanged.

The bounds of Clocks and Resets, section 3.2, are derived for both legal
ticks and checked per path group (commits 31d9053 and 6d1f6cf). The marker
group is bounded by 1.19 ns, the first tx_sclk edge after a TX_MARKER_TICK 2
launch, and the count group by 16.67 ns. With the marker within its bound
the count sample falls at least 16.67 ns before the next change, whatever
the two routes are.

## 3 Simulation

The top-level testbench was copied outside the repository with three hooks
set from plusargs: a delay of the marker into the transmitter, the reset
values of TX_MARKER_TICK and TX_PHASE, and a print of every detection with
its sampled count. The copy ran r2_phase0 and r2_phase1 (both CLKDIVF start
phases) for TX_MARKER_TICK 1 and 2, TX_PHASE 0 and 1 and marker delays of
0 to 7 ns, once with the RTL before the fix and once after, 176 runs. A
second copy passed tx_eclk and tx_sclk through a non-blocking stage of 0 to
3 ns, with a marker delay of 1.5 ns, 64 runs. At zero delay this stage puts
the tx_sclk edge behind the core edge that falls at the same time. The runs
whose result changed are given in the following table.

| TX_MARKER_TICK | TX_PHASE | Marker delay        | Before                         | After                                 |
|---------------:|---------:|---------------------|--------------------------------|---------------------------------------|
| 2              | 0        | 5.0, 6.0, 7.0 ns    | Count K + 1, offset -5357.1 ps | Count K, offset +3571.4 ps            |
| 2              | 0        | 1.5 ns, clock stage | Count K + 1, offset +3571.4 ps | Count K, offset +3571.4 ps            |

Every other run gave the same result before and after. In the "after"
column the words are still off the grid by half a tick, because each of
these markers is beyond the 1.19 ns bound. With the marker within its bound
both ticks pass with TX_PHASE 0 on both CLKDIVF phases, as below.

| TX_MARKER_TICK | Passes with TX_PHASE 0 | Passes with TX_PHASE 1 |
|---------------:|------------------------|------------------------|
| 1              | 0 to 2.0 ns            | 2.5 to 5.0 ns          |
| 2              | 0 to 1.0 ns            | 1.5 to 4.0 ns          |

Every passing run had its first bit at t(N) + 500 ns within 0.1 ps and
every word equal to the model. The seven cases r2_phase0, r2_phase1,
tx_reset_words, core_reset, odd_orbit, r7_clock_loss and eth_config pass
with the repository testbench at c9b3f70 (output timing -0.1 to -0.0 ps).

## 4 Routed Check

The timing check tests plant a path group 3.40 ns long against its bound
of 3.00 ns inside a pair bound of 5.00 ns, a group that names a missing
register and a group that no path reaches. All three fail, and the thirteen
tests pass. The transmitter with the
core's marker logic was routed out of context on four seeds and checked with
flow/sta.sh (Out-of-Context Timing of the Candidate Link Transmitter,
section 5). The marker paths took 0.967 to 1.138 ns against 1.19 ns and the
count paths 1.115 to 1.189 ns against 16.67 ns.

## 5 Routed Image

The image of the RTL of c9b3f70 (synthesis stage synth-5f28548f3d6d8f73) was
placed and routed once, on seed 1, with the nextpnr command of flow/pnr.sh,
and checked with flow/sta.sh. Routing took 2,957 s. The lines of the
crossing summary for the pair are the following.

    | core_clk | tx_sclk | 4.499 | 2.38 | FAIL | u_link_tx.restart_TRELLIS_FF_Q/Q | link_tx[0]$tr_io$IOL/LSR |
    | core_clk | tx_sclk | marker | 1.881 | 1.19 | FAIL | u_core.marker_TRELLIS_FF_Q/Q | u_link_tx.seen_rise_TRELLIS_FF_Q/M |
    | core_clk | tx_sclk | marker_count | 1.122 | 16.67 | pass | u_core.marker_count_TRELLIS_FF_Q/Q | u_link_tx.count_seen_TRELLIS_FF_Q_1/M |

The count keeps its margin in the image. The marker misses its bound of
1.19 ns by 0.69 ns, so with TX_MARKER_TICK 2 and zero insertion delay this
image would need TX_PHASE 1. It meets the 2.38 ns of TX_MARKER_TICK 1. The
restart path misses as in the earlier routed images. The clocks of this run
were not met (core_clk 109.87 MHz, rxl_sclk 126.86 MHz, rxr_sclk 135.17 MHz
and eth_clk 118.82 MHz in nextpnr's report, tx_sclk 153.12 MHz), and it is
one seed only.

## 6 Not Checked

The marker bound is half of the former 2.38 ns. No placement constraint
keeps the core's marker register near the transmitter, so the image above
misses it, and out of context, with the register beside the transmitter,
it kept only 0.05 to 0.22 ns. No simulation sweeps the clock insertion
delays, which can move the count sample up to 7.14 ns after the marker's
arrival, so the count margin in that case rests on the bounds of section 3.2
of Clocks and Resets and on the routed figure above, not on a run.

## 7 Top-Level Case of the Count Sample

The late copies of the top-level testbench (tb/top/README.rst, section
2.4) rebuilt the count from the core's running count, which steps at the
end of tick 2 of every crossing. That is the count port before the count
register, so the cases tx_marker_late and tx_marker_late_p1 forced the old
port's behaviour on the transmitter on either RTL, and their words left
3 UI early on both. The rebuilt copy now follows the count port of the
RTL, loaded with the next even count at the edge that starts tick 2 of an
odd crossing, and is compared with the core's marker_count flip-flop over
400 core edges before the force. From the force on the testbench checks,
at every tx_sclk edge with the transmitter's detection high, that the
count taken (count_seen) is the count sent with the last marker.

The new case tx_marker_count runs the delays of tx_marker_late (count
3.4 ns, marker 4.9 ns, TX_MARKER_TICK 2, TX_PHASE 0, CLKDIVF start phase 0)
and is judged on the testbench's run, the force and the count only. It
was run on the RTL of commit 7f87808, and on a copy of the same tree with
the core change of commit c9b3f70 reversed (the count port driven by the
running count) and the testbench's rebuilt count and core path set back
to that port. The results are given in the following table.

| Case              | RTL                     | Edges with a detection | Count other than the marker's | Words                        |
|-------------------|-------------------------|-----------------------:|------------------------------:|------------------------------|
| tx_marker_count   | without count register  | 2,423 | 2,405, first at 7.886 us | not judged |
| tx_marker_count   | 7f87808                 | 2,423 | 0                        | not judged |
| tx_marker_late    | without count register  | 2,423 | 2,405                    | 1,500 crossings differ, -5,357.1 ps |
| tx_marker_late    | 7f87808                 | 2,423 | 0                        | 1,500 crossings differ, +3,571.4 ps |
| tx_marker_late_p1 | without count register  | 2,426 | 2,426                    | 1,500 crossings differ, -5,357.1 ps |
| tx_marker_late_p1 | 7f87808                 | 2,426 | 0                        | 1,500 crossings differ, +3,571.4 ps |

With the RTL's count port the words of tx_marker_late leave half a tick
(2 UI) late, the divider phase off the bit grid that TX_PHASE 0 accepts
for a marker past its bound (section 3). Both cases stay listed misses.
tx_marker_late_t1, tx_marker_late_t1_p1 and tx_marker_route pass every
check with the count check added, and the whole top-level set gave 45
passes and the 2 listed misses of 47 cases. The check was seen to fail on
a detection line injected with one wrong count (tb/top/run_breaks.sh entry
marker-count-next).

For a marker accepted on the bit grid the count is taken at the rising
edge 4.76 ns after a TX_MARKER_TICK 2 launch plus the edge clock's lag
behind the core clock, which is below 3.57 ns, so the old port, stepping
at 8.33 ns, was taken with its own value there in every zero-delay run;
its margin of 3.57 ns less that lag is not simulated.
