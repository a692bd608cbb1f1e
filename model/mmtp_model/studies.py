# ----------------------------------------------------------------------------
# studies.py  Fit accuracy and road window efficiency runs
# ----------------------------------------------------------------------------

import math
from collections import Counter

from . import frames
from . import geometry as geo
from .config import TriggerConfig
from .fitter import double_fit
from .generator import Generator, concentrate, random_offsets
from .processor import TriggerModel
from .tables import TableSet, format_offsets, unpack_entry

MRAD = 1e3
DT_UNIT = 2.0 ** -18
CUT_MARGIN = 0.002


def one_crossing(model, generator, track):
    """Fits of a crossing holding the track and background, with no history."""
    rng = generator.rng
    hits = [[(rng.random(), strip)] if strip is not None else [] for strip in track.strips]
    for p, strips in enumerate(generator.background_hits()):
        hits[p] += [(rng.random(), strip) for strip in strips]
    words = [concentrate(hits[p], 0, rng) for p in range(geo.N_PLANES)]
    model.finder.reset()
    model.prev_hits = [[] for _ in range(geo.N_PLANES)]
    # Every crossing is a BCR crossing, so the counter stays at frame number 0.
    model.process(words, bcr=True)
    return model.last["fits"]


def matching_fit(fits, road, cfg):
    reach = 2 * cfg.W_PREC + 1
    near = [fit for fit in fits if abs(fit.road - road) <= reach]
    if not near:
        return None
    return min(near, key=lambda fit: (abs(fit.road - road), fit.road))


def used_strips(fit):
    return [(p, chosen[1][3]) for p, chosen in enumerate(fit.selected) if chosen is not None]


# ----------------------------------------------------------------------------
# Fixed-point against double-precision delta-theta
# ----------------------------------------------------------------------------


def run_accuracy(tracks, seed, background=1.0, efficiency=0.95, tolerance_mrad=0.5,
                 limit=0.99, out=print):
    offsets = random_offsets(Generator(seed ^ 0xA11).rng)
    generator = Generator(seed, offsets, efficiency, background)
    cfg = TriggerConfig()
    model = TriggerModel(cfg, TableSet(offsets))

    out("accuracy  tracks %d  seed %d  background %.2f  efficiency %.2f  tolerance %.3f mrad"
        % (tracks, seed, background, efficiency, tolerance_mrad))
    out("offsets   %s" % format_offsets(offsets))
    out("%-6s %6s %5s %5s %11s %11s %11s" % ("column", "track", "road", "mask", "fixed", "double", "difference"))

    fitted = within = passing = passing_within = 0
    no_fit = []
    differences = []
    masks = Counter()
    groups = {}
    for _ in range(tracks):
        track = generator.track(0)
        fit = matching_fit(one_crossing(model, generator, track), track.road, cfg)
        if fit is None:
            no_fit.append(track.id)
            continue
        fitted += 1
        fixed = fit.DT * DT_UNIT
        double = double_fit(used_strips(fit), geo.PLANES, offsets)
        difference = fixed - double
        differences.append(difference)
        groups.setdefault(fit.precision_mask, []).append(difference)
        agrees = abs(difference) * MRAD <= tolerance_mrad
        passing += fit.passed
        passing_within += fit.passed and agrees
        if agrees:
            within += 1
        else:
            masks[fit.mask8] += 1
            out("%-6s %6d %5d %5s %11.4f %11.4f %11.4f" % (
                "miss", track.id, fit.road, "0x%02X" % fit.mask8,
                fixed * MRAD, double * MRAD, difference * MRAD))

    fraction = within / fitted if fitted else 0.0
    rms = math.sqrt(sum(d * d for d in differences) / len(differences)) if differences else 0.0
    largest = max((abs(d) for d in differences), default=0.0)
    out("tracks    %d generated, %d fitted, %d without a fit in reach of their road"
        % (tracks, fitted, len(no_fit)))
    out("no fit    %s" % (" ".join(str(i) for i in no_fit[:40]) + (" ..." if len(no_fit) > 40 else "")))
    out("misses    %d, by plane mask: %s" % (fitted - within,
        " ".join("0x%02X:%d" % item for item in sorted(masks.items())) or "none"))
    out("spread    rms %.4f mrad, largest %.4f mrad" % (rms * MRAD, largest * MRAD))
    out("%-9s %-12s %7s %7s %10s %10s" % ("planes", "precision", "fitted", "misses", "rms", "largest"))
    for precision_mask, values in sorted(groups.items(), key=lambda item: -item[0]):
        planes = ",".join(str(geo.PRECISION[i] + 1) for i in range(4) if (precision_mask >> i) & 1)
        misses = sum(abs(value) * MRAD > tolerance_mrad for value in values)
        group_rms = math.sqrt(sum(value * value for value in values) / len(values))
        out("%-9s %-12s %7d %7d %10.4f %10.4f" % ("", planes, len(values), misses,
                                                   group_rms * MRAD, max(abs(v) for v in values) * MRAD))
    out("within    %d of %d fitted tracks = %.3f %%  (%.3f %% of generated)"
        % (within, fitted, 100.0 * fraction, 100.0 * within / tracks if tracks else 0.0))
    out("cut       %d of %d fits passing DT_LIMIT agree" % (passing_within, passing))
    passed = fitted > 0 and fraction >= limit
    out("result    %s  (limit %.1f %% of fitted tracks)" % ("PASS" if passed else "FAIL", 100 * limit))
    return passed


