#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_bugs.py  Draw and run the planted-bug table
# ----------------------------------------------------------------------------
"""Planted-bug table.

  plant_bugs.py draw --seed S --count N --kind rtl|constraint FILE...
      Appends N rows to the table. Each row takes one line of one of the
      files, drawn at random, and one operator of the fixed list that
      applies to it.
  plant_bugs.py run [--only ID,...] [--jobs J]
      Copies the tracked tree for each live row, plants the fault and runs
      the row's check target. A row passes when the check fails.

Table columns (tab separated): id, kind, file, line, operator, original
line, planted line, status. Status is 'live' or 'equivalent: reason'.
"""
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/planted_bugs.tsv"
HEADER = "id\tkind\tfile\tline\toperator\toriginal\tplanted\tstatus"
CHECK_TARGET = {"rtl": "bugcheck-rtl", "constraint": "bugcheck-constraint"}

# ------------------------------------------------------------------------
# Operators
# ------------------------------------------------------------------------
RTL_OPERATORS = [
    ("eq_to_ne",      r"(?<![=!<>])==(?!=)", "!="),
    ("ne_to_eq",      r"!=(?!=)", "=="),
    ("lt_to_le",      r"(?<![<=])<(?![<=])", "<="),
    ("ge_to_gt",      r">=", ">"),
    ("land_to_lor",   r"&&", "||"),
    ("lor_to_land",   r"\|\|", "&&"),
    ("plus_to_minus", r"(?<=[\w\)\]] )\+(?= [\w\(])", "-"),
    ("minus_to_plus", r"(?<=[\w\)\]] )-(?= [\w\(])", "+"),
    ("bit_flip_0",    r"1'b0", "1'b1"),
    ("bit_flip_1",    r"1'b1", "1'b0"),
    ("const_inc",     r"(?<![\w'.])([1-9][0-9]?)(?![\w'.])", None),
    ("negate_if",     r"\bif \((.*)\)", None),
]

