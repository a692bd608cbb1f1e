#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fitter_vectors.py  Fitter chain vectors and result check
# ----------------------------------------------------------------------------
"""Vectors and result check for the hit store, fitter and selection chain."""
import argparse
import math
import os
import random
import sys

from mmtp_model import fitter, geometry, select
from mmtp_model.config import TriggerConfig
from mmtp_model.tables import TableSet, read_image

N_PLANES = 8
N_SLOTS = 4
N_QUARTERS = 4
ROADS_PER_QUARTER = 3
SCALE = geometry.SLOPE_SCALE
ROAD_CODES = 1 << geometry.ROAD_SHIFT
CODE_LOW = geometry.ROAD_BASE
CODE_HIGH = geometry.ROAD_BASE + (geometry.N_ROADS << geometry.ROAD_SHIFT) - 1

COEF_BASE = 0x020000
KT_BASE = 0x020100
ROI_BASE = 0x021000

# Addresses next to the fitter pages, which the fitter must leave unanswered
FOREIGN = (0x010000, 0x0103FF, 0x020080, 0x0200FF, 0x020140, 0x020FFF, 0x022000, 0x000012)

# Crossings without roads around a table write or a reset, so that every
# lookup is either before or after the change.
QUIET_BEFORE = 4
QUIET_AFTER = 2
RESET_GAP = 30
READ_GAP = 6


def road_of(code):
    return (code - CODE_LOW) >> geometry.ROAD_SHIFT


def clamp_code(code):
    return max(CODE_LOW, min(CODE_HIGH, code))


# ----------------------------------------------------------------------------
# Hit generation
# ----------------------------------------------------------------------------

