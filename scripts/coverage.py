#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# coverage.py  Line coverage of the RTL from the top-level runs
# ----------------------------------------------------------------------------
"""Merges the coverage.dat files of the top-level runs under a folder with
verilator_coverage, and prints the line coverage of every file of
rtl/files.f and of all of them together. Lines are the source lines that
carry a Verilator line coverage point. Exits 1 when no data is found or
the total is below the limit."""

import argparse
import glob
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--limit", type=float, default=90.0)
    args = parser.parse_args()

    data = sorted(glob.glob(os.path.join(args.folder, "**", "coverage.dat"), recursive=True))
    if not data:
        print("coverage: no coverage.dat under %s" % args.folder)
        return 1
    info = os.path.join(args.folder, "coverage.info")
    subprocess.run(["verilator_coverage", "--write-info", info] + data, check=True,
                   stdout=subprocess.DEVNULL)

    with open("rtl/files.f") as handle:
        rtl = [line.strip() for line in handle if line.strip()]
    lines = {}
    current = None
    with open(info) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.relpath(line[3:])
                current = path if path in rtl else None
            elif line.startswith("DA:") and current:
                number, count = line[3:].split(",")[:2]
                key = (current, int(number))
                lines[key] = max(lines.get(key, 0), int(count))

    total = hit = 0
    for path in rtl:
        mine = [count for (name, _), count in lines.items() if name == path]
        if not mine:
            print("coverage: %-34s no coverage points" % path)
            continue
        covered = sum(1 for count in mine if count > 0)
        total += len(mine)
        hit += covered
        print("coverage: %-34s %5d of %5d lines  %5.1f%%" % (path, covered, len(mine), 100.0 * covered / len(mine)))
    if total == 0:
        print("coverage: no line of the RTL has a coverage point")
        return 1
    share = 100.0 * hit / total
    print("coverage: total %d of %d lines, %.1f%% (limit %.0f%%, %d runs)" % (hit, total, share, args.limit, len(data)))
    return 0 if share >= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
