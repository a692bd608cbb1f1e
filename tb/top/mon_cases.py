# ----------------------------------------------------------------------------
# mon_cases.py  Stimulus and register traffic of the monitoring cases
# ----------------------------------------------------------------------------

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import eth_board as eb  # noqa: E402
import eth_cases as cases  # noqa: E402
from mmtp_model import frames, geometry as geo  # noqa: E402
from mmtp_model.generator import Generator, y_for_road  # noqa: E402
from mmtp_model.stimulus import CLEAN_DTHETA, offsets_from_header, read_stim  # noqa: E402
from mmtp_model.tables import TableSet, unpack_entry  # noqa: E402

US = cases.US
CROSSING_PS = cases.CROSSING_PS

# Edge of the first pre-roll slot in tb_top. The Ethernet cases count their
# times from 100 us, so rows are placed from the testbench's own start.
TB_START_PS = 100000

MON_STATUS = 0x000244
HIST_CONTROL = 0x000243
LINK_WORDS = 0x000240
DT_LIMIT = 0x000012
TRANS_BASE = 0x010000
STRIP_BASE = 0x030000
DT_BASE = 0x032000
PLANE_WORDS = 11
QUARTER_WORDS = 3
LINK_COUNT = 5
READ_CHUNK = 256
SAMPLE_STRIPS = 16
PASS_WAIT_PS = 10 * US
HIST_CLEAR_WAIT_PS = 30 * US

# Each request takes about 4 us to its reply, and the setup needs four.
# The PHY link of +phy_fast is up about 175 us after the start, and a
# request before it is lost.
SETUP_LEAD_PS = 20 * US
LOSSES_LEAD_PS = 20 * US
LINK_UP_PS = 180 * US

# Settings and read runs of the case being prepared, for its scenario
PLAN = {}

# Fault rates of the active rows, per data frame
PARITY_RATE = 0.05
OVERFLOW_RATE = 0.01
ERROR_RATE = 0.01
RANGE_RATE = 0.01


# ----------------------------------------------------------------------------
# Case settings
# ----------------------------------------------------------------------------

class Settings:
    """The 'monitor' lines of a case file."""

    def __init__(self, lines):
        self.quiet = []
        self.active = []
        self.dt_limit = None
        self.clear_row = None
        self.snapshot_row = None
        self.saturate = None
        self.extra_bins = []
        self.full_planes = []
        self.invalid = []
        self.crowded = []
        self.losses = False
        for words in lines:
            key, values = words[0], [int(value, 0) for value in words[1:]]
            if key == "quiet":
                self.quiet.append((values[0], values[1]))
            elif key == "active":
                self.active.append((values[0], values[1]))
            elif key == "dt_limit":
                self.dt_limit = values[0]
            elif key == "clear_row":
                self.clear_row = values[0]
            elif key == "snapshot_row":
                self.snapshot_row = values[0]
            elif key == "saturate":
                # PLANE STRIP FROM TO
                self.saturate = tuple(values)
            elif key == "losses":
                # CLOCK_LOSSES read from a snapshot before the clear
                self.losses = True
            elif key == "crowded":
                # ROW QUARTER: four tracks in one quarter, one road too many
                self.crowded.append((values[0], values[1]))
            elif key == "invalid":
                # Strips whose translation entry is written invalid on every plane
                self.invalid += values
            elif key == "bins_all":
                self.full_planes += values
            elif key == "bins":
                # PLANE FIRST COUNT, read whatever they hold
                self.extra_bins.append(tuple(values))
            else:
                raise ValueError("unknown monitor setting %s" % key)

    def is_quiet(self, row):
        return any(low <= row < high for low, high in self.quiet)

    def is_active(self, row):
        return any(low <= row < high for low, high in self.active)


# ----------------------------------------------------------------------------
# Stimulus edits
# ----------------------------------------------------------------------------

def invalid_strips(tables, plane):
    return [strip for strip in range(geo.N_STRIPS) if not unpack_entry(tables.trans[plane][strip])[0]]


