# Run Record: Readout Rate

## 1 Run

`make readout-rate` ran the case tests/cases/top/rate/readout_rate.cfg
through the top-level testbench in Verilator 5.046 on one core, at commit
0452aa4 (RTL unchanged since 169ac37):

    TB_BUILD=build/tb TB_TIMEOUT=5400 tb/top/run_case.sh tests/cases/top/rate/readout_rate.cfg

The target took about 12 minutes with the testbench build. The simulation
of 5.2 ms (200,000 crossings after 8,000 of training) took 471 s, 11.1 us
of simulated time per second, and the check 159 s.

Three more draws of the same case were run beside it, each from a copy of
the case file in the build folder with only the seed of the bursts line
changed (1204, 1205 and 1206), for example

    TB_BUILD=build/tb TB_TIMEOUT=5400 tb/top/run_case.sh --no-build build/cases/readout_rate_1206.cfg

## 2 Stimulus

The orbit is 3,564 crossings. A clean track every second crossing on a
background of 16 hits per plane and crossing gives four hits in 99.97% of
the data frames, as before. The bursts line draws 64 exponential gaps from
seed 1203 and scales them so that 63 bursts of eight accepts in
consecutive crossings fill rows 1,000 to 194,000. This is a Poisson draw
of the burst starts given their number, so bursts follow each other as
closely as they would at random, and a gap drawn near zero puts two bursts
back to back. The last burst ends 5,600 rows before the snapshot, which
leaves time to send 24 queued events.

The case holds 504 accepts in its 200,000 crossings, one per 396.8
crossings. L1A_LATENCY (400) and BUSY_MARKS (24 and 16) keep their reset
values. The destination is written at row 200, the counters are cleared at
row 300, and the snapshot is taken and read at row 199,600. The
preparation printed the draw:

    504 accepts, 0 ECRs, 4 register requests, 396.8 crossings per accept, 63 bursts starting at rows 6004 to 193871, 9 to 13817 crossings apart

## 3 Results

All 36 checks of the run passed. The figures are compared with those of
the earlier run, whose burst starts were drawn uniformly from 1,600 to
4,800 crossings apart, in the following table.

| Figure                              | Before (a830b53)          | Now (0452aa4)              |
|-------------------------------------|---------------------------|----------------------------|
| Burst starts apart, in crossings    | 1,706 to 4,731            | 9 to 13,817                |
| Accepts in 200,000 crossings        | 480 (one per 416.7)       | 504 (one per 396.8)        |
| Event packets, whole and in order   | 480 of 480                | 504 of 504                 |
| Records compared field by field     | 1,440                     | 1,512                      |
| BUSY                                | Never asserted            | Never asserted             |
| Events dropped                      | 0                         | 0                          |
| Highest level (QUEUE_LEVEL 23:16)   | 8                         | 23                         |
| Average packet rate                 | 97.9 kHz over 4.903 ms    | 106.6 kHz over 4.730 ms    |
| Link load of the event frames       | 23.2%                     | 25.2%                      |
| Candidate words equal to the model  | 145,412                   | 145,412                    |

The earlier record gave one accept per 408 crossings, counted up to its
last burst start (195,785 / 480). Over the whole run it was one per 416.7
crossings, so that run stayed below the stated rate. The lines of the check
that carry the figures were:

    PASS every accept sent, dropped or flushed, in accept order: 504 accepts, 504 packets, 0 dropped, 0 flushed
    PASS crossing record frames equal the accepted frames: 1512 records
    PASS readout counters and status read back: READOUT_STATUS 0, L1A_ACCEPTS 504, EVENTS_SENT 504, EVENTS_DROPPED 0, EVENTS_FLUSHED 0, ECR_COUNT 0, BUSY_CROSSINGS 0, BUSY_ASSERTS 0, QUEUE_LEVEL 7:0 0, QUEUE_LEVEL 23:16 23, NEXT_EVENT 504
    PASS BUSY never asserted: 0 rises
    PASS no event dropped: 0 dropped, counter 0, 0 packets flagged, 504 of 504 accepts sent
      readout: packets 504, accepts 504, dropped 0, span_us 4729.947, packet_rate_khz 106.555, link_load 0.2523, closest_packets_us 4.136, busy_rises 0, max_level 23 23, crossings_per_accept 396.8, bursts 63, closest_burst_starts 9

## 4 Derandomizer Margin

The case passes one event below BUSY. Bursts started at rows 136,029,
136,182 and 136,191, so 24 accepts came within 170 crossings, 1,668
crossings after the burst before them, and the level reached 23 against a
BUSY_HIGH of 24. The four draws are given in the following table.

