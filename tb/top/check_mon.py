# ----------------------------------------------------------------------------
# check_mon.py  Monitoring counters and histograms against the stimulus
# ----------------------------------------------------------------------------

import contextlib
import io
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import eth_check  # noqa: E402
import mon_cases  # noqa: E402
from mmtp_model import frames, geometry as geo  # noqa: E402
from mmtp_model.processor import TriggerModel  # noqa: E402
from mmtp_model.stimulus import config_from_header, offsets_from_header  # noqa: E402
from mmtp_model.tables import TableSet, unpack_entry  # noqa: E402

CONTROL = 0x000002
QUIET_BEFORE = 60
INSTANT_REACH_PS = 1000000
HIST_CLEAR_PS = 27000000
AFTER_ALIGN = 4
FULL_SCALE = 262143
CROSSING_PS = 25000
MAX_PRINTED = 12

PLANE_NAMES = ("GOOD_FRAMES", "BAD_FRAMES", "STALE_FRAMES", "REALIGNS", "PARITY_ERRORS", "OUT_OF_RANGE",
               "HIT_OVERFLOWS", "ERROR_FLAGS", "MASKS", "HITS", "LINK_STATUS")
QUARTER_NAMES = ("ROAD_OVERFLOWS", "FITS_PASSED", "FITS_CUT")
LINK_NAMES = ("CANDIDATES", "CLOCK_LOSSES", "HIST_OVERFLOW", "HIST_CONTROL", "MON_STATUS")

MON_INJECTIONS = {
    "mon-count": "HITS of plane 2 read one higher",
    "mon-strip": "the first strip bin with a count read one higher",
    "mon-dt": "the first delta-theta bin with a count read one lower",
    "mon-clear": "CANDIDATES read as 1 after the second clear",
    "mon-quiet": "the snapshot command moved 3 us earlier, into the active rows",
    "mon-status": "SNAPSHOTS of MON_STATUS not advanced by the snapshot",
}


# ----------------------------------------------------------------------------
# Register replies
# ----------------------------------------------------------------------------

def monitor_replies(folder):
    """Replies of the monitor requests by role, each a list of words per op."""
    with contextlib.redirect_stdout(io.StringIO()):
        run = eth_check.EthRun(folder)
        run.run(eth_check.Checks())
    found = {}
    for label, info in enumerate(run.plan["lines"]):
        role = info.get("monitor")
        if role is None:
            continue
        got = run.replies.get(label)
        if got is None or any(result["status"] != 0 for result in got["results"]):
            found.setdefault(role, []).append(None)
            continue
        found.setdefault(role, []).append(([result["data"] for result in got["results"]], info))
    return found


def named_counters(words):
    """Counter words of one counter read, from the ops of counter_reads."""
    values = {}
    for p in range(geo.N_PLANES):
        for name, value in zip(PLANE_NAMES, words[p]):
            values[(name, p + 1)] = value
    for q in range(geo.N_QUARTERS):
        for name, value in zip(QUARTER_NAMES, words[geo.N_PLANES + q]):
            values[(name, q)] = value
    for name, value in zip(LINK_NAMES, words[geo.N_PLANES + geo.N_QUARTERS]):
        values[(name, None)] = value
    return values


# ----------------------------------------------------------------------------
# Testbench log
# ----------------------------------------------------------------------------

def control_writes(log):
    times = []
    for line in log:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "bus_req" and int(fields[2], 16) == CONTROL and fields[3] == "1":
            times.append(int(fields[1]))
    return times


def bad_count_at(log, plane, time):
    value = 0
    for line in log:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "bad_count" and int(fields[2]) == plane and int(fields[1]) <= time:
            value = int(fields[3])
    return value


def state_changes(run, name, plane, low, high, rising=True):
    """Changes of one plane's bit of a state bit field between two times."""
    count = 0
    previous = None
    for time, value in run.states(name):
        bit = (value >> (plane - 1)) & 1
        if previous is not None and low < time <= high and bit != previous and bit == int(rising):
            count += 1
        previous = bit
    return count


def unaligned_crossings(run, plane, low, high):
    """Crossings in which the plane's receiver was not aligned."""
    total = 0
    fell = None
    for time, value in run.states("aligned"):
        bit = (value >> (plane - 1)) & 1
        if not low < time <= high:
            continue
        if not bit and fell is None:
            fell = time
        elif bit and fell is not None:
            total += round((time - fell) / CROSSING_PS)
            fell = None
    return total


def state_bit(run, name, plane, time):
    bit = 0
    for when, value in run.states(name):
        if when <= time:
            bit = (value >> (plane - 1)) & 1
    return bit


