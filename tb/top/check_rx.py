# ----------------------------------------------------------------------------
# check_rx.py  Checks of the receive buffer and crossing counter cases
# ----------------------------------------------------------------------------

import contextlib
import io

import check_mon
import eth_check

CROSSING_PS = 25000
UNMASK_GOOD = 64
PRESENT_SLACK = 2
BEFORE_ROWS = 8
AFTER_ROWS = 40
SETTLE_ROWS = 12
MAX_PRINTED = 25

COUNTER_NAMES = ("BAD_FRAMES", "STALE_FRAMES", "REALIGNS", "MASKS")
JUDGED = ("BAD_FRAMES", "STALE_FRAMES", "MASKS", "REALIGNS")

TRAINING_CHECK = "training frames outside the BCR crossing: no bad frame, no mask, no realign"
CANDIDATE_CHECK = "a candidate in every crossing but the BCR crossings"
ORBIT_CHECK = "orbit length changes: no bad frame, no mask, no realign"
ORBIT_BCR_CHECK = "orbit length changes: one bad frame per changed BCR frame, no mask, no realign"
SNAPSHOT_CHECK = "plane counters read before and after the changed frames"
RISE_CHECK = "plane counter rises equal the case's"
STATUS_CHECK = "every plane aligned and unmasked from the first counter snapshot on"

RX_INJECTIONS = {
    "training-bad": "a bad frame counted on plane 1 after the first training frame",
    "training-mask": "plane 8 masked after the last training frame",
    "candidate-gap": "the words of one crossing idle",
    "orbit-bad": "a bad frame counted on plane 3 after the first orbit length change",
    "counter-stale": "STALE_FRAMES of plane 1 read one higher after the changed frames",
    "counter-status": "plane 8 masked after the changed frames",
}


class RxError(Exception):
    pass


def log_states(log, name):
    changes = []
    for line in log:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "state" and fields[1] == name:
            changes.append((int(fields[2]), int(fields[3])))
    return changes


def log_bad_counts(log):
    counts = []
    for line in log:
        fields = line.split()
        if fields and fields[0] == "bad_count":
            if len(fields) != 4:
                raise RxError("unparsed bad_count line: %s" % line[:80])
            counts.append((int(fields[1]), int(fields[2]), int(fields[3])))
    return counts


def level_at(changes, time):
    level = None
    for when, value in changes:
        if when > time:
            break
        level = value
    return level


# ----------------------------------------------------------------------------
# Training frames in place of data frames
# ----------------------------------------------------------------------------

def inject_training(case, run, inject):
    rows = sorted(row for _, row in case.training)
    if "training-bad" in inject and rows:
        time = run.slot[rows[0]] + 4 * CROSSING_PS
        run.log.append("bad_count %d 1 999" % time)
        print("  injected: bad frame counted on plane 1 at %.3f us" % (time / 1e6))
    if "training-mask" in inject and rows:
        time = run.slot[rows[-1]] + 6 * CROSSING_PS
        run.log.append("state masked %d %d" % (time, 0x80))
        print("  injected: plane 8 masked at %.3f us" % (time / 1e6))


def read_states(run):
    masked = sorted(log_states(run.log, "masked"))
    aligned = sorted(log_states(run.log, "aligned"))
    counts = sorted(log_bad_counts(run.log))
    if not masked or not aligned:
        raise RxError("no masked or aligned states in the testbench log")
    return masked, aligned, counts


def bad_rise(counts, plane, low, high):
    first = last = 0
    for time, number, value in counts:
        if number != plane or time >= high:
            continue
        if time < low:
            first = value
        last = value
    return last - first


