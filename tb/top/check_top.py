#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_top.py  Checker of the top-level testbench runs
# ----------------------------------------------------------------------------
"""Usage: check_top.py CASE --run DIR [--smoke] [--inject KIND]...
       check_top.py summary DIR...

Reads the testbench outputs in DIR, maps the core probes to crossings,
runs the model on the accepted planes, and checks the output words, their
timing and the case's rules. Prints one line per check and then
'N passed, N failed'. Exits non-zero on any failure.

--inject KIND alters the inputs so that one check must fail; the kinds
are listed in INJECTIONS. tb/top/run_breaks.sh runs each of them.
"""
import argparse
import bisect
import os
import re
import statistics
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODEL_DIR = os.path.join(HERE, "..", "..", "model")
sys.path.insert(0, HERE)
sys.path.insert(0, MODEL_DIR)

from topcase import Case, CaseError, CROSSING_PS  # noqa: E402
import eth_check  # noqa: E402
import readout_check  # noqa: E402
import check_cut  # noqa: E402
import check_mon  # noqa: E402
import check_rx  # noqa: E402
import start_check  # noqa: E402
import readout_relink  # noqa: E402

UI_PS = CROSSING_PS / 14.0
LATENCY_PS = 500000
TICK_PS = CROSSING_PS // 3
IDLE_WORD = 0x000000000000AF
UNMASK_GOOD = 64
PRESENT_SLACK = 2
PROBE_REACH = 16
OFFSET_SPREAD_PS = 30.0
LOSS_PPM_TOLERANCE = 5.0
BURST_GAP_PS = 100000
BURST_MIN_EDGES = 40
MAX_PRINTED = 25


INJECTIONS = {
    "expect-bit": "one bit of one expected candidate flipped",
    "extra-candidate": "a valid word with a bad check field in the capture",
    "present-hole": "plane 3 taken out of one crossing",
    "present-early": "plane 1 accepted ten crossings after the first BCR",
    "must-absent": "the plane of the first must_absent rule accepted there",
    "probe-stray": "a probe with all planes accepted at no crossing",
    "frame-bit": "one bit of one accepted frame flipped",
    "idle-break": "a candidate word in the first idle window",
    "timing-step": "every edge after the middle crossing 300 ps late",
    "loss-edge": "one edge in the first loss burst 400 ps late",
    "live-late": "the datapath live one crossing later",
    "count-twice": "the first single bad frame counted twice",
    "decoder-no-check": "the decoder ignores the check field",
    "unknown-output": "one unknown control output in the smoke run",
    "tb-error": "an error line in the testbench log",
    "missing-word": "the words of one crossing missing from the capture",
    "bad-present": "the present file cut short before the model runs",
    "either-break": "a candidate word in the first idle-or-model window",
    "loss-candidate": "a candidate word in the first loss window",
    "marker-unforced": "the line of the late transmit marker missing from the testbench log",
    "marker-count-next": "one detection of the late marker with a count other than the marker's",
}

# ----------------------------------------------------------------------------
# Whole words at the pins, check_cut.py
# ----------------------------------------------------------------------------
INJECTIONS.update(check_cut.CUT_INJECTIONS)

# ----------------------------------------------------------------------------
# Monitoring registers, check_mon.py
# ----------------------------------------------------------------------------
INJECTIONS.update(check_mon.MON_INJECTIONS)

# ----------------------------------------------------------------------------
# Receive buffer and crossing counter, check_rx.py
# ----------------------------------------------------------------------------
INJECTIONS.update(check_rx.RX_INJECTIONS)

# ----------------------------------------------------------------------------
# Random start state, start_check.py
# ----------------------------------------------------------------------------
INJECTIONS.update(start_check.START_INJECTIONS)

# ----------------------------------------------------------------------------
# Readout across a late link and an Ethernet reset, readout_relink.py
# ----------------------------------------------------------------------------
INJECTIONS.update(readout_relink.RELINK_INJECTIONS)


class RunError(Exception):
    pass


# ----------------------------------------------------------------------------
# Candidate word decoder
# ----------------------------------------------------------------------------