CONSTRAINT_OPERATORS = [
    ("locate_swap",   r'(LOCATE COMP "[^"]+" SITE ")([A-Z]+)([0-9]+)(")', None),
    ("iotype_cmos",   r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("freq_half",     r"FREQUENCY (PORT|NET) (\"[^\"]+\")\s+([0-9.]+) MHz", None),
    ("speed_grade",   r"--speed 8", "--speed 6"),
    ("device_size",   r"--85k", "--45k"),
]


def plant(operator, text):
    table = dict((name, (pattern, repl)) for name, pattern, repl in RTL_OPERATORS + CONSTRAINT_OPERATORS)
    pattern, repl = table[operator]
    match = re.search(pattern, text)
    if not match:
        return None
    if operator == "const_inc":
        value = str(int(match.group(1)) + 1)
        return text[:match.start(1)] + value + text[match.end(1):]
    if operator == "negate_if":
        return text[:match.start()] + f"if (!({match.group(1)}))" + text[match.end():]
    if operator == "locate_swap":
        number = int(match.group(3))
        other = number + 1 if number < 20 else number - 1
        return text[:match.start()] + f"{match.group(1)}{match.group(2)}{other}{match.group(4)}" + text[match.end():]
    if operator == "freq_half":
        value = float(match.group(3)) / 2
        return text[:match.start()] + f"FREQUENCY {match.group(1)} {match.group(2)} {value:g} MHz" + text[match.end():]
    return text[:match.start()] + repl + text[match.end():]


def code_line(text):
    stripped = text.strip()
    return stripped and not stripped.startswith(("//", "#", "*", "/*"))


# ------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------
def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        sys.exit(f"plant_bugs.py: {TABLE} has no valid header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8:
            sys.exit(f"plant_bugs.py: {TABLE}:{number}: expected 8 fields, got {len(fields)}")
        rows.append(dict(zip(HEADER.split("\t"), fields)))
    return rows


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    operators = RTL_OPERATORS if args.kind == "rtl" else CONSTRAINT_OPERATORS
    candidates = []
    for path in args.files:
        with open(path) as handle:
            for number, text in enumerate(handle.read().split("\n"), 1):
                if not code_line(text):
                    continue
                for name, _, _ in operators:
                    planted = plant(name, text)
                    if planted is not None and planted != text:
                        candidates.append((path, number, name, text, planted))
    if len(candidates) < args.count:
        sys.exit("plant_bugs.py: not enough lines to draw from")
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    lines_seen = set()
    added = 0
    fresh = not os.path.exists(TABLE) or os.path.getsize(TABLE) == 0
    with open(TABLE, "a") as handle:
        if fresh:
            handle.write(HEADER + "\n")
        while added < args.count:
            path, number, name, text, planted = rng.choice(candidates)
            if (path, number) in lines_seen:
                continue
            lines_seen.add((path, number))
            handle.write("\t".join([str(next_id), args.kind, path, str(number), name,
                                    text.replace("\t", " "), planted.replace("\t", " "), "live"]) + "\n")
            print(f"row {next_id}: {path}:{number} {name}")
            next_id += 1
            added += 1
    return 0


# ------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------
def tracked_files():
    out = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True)
    return out.stdout.split()


# Unit testbenches that a fault in a file is judged by; a file of none of
# them is judged by all of them
UNIT_OF_FILE = [
    ("rtl/mmtp_finder", "finder"), ("rtl/mmtp_road_finder", "finder"),
    ("rtl/mmtp_track_fitter", "fitter"), ("rtl/mmtp_fit_select", "fitter"),
    ("rtl/mmtp_hit_store", "fitter"), ("rtl/mmtp_cand_select", "fitter"),
    ("rtl/mmtp_plane_rx", "rx"), ("rtl/mmtp_rx_buffer", "rx"), ("rtl/mmtp_link_monitor", "rx link_monitor"),
    ("rtl/mmtp_hit_translator", "rx"),
    ("rtl/mmtp_bus", "bus"), ("rtl/mmtp_regs", "bus"),
    ("rtl/mmtp_readout", "readout"), ("rtl/mmtp_eth", "eth"),
    ("rtl/mmtp_regproto", "regproto"), ("rtl/mmtp_monitor", "monitor"),
]


def units_of(path):
    return " ".join(unit for prefix, unit in UNIT_OF_FILE if path and path.startswith(prefix))


def run_check(work, kind, root, label, path=None):
    log = os.path.join(root, f"{label}.log")
    env = dict(os.environ)
    units = units_of(path)
    if units:
        env["UNITS"] = units
    else:
        env.pop("UNITS", None)
    with open(log, "w") as handle:
        result = subprocess.run(["make", "-C", work, CHECK_TARGET[kind], "BUILD=build"],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=3600, env=env)
    return result.returncode, log


def copy_tree(files, work):
    shutil.rmtree(work, ignore_errors=True)
    for path in files:
        target = os.path.join(work, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)


def run_baseline(kind, files, root):
    work = os.path.join(root, f"base-{kind}")
    copy_tree(files, work)
    code, log = run_check(work, kind, root, f"base-{kind}")
    return code == 0, log


def run_row(row, files, root):
    work = os.path.join(root, f"bug{row['id']}")
    copy_tree(files, work)
    target = os.path.join(work, row["file"])
    if not os.path.exists(target):
        return "gone", "file is gone"
    with open(target) as handle:
        lines = handle.read().split("\n")
    index = int(row["line"]) - 1
    original = row["original"]
    if index >= len(lines) or lines[index].replace("\t", " ") != original:
        return "gone", "line is gone or changed"
    lines[index] = row["planted"]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    code, log = run_check(work, row["kind"], root, f"bug{row['id']}", row["file"])
    if code == 0:
        return "missed", f"checks passed, see {log}"
    return "caught", f"checks failed as required, see {log}"


def run(args):
    rows = read_table()
    if not rows:
        print("plant_bugs.py: the table is empty")
        return 1
    only = set(args.only.split(",")) if args.only else None
    files = tracked_files()
    root = os.path.join("build", "planted")
    os.makedirs(root, exist_ok=True)
    caught = missed = gone = equivalent = 0
    kinds_caught = set()
    live = []
    for row in rows:
        if only and row["id"] not in only:
            continue
        if row["status"].startswith("equivalent"):
            equivalent += 1
            print(f"row {row['id']}: listed as {row['status']}")
            continue
        live.append(row)
    # The unplanted tree must pass each check that is asked to catch a bug
    kinds = sorted(set(row["kind"] for row in live))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baselines = dict(zip(kinds, pool.map(lambda kind: run_baseline(kind, files, root), kinds)))
    for kind, (ok, log) in baselines.items():
        print(f"baseline {kind}: {'passes' if ok else 'FAILS'}, see {log}")
    if not all(ok for ok, _ in baselines.values()):
        print("plant_bugs.py: fail: the checks fail without any planted bug, so no row can be judged")
        print(f"0 passed, {len(live)} failed")
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda row: run_row(row, files, root), live))
    for row, (outcome, note) in zip(live, outcomes):
        print(f"row {row['id']} ({row['kind']}, {row['file']}:{row['line']} {row['operator']}): {outcome}, {note}")
        if outcome == "caught":
            caught += 1
            kinds_caught.add(row["kind"])
        elif outcome == "missed":
            missed += 1
        else:
            gone += 1
    print(f"planted bugs: {caught} caught, {missed} missed, {gone} gone, {equivalent} equivalent")
    if only:
        return 1 if missed or gone else 0
    if missed or gone or caught < 3 or "constraint" not in kinds_caught:
        print("plant_bugs.py: fail: every row must be planted and caught, at least three in all and one in constraints or flow settings")
        return 1
    print(f"{caught} passed, {missed} failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Planted-bug table")
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--count", type=int, required=True)
    p_draw.add_argument("--kind", choices=["rtl", "constraint"], required=True)
    p_draw.add_argument("files", nargs="+")
    p_run = sub.add_parser("run")
    p_run.add_argument("--only")
    p_run.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