def window_faults(states, low, high, allowed=None):
    """Planes aligned and unmasked at time low, and the bad frames, masks
    and aligned falls of those planes from low to high. Planes masked or
    not aligned at low are left out. A plane named in allowed must count
    exactly that many bad frames."""
    masked, aligned, counts = states
    mask_before, align_before = level_at(masked, low), level_at(aligned, low)
    if mask_before is None or align_before is None:
        raise RxError("no masked or aligned state before it")
    planes = [p for p in range(8) if not (mask_before >> p) & 1 and (align_before >> p) & 1]
    if not planes:
        raise RxError("no plane aligned and unmasked before it")
    wanted = sum(1 << p for p in planes)
    allowed = allowed or {}
    rises = [(p + 1, bad_rise(counts, p + 1, low, high), allowed.get(p + 1, 0)) for p in planes]
    masks = [value for time, value in masked if low <= time < high and value & wanted]
    falls = [value for time, value in aligned if low <= time < high and ~value & wanted]
    text = []
    if any(rise != bad for _, rise, bad in rises):
        text.append("bad frames counted on planes %s" % ", ".join(
            "%d (+%d%s)" % (plane, rise, ", wanted +%d" % bad if bad else "")
            for plane, rise, bad in rises if rise != bad))
    if masks:
        text.append("masked %s" % ",".join("%02X" % value for value in masks))
    if falls:
        text.append("aligned %s" % ",".join("%02X" % value for value in falls))
    left_out = [p + 1 for p in range(8) if p not in planes]
    note = " (planes %s left out)" % ",".join(map(str, left_out)) if left_out else ""
    return note, text


def check_training(case, run, checks, inject=()):
    """A training frame in a crossing other than the BCR crossing is absent
    but not bad, so the bad frame counters, the masks and the aligned
    flags stay as they were around it."""
    inject_training(case, run, set(inject))
    try:
        states = read_states(run)
    except (RxError, ValueError) as error:
        checks.add(TRAINING_CHECK, False, str(error))
        return

    problems = []
    judged = 0
    for row in sorted({row for _, row in case.training}):
        if row - BEFORE_ROWS not in run.slot or row + AFTER_ROWS not in run.slot:
            problems.append("crossing %d: window outside the run" % row)
            continue
        try:
            note, text = window_faults(states, run.slot[row - BEFORE_ROWS], run.slot[row + AFTER_ROWS])
        except RxError as error:
            problems.append("crossing %d: %s" % (row, error))
            continue
        judged += 1
        if text:
            problems.append("crossing %d%s: %s" % (row, note, "; ".join(text)))
        else:
            print("  crossing %d%s: no bad frame, mask or realign" % (row, note))
    for line in problems:
        print("  " + line)
    checks.add(TRAINING_CHECK, judged > 0 and not problems,
               "%d crossings, from %d before to %d after each" % (
                   len({row for _, row in case.training}), BEFORE_ROWS, AFTER_ROWS)
               + (", %d with a fault" % len(problems) if problems else ""))


# ----------------------------------------------------------------------------
# Orbit length changes
# ----------------------------------------------------------------------------

def orbit_changes(run):
    """BCR rows that start an orbit of another length than the one before."""
    bcrs = [row for row in range(run.rows) if run.bcr[row]]
    lengths = [b - a for a, b in zip(bcrs, bcrs[1:])]
    return [bcrs[i] for i in range(1, len(lengths)) if lengths[i] != lengths[i - 1]]


def extra_bad_count(log, plane, time):
    """One more bad frame on the plane at time, the counts after it raised."""
    value = 0
    lines = []
    for line in log:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "bad_count" and int(fields[2]) == plane:
            if int(fields[1]) < time:
                value = int(fields[3])
            else:
                line = "bad_count %s %d %d" % (fields[1], plane, int(fields[3]) + 1)
        lines.append(line)
    return lines + ["bad_count %d %d %d" % (time, plane, value + 1)]