def crc8(payload48):
    crc = 0xFF
    for bit in range(47, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((payload48 >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def decode(word):
    dt = (word >> 16) & 0xFF
    return {
        "valid": (word >> 55) & 1,
        "bc": (word >> 51) & 0xF,
        "road": (word >> 42) & 0x1FF,
        "mask": (word >> 34) & 0xFF,
        "slope": (word >> 24) & 0x3FF,
        "dt": dt - 256 if dt & 0x80 else dt,
        "roi": (word >> 8) & 0xFF,
        "check": word & 0xFF,
        "check_ok": (word & 0xFF) == crc8(word >> 8),
    }


IGNORE_CHECK = False


def is_candidate(word):
    fields = decode(word)
    return bool(fields["valid"]) and (fields["check_ok"] or IGNORE_CHECK)


def describe(word):
    if word == IDLE_WORD:
        return "idle"
    if word == 0:
        return "zero"
    f = decode(word)
    return "v%d bc%d road %d mask %02X slope %d dt %d roi %02X check %02X%s" % (
        f["valid"], f["bc"], f["road"], f["mask"], f["slope"], f["dt"], f["roi"], f["check"],
        "" if f["check_ok"] else " (bad check)")


# ----------------------------------------------------------------------------
# Result bookkeeping
# ----------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.results = []

    def add(self, name, ok, detail=""):
        self.results.append((name, bool(ok), detail))
        print("%s %s%s" % ("PASS" if ok else "FAIL", name, ": " + detail if detail else ""))

    def summary(self):
        passed = sum(1 for _, ok, _ in self.results if ok)
        failed = len(self.results) - passed
        print("%d passed, %d failed" % (passed, failed))
        return failed == 0 and passed > 0


# ----------------------------------------------------------------------------
# Testbench outputs
# ----------------------------------------------------------------------------

def read_lines(path, pattern, what):
    if not os.path.isfile(path):
        raise RunError("%s missing" % path)
    rows = []
    regex = re.compile(pattern)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = regex.fullmatch(text)
            if not match:
                raise RunError("%s:%d: unparsed %s line: %s" % (path, number, what, text[:80]))
            rows.append(match.groups())
    return rows


class Run:
    def __init__(self, folder):
        self.folder = folder
        self.log = []
        self.latency = LATENCY_PS
        path = os.path.join(folder, "tb.log")
        if not os.path.isfile(path):
            raise RunError("%s missing" % path)
        with open(path) as handle:
            self.log = [line.rstrip("\n") for line in handle]
        shift = self.value("capture_shift_ps")
        if shift is not None:
            self.latency += int(shift)

        self.slot = {}
        self.bcr = {}
        self.gaps = []
        for kind, a, b, c in read_lines(os.path.join(folder, "slots.txt"),
                                        r"([SG]) (-?\d+) (\d+) (\d+)", "slot"):
            if kind == "S":
                self.slot[int(a)] = int(b)
                self.bcr[int(a)] = int(c)
            else:
                self.gaps.append((int(a), int(b), int(c)))
        self.rows = len(self.slot)
        if sorted(self.slot) != list(range(self.rows)):
            raise RunError("slots.txt does not hold rows 0 to %d in order" % (self.rows - 1))

        self.words = {}
        for row, w0, w1 in read_lines(os.path.join(folder, "words.txt"),
                                      r"W (\d+) ([0-9a-fA-FxXzZ]{14}) ([0-9a-fA-FxXzZ]{14})", "word"):
            if re.search("[xXzZ]", w0 + w1):
                self.words[int(row)] = None
            else:
                self.words[int(row)] = (int(w0, 16), int(w1, 16))

        self.edges = [(int(t), int(v, 16)) for t, v in
                      read_lines(os.path.join(folder, "edges.txt"), r"T (\d+) ([0-9a-fA-FxXzZ]{2})", "edge")
                      if not re.search("[xXzZ]", v)]
        self.probes = []
        self.probe_frames = []
        self.unknown_probes = 0
        for fields in read_lines(os.path.join(folder, "probes.txt"),
                                 r"Q (\d+) ([0-9xXzZ]+) ([0-9a-fA-FxXzZ]{2})" + r" ([0-9a-fA-FxXzZ]{14})" * 8,
                                 "probe"):
            if re.search("[xXzZ]", fields[1] + fields[2]):
                self.unknown_probes += 1
                continue
            self.probes.append((int(fields[0]), int(fields[1]), int(fields[2], 16)))
            self.probe_frames.append([None if re.search("[xXzZ]", f) else int(f, 16) for f in fields[3:]])

    def value(self, key):
        for line in self.log:
            if line.startswith(key + " "):
                return line[len(key) + 1:]
        return None

    def errors(self):
        return [line for line in self.log if line.startswith("ERROR")]

    def states(self, name):
        result = []
        for line in self.log:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "state" and fields[1] == name:
                result.append((int(fields[2]), int(fields[3])))
        return result

    def row_at(self, time):
        """Row whose crossing contains time, or None before the first or
        inside a gap."""
        if not hasattr(self, "times"):
            self.times = [self.slot[row] for row in range(self.rows)]
        row = bisect.bisect_right(self.times, time) - 1
        if row < 0 or time - self.times[row] >= CROSSING_PS:
            return None
        return row


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def read_stimulus(path):
    from mmtp_model.stimulus import read_stim
    header, rows = read_stim(path)
    return header, rows


def local_counters(rows, offset=0):
    """The crossing number the core holds for every row, None before the
    first BCR."""
    numbers = []
    current = None
    for _, bcr, _, _ in rows:
        if bcr:
            current = offset
        elif current is not None:
            current = (current + 1) % 4096
        numbers.append(current)
    return numbers


# ----------------------------------------------------------------------------
# Probes to crossings
# ----------------------------------------------------------------------------

def map_probes(run, numbers, checks):
    """Returns present flags per row and whether each row was probed.

    A probe belongs to the row with its crossing number whose edge lies
    the usual probe latency before it. The latency is taken from the
    probes with exactly one candidate row, so the stale numbers that the
    core shows right after its reset cannot claim a row."""
    by_number = {}
    for row, number in enumerate(numbers):
        if number is not None:
            by_number.setdefault(number, []).append(row)
    times = [run.slot[row] for row in range(run.rows)]
    end = times[-1] + PROBE_REACH * CROSSING_PS

    def candidates(time, number):
        return [row for row in by_number.get(number, [])
                if 0 <= time - times[row] <= PROBE_REACH * CROSSING_PS]

    single = []
    for time, number, value in run.probes:
        rows = candidates(time, number)
        if len(rows) == 1:
            single.append(time - times[rows[0]])
    if not single:
        checks.add("probes map to crossings", False, "%d probes, none maps to a crossing" % len(run.probes))
        run.accepted = {}
        return [0] * run.rows, [False] * run.rows
    latency = statistics.mode(single)

    present = [0] * run.rows
    seen = [False] * run.rows
    run.accepted = {}
    stray = []
    for (time, number, value), frames in zip(run.probes, run.probe_frames):
        if time > end:
            break
        rows = [row for row in candidates(time, number) if abs(time - times[row] - latency) <= TICK_PS]
        if len(rows) != 1 or seen[rows[0]]:
            if value:
                stray.append((time, number, value))
            continue
        seen[rows[0]] = True
        present[rows[0]] = value
        run.accepted[rows[0]] = frames

    # Probes of the trailing crossings after the stimulus have no row
    stray = [item for item in stray if item[0] <= times[-1] + latency + TICK_PS]
    detail = "%d probes, %d crossings mapped at %.1f ns" % (len(run.probes), sum(seen), latency / 1e3)
    if stray:
        time, number, value = stray[0]
        detail += ", %d with planes accepted but no crossing (first at %d ps, number %d, planes %02X)" % (
            len(stray), time, number, value)
    checks.add("probes map to crossings", not stray and sum(seen) > 0, detail)
    return present, seen


def present_string(value):
    return "".join("1" if (value >> p) & 1 else "0" for p in range(8))


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

def run_model(stim, present_path, out_path):
    command = [sys.executable, "-m", "mmtp_model", "expect", "--stim", stim,
               "--present", present_path, "--out", out_path]
    env = dict(os.environ, PYTHONPATH=os.path.abspath(MODEL_DIR))
    result = subprocess.run(command, capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise RunError("model expect failed: %s" % result.stderr.strip())
    expected = {}
    for row, w0, w1 in read_lines(out_path, r"E (\d+) ([0-9A-F]{14}) ([0-9A-F]{14})", "expected"):
        expected[int(row)] = (int(w0, 16), int(w1, 16))
    return expected, result.stdout.strip()


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def in_windows(row, windows):
    return any(low <= row < high for low, high in windows)


def word_classes(case, rows):
    """'model', 'idle', 'either' or 'loss' for every row."""
    classes = ["model"] * rows
    for name in ("either", "idle", "loss"):
        for low, high in getattr(case, name):
            for row in range(max(0, low), min(rows, high)):
                classes[row] = name
    return classes


def check_words(run, expected, classes, checks):
    compared = candidates = 0
    mismatches = []
    for row in range(run.rows):
        if classes[row] != "model":
            continue
        got = run.words.get(row)
        want = expected[row]
        compared += 1
        candidates += sum(is_candidate(word) for word in want)
        if got != want:
            mismatches.append(row)
            if len(mismatches) <= MAX_PRINTED:
                for c in range(2):
                    g = "unknown" if got is None else "%014X %s" % (got[c], describe(got[c]))
                    print("  crossing %d word %d: got %s, model %014X %s" % (
                        row, c, g, want[c], describe(want[c])))
    checks.add("words equal the model",
               compared > 0 and not mismatches,
               "%d crossings compared, %d model candidates, %d crossings differ%s" % (
                   compared, candidates, len(mismatches),
                   " (first %d)" % mismatches[0] if mismatches else ""))
    return mismatches


def check_netlist(args, run, rows, checks, report):
    """The netlist keeps no probes, so every plane is taken as present, and
    the words are compared from the crossing where every plane has been
    unmasked after the first BCR, plus four crossings of finder history."""
    checks.add("every crossing captured", all(row in run.words for row in range(run.rows)),
               "%d of %d" % (len(run.words), run.rows))
    first_bcr = next((i for i, row in enumerate(rows) if row[1]), None)
    if first_bcr is None:
        checks.add("BCR in the stimulus", False, "none")
        return checks, report
    start = first_bcr + UNMASK_GOOD + 8
    present_path = os.path.join(args.run, "present.txt")
    with open(present_path, "w") as handle:
        for row in range(run.rows):
            handle.write("P %d %s\n" % (row, present_string(0xFF)))
    try:
        expected, model_line = run_model(os.path.join(args.run, "stim.txt"), present_path,
                                         os.path.join(args.run, "expect.txt"))
    except RunError as error:
        checks.add("model expectation", False, str(error))
        return checks, report
    checks.add("model expectation", len(expected) == run.rows, model_line)
    if "expect-bit" in args.inject:
        row = next(r for r in range(start, run.rows) if is_candidate(expected[r][0]))
        expected[row] = (expected[row][0] ^ (1 << 40), expected[row][1])
        print("  injected: bit 40 of word 0 of crossing %d flipped in the expectation" % row)
    classes = ["model" if row >= start else "skip" for row in range(run.rows)]
    check_words(run, expected, classes, checks)
    check_no_bad_candidates(run, checks)
    return checks, report


def check_windows(case, run, expected, checks):
    for low, high in case.idle:
        bad = [row for row in range(low, min(high, run.rows))
               if run.words.get(row) != (IDLE_WORD, IDLE_WORD)]
        for row in bad[:MAX_PRINTED]:
            got = run.words.get(row)
            print("  crossing %d: %s" % (row, "unknown" if got is None else
                                         " | ".join(describe(word) for word in got)))
        checks.add("idle words in crossings %d to %d" % (low, high - 1), not bad and high <= run.rows,
                   "%d crossings not idle" % len(bad))
    for low, high in case.either:
        bad = []
        for row in range(low, min(high, run.rows)):
            got = run.words.get(row)
            if got != (IDLE_WORD, IDLE_WORD) and got != expected[row]:
                bad.append(row)
        checks.add("idle or model words in crossings %d to %d" % (low, high - 1), not bad,
                   "%d crossings neither%s" % (len(bad), " (first %d)" % bad[0] if bad else ""))
    for low, high in case.loss:
        # While the reference is lost or relocking the words leave on their
        # own grid, so they are sampled at arbitrary bit positions. Any word
        # passes except a candidate that the model does not give.
        bad = []
        kinds = {"idle": 0, "static": 0, "model": 0, "other": 0}
        for row in range(low, min(high, run.rows)):
            got = run.words.get(row)
            if got is None:
                bad.append(row)
            elif got == expected[row]:
                kinds["model"] += 1
            elif got == (IDLE_WORD, IDLE_WORD):
                kinds["idle"] += 1
            elif got == (0, 0):
                kinds["static"] += 1
            elif any(is_candidate(word) for word in got):
                bad.append(row)
            else:
                kinds["other"] += 1
        for row in bad[:MAX_PRINTED]:
            got = run.words.get(row)
            print("  crossing %d: %s" % (row, "unknown" if got is None else
                                         " | ".join(describe(word) for word in got)))
        checks.add("no candidate outside the model in loss crossings %d to %d" % (low, high - 1), not bad,
                   "%(idle)d idle, %(static)d static, %(model)d model, %(other)d off-grid" % kinds
                   + (", %d candidates (first %d)" % (len(bad), bad[0]) if bad else ""))


def check_frames(run, rows, present, checks):
    """Every frame the receivers accepted equals the frame sent."""
    wrong = []
    for row in sorted(run.accepted):
        for p in range(8):
            if (present[row] >> p) & 1:
                got = run.accepted[row][p]
                if got != rows[row][3][p]:
                    wrong.append((row, p + 1, got, rows[row][3][p]))
    for row, plane, got, sent in wrong[:MAX_PRINTED]:
        print("  crossing %d plane %d: accepted %s, sent %014X%s" % (
            row, plane, "unknown" if got is None else "%014X" % got, sent,
            "" if got is None else ", bits %s differ" % ",".join(
                str(bit) for bit in range(55, -1, -1) if ((got ^ sent) >> bit) & 1)))
    planes = sorted({plane for _, plane, _, _ in wrong})
    checks.add("accepted frames equal the frames sent", not wrong,
               "%d frames differ%s" % (len(wrong), " on planes %s" % planes if planes else ""))


def check_no_bad_candidates(run, checks):
    bad = [(row, c) for row, got in sorted(run.words.items()) if got is not None
           for c in range(2) if decode(got[c])["valid"] and not decode(got[c])["check_ok"]]
    checks.add("no valid bit with a bad check field", not bad,
               "%d words%s" % (len(bad), " (first crossing %d)" % bad[0][0] if bad else ""))


def check_presence(case, run, present, seen, first_bcr, checks):
    unmask = first_bcr + UNMASK_GOOD + 1
    early = [(row, p + 1) for row in range(min(unmask, run.rows)) for p in range(8) if (present[row] >> p) & 1]
    checks.add("no plane accepted before crossing %d (BCR + UNMASK_GOOD + 1)" % unmask, not early,
               "%d accepted early%s" % (len(early), " (first crossing %d plane %d)" % early[0] if early else ""))

    allowed = {p: [] for p in range(1, 9)}
    for planes, low, high in case.absent:
        for p in planes:
            allowed[p].append((low, high))
    bcr_rows = {row for row in range(run.rows) if run.bcr[row]}
    last = run.rows
    missing = {p: [] for p in range(1, 9)}
    for p in range(1, 9):
        for row in range(unmask + PRESENT_SLACK, last):
            if row in bcr_rows or in_windows(row, allowed[p]):
                continue
            if not (present[row] >> (p - 1)) & 1:
                missing[p].append(row)
    text = []
    for p in range(1, 9):
        rows = missing[p]
        if rows:
            text.append("plane %d absent in %d crossings (first %d, last %d)" % (p, len(rows), rows[0], rows[-1]))
    checks.add("planes accepted outside their allowed windows", not text,
               "; ".join(text) if text else "%d planes from crossing %d" % (8, unmask + PRESENT_SLACK))

    for planes, low, high in case.must_absent:
        wrong = [(row, p) for row in range(low, high) for p in planes if (present[row] >> (p - 1)) & 1]
        checks.add("planes %s absent in crossings %d to %d" % (",".join(map(str, planes)), low, high - 1),
                   not wrong and all(seen[row] for row in range(low, high)),
                   "%d accepted" % len(wrong))

    for planes, low, high in case.absent:
        for p in planes:
            used = [row for row in range(low, min(high, run.rows))
                    if not (present[row] >> (p - 1)) & 1 and row not in bcr_rows]
            span = "crossings %d to %d" % (used[0], used[-1]) if used else "never absent"
            print("  plane %d in window %d to %d: absent in %s (%d crossings)" % (
                p, low, high - 1, span, len(used)))


# ----------------------------------------------------------------------------
# Output timing
# ----------------------------------------------------------------------------

def bit_stream(words_by_row, rows, pair):
    """Bits of one pair over consecutive rows, first bit most significant."""
    c, lane = divmod(pair, 4)
    # Built as text, since shifting one growing integer is quadratic in the
    # number of rows
    text = "".join(format((words_by_row[row][c] >> (42 - 14 * lane)) & 0x3FFF, "014b") for row in rows)
    return int(text, 2) if text else 0


def whole_bit_shift(run, expected, rows):
    """Shift s (bits) with captured bit i equal to expected bit i - s."""
    best = None
    length = 14 * len(rows)
    for s in range(-3, 4):
        errors = 0
        for pair in range(8):
            got = bit_stream(run.words, rows, pair)
            want = bit_stream(expected, rows, pair)
            mask = (1 << (length - 6)) - 1
            # Compare the middle, leaving three bits at each end
            if s >= 0:
                a = (got >> 3) & mask
                b = (want >> (3 + s)) & mask
            else:
                a = (got >> (3 - s)) & mask
                b = (want >> 3) & mask
            errors += bin(a ^ b).count("1")
        if best is None or errors < best[1]:
            best = (s, errors)
    return best


def segments_of(classes, run, breaks):
    """Runs of consecutive model rows, cut at the given rows."""
    segments = []
    current = []
    for row in range(run.rows):
        usable = classes[row] == "model" and run.words.get(row) is not None
        if not usable or row in breaks:
            if len(current) >= 8:
                segments.append(current)
            current = []
        if usable:
            current.append(row)
    if len(current) >= 8:
        segments.append(current)
    return segments


def edge_offsets(run, rows):
    """Folded offsets of the pair edges inside the output slots of rows."""
    offsets = []
    first, last = rows[0], rows[-1]
    row_set = set(rows)
    low = run.slot[first] + run.latency
    high = run.slot[last] + run.latency + CROSSING_PS
    previous = None
    for time, value in run.edges:
        if previous is None or time < low - CROSSING_PS:
            previous = value
            continue
        if time >= high:
            break
        changed = value ^ previous
        previous = value
        if not changed or time < low:
            continue
        row = run.row_at(time - run.latency)
        if row is None or row not in row_set:
            continue
        position = (time - run.slot[row] - run.latency) / UI_PS
        offset = (position - round(position)) * UI_PS
        offsets.append(offset)
    return offsets


def check_timing(case, run, expected, classes, checks, report):
    breaks = set()
    for event in case.events:
        breaks.add(event["row"])
    segments = segments_of(classes, run, breaks)
    if not segments:
        checks.add("output timing within half a UI of t(N) + 500 ns", False, "no crossings to measure")
        return
    results = []
    for rows in segments:
        shift, errors = whole_bit_shift(run, expected, rows)
        # Transitions of crossings that differ from the model may be
        # anything, so they count only when no crossing matches
        matching = [row for row in rows if run.words[row] == expected[row]]
        offsets = edge_offsets(run, matching or rows)
        if not offsets:
            results.append((rows, shift, None, None, None))
            continue
        folded = statistics.mean(offsets)
        results.append((rows, shift, shift * UI_PS + folded, min(offsets), max(offsets)))
    text = []
    bad = False
    values = []
    for rows, shift, offset, low, high in results:
        if offset is None:
            text.append("crossings %d to %d: no edges" % (rows[0], rows[-1]))
            bad = True
            continue
        values.append(offset)
        text.append("crossings %d to %d: %+.1f ps (edges %+.1f to %+.1f, %d bit shift)" % (
            rows[0], rows[-1], offset, low + shift * UI_PS, high + shift * UI_PS, shift))
        if abs(offset) >= UI_PS / 2 or abs(low + shift * UI_PS) >= UI_PS / 2 \
                or abs(high + shift * UI_PS) >= UI_PS / 2:
            bad = True
    for line in text:
        print("  " + line)
    mean = statistics.mean(values) if values else float("nan")
    report["offset_ps"] = mean
    checks.add("output timing within half a UI of t(N) + 500 ns", not bad and values,
               "offset %+.1f ps over %d segments" % (mean, len(values)))
    if len(values) > 1:
        spread = max(values) - min(values)
        checks.add("output timing unchanged across events", spread <= OFFSET_SPREAD_PS,
                   "segment offsets %+.1f to %+.1f ps" % (min(values), max(values)))


# ----------------------------------------------------------------------------
# Clock loss
# ----------------------------------------------------------------------------

def bursts_between(run, low, high):
    edges = [(t, v) for t, v in run.edges if low <= t < high]
    bursts = []
    current = []
    for time, value in edges:
        if current and time - current[-1][0] > BURST_GAP_PS:
            bursts.append(current)
            current = []
        current.append((time, value))
    if current:
        bursts.append(current)
    return bursts


def idle_burst(run, burst, start_value, settled):
    """Bit period of a burst, and whether it carries idle words only from
    the time 'settled' on. Before that the transmitter may still move its
    word boundary, and only the pairs without idle transitions are held
    to be static."""
    # Bit numbers from edge to edge, so a rate offset cannot pile up
    index = [0]
    for (previous, _), (time, _) in zip(burst, burst[1:]):
        index.append(index[-1] + round((time - previous) / UI_PS))
    n = len(index)
    mean_i = sum(index) / n
    mean_t = sum(t for t, _ in burst) / n
    var = sum((i - mean_i) ** 2 for i in index)
    if var == 0:
        return None, False, 0.0
    slope = sum((i - mean_i) * (t - mean_t) for i, (t, _) in zip(index, burst)) / var
    base = mean_t - slope * mean_i
    residual = max(abs(t - (base + slope * i)) for i, (t, _) in zip(index, burst))

    # Levels at the bit centres from the first edge to the last
    levels = []
    value = start_value
    position = 0
    for i, (_, v) in zip(index, burst):
        while position < i:
            levels.append(value)
            position += 1
        value = v
    static_pairs = all(((level >> pair) & 1) == 0 for level in levels for pair in (0, 1, 2, 4, 5, 6))

    # From the first whole word after 'settled', one rotation of the idle
    # lane word on pairs 3 and 7
    first = max(0, int((settled - burst[0][0]) / slope) + 14) if settled is not None else 14
    idle_lane = [int(bit) for bit in format(IDLE_WORD & 0x3FFF, "014b")]
    pattern_ok = static_pairs and len(levels) - first >= 28
    for pair in (3, 7):
        bits = [(level >> pair) & 1 for level in levels[first:]]
        matched = any(all(bits[k] == idle_lane[(k + r) % 14] for k in range(len(bits)))
                      for r in range(14))
        pattern_ok = pattern_ok and matched
    return slope, pattern_ok and residual < 100.0, residual


def check_loss(case, run, checks, report):
    # From the stop until the reference is switched back, every burst of
    # edges must be idle words on the oscillator
    switch_back = [time for time, value in run.states("ref_local") if value == 0 and time > 0]
    for row, stop, restart in run.gaps:
        later = [time for time in switch_back if time > restart]
        end = later[0] if later else restart
        bursts = bursts_between(run, stop + run.latency, end)
        lines = []
        ok = True
        idle_seen = False
        expect_ppm = -case.osc40_ppm / (1.0 + case.osc40_ppm * 1e-6)
        for burst in bursts:
            start_value = 0
            for time, value in run.edges:
                if time >= burst[0][0]:
                    break
                start_value = value
            if len(burst) < BURST_MIN_EDGES:
                lines.append("%d edges from %.3f us, too few to be words" % (len(burst), burst[0][0] / 1e6))
                ok = False
                continue
            accepted = [time for time, value in run.states("tx_accepted")
                        if value == 1 and burst[0][0] <= time <= burst[-1][0]]
            settled = accepted[-1] if accepted else None
            period, idle, residual = idle_burst(run, burst, start_value, settled)
            ppm = (period / UI_PS - 1.0) * 1e6 if period else float("nan")
            lines.append("%d edges %.3f to %.3f us: bit period %.3f ps (%+.1f ppm), residual %.1f ps, %s%s" % (
                len(burst), burst[0][0] / 1e6, burst[-1][0] / 1e6, period or 0.0, ppm, residual,
                "idle words" if idle else "not idle words",
                " from the phase acceptance at %.3f us" % (settled / 1e6) if settled else ""))
            if not idle or abs(ppm - expect_ppm) > LOSS_PPM_TOLERANCE:
                ok = False
            else:
                idle_seen = True
                report.setdefault("loss_ppm", []).append(ppm)
        for line in lines:
            print("  " + line)
        quiet = (bursts[0][0][0] - stop - run.latency) / 1e3 if bursts else float("nan")
        checks.add("clock loss after crossing %d: static, then idle words on the oscillator" % row,
                   ok and idle_seen,
                   "%.3f to %.3f us, static for %.0f ns, %d bursts, oscillator %+.1f ppm gives "
                   "%+.1f ppm bit period" % ((stop + run.latency) / 1e6, end / 1e6, quiet, len(bursts),
                                             case.osc40_ppm, expect_ppm))


# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

def check_live(case, run, checks):
    rises = [time for time, value in run.states("live") if value == 1 and time > 0]
    for row in case.live_at:
        after = [time for time in rises if time >= run.slot[max(0, row - 200)]]
        if not after:
            checks.add("core live again at crossing %d" % row, False, "no rise of datapath_live")
            continue
        live_row = run.row_at(after[0])
        checks.add("first live crossing after the core reset is %d" % row, live_row == row,
                   "datapath live at %.3f us, crossing %s, BCR %s" % (
                       after[0] / 1e6, live_row, "yes" if live_row is not None and run.bcr[live_row] else "no"))


def check_counted(case, run, checks):
    """Every single bad frame counted once on its own plane only."""
    counts = {}
    for line in run.log:
        fields = line.split()
        if fields and fields[0] == "bad_frames" and len(fields) == 11:
            counts[(int(fields[1]), fields[2])] = [int(value) for value in fields[3:]]
    for event in case.events:
        if event["kind"] not in ("malformed", "stale"):
            continue
        row, plane = event["row"], event["a"]
        before, after = counts.get((row, "before")), counts.get((row, "after"))
        if before is None or after is None:
            checks.add("bad frame at crossing %d counted" % row, False, "no counter snapshot")
            continue
        delta = [b - a for a, b in zip(before, after)]
        wanted = [1 if p == plane - 1 else 0 for p in range(8)]
        checks.add("%s frame at crossing %d counted once on plane %d" % (event["kind"], row, plane),
                   delta == wanted, "bad frame counts rose by %s" % " ".join(map(str, delta)))


# ----------------------------------------------------------------------------
# Decoder self-test
# ----------------------------------------------------------------------------

def check_decoder(run, checks):
    captured = [word for row in sorted(run.words) if run.words[row] is not None
                for word in run.words[row] if is_candidate(word)]
    if crc8(0) != 0xAF:
        checks.add("decoder self-test", False, "CRC of zero payload %02X, idle check field is AF" % crc8(0))
        return
    if not captured:
        checks.add("decoder self-test", False, "no captured candidate to corrupt")
        return
    word = captured[len(captured) // 2]
    accepted = [bit for bit in range(56) if is_candidate(word ^ (1 << bit))]
    checks.add("decoder self-test", not accepted,
               "candidate %014X accepted, %d of 56 one-bit flips rejected" % (word, 56 - len(accepted)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Late transmit marker and count
# ----------------------------------------------------------------------------

def check_marker_skew(case, run, checks):
    """The testbench forced the late copies before the transmitter first
    accepted its phase, and its rebuilt copies equal the core's."""
    wanted = {}
    for arg in case.plusargs:
        match = re.fullmatch(r"\+tx_(marker|count)_late_ps=(\d+)", arg)
        if match:
            wanted[match.group(1)] = int(match.group(2))
    if not wanted:
        return
    line = run.value("marker late")
    match = re.fullmatch(r"(\d+) ps count late (\d+) ps from (\d+) ps, (\d+) core edges compared, (\d+) differ",
                         line or "")
    name = "transmit marker %d ps and count %d ps late before the phase is accepted" % (
        wanted.get("marker", 0), wanted.get("count", 0))
    if not match:
        checks.add(name, False, "no marker line in the testbench log" if line is None else "unparsed: %s" % line)
        return
    marker, count, start, compared, differ = (int(value) for value in match.groups())
    accepted = [time for time, value in run.states("tx_accepted") if value == 1]
    ok = (marker, count) == (wanted.get("marker", 0), wanted.get("count", 0)) and compared > 0 \
        and differ == 0 and bool(accepted) and start < accepted[0]
    checks.add(name, ok, "forced from %.3f us, phase first accepted at %s, %d core edges compared, %d differ" % (
        start / 1e6, "%.3f us" % (accepted[0] / 1e6) if accepted else "never", compared, differ))

    # The count the transmitter takes at each detection of the late marker
    name = "count taken at every detection of the late marker is the marker's own"
    line = run.value("marker detections")
    match = re.fullmatch(r"(\d+) checked, (\d+) with a count other than the marker's, first at (-?\d+) ps", line or "")
    if not match:
        checks.add(name, False, "no detection line in the testbench log" if line is None else "unparsed: %s" % line)
        return
    checked, wrong, first = (int(value) for value in match.groups())
    detail = "%d detections, %d with another count" % (checked, wrong)
    if wrong:
        detail += ", first at %.3f us" % (first / 1e6)
    checks.add(name, checked > 0 and wrong == 0, detail)


def inject_run(run, case, inject):
    """Injections into the testbench outputs, see INJECTIONS."""
    global IGNORE_CHECK
    if "decoder-no-check" in inject:
        IGNORE_CHECK = True
        print("  injected: decoder ignores the check field")
    if "unknown-output" in inject:
        run.log = [line if not line.startswith("xcheck ") else
                   re.sub(r"(\d+) unknown", lambda m: "%d unknown" % (int(m.group(1)) + 1), line)
                   for line in run.log]
        print("  injected: one unknown control output")
    if "marker-unforced" in inject:
        run.log = [line for line in run.log if not line.startswith("marker late ")]
        print("  injected: late marker line removed")
    if "marker-count-next" in inject:
        run.log = [re.sub(r"^marker detections (\d+) checked, 0 ", r"marker detections \1 checked, 1 ", line)
                   for line in run.log]
        print("  injected: one detection with the next count")
    if "tb-error" in inject:
        run.log.append("ERROR injected")
        print("  injected: error line in the testbench log")
    if "missing-word" in inject and run.words:
        row = sorted(run.words)[len(run.words) // 2]
        del run.words[row]
        print("  injected: words of crossing %d removed" % row)
    if "probe-stray" in inject and run.probes:
        time, number, _ = run.probes[len(run.probes) // 2]
        run.probes.insert(len(run.probes) // 2, (time + 1, (number + 2048) % 4096, 0xFF))
        run.probe_frames.insert(len(run.probe_frames) // 2, [0] * 8)
        print("  injected: stray probe at %d ps" % (time + 1))
    if "timing-step" in inject:
        middle = run.slot[run.rows // 2] + run.latency
        run.edges = [(t + 300 if t >= middle else t, v) for t, v in run.edges]
        print("  injected: edges from %.3f us 300 ps late" % (middle / 1e6))
    if "loss-edge" in inject and run.gaps:
        _, stop, restart = run.gaps[0]
        inside = [i for i, (t, _) in enumerate(run.edges) if stop + run.latency < t < restart]
        if inside:
            i = inside[len(inside) // 2]
            run.edges[i] = (run.edges[i][0] + 400, run.edges[i][1])
            print("  injected: edge at %.3f us 400 ps late" % (run.edges[i][0] / 1e6))
    if "live-late" in inject:
        lines = []
        for line in run.log:
            fields = line.split()
            if len(fields) == 4 and fields[:2] == ["state", "live"] and fields[3] == "1" and int(fields[2]) > 0:
                line = "state live %d 1" % (int(fields[2]) + CROSSING_PS)
            lines.append(line)
        run.log = lines
        print("  injected: datapath live one crossing later")
    if "count-twice" in inject:
        lines = []
        done = False
        for line in run.log:
            fields = line.split()
            if not done and len(fields) == 11 and fields[0] == "bad_frames" and fields[2] == "after":
                plane = next((e["a"] for e in case.events if e["row"] == int(fields[1])), 1)
                fields[2 + plane] = str(int(fields[2 + plane]) + 1)
                line = " ".join(fields)
                done = True
            lines.append(line)
        run.log = lines
        print("  injected: first bad frame counted twice")


def check_case(args):
    checks = Checks()
    report = {}
    try:
        case = Case(args.case)
    except CaseError as error:
        checks.add("case file", False, str(error))
        return checks, report
    try:
        run = Run(args.run)
    except RunError as error:
        checks.add("testbench outputs", False, str(error))
        return checks, report

    # Rules that a scenario placed, then windows of the holds that the
    # Ethernet traffic makes, where they fell
    eth_rules = os.path.join(args.run, "eth_rules.txt")
    if os.path.isfile(eth_rules):
        with open(eth_rules) as handle:
            for line in handle:
                if line.strip():
                    case.take(line.split())
    # A core reset through the readout's own register traffic gets the
    # same windows
    if case.eth or any(words[0] == "core" for words in case.readout):
        times = [run.slot[row] for row in range(run.rows)]
        for line in eth_check.hold_rules(os.path.join(args.run, "tb.log"), times, case.bcr_period or 3564,
                                         case.loss):
            case.take(line.split())

    inject = set(args.inject)
    inject_run(run, case, inject)

    errors = run.errors()
    finished = run.value("end") is not None
    checks.add("testbench ran to the end without errors", finished and not errors,
               "%d errors%s" % (len(errors), "" if finished else ", no end line"))
    for line in errors[:MAX_PRINTED]:
        print("  " + line)

    # A case with the marker past its bound judges the transmitter's count
    # sample only: its words are off the bit grid on every RTL (Clocks and
    # Resets, section 3.2), which the listed misses tx_marker_late and
    # tx_marker_late_p1 show
    if "marker_count_only" in case.flags:
        check_marker_skew(case, run, checks)
        with open(os.path.join(args.run, "offset.txt"), "w") as handle:
            handle.write("offset_ps unjudged\n")
        return checks, report

    if args.smoke:
        xcheck = run.value("xcheck")
        match = re.fullmatch(r"(\d+) checks (\d+) unknown", xcheck or "")
        checks.add("control outputs known after reset", bool(match) and int(match.group(1)) > 0
                   and int(match.group(2)) == 0, xcheck or "no xcheck line")
        checks.add("crossings captured", len(run.words) == run.rows and run.rows > 0,
                   "%d of %d" % (len(run.words), run.rows))
        return checks, report

    stim = os.path.join(args.run, "stim.txt")
    try:
        header, rows = read_stimulus(stim)
    except Exception as error:  # the model's reader raises its own error type
        checks.add("stimulus", False, str(error))
        return checks, report
    if len(rows) != run.rows:
        checks.add("stimulus rows", False, "%d in the stimulus, %d in slots.txt" % (len(rows), run.rows))
        return checks, report

    if args.netlist:
        return check_netlist(args, run, rows, checks, report)
    checks.add("every crossing captured", all(row in run.words for row in range(run.rows)),
               "%d of %d" % (len(run.words), run.rows))
    first_bcr = next(i for i, row in enumerate(rows) if row[1])
    numbers = local_counters(rows)

    present, seen = map_probes(run, numbers, checks)
    if "present-hole" in inject:
        row = first_bcr + UNMASK_GOOD + 100
        present[row] &= ~(1 << 2)
        print("  injected: plane 3 taken out of crossing %d" % row)
    if "present-early" in inject:
        present[first_bcr + 10] |= 1
        print("  injected: plane 1 accepted in crossing %d" % (first_bcr + 10))
    if "must-absent" in inject and case.must_absent:
        planes, low, _ = case.must_absent[0]
        present[low] |= 1 << (planes[0] - 1)
        print("  injected: plane %d accepted in crossing %d" % (planes[0], low))
    if "frame-bit" in inject:
        row = next(r for r in sorted(run.accepted) if present[r] & 1)
        run.accepted[row][0] ^= 1 << 20
        print("  injected: bit 20 of the plane 1 frame of crossing %d flipped" % row)
    present_path = os.path.join(args.run, "present.txt")
    with open(present_path, "w") as handle:
        for row in range(run.rows - 1 if "bad-present" in inject else run.rows):
            handle.write("P %d %s\n" % (row, present_string(present[row])))

    try:
        expected, model_line = run_model(stim, present_path, os.path.join(args.run, "expect.txt"))
    except RunError as error:
        checks.add("model expectation", False, str(error))
        return checks, report
    checks.add("model expectation", len(expected) == run.rows, model_line)

    if "expect-bit" in inject:
        row = next(r for r in range(first_bcr + UNMASK_GOOD + 50, run.rows) if is_candidate(expected[r][0]))
        expected[row] = (expected[row][0] ^ (1 << 40), expected[row][1])
        print("  injected: bit 40 of word 0 of crossing %d flipped in the expectation" % row)
    if "extra-candidate" in inject:
        row = first_bcr + UNMASK_GOOD + 60
        run.words[row] = ((1 << 55) | 0x12, run.words[row][1])
        print("  injected: valid word with a bad check field in crossing %d" % row)
    candidate = (1 << 55) | (5 << 42)
    candidate |= crc8(candidate >> 8)
    for kind, windows in (("either-break", case.either), ("loss-candidate", case.loss)):
        if kind in inject and windows:
            row = windows[0][0]
            run.words[row] = (candidate, run.words[row][1])
            print("  injected: candidate in crossing %d" % row)
    if "idle-break" in inject and case.idle:
        row = case.idle[0][0]
        word = (1 << 55) | (5 << 42)
        run.words[row] = (word | crc8(word >> 8), run.words[row][1])
        print("  injected: candidate in crossing %d" % row)

    classes = word_classes(case, run.rows)
    check_frames(run, rows, present, checks)
    check_words(run, expected, classes, checks)
    check_windows(case, run, expected, checks)
    check_no_bad_candidates(run, checks)
    check_presence(case, run, present, seen, first_bcr, checks)
    check_timing(case, run, expected, classes, checks, report)
    if run.gaps:
        check_loss(case, run, checks, report)
    if case.live_at:
        check_live(case, run, checks)
    check_counted(case, run, checks)
    check_decoder(run, checks)
    check_marker_skew(case, run, checks)

    # Receive buffer and crossing counter, check_rx.py
    if case.training:
        check_rx.check_training(case, run, checks, inject)
    if case.every_crossing:
        check_rx.check_every_crossing(case, run, first_bcr, is_candidate, checks, inject)
    if case.orbits:
        check_rx.check_orbit_changes(case, run, checks, inject)
    if case.counter_rises or any(words[0] == "rx_counters" for words in case.eth):
        check_rx.check_counters(case, run, args.run, checks, inject)

    # Whole words at the pins, check_cut.py
    check_cut.check_cut_words(args.run, checks, sorted(inject & set(check_cut.CUT_INJECTIONS)),
                              case.tx_stops)

    # Monitoring registers, check_mon.py
    if case.monitor:
        check_mon.check_monitor(case, run, header, rows, present, args.run, checks, inject)

    # Ethernet traffic through the PHY model
    if case.eth:
        eth_check.check_run(args.run, checks, args.eth_inject)

    # Readout packets, BUSY and readout counters
    if case.readout:
        if not case.eth:
            eth_check.check_run(args.run, checks, args.eth_inject)
        readout_check.check_run(args.run, case, run, rows, present, seen, expected, numbers, checks,
                                args.readout_inject)

    # State after configuration from a random start, start_check.py
    if case.random_start is not None:
        start_check.check_start(case, args.run, checks, inject)
    # Readout across a late link and an Ethernet reset, readout_relink.py
    if case.relink:
        readout_relink.check_run(args.run, numbers, checks, sorted(inject & set(readout_relink.RELINK_INJECTIONS)))

    with open(os.path.join(args.run, "offset.txt"), "w") as handle:
        handle.write("offset_ps %s\n" % ("%.1f" % report["offset_ps"] if "offset_ps" in report else "none"))
    return checks, report


def summary(folders):
    """Output offsets of several runs must agree."""
    checks = Checks()
    values = []
    for folder in folders:
        path = os.path.join(folder, "offset.txt")
        text = open(path).read().split() if os.path.isfile(path) else []
        if text == ["offset_ps", "unjudged"]:
            continue  # a case that judges no words, marker_count_only
        if len(text) != 2 or text[1] == "none":
            checks.add("offset of %s" % os.path.basename(folder), False, "no offset")
            continue
        values.append((float(text[1]), os.path.basename(folder)))
    if values:
        low, high = min(values), max(values)
        checks.add("output timing equal in every case", high[0] - low[0] <= OFFSET_SPREAD_PS,
                   "%+.1f ps (%s) to %+.1f ps (%s)" % (low[0], low[1], high[0], high[1]))
    return checks.summary()


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "summary":
        return 0 if summary(sys.argv[2:]) else 1
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--run", required=True)
    parser.add_argument("--smoke", action="store_true")
    parser.add_argument("--netlist", action="store_true",
                        help="no probes: all planes present, words compared after unmasking")
    parser.add_argument("--inject", action="append", default=[], choices=sorted(INJECTIONS))
    parser.add_argument("--eth-inject", action="append", default=[], choices=sorted(eth_check.ETH_INJECTIONS))
    # Readout checks, readout_check.py
    parser.add_argument("--readout-inject", action="append", default=[], choices=sorted(readout_check.READOUT_INJECTIONS))
    args = parser.parse_args()
    print("check_top: case %s, run %s" % (args.case, args.run))
    checks, _ = check_case(args)
    return 0 if checks.summary() else 1


if __name__ == "__main__":
    sys.exit(main())
