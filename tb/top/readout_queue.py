#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readout_queue.py  Derandomizer level of burst draws, without simulation
# ----------------------------------------------------------------------------
"""Usage: readout_queue.py CASE [--seeds FIRST LAST] [--spacing US]

Redraws the bursts line of a readout case for every seed from FIRST to
LAST and prints the highest level each draw would reach, from the packet
timing measured at the pins."""

import argparse
import collections
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import readout_cases as rc  # noqa: E402
from topcase import Case, CaseError  # noqa: E402

# ----------------------------------------------------------------------------
# Packet timing at the pins
# ----------------------------------------------------------------------------
FIRST_FRAME_US = 2.046
BACK_TO_BACK_US = 4.128
LEVEL_CROSSINGS = 2
BUSY_HIGH = 24


def highest_level(accepts, spacing_us):
    """The slot of an event counts from crossing C + 2 of its accept until
    its own frame starts, which is taken as the moment the slot is freed."""
    first = FIRST_FRAME_US * 1e6 / rc.CROSSING_PS
    spacing = spacing_us * 1e6 / rc.CROSSING_PS
    frame = -spacing
    queued = collections.deque()
    highest = 0
    for row in accepts:
        taken = row + LEVEL_CROSSINGS
        while queued and queued[0] <= taken:
            queued.popleft()
        frame = max(row + first, frame + spacing)
        queued.append(frame)
        highest = max(highest, len(queued))
    return highest


def bursts_line(case):
    lines = [words for words in case.readout if words[0] == "bursts"]
    if len(lines) != 1:
        raise CaseError("%s: needs exactly one 'readout bursts' line, has %d" % (case.path, len(lines)))
    return [int(value) for value in lines[0][1:]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--seeds", nargs=2, type=int)
    parser.add_argument("--spacing", type=float, default=BACK_TO_BACK_US)
    args = parser.parse_args()

    try:
        case = Case(args.case)
        first, last, total, count, seed = bursts_line(case)
    except CaseError as error:
        print("FAIL %s" % error)
        return 1
    seeds = range(args.seeds[0], args.seeds[1] + 1) if args.seeds else [seed]

    levels = []
    for number in seeds:
        pattern = rc.Pattern.__new__(rc.Pattern)
        pattern.rows, pattern.accepts, pattern.starts = case.crossings, set(), []
        pattern.bursts(first, last, total, count, number)
        levels.append(highest_level(sorted(pattern.accepts), args.spacing))
        if len(seeds) <= 20:
            print("seed %d: highest level %d, closest burst starts %d" % (
                number, levels[-1], pattern.draw()["closest_starts"]))

    ordered = sorted(levels)
    above = sum(level > BUSY_HIGH for level in levels)
    print("%d draws at %.3f us per packet: highest level median %d, 90%% %d, largest %d, "
          "%d above BUSY_HIGH %d (%.1f%%), %d above 128" % (
              len(levels), args.spacing, ordered[len(ordered) // 2], ordered[(9 * len(ordered)) // 10],
              ordered[-1], above, BUSY_HIGH, 100.0 * above / len(levels), sum(level > 128 for level in levels)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