class Generator:
    def __init__(self, seed, crossings, cfg, tables):
        self.rng = random.Random(seed)
        self.crossings = crossings
        self.cfg = cfg
        self.tables = tables
        self.hits = [[[] for _ in range(N_PLANES)] for _ in range(crossings + 1)]
        self.roads = [[[] for _ in range(N_QUARTERS)] for _ in range(crossings)]
        self.quiet = set()
        self.reset = None
        self.track_roads = [[] for _ in range(crossings)]
        self.exact_roads = [[] for _ in range(crossings)]
        self.coverage = {"tie planes": 0, "planes from N-1": 0, "DT at the limit": 0,
                         "dt8 saturated": 0, "cut fits": 0, "table reads": 0}
        self.words = {}

    def track_codes(self):
        """Slope codes of one track from near the target, one per plane."""
        rng = self.rng
        slope = rng.uniform((CODE_LOW + 5 * ROAD_CODES) / SCALE, (CODE_HIGH - 5 * ROAD_CODES) / SCALE)
        intercept = rng.uniform(-40.0, 40.0)
        x = rng.uniform(-150.0, 150.0)
        codes = []
        for plane in geometry.PLANES:
            coord = intercept + slope * plane.z
            if plane.kind != "X":
                coord = coord * math.cos(plane.stereo) + x * math.sin(plane.stereo)
            codes.append(clamp_code(round(coord / plane.z * SCALE)))
        return codes

    def add_track(self, n):
        rng = self.rng
        codes = self.track_codes()
        keep_x = rng.choice([0.95, 0.7, 0.5])
        split = rng.random() < 0.2
        for p, code in enumerate(codes):
            keep = keep_x if geometry.PLANES[p].kind == "X" else 0.85
            if rng.random() > keep:
                continue
            target = n + 1 if split and rng.random() < 0.5 else n
            self.hits[target][p].append(code)
        centre = road_of(sum(codes[p] for p in geometry.PRECISION) // 4)
        self.track_roads[n].append(centre)
        if split and n + 1 < self.crossings:
            self.track_roads[n + 1].append(centre)

    def add_tie(self, n):
        """Hits at equal distance from a road centre: both sides, or N and N - 1."""
        rng = self.rng
        road = rng.randrange(geometry.N_ROADS)
        centre = geometry.road_centre(road)
        p = rng.randrange(N_PLANES)
        half = ROAD_CODES // 2
        offset = rng.choice([0, 1, half - 1, half, half + 1, ROAD_CODES - 1, ROAD_CODES,
                             rng.randrange(0, 3 * ROAD_CODES)])
        above = centre + offset
        below = centre - offset
        kind = rng.choice(["sides", "repeat", "across"]) if n > 0 else "sides"
        if kind == "sides":
            pairs = [(n, above), (n, below)]
        elif kind == "repeat":
            pairs = [(n, above), (n - 1, above)]
        else:
            pairs = [(n, below), (n - 1, above)] if rng.random() < 0.5 else [(n, above), (n - 1, below)]
        for crossing, code in pairs:
            if CODE_LOW <= code <= CODE_HIGH:
                self.hits[crossing][p].append(code)
        self.exact_roads[n].append(road)

    def add_background(self, n):
        rng = self.rng
        for p in range(N_PLANES):
            for _ in range(rng.choice([0, 0, 0, 1, 1, 2])):
                self.hits[n][p].append(rng.randrange(CODE_LOW, CODE_HIGH + 1))

    def place_slots(self, n):
        """At most four hits per plane, in random slots."""
        placed = []
        for p in range(N_PLANES):
            codes = self.hits[n][p]
            self.rng.shuffle(codes)
            codes = codes[:N_SLOTS]
            slots = self.rng.sample(range(N_SLOTS), len(codes))
            row = [None] * N_SLOTS
            for slot, code in zip(slots, codes):
                row[slot] = (road_of(code), code)
            placed.append(row)
        return placed

    def pick_roads(self, n):
        rng = self.rng
        for q in range(N_QUARTERS):
            low = q * geometry.ROADS_PER_QUARTER
            wanted = set(road for road in self.exact_roads[n]
                         if low <= road < low + geometry.ROADS_PER_QUARTER)
            for road in self.track_roads[n]:
                road += rng.choice([0, 0, 0, -1, 1, -2, 2])
                if low <= road < low + geometry.ROADS_PER_QUARTER:
                    wanted.add(road)
            while len(wanted) < 3 and rng.random() < 0.5:
                wanted.add(rng.randrange(low, low + geometry.ROADS_PER_QUARTER))
            chosen = sorted(rng.sample(sorted(wanted), min(3, len(wanted))))
            self.roads[n][q] = [(road, rng.random() < 0.3) for road in chosen]

    def load_words(self, directory):
        """Table words as the bus reads them back."""
        self.words = {}
        for base, name, length in ((COEF_BASE, "coef.hex", 128), (KT_BASE, "kt.hex", 64),
                                   (ROI_BASE, "roi.hex", 4096)):
            for index, word in enumerate(read_image(os.path.join(directory, name), length)):
                self.words[base + index] = word

    def read_value(self, addr):
        """Read data of the fitter, or None for an address it does not answer."""
        if addr not in self.words:
            return None
        word = self.words[addr]
        if addr >= ROI_BASE:
            return word & 0xFF
        if addr >= KT_BASE:
            return word & 0x1FFFF
        i = addr & 7
        if i < 4:
            return (word & 0x3FFFF) - ((word & 0x20000) << 1) & 0xFFFFFFFF
        return word & 0x1F if i == 4 else 0

    def table_read(self):
        rng = self.rng
        kind = rng.choice(["coef", "coef", "kt", "roi", "foreign"])
        if kind == "coef":
            addr = COEF_BASE + rng.randrange(128)
        elif kind == "kt":
            addr = KT_BASE + rng.randrange(64)
        elif kind == "roi":
            addr = ROI_BASE + rng.randrange(4096)
        else:
            addr = rng.choice(FOREIGN)
        return addr, self.read_value(addr)

    def table_write(self):
        """A register-bus write to one of the three fitter tables."""
        rng = self.rng
        kind = rng.choice(["coef", "shift", "kt", "roi"])
        if kind == "coef":
            mask = rng.choice([m for m in range(16) if bin(m).count("1") >= 2])
            i = rng.randrange(4)
            value = self.tables.coef[mask][0][i] + rng.randrange(-2000, 2000)
            value = max(-(1 << 17), min((1 << 17) - 1, value))
            addr, data = COEF_BASE + 8 * mask + i, value & 0xFFFFFFFF
            coefficients = list(self.tables.coef[mask][0])
            coefficients[i] = value
            self.tables.coef[mask] = (coefficients, self.tables.coef[mask][1])
        elif kind == "shift":
            mask = rng.choice([m for m in range(16) if bin(m).count("1") >= 2])
            value = self.tables.coef[mask][1] + rng.choice([-1, 1])
            addr, data = COEF_BASE + 8 * mask + 4, value
            self.tables.coef[mask] = (self.tables.coef[mask][0], value)
        elif kind == "kt":
            index = rng.randrange(64)
            value = rng.randrange(40000, 65536)
            addr, data = KT_BASE + index, value
            self.tables.kt[index] = value
        else:
            index = rng.randrange(4096)
            value = rng.randrange(256)
            addr, data = ROI_BASE + index, value
            self.tables.roi[index] = value
        self.words[addr] = data
        return addr, data

    def run(self, write_every, reset_at, read_every):
        rng = self.rng
        results = []
        slots = []
        writes = {}
        reads = {}
        if reset_at is not None:
            self.reset = (reset_at + RESET_GAP // 2, reset_at + RESET_GAP // 2 + 3)
            self.quiet.update(range(reset_at, reset_at + RESET_GAP))
        for n in range(self.crossings):
            if write_every and n % write_every == write_every // 2 and n not in self.quiet:
                writes[n] = None
                self.quiet.update(range(n - QUIET_BEFORE, n + QUIET_AFTER + 1))
        in_reset_gap = set(range(reset_at, reset_at + RESET_GAP)) if reset_at is not None else set()
        for n in range(self.crossings):
            if n in in_reset_gap:
                continue
            for _ in range(rng.choice([0, 1, 1, 2, 3])):
                self.add_track(n)
            if rng.random() < 0.3:
                self.add_tie(n)
            self.add_background(n)

        for n in range(self.crossings):
            slots.append(self.place_slots(n))
            if n not in self.quiet:
                self.pick_roads(n)

        # The bus keeps one request outstanding, and an answer takes up to 16
        # ticks, so requests are READ_GAP crossings apart.
        last_read = -READ_GAP
        for n in range(self.crossings):
            if n in writes:
                writes[n] = (rng.randrange(3),) + self.table_write()
            elif (read_every and rng.randrange(read_every) == 0 and n - last_read >= READ_GAP
                  and not any(n + k in writes for k in range(-1, READ_GAP))):
                reads[n] = (rng.randrange(3),) + self.table_read()
                last_read = n
                self.coverage["table reads"] += 1
            cur = hit_lists(slots[n])
            prev = hit_lists(slots[n - 1]) if n > 0 else hit_lists(None)
            fits = []
            for q in range(N_QUARTERS):
                row = []
                for road, carry in self.roads[n][q]:
                    ties, previous = selection_cases(road, carry, cur, prev, self.cfg)
                    self.coverage["tie planes"] += ties
                    self.coverage["planes from N-1"] += previous
                    fit = fitter.fit_road(road, carry, cur, prev, self.cfg, self.tables)
                    if fit is not None and abs(fit.DT) == self.cfg.DT_LIMIT:
                        self.coverage["DT at the limit"] += 1
                    if fit is not None and fit.passed and fit.dt8 == 127 and fit.DT > 0:
                        self.coverage["dt8 saturated"] += 1
                    if fit is not None and not fit.passed:
                        self.coverage["cut fits"] += 1
                    row.append(fit)
                    if fit is not None:
                        fits.append(fit)
                results.append(row)
            results.append(None if n in in_reset_gap else select.output_words(fits, n))
        return slots, writes, reads, results


def selection_cases(road, carry, cur, prev, cfg):
    """Planes where the tie rule decided, and where a hit of N - 1 was taken."""
    centre = geometry.road_centre(road)
    ties = previous = 0
    for p in range(N_PLANES):
        width = geometry.window(cfg, p)
        candidates = [(0, hit) for hit in cur[p]] + ([] if carry else [(1, hit) for hit in prev[p]])
        distances = [abs(hit[2] - centre) for _, hit in candidates if abs(hit[1] - road) <= width]
        if distances and distances.count(min(distances)) > 1:
            ties += 1
        chosen = [c for c, hit in candidates
                  if abs(hit[1] - road) <= width and distances and abs(hit[2] - centre) == min(distances)]
        if chosen and chosen[0] == 1:
            previous += 1
    return ties, previous


def hit_lists(slots):
    lists = [[] for _ in range(N_PLANES)]
    if slots is None:
        return lists
    for p in range(N_PLANES):
        for slot, hit in enumerate(slots[p]):
            if hit is not None:
                lists[p].append((slot, hit[0], hit[1]))
    return lists


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def fit_fields(fit):
    """valid road mask nplanes abs_dt slope10 dt8 roi cut as the fitter sends them."""
    if fit is None:
        return (0, 0, 0, 0, 0, 0, 0, 0, 0)
    if not fit.passed:
        return (0, 0, 0, 0, 0, 0, 0, 0, 1)
    return (1, fit.road, fit.mask8, fit.nplanes, abs(fit.DT), fit.slope10, fit.dt8 & 0xFF, fit.roi, 0)


def command_gen(args):
    cfg = TriggerConfig(W_PREC=args.w_prec, W_STEREO=args.w_stereo, DT_LIMIT=args.dt_limit)
    tables = TableSet.from_images(args.tables)
    gen = Generator(args.seed, args.crossings, cfg, tables)
    gen.load_words(args.tables)
    slots, writes, reads, results = gen.run(args.write_every, args.reset_at, args.read_every)

    with open(args.stim, "w") as out:
        reset = gen.reset if gen.reset else (-1, -1)
        out.write("C %d %d %d %d %d %d\n" % (cfg.W_PREC, cfg.W_STEREO, cfg.DT_LIMIT,
                                           args.crossings, reset[0], reset[1]))
        for n in range(args.crossings):
            fields = []
            for p in range(N_PLANES):
                for hit in slots[n][p]:
                    fields += [0, 0, 0] if hit is None else [1, hit[0], hit[1]]
            for q in range(N_QUARTERS):
                roads = gen.roads[n][q]
                for k in range(ROADS_PER_QUARTER):
                    fields += [1, int(roads[k][1]), roads[k][0]] if k < len(roads) else [0, 0, 0]
            write = writes.get(n)
            fields += [0, 0, 0, 0] if write is None else [1, write[0], write[1], write[2]]
            read = reads.get(n)
            fields += [0, 0, 0] if read is None else [1, read[0], read[1]]
            out.write("X %d %s\n" % (n, " ".join(str(value) for value in fields)))

    masks = set()
    counts = {"roads": 0, "fits": 0, "passed": 0, "carry": 0, "words": 0}
    with open(args.expect, "w") as out:
        out.write("# seed %d crossings %d w_prec %d w_stereo %d dt_limit %d\n" % (
            args.seed, args.crossings, cfg.W_PREC, cfg.W_STEREO, cfg.DT_LIMIT))
        index = 0
        for n in range(args.crossings):
            for q in range(N_QUARTERS):
                row = results[index]
                index += 1
                for k in range(ROADS_PER_QUARTER):
                    fit = row[k] if k < len(row) else None
                    if k < len(row):
                        counts["roads"] += 1
                        counts["carry"] += gen.roads[n][q][k][1]
                    if fit is not None:
                        counts["fits"] += 1
                        masks.add(fit.precision_mask)
                        counts["passed"] += fit.passed
                    out.write("F %d %d %d %s\n" % (n, q, k, " ".join(str(v) for v in fit_fields(fit))))
            words = results[index]
            index += 1
            if words is not None:
                counts["words"] += sum(word != 0xAF for word in words)
                out.write("O %d %014X %014X\n" % (n, words[0], words[1]))
            if n in reads:
                phase, addr, value = reads[n]
                out.write("Q %d %d %d %s\n" % (n, phase, addr, "-" if value is None else value))
    print("%s: %d crossings, %d roads (%d with carry), %d fits, %d passed, %d candidate words, "
          "%d table writes, precision masks %s" % (
              args.expect, args.crossings, counts["roads"], counts["carry"], counts["fits"],
              counts["passed"], counts["words"], len(writes),
              ",".join(str(m) for m in sorted(masks))))
    print("  " + ", ".join("%s %d" % item for item in gen.coverage.items()))
    return 0


def command_check(args):
    expect_fits = {}
    expect_words = {}
    expect_reads = []
    for line in open(args.expect):
        parts = line.split()
        if not parts or parts[0] == "#":
            continue
        if parts[0] == "F":
            n, q, k = (int(v) for v in parts[1:4])
            expect_fits[(n, q, k)] = tuple(int(v) for v in parts[4:13])
        elif parts[0] == "O":
            expect_words[int(parts[1])] = (int(parts[2], 16), int(parts[3], 16))
        elif parts[0] == "Q" and len(parts) == 5:
            value = None if parts[4] == "-" else int(parts[4])
            expect_reads.append((int(parts[1]), int(parts[2]), int(parts[3]), value))
        else:
            sys.exit("check: unparsed line in %s: %s" % (args.expect, line.rstrip()))

    timing = None
    fit_log = {}
    word_log = {}
    resets = []
    complete = False
    fields = {"L": 6, "F": 13, "W": 7, "R": 2, "T": 4, "Z": 4, "END": 1}
    answers = {}
    stray = []
    for line in open(args.log):
        parts = line.split()
        if not parts:
            continue
        if parts[0] not in fields or len(parts) != fields[parts[0]] or complete:
            sys.exit("check: unparsed line in %s: %s" % (args.log, line.rstrip()))
        if parts[0] == "L":
            timing = tuple(int(v) for v in parts[1:6])
        elif parts[0] == "F":
            tick, q, phase = (int(v) for v in parts[1:4])
            fit_log[(tick, q)] = (phase, tuple(int(v) for v in parts[4:13]))
        elif parts[0] == "T":
            tick, q, data = (int(v) for v in parts[1:4])
            answers.setdefault(q, []).append((tick, data))
        elif parts[0] == "Z":
            stray.append(line.strip())
        elif parts[0] == "W":
            tick, phase, bc, rst = (int(v) for v in parts[1:5])
            word_log[tick] = (phase, bc, rst, int(parts[5], 16), int(parts[6], 16))
        elif parts[0] == "R":
            resets.append(int(parts[1]))
        else:
            complete = True
    if timing is None:
        sys.exit("check: no latency line in %s" % args.log)
    if not complete:
        sys.exit("check: %s ends before the end of the run" % args.log)
    start, delay, fit_latency, select_latency, crossings = timing

    passed = failed = 0
    shown = 0

    def fail(message):
        nonlocal failed, shown
        failed += 1
        if shown < args.show:
            print("MISMATCH " + message)
            shown += 1

    names = ("valid", "road", "mask", "nplanes", "abs_dt", "slope10", "dt8", "roi", "cut")
    for (n, q, k), want in sorted(expect_fits.items()):
        tick = start + delay + 3 * n + k + fit_latency
        if (tick, q) not in fit_log:
            fail("crossing %d quarter %d road %d: no fitter output at tick %d" % (n, q, k, tick))
            continue
        phase, got = fit_log[(tick, q)]
        # Without valid the other fields carry no meaning.
        compared = names if want[0] or got[0] else ("valid", "cut")
        bad = [name for name, a, b in zip(names, got, want) if name in compared and a != b]
        if phase != k:
            bad.append("phase %d" % phase)
        if bad:
            fail("crossing %d quarter %d road %d: %s; rtl %s, model %s" % (
                n, q, k, ",".join(bad), got, want))
        else:
            passed += 1

    for n, want in sorted(expect_words.items()):
        tick = start + delay + fit_latency + 3 * n + select_latency
        if tick not in word_log:
            fail("crossing %d: no output words at tick %d" % (n, tick))
            continue
        phase, bc, rst, word0, word1 = word_log[tick]
        bad = []
        if phase != 0:
            bad.append("phase %d" % phase)
        if bc != n & 0xFFF:
            bad.append("bc %d" % bc)
        if (word0, word1) != want:
            bad.append("words")
        if bad:
            fail("crossing %d: %s; rtl %014X %014X, model %014X %014X" % (
                n, ",".join(bad), word0, word1, want[0], want[1]))
        else:
            passed += 1

    # Each read is answered once by every fitter within 16 ticks of its
    # request, and an address outside the fitter pages is not answered.
    for n, phase, addr, want in expect_reads:
        tick = start + delay + 3 * n + phase
        for q in range(N_QUARTERS):
            got = [(t, d) for t, d in answers.get(q, []) if tick < t <= tick + 17]
            for item in got:
                answers[q].remove(item)
            if want is None and not got:
                passed += 1
            elif want is not None and len(got) == 1 and got[0][1] == want:
                passed += 1
            else:
                fail("read of %06X at tick %d by fitter %d: %s, model %s" % (
                    addr, tick, q, got, "no answer" if want is None else want))
    for q, left in sorted(answers.items()):
        for tick, data in left:
            fail("fitter %d: answer %d at tick %d without a read" % (q, data, tick))
    for line in stray:
        fail("read data outside the valid strobe: " + line)

    # While in reset nothing is valid.
    reset_ticks = 0
    for tick in resets:
        reset_ticks += 1
        bad = [q for q in range(N_QUARTERS)
               if fit_log.get((tick, q), (0, (1, 1)))[1][0] or fit_log.get((tick, q), (0, (1, 1)))[1][8]]
        words = word_log.get(tick)
        if words is None or words[3] != 0xAF or words[4] != 0xAF:
            bad.append("words")
        if bad:
            fail("tick %d in reset: valid output %s" % (tick, bad))
        else:
            passed += 1

    print("fitter chain: %d crossings, %d road slots, %d crossing word pairs, %d table reads, "
          "%d reset ticks" % (crossings, len(expect_fits), len(expect_words), len(expect_reads),
                              reset_ticks))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or passed == 0 else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("gen")
    gen.add_argument("--seed", type=int, default=1)
    gen.add_argument("--crossings", type=int, default=1000)
    gen.add_argument("--w-prec", type=int, default=2)
    gen.add_argument("--w-stereo", type=int, default=7)
    gen.add_argument("--dt-limit", type=int, default=3932)
    gen.add_argument("--write-every", type=int, default=0)
    gen.add_argument("--reset-at", type=int, default=None)
    gen.add_argument("--read-every", type=int, default=0)
    gen.add_argument("--tables", required=True)
    gen.add_argument("--stim", required=True)
    gen.add_argument("--expect", required=True)
    check = sub.add_parser("check")
    check.add_argument("--expect", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--show", type=int, default=20)
    args = parser.parse_args()
    return command_gen(args) if args.command == "gen" else command_check(args)


if __name__ == "__main__":
    sys.exit(main())