| Bursts seed    | Closest starts | Highest level | BUSY                          | Dropped | Checks passed |
|----------------|----------------|---------------|-------------------------------|---------|---------------|
| 1203 (case)    | 9              | 23            | Never asserted                | 0       | 36 of 36      |
| 1204           | 77             | 23            | Never asserted                | 0       | 36 of 36      |
| 1205           | 155            | 21            | Never asserted                | 0       | 36 of 36      |
| 1206           | 8              | 32            | Once, for 2,756 crossings     | 0       | 35 of 36      |

Seeds 1204 and 1205 are the two after the case seed. Seed 1206 is the
first after them for which the queue estimate below gave a level above
BUSY_HIGH, and it was run to see that estimate confirmed in simulation.

The draw of seed 1206 misses the rate target. Seven bursts started between
rows 105,919 and 109,913, which is 56 accepts in 4,002 crossings (100 us),
while packets leave one per 165 crossings. The last accept of the burst of
row 109,688 took the level to 25, and BUSY rose in row 109,697, crossing
C + 2 of that accept. The burst of row 109,913 took the level to 32, and
BUSY was released at BUSY_LOW 2,756 crossings (68.9 us) after its rise.
Eight packets carry flag bit 3. Every event was still sent whole
and in order, nothing was dropped, and the BUSY pin, flag bit 3 and counter
checks passed. The lines of the check were:

    PASS readout counters and status read back: READOUT_STATUS 0, L1A_ACCEPTS 504, EVENTS_SENT 504, EVENTS_DROPPED 0, EVENTS_FLUSHED 0, ECR_COUNT 0, BUSY_CROSSINGS 2756, BUSY_ASSERTS 1, QUEUE_LEVEL 7:0 0, QUEUE_LEVEL 23:16 32, NEXT_EVENT 504
    FAIL BUSY never asserted: 1 rises
    PASS no event dropped: 0 dropped, counter 0, 0 packets flagged, 504 of 504 accepts sent

The cause is the packet spacing of README known issue 6. An event holds
its slot until the frame before it has left, so back-to-back events leave
4.136 us apart instead of 2.37 us, and a burst of eight stays queued for
33.1 us instead of 18.9 us. Bursts that come more often than one per
1,323 crossings for a while therefore pass BUSY_HIGH, which at random
starts and this mean rate happens often. The derandomizer depth is not the
limit, because the highest level of any draw stays far below 128 slots.

## 5 Queue Estimate

tb/top/readout_queue.py redraws the bursts line of a case for a range of
seeds and follows the level from the packet timing measured at the pins in
this run. The first frame of an idle queue starts 2.046 us after its
accept row, each further frame 4.136 us after the one before, and a slot
counts from crossing C + 2 until its frame starts. It gave exactly the
simulated highest level for the four seeds of section 4 (23, 23, 21, 32).
The estimate over seeds 1 to 1,000 is given in the following table.

| Packet spacing            | Median level | 90% of draws | Largest | Draws above BUSY_HIGH 24 | Above 128 |
|---------------------------|--------------|--------------|---------|--------------------------|-----------|
| 4.136 us (this design)    | 25           | 34           | 60      | 531 (53.1%)              | 0         |
| 2.37 us (Specification)   | 20           | 26           | 35      | 127 (12.7%)              | 0         |

A 5 ms run with random burst starts at this rate therefore asserts BUSY in
about half of the draws. With the spacing derived in the Specification
(section 12.3) it would still do so in one draw of eight. The lines were:

    tb/top/readout_queue.py tests/cases/top/rate/readout_rate.cfg --seeds 1 1000
    1000 draws at 4.136 us per packet: highest level median 25, 90% 34, largest 60, 531 above BUSY_HIGH 24 (53.1%), 0 above 128
    tb/top/readout_queue.py tests/cases/top/rate/readout_rate.cfg --seeds 1 1000 --spacing 2.37
    1000 draws at 2.370 us per packet: highest level median 20, 90% 26, largest 35, 127 above BUSY_HIGH 24 (12.7%), 0 above 128

## 6 Packet Spacing

Each event frame takes 2.272 us on the wire (284 bytes with the preamble)
and 296 byte times with the gap, as the Specification derives (section
12.3). The next datagram is taken into the single transmit buffer, at one
byte per eth_clk, only after the frame before it has left (Specification,
section 14.6). The figures are compared in the following table.

| Figure                                  | Specification 12.3  | This run      |
|-----------------------------------------|---------------------|---------------|
| Byte times per event on the link        | 296                 | 296           |
| Time per event, back to back            | 2.37 us             | 4.136 us      |
| Burst of eight                          | 18.9 us             | 33.1 us       |
| Link load                               | 24% at 1 per 400    | 25.2% at 1 per 396.8 |