# ----------------------------------------------------------------------------
# Road window efficiency on clean tracks
# ----------------------------------------------------------------------------


def needed_windows(track, tables, w_prec):
    """Smallest W_PREC, and W_STEREO at the given W_PREC, that fire the track."""
    roads = {}
    for p, strip in enumerate(track.strips):
        roads[p] = unpack_entry(tables.trans[p][strip])[1]
    precision = [roads[p] for p in geo.PRECISION]
    stereo = [roads[p] for p in geo.STEREO_U + geo.STEREO_V]
    prec_needed = (max(precision) - min(precision) + 1) // 2
    low, high = max(precision) - w_prec, min(precision) + w_prec
    if low > high:
        return prec_needed, None
    stereo_needed = min(max(abs(r - s) for s in stereo) for r in range(low, high + 1))
    return prec_needed, stereo_needed


def run_efficiency(tracks, seed, coinc_mode=0x044, road_window=0x072,
                   dtheta_max=0.015, out=print):
    offsets = random_offsets(Generator(seed ^ 0xE77).rng)
    generator = Generator(seed, offsets)
    cfg = TriggerConfig.from_registers(COINC_MODE=coinc_mode, ROAD_WINDOW=road_window)
    tables = TableSet(offsets)
    model = TriggerModel(cfg, tables)

    out("efficiency  tracks %d  seed %d  COINC_MODE 0x%03X  W_PREC %d  W_STEREO %d  "
        "delta-theta up to %.1f mrad" % (tracks, seed, cfg.COINC_MODE, cfg.W_PREC, cfg.W_STEREO,
                                         dtheta_max * MRAD))
    out("offsets     %s" % format_offsets(offsets))

    accepted = fired = passed = inner = inner_passed = 0
    lost = []
    prec_needed = Counter()
    stereo_needed = Counter()
    lost_planes = Counter()
    for _ in range(tracks):
        track = generator.track(0, dtheta_max=dtheta_max)
        missing = [p for p in range(geo.N_PLANES) if track.strips[p] is None]
        if missing:
            lost_planes[len(missing)] += 1
            continue
        accepted += 1
        prec, stereo = needed_windows(track, tables, cfg.W_PREC)
        prec_needed[prec] += 1
        stereo_needed[stereo] += 1
        fit = matching_fit(one_crossing(model, generator, track), track.road, cfg)
        if fit is None or fit.mask8 != 0xFF:
            lost.append((track, prec, stereo))
            continue
        fired += 1
        passed += fit.passed
        if abs(track.dtheta) <= dtheta_max - CUT_MARGIN:
            inner += 1
            inner_passed += fit.passed

    out("outside    %d tracks with a hit off the strips (planes lost: %s)" % (
        sum(lost_planes.values()),
        " ".join("%d:%d" % item for item in sorted(lost_planes.items())) or "none"))
    out("needed     W_PREC %s" % " ".join("%s:%d" % item for item in sorted(prec_needed.items())))
    out("needed     W_STEREO at W_PREC %d %s" % (cfg.W_PREC, " ".join(
        "%s:%d" % item for item in sorted(stereo_needed.items(), key=lambda item: (item[0] is None, item[0] or 0)))))
    for track, prec, stereo in lost[:20]:
        out("lost       track %d road %d y %.2f x %.2f delta-theta %.3f mrad needs %s/%s" % (
            track.id, track.road, track.y, track.x, track.dtheta * MRAD, prec, stereo))
    efficiency = fired / accepted if accepted else 0.0
    out("fired      %d of %d tracks with all eight hits = %.3f %%" % (fired, accepted, 100 * efficiency))
    out("cut        %d of %d fired tracks pass DT_LIMIT %d, %d of %d with |delta-theta| <= %.1f mrad"
        % (passed, fired, cfg.DT_LIMIT, inner_passed, inner, (dtheta_max - CUT_MARGIN) * MRAD))
    ok = accepted > 0 and fired == accepted
    out("result     %s" % ("PASS" if ok else "FAIL"))
    return ok


