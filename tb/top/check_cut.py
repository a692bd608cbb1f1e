#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_cut.py  Whole-word check of the output pair transitions
# ----------------------------------------------------------------------------
"""Usage: check_cut.py --run DIR [--inject KIND] [--stops N]

Decodes the recorded transitions of the eight output pairs on their own
word grid and fails when a word leaves the pins incompletely. Prints one
line per check and then 'N passed, N failed'.
"""
import argparse
import os
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

UI_PS = 25000 / 14.0
WORD_BITS = 14
IDLE_WORD = 0x000000000000AF
STOP_BITS = 3 * WORD_BITS
SLIP_PS = 100.0
STOP_IDLE_WORDS = 2
MAX_PRINTED = 12
CONTROL = 0x000002
STOP_REACH_PS = 2000000

CUT_INJECTIONS = {
    "cut-word": "the pairs forced low from bit 7 of the first candidate word",
    "late-start": "the first two transitions after the first restart removed",
    "grid-slip": "the transitions of the second half of the first burst 400 ps late",
}


def crc8(payload48):
    crc = 0xFF
    for bit in range(47, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((payload48 >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def word_kind(word):
    """'idle', 'candidate' or None for a word that is neither."""
    if word == IDLE_WORD:
        return "idle"
    if (word >> 55) & 1 and (word & 0xFF) == crc8(word >> 8):
        return "candidate"
    return None


# ----------------------------------------------------------------------------
# Edges to bursts
# ----------------------------------------------------------------------------

def read_edges(path):
    edges = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or fields[0] != "T":
                raise ValueError("%s:%d: unparsed edge line" % (path, number))
            if any(ch in fields[2] for ch in "xXzZ"):
                raise ValueError("%s:%d: unknown level on the pairs" % (path, number))
            edges.append((int(fields[1]), int(fields[2], 16)))
    return edges


def split_bursts(edges):
    """Runs of transitions with no pause of STOP_BITS or more, each with the
    level before its first transition."""
    bursts = []
    current = []
    level = 0
    before = 0
    for time, value in edges:
        if value == level:
            continue
        if current and time - current[-1][0] > STOP_BITS * UI_PS:
            bursts.append((before, current))
            current = []
        if not current:
            before = level
        current.append((time, value))
        level = value
    if current:
        bursts.append((before, current))
    return bursts


def fit_grid(burst):
    """Bit index of every transition, bit period and worst distance from
    the fitted grid."""
    index = [0]
    for (previous, _), (time, _) in zip(burst, burst[1:]):
        index.append(index[-1] + round((time - previous) / UI_PS))
    count = len(index)
    if count < 2:
        return index, UI_PS, burst[0][0], 0.0
    mean_i = sum(index) / count
    mean_t = sum(t for t, _ in burst) / count
    var = sum((i - mean_i) ** 2 for i in index)
    slope = sum((i - mean_i) * (t - mean_t) for i, (t, _) in zip(index, burst)) / var if var else UI_PS
    base = mean_t - slope * mean_i
    residual = max(abs(t - (base + slope * i)) for i, (t, _) in zip(index, burst))
    return index, slope, base, residual


# ----------------------------------------------------------------------------
# One burst
# ----------------------------------------------------------------------------

class Burst:
    def __init__(self, before, edges, last_time):
        self.before = before
        self.edges = edges
        self.start = edges[0][0]
        self.end = edges[-1][0]
        self.after = edges[-1][1]
        self.index, self.period, self.base, self.residual = fit_grid(edges)
        self.last_bit = self.index[-1]
        self.limit = None
        if last_time is not None:
            # Bits that left before the end of the record
            self.limit = int((last_time - self.base) / self.period) - 1

        # Levels from one word before the first transition to one word after
        # the last, bit 0 at index WORD_BITS
        levels = numpy.full(self.last_bit + 3 * WORD_BITS, self.after, dtype=numpy.uint8)
        levels[:WORD_BITS] = self.before
        for (bit, (_, value)), following in zip(zip(self.index, edges), self.index[1:] + [None]):
            stop = WORD_BITS + following if following is not None else len(levels)
            levels[WORD_BITS + bit:stop] = value
        self.levels = levels

    def words_at(self, phase):
        """(first bit, word of slot 0, word of slot 1) of every word at one
        word phase, the first word holding the first transition."""
        last = self.last_bit - 1 if self.after == 0 else self.last_bit
        if self.limit is not None:
            last = min(last, self.limit - WORD_BITS)
        count = (last + phase) // WORD_BITS + 1
        if count <= 0:
            return []
        first = WORD_BITS - phase
        block = self.levels[first:first + count * WORD_BITS].reshape(count, WORD_BITS)
        weights = 1 << numpy.arange(WORD_BITS - 1, -1, -1, dtype=numpy.int64)
        slots = []
        for slot in range(2):
            word = numpy.zeros(count, dtype=numpy.int64)
            for lane in range(4):
                bits = (block >> (4 * slot + lane)) & 1
                word = (word << WORD_BITS) | (bits.astype(numpy.int64) @ weights)
            slots.append(word)
        return [(WORD_BITS * k - phase, int(a), int(b)) for k, (a, b) in enumerate(zip(*slots))]

    def decode(self):
        """Words at the phase that gives the most whole words."""
        best = None
        for phase in range(WORD_BITS):
            decoded = self.words_at(phase)
            good = sum(1 for _, a, b in decoded[:400] if word_kind(a) and word_kind(b))
            if best is None or good > best[0]:
                best = (good, phase, decoded)
        self.phase = best[1]
        self.words = [(start, (a, b)) for start, a, b in best[2]]
        return self.words

    def time_of(self, bit):
        return self.base + self.period * bit


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def inject_edges(edges, kind):
    if kind == "cut-word":
        for before, raw in split_bursts(edges):
            burst = Burst(before, raw, None)
            for start, words in burst.decode():
                if any(word_kind(word) == "candidate" for word in words):
                    cut = int(burst.time_of(start + 7))
                    print("  injected: pairs low from %.3f us, bit 7 of a candidate word" % (cut / 1e6))
                    return [(t, v) for t, v in edges if t < cut] + [(cut, 0)]
    if kind == "grid-slip":
        raw = split_bursts(edges)[0][1]
        middle = raw[len(raw) // 2][0]
        print("  injected: transitions from %.3f us to %.3f us 400 ps late" % (middle / 1e6, raw[-1][0] / 1e6))
        return [(t + 400 if middle <= t <= raw[-1][0] else t, v) for t, v in edges]
    if kind == "late-start":
        bursts = split_bursts(edges)
        if len(bursts) > 1:
            dropped = {time for time, _ in bursts[1][1][:2]}
            print("  injected: first two transitions after the restart at %.3f us removed, as a start "
                  "in mid-word" % (bursts[1][1][0][0] / 1e6))
            return [(t, v) for t, v in edges if t not in dropped]
    return edges


def control_writes(log_lines):
    """Times of the CONTROL writes on the register bus."""
    times = []
    for line in log_lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "bus_req" and int(fields[2], 16) == CONTROL and fields[3] == "1":
            times.append(int(fields[1]))
    return times


def check_stops(decoded, writes, minimum, checks):
    """Every transmit reset command stops the pairs, and enough of the
    commands met a candidate word in mid-word."""
    lines = []
    missing = 0
    met = 0
    for time in writes:
        stop = next((burst for burst in decoded if not burst.final and time < burst.end <= time + STOP_REACH_PS),
                    None)
        if stop is None:
            missing += 1
            lines.append("command at %.3f us: no stop within %.0f ns" % (time / 1e6, STOP_REACH_PS / 1e3))
            continue
        leaving = next(((start, words) for start, words in stop.words
                        if stop.time_of(start) <= time < stop.time_of(start + WORD_BITS)), None)
        after = sum(1 for start, words in stop.words if stop.time_of(start) > time
                    for word in words if word_kind(word) == "candidate")
        if leaving is None:
            lines.append("command at %.3f us: no word leaving, stop at %.3f us" % (time / 1e6, stop.end / 1e6))
            continue
        bit = int((time - stop.time_of(leaving[0])) / stop.period)
        kinds = "/".join(word_kind(word) or "neither" for word in leaving[1])
        if bit > 0 and "candidate" in kinds:
            met += 1
        lines.append("command at %.3f us in bit %d of a %s word, %d candidate words after it, stop at %.3f us" % (
            time / 1e6, bit, kinds, after, stop.end / 1e6))
    for line in lines:
        print("  " + line)
    checks.add("transmit reset commands stop the pairs, %d or more in mid-word of a candidate" % minimum,
               writes and not missing and met >= minimum,
               "%d commands, %d without a stop, %d in mid-word of a candidate" % (len(writes), missing, met))


def check_cut_words(folder, checks, inject=(), stop_minimum=None):
    """Adds the whole-word checks of one run to checks."""
    name = "every output word leaves whole, on the word grid"
    path = os.path.join(folder, "edges.txt")
    try:
        edges = read_edges(path)
    except (OSError, ValueError) as error:
        checks.add(name, False, str(error))
        return
    end_time = None
    log = os.path.join(folder, "tb.log")
    log_lines = []
    if os.path.isfile(log):
        with open(log) as handle:
            log_lines = handle.readlines()
    for line in log_lines:
        if line.startswith("end "):
            end_time = int(line.split()[1])
    if end_time is None:
        checks.add(name, False, "no end line in %s" % log)
        return
    for kind in inject:
        edges = inject_edges(edges, kind)
    if not edges:
        checks.add(name, False, "no transitions recorded")
        return

    bursts = split_bursts(edges)
    decoded = []
    problems = []
    stops = []
    counts = {"idle": 0, "candidate": 0}
    for number, (before, raw) in enumerate(bursts):
        final = number == len(bursts) - 1
        burst = Burst(before, raw, end_time if final else None)
        burst.final = final
        words = burst.decode()
        decoded.append(burst)
        where = "burst %.3f to %.3f us" % (burst.start / 1e6, burst.end / 1e6)
        if burst.before != 0:
            problems.append("%s starts from level %02X, not from static low" % (where, burst.before))
        if burst.residual > SLIP_PS:
            problems.append("%s leaves its bit grid by %.0f ps" % (where, burst.residual))
        if not final and burst.after != 0:
            problems.append("%s stops with level %02X at %.3f us, a pair left high" % (
                where, burst.after, burst.end / 1e6))
        for start, pair_words in words:
            kinds = [word_kind(w) for w in pair_words]
            for slot, (word, kind) in enumerate(zip(pair_words, kinds)):
                if kind is None:
                    problems.append("%s: word at %.3f us slot %d is %014X, neither idle nor a candidate" % (
                        where, burst.time_of(start) / 1e6, slot, word))
                else:
                    counts[kind] += 1
        if not final:
            tail = [word_kind(word) for _, pair_words in words[-STOP_IDLE_WORDS:] for word in pair_words]
            idle_tail = len(tail) == 2 * STOP_IDLE_WORDS and all(kind == "idle" for kind in tail)
            stops.append((burst.end, idle_tail))
            if not idle_tail:
                problems.append("%s: the last %d words before the stop at %.3f us are not idle" % (
                    where, STOP_IDLE_WORDS, burst.end / 1e6))

    for line in problems[:MAX_PRINTED]:
        print("  " + line)
    checks.add(name, not problems and counts["idle"] > 0,
               "%d bursts, %d stops, %d idle and %d candidate words decoded, %d faults%s" % (
                   len(bursts), len(stops), counts["idle"], counts["candidate"], len(problems),
                   " (first: %s)" % problems[0] if problems else ""))
    if stop_minimum is not None:
        check_stops(decoded, control_writes(log_lines), stop_minimum, checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--inject", action="append", default=[], choices=sorted(CUT_INJECTIONS))
    parser.add_argument("--stops", type=int, help="transmit reset commands that must meet a candidate")
    args = parser.parse_args()
    from check_top import Checks
    checks = Checks()
    check_cut_words(args.run, checks, args.inject, args.stops)
    return 0 if checks.summary() else 1


if __name__ == "__main__":
    sys.exit(main())