## 7 Injected Faults

tb/top/run_readout_breaks.sh ran the checker on this run once per fault.
Each of the 20 faults that changes something in this run made its checks
fail, 23 pairs of fault and check in all. Three were skipped, because the
run has no drop and no BUSY change (drop-clear, busy-late and busy-low).
The script ended with

    23 passed, 0 failed

On the draw of seed 1206, busy-low failed the BUSY pin, flag bit 3 and
counter checks, and busy-late failed the BUSY pin check. Each checker run
takes about 2.4 minutes. Some faults were run two at a time beside the
script, and one of them (busy-late) ended in the model expectation with an
error, because the checker writes into the run folder. It was run again
alone and was skipped as above, and the clean check was run again after
all faults, with the checker of commit b6d7251, and passed 36 of 36.

## 8 Not Checked

The pass of the case holds for its own draw only, one event below BUSY,
and the draw of seed 1206 asserts BUSY. The extra draws were run from case
files that are not in the repository, and the queue estimate is a model of
the level, not a simulation. The testbench keeps sending accepts while BUSY
is asserted, so a run shows the level that the pattern gives and not the
rate that a trigger holding back on BUSY would send.

The run has no ECR, no drop, no readout reset, no change of BUSY_MARKS and
no domain reset or clock loss. The CI cases readout_burst and readout_full
cover the first four. The primitive models have zero delay, and the PHY
model's clocks are ideal apart from their rate offsets. Events accepted
before the PHY link is up, about 160 us after the start, never leave the
board, so every readout case starts its accepts after that time.

## 7 Run on the Mended Readout

`make readout-rate` ran the same case again on the RTL of f300262, in which
a slot is freed only once its frame has been sent and packets wait for the
link. All 36 checks passed in 639 s of simulation (14 minutes with the
build, beside four place-and-route processes). The figures of the report
are given in the following table against the run of section 3.

| Figure                              | 0452aa4                    | f300262                    |
|-------------------------------------|----------------------------|----------------------------|
| Event packets, whole and in order   | 504 of 504                 | 504 of 504                 |
| BUSY                                | Never asserted             | Never asserted             |
| Events dropped                      | 0                          | 0                          |
| Highest level (QUEUE_LEVEL 23:16)   | 23                         | 24                         |
| Closest packets                     | 4.136 us                   | 4.200 us                   |
| Average packet rate                 | 106.6 kHz over 4.730 ms    | 106.5 kHz over 4.733 ms    |
| Link load of the event frames       | 25.2%                      | 25.2%                      |

The case now reaches BUSY_HIGH itself and passes because BUSY is asserted
only above it. The queue estimate of section 5 counts a slot until its
frame starts, so it gives 23 for this draw at 4.2 us where the simulation
gave 24, and its figure over seeds 1 to 1,000 at 4.2 us (552 draws above
BUSY_HIGH, 55.2%, largest level 62) is a lower bound for this RTL:

    tb/top/readout_queue.py tests/cases/top/rate/readout_rate.cfg --seeds 1 1000 --spacing 4.2
    1000 draws at 4.200 us per packet: highest level median 25, 90% 34, largest 62, 552 above BUSY_HIGH 24 (55.2%), 0 above 128

## 9 Run with the Next Event Presented While a Frame Is Pending

`make readout-rate` ran the same case on the RTL of commit 4920ad9, in
which the next event is presented while the frame before is pending and
the Ethernet unit takes it as that frame ends. All 36 checks passed in
603 s of simulation. The kept count of commit 223d4c8 acts only on a
discard, and the case has none.

| Figure                              | f300262                    | 4920ad9                    |
|-------------------------------------|----------------------------|----------------------------|
| Event packets, whole and in order   | 504 of 504                 | 504 of 504                 |
| BUSY                                | Never asserted             | Never asserted             |
| Events dropped                      | 0                          | 0                          |
| Highest level (QUEUE_LEVEL 23:16)   | 24                         | 24                         |
| Closest packets                     | 4.200 us                   | 4.128 us                   |
| Average packet rate                 | 106.5 kHz over 4.733 ms    | 106.6 kHz over 4.730 ms    |

The queue estimate at the new spacing gives the following line.

    tb/top/readout_queue.py tests/cases/top/rate/readout_rate.cfg --seeds 1 1000 --spacing 4.128
    1000 draws at 4.128 us per packet: highest level median 25, 90% 33, largest 60, 530 above BUSY_HIGH 24 (53.0%), 0 above 128