# ----------------------------------------------------------------------------
# Trigger efficiency per coincidence mode, on time and with late planes
# ----------------------------------------------------------------------------

LATE_CASES = (
    ("on time", ()),
    ("plane 1 late", (0,)),
    ("plane 8 late", (7,)),
    ("plane 3 late", (2,)),
    ("planes 7, 8 late", (6, 7)),
    ("planes 5, 6 late", (4, 5)),
)

LATE_MODES = tuple((thr_x, thr_uv, both_uv)
                   for thr_x in (2, 3, 4) for thr_uv in (1, 2, 3, 4) for both_uv in (0, 1)
                   if not (both_uv and thr_uv < 2))


def candidate_roads(words):
    roads = []
    for word in words:
        if frames.is_candidate(word):
            roads.append((word >> 42) & 0x1FF)
    return roads


def late_trial(model, generator, track, late_planes, reach):
    """Candidates near the track from five crossings: two of background, the
    track's crossing N, N + 1 with the late planes' hits, and one more."""
    rng = generator.rng
    found = False
    for crossing in range(5):
        hits = [[] for _ in range(geo.N_PLANES)]
        for p, strips in enumerate(generator.background_hits()):
            hits[p] += [(rng.random(), strip) for strip in strips]
        for p, strip in enumerate(track.strips):
            due = 3 if p in late_planes else 2
            if strip is not None and crossing == due:
                hits[p].append((rng.random(), strip))
        words = [concentrate(hits[p], crossing, rng) for p in range(geo.N_PLANES)]
        output = model.process(words, bcr=crossing == 0)
        if crossing >= 2 and any(abs(road - track.road) <= reach for road in candidate_roads(output)):
            found = True
    return found


def late_mode_row(args):
    tracks, seed, background, mode = args
    thr_x, thr_uv, both_uv = mode
    offsets = random_offsets(Generator(seed ^ 0x1A7E).rng)
    tables = TableSet(offsets)
    coinc = thr_x | (thr_uv << 4) | (both_uv << 8)
    row = []
    for _, late_planes in LATE_CASES:
        generator = Generator(seed, offsets, 1.0, background)
        cfg = TriggerConfig.from_registers(COINC_MODE=coinc)
        model = TriggerModel(cfg, tables)
        reach = 2 * cfg.W_PREC + 1
        given = tried = 0
        while tried < tracks:
            track = generator.track(0, dtheta_max=0.015 - CUT_MARGIN, fiducial=True)
            tried += 1
            model.finder.reset()
            model.prev_hits = [[] for _ in range(geo.N_PLANES)]
            model.counter = None
            given += late_trial(model, generator, track, late_planes, reach)
        row.append(given / tried)
    return mode, row


def run_late_study(tracks, seed, background=1.0, jobs=4, out=print):
    from multiprocessing import Pool

    out("late planes  tracks %d per entry  seed %d  background %.2f hits per plane and crossing  "
        "plane efficiency 1.00  |delta-theta| <= %.1f mrad  ROAD_WINDOW and DT_LIMIT at reset"
        % (tracks, seed, background, (0.015 - CUT_MARGIN) * MRAD))
    out("mode          " + "  ".join("%16s" % name for name, _ in LATE_CASES))
    with Pool(jobs) as pool:
        rows = pool.map(late_mode_row, [(tracks, seed, background, mode) for mode in LATE_MODES])
    ok = True
    for (thr_x, thr_uv, both_uv), row in rows:
        name = "%dX+%dUV%s" % (thr_x, thr_uv, " both" if both_uv else "")
        out("%-13s " % name + "  ".join("%15.1f%%" % (100 * value) for value in row))
        ok = ok and all(0.0 <= value <= 1.0 for value in row)
    return ok
