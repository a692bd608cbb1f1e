# Run Record: Place and Route of the Image at 91.9%, Routing Not Converged

## 1 Run

The image of commit cfc02dd (every unit wired, redesigned fitters and
receivers, tick phase from the strobe toggle, transmitter stop on a lock
loss), synthesized by `make synth` (stage synth-1d2b95be0d670343), was
placed and routed by `make pnr` on seeds 1 to 4 side by side
(`--placer static`, router1, no allow-fail option, SDF written for the
timing analysis). Simulations and a CI run shared the machine during the
first half of the run. The run was still routing on all four seeds when it
was stopped, about 80 minutes after its start, so it wrote no routed
design, no SDF and no timing report, and the OpenSTA analysis of
`flow/sta.sh` did not run. Seed 3 was then placed again alone with the
same options and `--no-route --write`, for the placement picture below; its
placement estimates equal those of seed 3 in the run.

## 2 Utilization

The packed utilization is given in the following table.

| Resource     | Used   | Available | %  |
|--------------|-------:|----------:|---:|
| TRELLIS_COMB | 76,866 | 83,640    | 92 |
| TRELLIS_FF   | 64,399 | 83,640    | 77 |
| TRELLIS_RAMW | 156    | 10,455    | 1  |
| DP16KD       | 122    | 208       | 59 |
| MULT18X18D   | 32     | 156       | 21 |

Synthesis gave 55,473 LUT4, 7,453 CCU2C and 64,399 flip-flops.

## 3 Placement and Routing

Simulated-annealing refinement took 730, 879, 838 and 939 s on seeds 1 to
4. The estimates that nextpnr prints after placement are given in MHz in
the following table. They are before routing; on the third whole-design
run the core estimate of seed 1 was 90.07 MHz and the routed figure
127.26 MHz.

| Seed | core_clk (120) | rxl_sclk (140) | rxr_sclk (140) | tx_sclk (140) | eth_clk (125) | rgmii_rxc (125) |
|-----:|---------------:|---------------:|---------------:|--------------:|--------------:|----------------:|
| 1    | 61.85          | 50.87          | 85.80          | 139.92        | 64.78         | 179.63          |
| 2    | 72.31          | 59.50          | 84.57          | 159.41        | 67.52         | 147.04          |
| 3    | 66.36          | 53.20          | 91.50          | 127.02        | 67.21         | 148.26          |
| 4    | 58.25          | 80.76          | 89.52          | 131.15        | 68.06         | 136.93          |

The router started from about 328,000 overused wires on every seed. The
overused wires of seed 3, the fastest, against the routing time are given
in the following table.

| Routing time (s) | 9       | 294     | 908     | 1,959  | 3,112  |
|------------------|--------:|--------:|--------:|-------:|-------:|
| Overused wires   | 327,242 | 189,288 | 134,961 | 98,281 | 72,506 |

At about 3,300 s seeds 1, 2 and 4 still had 122,862, 118,495 and 107,632
overused wires. The count falls by about a quarter every ten minutes, and
more slowly each time, so none of the seeds would have routed within the
session.

## 4 Cause and Fix

The image fills 92% of the logic sites, and the router cannot resolve the
congestion, as in runs/pnr-04-wired-image.md at 95%. The third run, at
93% without the Ethernet unit, the register bus, the readout and the
monitoring, routed in about 35 minutes. The placement estimates also show new long paths in the
Ethernet domain (65 to 68 MHz against 125 MHz) and on the left receive
clock (51 to 81 MHz), which point at the register bus: one fabric in the
Ethernet domain reaching targets in every corner of the die, and the
receive status targets and bridges on rxl_sclk and rxr_sclk. The fixes for
the next run are the area ceiling of 71,000 TRELLIS_COMB, registers in
the fabric's request and answer paths and at the bridges, and placement of
the Ethernet domain near the PHY pins. None of these was made here.

## 5 Placement

The placement of seed 3 is shown in runs/pnr-05-seed3.png
(`scripts/placement_png.py`), one square per logic tile coloured by the
unit with most cells in it: road finder red, fitters blue, road hit store
orange, candidate selection purple, planes 1 to 4 light green, planes 5 to
8 dark green, translators cyan, transmit link pink, and grey for the rest,
which holds the Ethernet unit, the register bus, the readout and the
monitoring. The grey units sit in the top right and the bottom centre,
apart from each other and from the receive status targets beside the
planes, which fits the long Ethernet-domain and receive-clock estimates.