def edit_frame(word, rng, invalid):
    """Parity error, overflow flag, error flag or an out-of-range hit, each
    drawn on its own."""
    decoded = frames.decode_frame(word)
    count = (word >> 53) & 7
    if decoded["training"] or count > frames.N_SLOTS:
        return word
    if count and rng.random() < PARITY_RATE:
        slot = rng.randrange(count)
        word ^= 1 << (33 - 11 * slot)
    if rng.random() < OVERFLOW_RATE:
        word |= 1 << 52
    if rng.random() < ERROR_RATE:
        word |= 1 << 51
    if count < frames.N_SLOTS and invalid and rng.random() < RANGE_RATE:
        chips = {(word >> (40 - 11 * slot)) & 0xF for slot in range(count)}
        choices = [strip for strip in invalid if strip // geo.STRIPS_PER_CHIP not in chips]
        if choices:
            strip = rng.choice(choices)
            hit = frames.encode_hit(strip // geo.STRIPS_PER_CHIP, strip % geo.STRIPS_PER_CHIP)
            word = (word & ~(7 << 53)) | ((count + 1) << 53) | (hit << (33 - 11 * count))
    return word


def empty_frame(word):
    """The frame with its hits and flags removed."""
    if frames.decode_frame(word)["training"] or (word >> 53) & 7 > frames.N_SLOTS:
        return word
    return word & (0x7F << 44)


def saturating_frame(word, strip):
    """One strip in slots 0 and 1, the rest of the frame empty."""
    if frames.decode_frame(word)["training"]:
        return word
    hit = frames.encode_hit(strip // geo.STRIPS_PER_CHIP, strip % geo.STRIPS_PER_CHIP)
    return (2 << 53) | (word & (0x7F << 44)) | (hit << 33) | (hit << 22)


def crowded_frames(words, quarter, generator):
    """Frames of four clean tracks in one quarter, or None when two of
    their hits share a chip on some plane."""
    base = quarter * geo.ROADS_PER_QUARTER
    low, high = max(base + 4, 44), min(base + 124, 384)
    for _ in range(400):
        roads = sorted(generator.rng.sample(range(low, high), 4))
        if min(b - a for a, b in zip(roads, roads[1:])) < 24:
            continue
        tracks = [generator.track(0, y=y_for_road(road, 0.5), dtheta_max=CLEAN_DTHETA, fiducial=True)
                  for road in roads]
        new = []
        for p, word in enumerate(words):
            strips = [track.strips[p] for track in tracks if track.strips[p] is not None]
            chips = [strip // geo.STRIPS_PER_CHIP for strip in strips]
            if len(set(chips)) != len(chips) or frames.decode_frame(word)["training"]:
                break
            hits = [(strip // geo.STRIPS_PER_CHIP, strip % geo.STRIPS_PER_CHIP) for strip in strips]
            new.append(frames.encode_frame((word >> 44) & 0x7F, hits))
        else:
            return new
    return None


def edit_stimulus(case, path, seed):
    """Quiet rows lose their hits, active rows get frame faults, and the
    saturation rows carry one strip twice. DT_LIMIT goes into the header so
    that the model cuts as the board does."""
    settings = Settings(case.monitor)
    header, rows = read_stim(path)
    tables = TableSet(offsets_from_header(header))
    invalid = [sorted(set(invalid_strips(tables, p)) | set(settings.invalid)) for p in range(geo.N_PLANES)]
    rng = random.Random(seed)
    generator = Generator(seed + 1)
    edited = {"quiet": 0, "faults": 0, "saturate": 0, "crowded": 0}
    strips = [set() for _ in range(geo.N_PLANES)]
    lines = []
    for index, bcr, l1a, words in rows:
        new = list(words)
        if settings.is_quiet(index):
            new = [empty_frame(word) for word in words]
        elif settings.is_active(index):
            new = [edit_frame(word, rng, invalid[p]) for p, word in enumerate(words)]
        for row, quarter in settings.crowded:
            if row == index:
                crowded = crowded_frames(words, quarter, generator)
                if crowded is None:
                    raise cases.ScenarioError("no four tracks in quarter %d at row %d" % (quarter, row))
                new = crowded
                edited["crowded"] += 1
        if settings.saturate:
            plane, strip, low, high = settings.saturate
            if low <= index < high:
                new[plane - 1] = saturating_frame(new[plane - 1], strip)
                edited["saturate"] += 1
        edited["quiet" if settings.is_quiet(index) else "faults"] += sum(a != b for a, b in zip(new, words))
        for p, word in enumerate(new):
            decoded = frames.decode_frame(word)
            if not decoded["training"] and not decoded["malformed"]:
                strips[p].update(hit["index"] for hit in decoded["hits"])
        lines.append("F %d %d %d %s\n" % (index, bcr, l1a, " ".join("%014X" % word for word in new)))
    with open(path) as handle:
        head = [line for line in handle if line.startswith("#")]
    with open(path, "w") as handle:
        handle.writelines(head)
        handle.write("# monitor_edits tb/top/mon_cases.py seed %d\n" % seed)
        if settings.dt_limit is not None:
            handle.write("# DT_LIMIT %d\n" % settings.dt_limit)
        handle.writelines(lines)
    PLAN["settings"] = settings
    PLAN["gaps"] = [(event["row"], event["a"]) for event in case.events if event["kind"] == "stop_clock"]
    PLAN["bins"] = bin_runs(strips, settings)
    return "%s: %d frames emptied, %d frames with faults, %d saturation frames, %d crowded crossings" % (
        path, edited["quiet"], edited["faults"], edited["saturate"], edited["crowded"])


# ----------------------------------------------------------------------------
# Register traffic
# ----------------------------------------------------------------------------

def counter_reads():
    ops = [cases.read_inc(0x000100 + 16 * p, PLANE_WORDS) for p in range(geo.N_PLANES)]
    ops += [cases.read_inc(0x000200 + 16 * q, QUARTER_WORDS) for q in range(geo.N_QUARTERS)]
    ops.append(cases.read_inc(LINK_WORDS, LINK_COUNT))
    return ops


def row_ps(case_info, row):
    """Edge of a row, after the gaps of the clock stops before it."""
    gaps = sum(length for stop, length in PLAN.get("gaps", ()) if stop < row)
    return TB_START_PS + (case_info["preroll"] + row) * CROSSING_PS + gaps


def grouped(runs, words=300, count=60):
    """Read runs gathered into requests whose replies fit one frame."""
    group, size = [], 0
    for address, length in runs:
        if group and (size + 1 + length > words or len(group) == count):
            yield group
            group, size = [], 0
        group.append((address, length))
        size += 1 + length
    if group:
        yield group


def scenario_monitor(driver, args, case_info):
    """The clear and the snapshot are sent so that they reach the bus
    inside quiet rows; the checker decides from the bus probe whether they
    did."""
    settings = PLAN["settings"]
    runs = PLAN["bins"]
    tool = driver.client("monitor", 9, 48000)
    lead = SETUP_LEAD_PS + (LOSSES_LEAD_PS if settings.losses else 0)
    if row_ps(case_info, settings.clear_row) - lead < LINK_UP_PS:
        raise cases.ScenarioError("monitor clear_row %d before the PHY link is up" % settings.clear_row)
    driver.at(row_ps(case_info, settings.clear_row) - lead)
    run = driver.session(tool, 0x3011)

    # Cut, invalid translation entries, counter clear
    run(cases.write(DT_LIMIT, settings.dt_limit), cases.read(DT_LIMIT), cases.read(MON_STATUS),
        plan={"note": "monitor DT_LIMIT", "monitor": "setup"})
    if settings.invalid:
        run(*[cases.write(TRANS_BASE + 0x400 * p + strip, 0) for p in range(geo.N_PLANES)
              for strip in settings.invalid], plan={"note": "monitor invalid translation entries"})
    if settings.losses:
        run(cases.write(eb.CONTROL, 0x101), plan={"note": "monitor snapshot before the clear", "monitor": "snapshot0"})
        run(cases.read(MON_STATUS), cases.read(LINK_WORDS + 1), plan={"note": "monitor clock losses",
                                                                   "monitor": "losses"}, gap=PASS_WAIT_PS)
    driver.at(row_ps(case_info, settings.clear_row) - 2 * US)
    run(cases.write(eb.CONTROL, 0x201), plan={"note": "monitor clear", "monitor": "clear"})
    driver.at(row_ps(case_info, settings.clear_row) + HIST_CLEAR_WAIT_PS)
    run(cases.read(MON_STATUS), cases.read(HIST_CONTROL), plan={"note": "monitor after clear", "monitor": "cleared"})

    # Snapshot and counters
    driver.at(row_ps(case_info, settings.snapshot_row) - 2 * US)
    run(cases.write(eb.CONTROL, 0x101), plan={"note": "monitor snapshot", "monitor": "snapshot"})
    driver.at(row_ps(case_info, settings.snapshot_row) + PASS_WAIT_PS)
    run(cases.read(MON_STATUS), *counter_reads(), plan={"note": "monitor counters", "monitor": "counters"})

    # Histograms, read live
    run(cases.read(HIST_CONTROL), cases.read_inc(DT_BASE, 128), plan={"note": "monitor dt bins 0-127",
                                                                      "monitor": "dt_low"})
    run(cases.read_inc(DT_BASE + 128, 128), plan={"note": "monitor dt bins 128-255", "monitor": "dt_high"})
    for group in grouped(runs):
        run(*[cases.read_inc(address, length) for address, length in group],
            plan={"note": "monitor strip bins from %06X" % group[0][0], "monitor": "strip", "runs": group})

    # Clear, then a second snapshot shows zero counts and empty bins
    run(cases.write(eb.CONTROL, 0x201), plan={"note": "monitor second clear", "monitor": "clear2"})
    run(cases.write(eb.CONTROL, 0x101), plan={"note": "monitor second snapshot", "monitor": "snapshot2"},
        gap=HIST_CLEAR_WAIT_PS)
    run(cases.read(MON_STATUS), *counter_reads(), plan={"note": "monitor after second clear",
                                                        "monitor": "counters2"}, gap=PASS_WAIT_PS)
    again = [(address, min(length, 8)) for address, length in runs[:8]]
    run(cases.read(HIST_CONTROL), cases.read_inc(DT_BASE + 96, 64),
        *[cases.read_inc(address, length) for address, length in again],
        plan={"note": "monitor bins after second clear", "monitor": "bins2", "runs": again})
    driver.notes.append("monitor: DT_LIMIT %d, clear near row %d, snapshot near row %d, %d strip bin runs" % (
        settings.dt_limit, settings.clear_row, settings.snapshot_row, len(runs)))


def bin_runs(strips_by_plane, settings, gap=3, limit=READ_CHUNK):
    """Read runs over every strip bin that can hold a count on the planes
    read in full, the first SAMPLE_STRIPS such bins of the others, and the
    extra (plane, first, count) ranges."""
    runs = []
    for plane in range(geo.N_PLANES):
        base = STRIP_BASE + 0x400 * plane
        strips = sorted(strips_by_plane[plane])
        if plane + 1 not in settings.full_planes:
            strips = strips[:SAMPLE_STRIPS]
        strips = set(strips)
        for number, first, count in settings.extra_bins:
            if number == plane + 1:
                strips.update(range(first, first + count))
        start = previous = None
        for strip in sorted(strips) + [None]:
            if strip is not None and start is not None and strip - previous <= gap and strip - start < limit:
                previous = strip
                continue
            if start is not None:
                runs.append((base + start, previous - start + 1))
            start = previous = strip
    return runs


# ----------------------------------------------------------------------------
# Transmit resets in mid-word
# ----------------------------------------------------------------------------

def scenario_tx_stops(driver, args, case_info):
    """args: COUNT EVERY_US START_US. Each request writes CONTROL bit 4; the
    send times step by an eighth of a crossing, so that the commands fall
    on every part of the words leaving."""
    count, every, start = int(args[0]), int(args[1]) * US, int(args[2]) * US
    step = CROSSING_PS // 8 + 113
    tool = driver.client("txstops", 13, 48100)
    driver.at(row_ps(case_info, 0) + start - 5 * US)
    run = driver.session(tool, 0x7500)
    for k in range(count):
        time = row_ps(case_info, 0) + start + k * every + k * step
        driver.at(time)
        run(cases.write(eb.CONTROL, 0x11), plan={"note": "transmit reset %d" % k, "tx_stop": True})
        driver.at(time + 8 * US)
        run(cases.read(0x000360), cases.read(0x000361), plan={"note": "transmit state after reset %d" % k})
        row = (time - TB_START_PS) // CROSSING_PS - case_info["preroll"]
        driver.rules += cases.reset_rules("tx", row, case_info)


SCENARIOS = {
    "monitor": scenario_monitor,
    "tx_stops": scenario_tx_stops,
}

cases.SCENARIOS.update(SCENARIOS)