def check_orbit_changes(case, run, checks, inject=()):
    """With BCR_OFFSET 0 a change of orbit length costs nothing: from
    before the first change to the end of the run no plane counts a bad
    frame, is masked or loses its aligned flag. Every bcr_frame row in
    that span is one bad frame on each of its planes."""
    changes = orbit_changes(run)
    if "orbit-bad" in inject and changes:
        time = run.slot[changes[0]] + 100 * CROSSING_PS
        run.log[:] = extra_bad_count(run.log, 3, time)
        print("  injected: bad frame counted on plane 3 at %.3f us" % (time / 1e6))
    if not changes:
        checks.add(ORBIT_CHECK, False, "no change of orbit length in the run")
        return
    low = changes[0] - BEFORE_ROWS
    damaged = {}
    for planes, row, _, _ in case.bcr_frames:
        if low <= row < run.rows - 1:
            for plane in planes:
                damaged[plane] = damaged.get(plane, 0) + 1
    name = ORBIT_BCR_CHECK if damaged else ORBIT_CHECK
    try:
        note, text = window_faults(read_states(run), run.slot[low], run.slot[run.rows - 1], damaged)
    except (RxError, ValueError) as error:
        checks.add(name, False, str(error))
        return
    for line in text:
        print("  " + line)
    checks.add(name, not text, "orbits changing at BCR rows %s, crossings %d to %d%s%s" % (
        ", ".join(map(str, changes)), low, run.rows - 1, note,
        ", %d changed BCR frames" % sum(damaged.values()) if damaged else ""))


# ----------------------------------------------------------------------------
# A candidate in every crossing
# ----------------------------------------------------------------------------

def check_every_crossing(case, run, first_bcr, is_candidate, checks, inject=()):
    """With a clean track in every crossing, every crossing but the BCR
    crossings gives a candidate once the planes are unmasked. The crossings
    of the case's absent windows of all planes are left out."""
    start = first_bcr + UNMASK_GOOD + 1 + PRESENT_SLACK
    for planes, low, high in case.absent:
        if len(planes) == 8 and low <= start:
            start = max(start, high)
    if "candidate-gap" in inject:
        row = next(r for r in range(start + 10, run.rows) if not run.bcr[r])
        run.words[row] = (0xAF, 0xAF)
        print("  injected: idle words in crossing %d" % row)
    gaps = [(low, high) for planes, low, high in case.absent if len(planes) == 8]
    rows = [row for row in range(start, run.rows)
            if not run.bcr[row] and not any(low <= row < high for low, high in gaps)]
    missing = [row for row in rows if run.words.get(row) is None
               or not any(is_candidate(word) for word in run.words[row])]
    ends = [row for row in missing if row + 1 < run.rows and run.bcr[row + 1]]
    for row in missing[:25]:
        print("  crossing %d: no candidate%s" % (row, ", last of its orbit" if row in ends else ""))
    checks.add(CANDIDATE_CHECK, rows and not missing,
               "%d crossings from %d, %d without a candidate%s" % (
                   len(rows), start, len(missing),
                   " (%d the last of an orbit, first %d)" % (len(ends), missing[0]) if missing else ""))


# ----------------------------------------------------------------------------
# Plane counters over the register path
# ----------------------------------------------------------------------------

def counter_replies(folder):
    """MON_STATUS and, for every plane, the words of COUNTER_NAMES of the
    'before' and 'after' snapshots, or None for a missing or failed
    reply."""
    with contextlib.redirect_stdout(io.StringIO()):
        eth = eth_check.EthRun(folder)
        eth.run(eth_check.Checks())
    found = {}
    for label, info in enumerate(eth.plan["lines"]):
        role = info.get("rx_counters")
        if role is None:
            continue
        got = eth.replies.get(label)
        if got is None or any(result["status"] != 0 for result in got["results"]):
            found[role] = None
            continue
        data = [result["data"] for result in got["results"]]
        if len(data) != 17:
            found[role] = None
            continue
        found[role] = {"status": data[0][0], "planes": [data[2 * plane + 1] + data[2 * plane + 2]
                                                         for plane in range(8)]}
    return found


def inject_counters(words, run_log, time, inject):
    if "counter-stale" in inject and words.get("after"):
        words["after"]["planes"][0][COUNTER_NAMES.index("STALE_FRAMES")] += 1
        print("  injected: STALE_FRAMES of plane 1 one higher after")
    if "counter-status" in inject:
        run_log.append("state masked %d %d" % (time, 0x80))
        print("  injected: plane 8 masked at %.3f us" % (time / 1e6))