# ----------------------------------------------------------------------------
# Expected counts
# ----------------------------------------------------------------------------

def frame_counts(words, plane, tables):
    decoded = frames.decode_frame(words)
    counts = {"HITS": 0, "PARITY_ERRORS": 0, "OUT_OF_RANGE": 0, "strips": []}
    if decoded["training"] or decoded["malformed"]:
        return counts
    for hit in decoded["hits"]:
        if not hit["parity_ok"]:
            counts["PARITY_ERRORS"] += 1
            continue
        counts["HITS"] += 1
        counts["strips"].append((hit["index"], hit["slot"] // 2))
        if not unpack_entry(tables.trans[plane][hit["index"]])[0]:
            counts["OUT_OF_RANGE"] += 1
    counts["HIT_OVERFLOWS"] = decoded["overflow"]
    counts["ERROR_FLAGS"] = decoded["error"]
    return counts


def expected_counts(header, rows, present, low, high, invalid=()):
    """Plane counts of the accepted frames and the model's quarter counts
    over rows low to high - 1, with the strip and delta-theta bins. The
    invalid strips are those whose entries the case writes invalid."""
    tables = TableSet(offsets_from_header(header))
    for p in range(geo.N_PLANES):
        for strip in invalid:
            tables.trans[p][strip] = 0
    model = TriggerModel(config_from_header(header), tables, wait_for_bcr=True)
    values = {}
    strips = [dict() for _ in range(geo.N_PLANES)]
    dt_bins = {}
    start = None
    for index, bcr, _, words in rows[:high]:
        flags = [bool((present[index] >> p) & 1) for p in range(geo.N_PLANES)]
        if index == low:
            start = {key: list(value) if isinstance(value, list) else value
                     for key, value in model.counters.items()}
        output = model.process(words, flags, bcr=bool(bcr))
        if index < low:
            continue
        for p in range(geo.N_PLANES):
            if not flags[p]:
                continue
            counts = frame_counts(words[p], p, tables)
            for name in ("HITS", "PARITY_ERRORS", "OUT_OF_RANGE", "HIT_OVERFLOWS", "ERROR_FLAGS"):
                values[(name, p + 1)] = values.get((name, p + 1), 0) + counts.get(name, 0)
            for strip, half in counts["strips"]:
                halves = strips[p].setdefault(strip, [0, 0])
                halves[half] += 1
        for word in output:
            if word != frames.IDLE_WORD and (word >> 55) & 1:
                dt = (word >> 16) & 0xFF
                dt_bins[dt ^ 0x80] = dt_bins.get(dt ^ 0x80, 0) + 1
                values[("CANDIDATES", None)] = values.get(("CANDIDATES", None), 0) + 1
    end = model.counters
    for q in range(geo.N_QUARTERS):
        values[("ROAD_OVERFLOWS", q)] = end["overflow"][q] - start["overflow"][q]
        values[("FITS_PASSED", q)] = end["passed"][q] - start["passed"][q]
        values[("FITS_CUT", q)] = (end["fits"][q] - start["fits"][q]) - values[("FITS_PASSED", q)]
    for p in range(geo.N_PLANES):
        # HITS counts the hits of the histogram, the model's own count
        # leaves out the invalid table entries
        own = end["hits"][p] - start["hits"][p] + values.get(("OUT_OF_RANGE", p + 1), 0)
        if own != values.get(("HITS", p + 1), 0):
            raise ValueError("plane %d: model hits %d, frame count %d" % (p + 1, own, values[("HITS", p + 1)]))
        parity = end["parity"][p] - start["parity"][p]
        if parity != values.get(("PARITY_ERRORS", p + 1), 0):
            raise ValueError("plane %d: model parity errors %d, frame count %d" % (
                p + 1, parity, values[("PARITY_ERRORS", p + 1)]))
    return values, strips, dt_bins


def bin_word(halves):
    """Read value of a strip bin from the hits of its two halves."""
    counts = [min(count, FULL_SCALE) for count in halves]
    return sum(counts) | (1 << 31 if FULL_SCALE in counts else 0)


def quiet_rows(rows, present, low, high):
    """Rows in low to high - 1 that carry a hit, a flag or a missing plane."""
    busy = []
    for index, bcr, _, words in rows[max(0, low):high]:
        if bcr:
            continue
        if any((word >> 51) & 0x3F for word in words) or present[index] != 0xFF:
            busy.append(index)
    return busy


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_monitor(case, run, header, rows, present, folder, checks, inject=()):
    if not case.monitor:
        return
    settings = mon_cases.Settings(case.monitor)
    try:
        replies = monitor_replies(folder)
    except (eth_check.CheckError, OSError, ValueError, KeyError) as error:
        checks.add("monitor replies", False, str(error))
        return
    roles = ("setup", "clear", "cleared", "snapshot", "counters", "dt_low", "dt_high", "strip", "clear2",
             "snapshot2", "counters2", "bins2")
    missing = [role for role in roles if not replies.get(role) or None in replies[role]]
    checks.add("monitor requests answered without error", not missing,
               "missing or refused: %s" % (", ".join(missing) or "none"))
    if missing:
        return

    # Clock losses kept through the core reset of each loss
    writes = control_writes(run.log)
    if settings.losses:
        losses = sum(1 for event in case.events if event["kind"] == "stop_clock")
        if not replies.get("losses") or None in replies["losses"]:
            checks.add("CLOCK_LOSSES counts every loss", False, "not read")
            return
        value = replies["losses"][0][0][1][0]
        checks.add("CLOCK_LOSSES counts every loss", value == losses and losses > 0,
                   "%d read, %d crossing clock stops" % (value, losses))
        writes = writes[1:]

    # Command instants in quiet rows
    if "mon-quiet" in inject and len(writes) > 1:
        writes[1] -= 3000000
        print("  injected: snapshot command 3 us earlier")
    if len(writes) != 4:
        checks.add("clear and snapshot commands on the bus", False, "%d CONTROL writes, 4 expected" % len(writes))
        return
    windows = []
    problems = []
    for number, time in enumerate(writes):
        first = run.row_at(time)
        # After a clear the histograms take no hit until their clear ends
        reach = HIST_CLEAR_PS if number in (0, 2) else INSTANT_REACH_PS
        last = run.row_at(time + reach)
        if first is None or last is None:
            problems.append("command at %.3f us outside the rows" % (time / 1e6))
            continue
        busy = quiet_rows(rows, present, first - QUIET_BEFORE, last + 1)
        windows.append((first - QUIET_BEFORE, last))
        if busy:
            problems.append("command at %.3f us (row %d): rows %s not quiet" % (time / 1e6, first, busy[:5]))
    checks.add("clear and snapshot commands reach the bus in quiet rows, histogram clear in quiet rows", not problems,
               "; ".join(problems) if problems else "rows %s" % ", ".join("%d-%d" % w for w in windows))
    if problems:
        return

    # Expected counts between the clear and the snapshot
    low, high = run.row_at(writes[0]), run.row_at(writes[1])
    try:
        expected, strips, dt_bins = expected_counts(header, rows, present, low, high, settings.invalid)
    except ValueError as error:
        checks.add("monitor expectation", False, str(error))
        return

    first_words, _ = replies["counters"][0]
    status_after = first_words[0][0]
    got = named_counters(first_words[1:])
    if "mon-count" in inject:
        got[("HITS", 2)] += 1
        print("  injected: HITS of plane 2 one higher")
    cleared_status = replies["cleared"][0][0][0][0]
    setup_status = replies["setup"][0][0][2][0]

    wrong = []
    notes = []
    crossings = None
    for p in range(1, geo.N_PLANES + 1):
        bad = bad_count_at(run.log, p, writes[1]) - bad_count_at(run.log, p, writes[0])
        realigns = state_changes(run, "aligned", p, writes[0], writes[1])
        masks = state_changes(run, "masked", p, writes[0], writes[1])
        stale = sum(1 for event in case.events if event["kind"] == "stale" and event["a"] == p
                    and low <= event["row"] < high)
        # A static link gives all-zero frames, whose crossing number 0
        # never matches there, so every bad frame of a drop is stale
        if any(event["kind"] == "drop" and event["a"] == p and low <= event["row"] < high
               for event in case.events):
            stale = bad - sum(1 for event in case.events if event["kind"] == "malformed" and event["a"] == p
                              and low <= event["row"] < high)
        read_time = writes[1] + mon_cases.PASS_WAIT_PS
        status = state_bit(run, "masked", p, read_time) | state_bit(run, "aligned", p, read_time) << 1
        want = {"BAD_FRAMES": bad, "STALE_FRAMES": stale, "REALIGNS": realigns, "MASKS": masks,
                "LINK_STATUS": status}
        for name in ("HITS", "PARITY_ERRORS", "OUT_OF_RANGE", "HIT_OVERFLOWS", "ERROR_FLAGS"):
            want[name] = expected.get((name, p), 0)
        for name, value in want.items():
            if got[(name, p)] != value:
                wrong.append("plane %d %s %d, expected %d" % (p, name, got[(name, p)], value))
        total = got[("GOOD_FRAMES", p)] + got[("BAD_FRAMES", p)]
        if masks == 0 and realigns == 0:
            if crossings is None:
                crossings = total
            elif total != crossings:
                wrong.append("plane %d GOOD_FRAMES + BAD_FRAMES %d, plane 1 %d" % (p, total, crossings))
        notes.append("plane %d: good %d bad %d stale %d realigns %d masks %d hits %d parity %d range %d "
                     "overflow %d error %d" % tuple([p] + [got[(name, p)] for name in (
                         "GOOD_FRAMES", "BAD_FRAMES", "STALE_FRAMES", "REALIGNS", "MASKS", "HITS",
                         "PARITY_ERRORS", "OUT_OF_RANGE", "HIT_OVERFLOWS", "ERROR_FLAGS")]))
    shortest = windows[1][0] - windows[0][1]
    longest = windows[1][1] - windows[0][0]
    if crossings is None or not shortest <= crossings <= longest:
        wrong.append("GOOD_FRAMES + BAD_FRAMES %s outside %d to %d crossings" % (crossings, shortest, longest))
    for p in range(1, geo.N_PLANES + 1):
        realigns = state_changes(run, "aligned", p, writes[0], writes[1])
        if realigns or state_changes(run, "masked", p, writes[0], writes[1]):
            # No frame is read while the receiver is not aligned, and the
            # first four after it aligns count for nothing
            unaligned = unaligned_crossings(run, p, writes[0], writes[1])
            total = got[("GOOD_FRAMES", p)] + got[("BAD_FRAMES", p)]
            want = None if crossings is None else crossings - unaligned - AFTER_ALIGN * realigns
            if total != want:
                wrong.append("plane %d, realigned: GOOD_FRAMES + BAD_FRAMES %d, expected %s (%d crossings "
                             "not aligned)" % (p, total, want, unaligned))
            notes.append("plane %d: %d crossings not aligned, %d realigns" % (p, unaligned, realigns))
    for q in range(geo.N_QUARTERS):
        for name in QUARTER_NAMES:
            if got[(name, q)] != expected[(name, q)]:
                wrong.append("quarter %d %s %d, expected %d" % (q, name, got[(name, q)], expected[(name, q)]))
    captured = sum(1 for row in range(low, high) for word in run.words.get(row) or ()
                   if (word >> 55) & 1 and word != frames.IDLE_WORD)
    for name, value in (("CANDIDATES", expected.get(("CANDIDATES", None), 0)), ("CLOCK_LOSSES", 0),
                        ("HIST_CONTROL", 1)):
        if got[(name, None)] != value:
            wrong.append("%s %d, expected %d" % (name, got[(name, None)], value))
    if captured != expected.get(("CANDIDATES", None), 0):
        wrong.append("%d candidates captured at the pins, %d from the model" % (
            captured, expected.get(("CANDIDATES", None), 0)))
    overflow = sum(1 << p for p in range(geo.N_PLANES)
                   if any(count > FULL_SCALE for halves in strips[p].values() for count in halves))
    if got[("HIST_OVERFLOW", None)] != overflow:
        wrong.append("HIST_OVERFLOW %03X, expected %03X" % (got[("HIST_OVERFLOW", None)], overflow))
    for line in notes:
        print("  " + line)
    for q in range(geo.N_QUARTERS):
        print("  quarter %d: road overflows %d, fits passed %d, fits cut %d" % tuple(
            [q] + [got[(name, q)] for name in QUARTER_NAMES]))
    for line in wrong[:MAX_PRINTED]:
        print("  " + line)
    checks.add("monitor counters equal the counts of the stimulus and the model", not wrong,
               "rows %d to %d, %d crossings, %d words compared, %d differ" % (
                   low, high - 1, crossings or 0, len(got), len(wrong)))

    # Snapshot and clear passes
    if "mon-status" in inject:
        status_after = (status_after & ~0xFF00) | (cleared_status & 0xFF00)
        print("  injected: SNAPSHOTS not advanced")
    passes = [((setup_status >> 16) & 0xFF, (cleared_status >> 16) & 0xFF),
              ((cleared_status >> 8) & 0xFF, (status_after >> 8) & 0xFF)]
    ok = (passes[0][1] - passes[0][0]) & 0xFF == 1 and (passes[1][1] - passes[1][0]) & 0xFF == 1 \
        and status_after & 3 == 0 and cleared_status & 3 == 0
    checks.add("MON_STATUS counts one clear and one snapshot pass, not busy afterwards", ok,
               "MON_STATUS %08X before the clear, %08X after it, %08X after the snapshot" % (
                   setup_status, cleared_status, status_after))

    # Histograms
    strip_wrong = []
    saturated = []
    compared = 0
    injected = "mon-strip" not in inject
    for words, info in replies["strip"]:
        for (address, length), values in zip(info["runs"], words):
            plane, first = (address - mon_cases.STRIP_BASE) // 0x400, (address - mon_cases.STRIP_BASE) % 0x400
            for offset, value in enumerate(values):
                want = bin_word(strips[plane].get(first + offset, [0, 0]))
                if not injected and want:
                    value += 1
                    injected = True
                    print("  injected: plane %d strip %d bin one higher" % (plane + 1, first + offset))
                compared += 1
                if value != want:
                    strip_wrong.append("plane %d strip %d: %08X, expected %08X" % (plane + 1, first + offset,
                                                                                     value, want))
                if value >> 31:
                    saturated.append("plane %d strip %d reads %08X" % (plane + 1, first + offset, value))
    for line in strip_wrong[:MAX_PRINTED]:
        print("  " + line)
    counted = sum(sum(halves) for plane in strips for halves in plane.values())
    for line in saturated[:MAX_PRINTED]:
        print("  saturated: " + line)
    checks.add("strip occupancy bins equal the accepted hits", compared > 0 and not strip_wrong,
               "%d bins read, %d hits expected in them, %d saturated, %d differ" % (
                   compared, counted, len(saturated), len(strip_wrong)))
    if settings.saturate:
        plane, strip = settings.saturate[:2]
        halves = strips[plane - 1].get(strip, [0, 0])
        checks.add("plane %d strip %d saturates and sets its HIST_OVERFLOW bit" % (plane, strip),
                   max(halves) > FULL_SCALE and any("strip %d reads" % strip in line for line in saturated)
                   and (got[("HIST_OVERFLOW", None)] >> (plane - 1)) & 1,
                   "%d and %d hits in the halves, HIST_OVERFLOW %03X" % (
                       halves[0], halves[1], got[("HIST_OVERFLOW", None)]))

    dt_words = replies["dt_low"][0][0][1] + replies["dt_high"][0][0][0]
    hist_control = replies["dt_low"][0][0][0][0]
    if "mon-dt" in inject:
        b = min(dt_bins)
        dt_words[b] -= 1
        print("  injected: delta-theta bin %d one lower" % b)
    dt_wrong = ["bin %d: %08X, expected %d" % (b, value, dt_bins.get(b, 0))
                for b, value in enumerate(dt_words) if value != dt_bins.get(b, 0)]
    for line in dt_wrong[:MAX_PRINTED]:
        print("  " + line)
    checks.add("delta-theta bins equal the candidates sent", len(dt_words) == 256 and not dt_wrong
               and hist_control == 1 and sum(dt_bins.values()) > 0,
               "%d candidates in %d bins, HIST_CONTROL %X, %d bins differ" % (
                   sum(dt_bins.values()), len(dt_bins), hist_control, len(dt_wrong)))

    # After the second clear
    second_words, _ = replies["counters2"][0]
    second = named_counters(second_words[1:])
    second_status = second_words[0][0]
    if "mon-clear" in inject:
        second[("CANDIDATES", None)] = 1
        print("  injected: CANDIDATES 1 after the clear")
    nonzero = ["%s %s %d" % (name, "" if index is None else index, value)
               for (name, index), value in sorted(second.items(), key=str)
               if name not in ("GOOD_FRAMES", "LINK_STATUS", "HIST_CONTROL", "MON_STATUS") and value]
    goods = {second[("GOOD_FRAMES", p)] for p in range(1, geo.N_PLANES + 1)}
    span = (run.row_at(writes[3]) - run.row_at(writes[2] + INSTANT_REACH_PS),
            run.row_at(writes[3] + INSTANT_REACH_PS) - run.row_at(writes[2]))
    bins_words, _ = replies["bins2"][0]
    leftover = [value for values in bins_words[1:] for value in values if value]
    emptied = sum(len(values) for values in bins_words[1:])
    ok = not nonzero and len(goods) == 1 and span[0] <= min(goods) <= span[1] and not leftover \
        and (second_status >> 16) & 0xFF == ((status_after >> 16) + 1) & 0xFF
    checks.add("clear restarts every count and empties the histograms", ok,
               "%d counters not zero%s, GOOD_FRAMES %s for %d to %d crossings, %d of %d bins not empty, "
               "MON_STATUS %08X" % (len(nonzero), " (%s)" % ", ".join(nonzero[:4]) if nonzero else "",
                                    sorted(goods), span[0], span[1], len(leftover), emptied, second_status))
