# Trigger Efficiency per Coincidence Mode with Late Planes

## 1 Setup

The model's late-plane study was run on two seeds at commit 2ba454c:

    PYTHONPATH=model python3 -m mmtp_model late --tracks 2000 --seed 1 --jobs 6
    PYTHONPATH=model python3 -m mmtp_model late --tracks 2000 --seed 2 --jobs 4

Each entry is the fraction of 2,000 generated tracks that give a candidate
word (valid, check field good) within 2 W_PREC + 1 roads of the track's road
in crossing N, N + 1 or N + 2. Every track crosses all eight planes
(fiducial), |delta-theta| is at most 13.0 mrad (2 mrad inside the 15 mrad
cut), plane efficiency is 1.0, and every plane carries incoherent background
of 1.0 hits per crossing (Poisson) in all five crossings of a trial. Two
crossings of background precede crossing N, so the repeat rule sees a
history. ROAD_WINDOW and DT_LIMIT are at their reset values. A late plane
puts the track's hit in crossing N + 1 instead of N.

## 2 Results

The fractions for seed 1 are given in the following table.

| Mode        | On time | Plane 1 late | Plane 8 late | Plane 3 late | Planes 7, 8 late | Planes 5, 6 late |
|-------------|--------:|-------------:|-------------:|-------------:|-----------------:|-----------------:|
| 2X+1UV      |  99.6 % |       99.1 % |       98.6 % |       99.9 % |           71.3 % |           99.8 % |
| 2X+2UV      |  99.6 % |       99.0 % |       98.6 % |       99.9 % |           63.8 % |           99.8 % |
| 2X+3UV      |  99.5 % |       99.0 % |       98.6 % |       99.6 % |           62.5 % |           98.8 % |
| 2X+4UV      |  93.7 % |       93.7 % |       93.3 % |       93.6 % |           59.2 % |           94.0 % |
| 3X+1UV      |  99.1 % |       99.5 % |       99.0 % |       99.7 % |           95.7 % |           99.7 % |
| 3X+2UV      |  99.1 % |       99.5 % |       99.0 % |       99.7 % |           95.7 % |           99.6 % |
| 3X+3UV      |  99.0 % |       99.5 % |       99.0 % |       99.7 % |           95.6 % |           99.5 % |
| 3X+4UV      |  92.9 % |       93.9 % |       93.5 % |       93.8 % |           90.1 % |           93.7 % |
| 4X+1UV      |  90.8 % |       90.8 % |       90.8 % |       91.7 % |           90.5 % |           91.1 % |
| 4X+2UV      |  90.8 % |       90.8 % |       90.8 % |       91.7 % |           90.5 % |           91.1 % |
| 4X+3UV      |  90.7 % |       90.6 % |       90.8 % |       91.7 % |           90.4 % |           90.9 % |
| 4X+4UV      |  85.2 % |       85.5 % |       85.4 % |       86.2 % |           85.2 % |           85.5 % |

With BOTH_UV set the figures are the same or within 0.4 %. Seed 2 gives the
same picture within 1.5 % in every entry (for example 2X+1UV with planes 7
and 8 late 71.5 %, 3X+1UV 94.8 %, 4X+4UV on time 83.7 %).

## 3 Causes

The losses of the 4X and 4UV modes on time come from the concentrator, not
from the trigger. A front-end chip reports only its earliest hit of a
crossing, so a background hit on the track's chip (64 strips) that arrives
first hides the track's hit. With 1.0 background hits per plane in 16 chips
this removes a plane's hit in about 3 % of tracks per plane, and a mode that
needs all four precision or all four stereo planes loses about 9 % and 15 %.
A trace of 400 tracks of 4X+1UV found a plane hit missing from the hit map
in every lost track, and without background 300 tracks of 4X+1UV and 3X+1UV
all gave a candidate.

With planes 7 and 8 late, planes 1 and 2 alone satisfy a 2X mode at N, so
the road fires at N and is fitted with the pair {1, 2}, whose coefficients
are up to 183 (Specification, section 7.3). Its delta-theta is then too
coarse to pass the cut for about a third of the tracks. The 4X modes do not
fire at N and fit all planes at N + 1, so they lose nothing. A single late
plane costs at most 1 %.

## 4 Fix

Fitting a road of crossing N with the hits of N + 1 would move the fit one
crossing later. The datapath writes its words at tick 51, and the output
buffer needs three crossings before the pins (rtl/mmtp_core.sv checks
PAD_CROSSINGS of at least 3), so the 60-tick schedule has no crossing to
spare. The rule stays as it is, the specification (section 6.3) states it,
and the loss with two late precision planes in 2X modes is listed in the
known issues with these figures.