def check_counters(case, run, folder, checks, inject=()):
    """The plane counters rise between the two snapshots as the case's
    counter_rise lines give, and by nothing elsewhere, and every plane
    stays aligned and unmasked from the first to the end of the run."""
    rows = sorted({row for _, row, _, _ in case.bcr_frames} | {row for _, row in case.training}
                  | {event["row"] for event in case.events if event["kind"] in ("malformed", "stale", "drop")})
    try:
        words = counter_replies(folder)
    except Exception as error:  # any unreadable Ethernet output fails the checks
        words = {}
        print("  Ethernet outputs unreadable: %s" % error)
    snapshots = check_mon.control_writes(run.log)
    inject_counters(words, run.log, run.slot[rows[-1]] + SETTLE_ROWS * CROSSING_PS if rows else 0, set(inject))

    # Snapshot instants around the rows, each pass ended before its read
    ok = len(snapshots) == 2 and bool(rows) and all(words.get(role) for role in ("before", "after"))
    if ok:
        low, high = run.slot[rows[0]], run.slot.get(rows[-1] + SETTLE_ROWS)
        before, after = words["before"]["status"], words["after"]["status"]
        passes = (((after >> 8) & 0xFF) - ((before >> 8) & 0xFF)) % 256
        ok = high is not None and snapshots[0] < low and snapshots[1] > high \
            and not (before | after) & 1 and passes == 1
        text = "snapshots at %.3f and %.3f us, crossings %d to %d at %.3f to %.3f us, MON_STATUS %06X and %06X" % (
            snapshots[0] / 1e6, snapshots[1] / 1e6, rows[0], rows[-1] + SETTLE_ROWS, low / 1e6,
            (high or 0) / 1e6, before, after)
    else:
        text = "%d CONTROL writes, %d rows, replies %s" % (len(snapshots), len(rows), ", ".join(
            "%s %s" % (role, "read" if words.get(role) else "missing") for role in ("before", "after")))
    checks.add(SNAPSHOT_CHECK, ok, text)

    # Rises of the judged counters
    wanted = {(name, plane): 0 for name in JUDGED for plane in range(1, 9)}
    unknown = []
    for name, planes, value in case.counter_rises:
        if name not in JUDGED:
            unknown.append(name)
        for plane in planes:
            wanted[(name, plane)] = value
    if not ok or unknown:
        checks.add(RISE_CHECK, False, "unknown counter %s" % ",".join(unknown) if unknown else "no snapshots to compare")
        checks.add(STATUS_CHECK, False, "no snapshots to compare")
        return
    planes = {role: words[role]["planes"] for role in ("before", "after")}
    wrong = []
    for name in JUDGED:
        index = COUNTER_NAMES.index(name)
        rises = [(planes["after"][p][index] - planes["before"][p][index]) % (1 << 32) for p in range(8)]
        print("  %-13s %s" % (name, " ".join("%+d" % rise for rise in rises)))
        wrong += ["%s plane %d +%d, wanted +%d" % (name, p + 1, rises[p], wanted[(name, p + 1)])
                  for p in range(8) if rises[p] != wanted[(name, p + 1)]]
    for line in wrong[:MAX_PRINTED]:
        print("  " + line)
    checks.add(RISE_CHECK, not wrong, "%d of %d differ" % (len(wrong), len(wanted)) +
               (" (%s)" % wrong[0] if wrong else ""))

    # Every plane aligned and unmasked from the first snapshot to the end
    try:
        note, text = window_faults(read_states(run), snapshots[0], run.slot[run.rows - 1] + CROSSING_PS)
    except (RxError, ValueError) as error:
        note, text = "", [str(error)]
    text = [line for line in text if not line.startswith("bad frames")]
    if note:
        text.append("at the first snapshot%s" % note)
    checks.add(STATUS_CHECK, not text, "; ".join(text) if text else
               "no mask and no aligned flag falling from %.3f us to the end" % (snapshots[0] / 1e6))
