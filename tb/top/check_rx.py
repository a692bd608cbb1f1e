# ----------------------------------------------------------------------------
# check_rx.py  Checks of the receive buffer and crossing counter cases
# ----------------------------------------------------------------------------

CROSSING_PS = 25000
UNMASK_GOOD = 64
PRESENT_SLACK = 2
BEFORE_ROWS = 8
AFTER_ROWS = 40

TRAINING_CHECK = "training frames outside the BCR crossing: no bad frame, no mask, no realign"
CANDIDATE_CHECK = "a candidate in every crossing but the BCR crossings"

RX_INJECTIONS = {
    "training-bad": "a bad frame counted on plane 1 after the first training frame",
    "training-mask": "plane 8 masked after the last training frame",
    "candidate-gap": "the words of one crossing idle",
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


def check_training(case, run, checks, inject=()):
    """A training frame in a crossing other than the BCR crossing is absent
    but not bad, so the bad frame counters, the masks and the aligned
    flags stay as they were around it."""
    inject_training(case, run, set(inject))
    try:
        masked = sorted(log_states(run.log, "masked"))
        aligned = sorted(log_states(run.log, "aligned"))
        counts = log_bad_counts(run.log)
    except (RxError, ValueError) as error:
        checks.add(TRAINING_CHECK, False, str(error))
        return
    if not masked or not aligned:
        checks.add(TRAINING_CHECK, False, "no masked or aligned states in the testbench log")
        return

    problems = []
    judged = 0
    for row in sorted({row for _, row in case.training}):
        if row - BEFORE_ROWS not in run.slot or row + AFTER_ROWS not in run.slot:
            problems.append("crossing %d: window outside the run" % row)
            continue
        low, high = run.slot[row - BEFORE_ROWS], run.slot[row + AFTER_ROWS]
        mask_before, align_before = level_at(masked, low), level_at(aligned, low)
        if mask_before is None or align_before is None:
            problems.append("crossing %d: no masked or aligned state before it" % row)
            continue

        # Planes masked or not aligned before the window are left out
        planes = [p for p in range(8) if not (mask_before >> p) & 1 and (align_before >> p) & 1]
        wanted = sum(1 << p for p in planes)
        if not planes:
            problems.append("crossing %d: no plane aligned and unmasked before it" % row)
            continue
        judged += 1
        bad = sorted({plane for time, plane, _ in counts if low <= time < high and wanted >> (plane - 1) & 1})
        masks = [value for time, value in masked if low <= time < high and value & wanted]
        falls = [value for time, value in aligned if low <= time < high and ~value & wanted]
        text = []
        if bad:
            text.append("bad frames counted on planes %s" % ",".join(map(str, bad)))
        if masks:
            text.append("masked %s" % ",".join("%02X" % value for value in masks))
        if falls:
            text.append("aligned %s" % ",".join("%02X" % value for value in falls))
        left_out = [p + 1 for p in range(8) if p not in planes]
        note = " (planes %s left out)" % ",".join(map(str, left_out)) if left_out else ""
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
# A candidate in every crossing
# ----------------------------------------------------------------------------

def check_every_crossing(case, run, first_bcr, is_candidate, checks, inject=()):
    """With a clean track in every crossing, every crossing but the BCR
    crossings gives a candidate once the planes are unmasked. The crossings
    of the case's absent windows are left out."""
    start = first_bcr + UNMASK_GOOD + 1 + PRESENT_SLACK
    for planes, low, high in case.absent:
        if len(planes) == 8 and low <= start:
            start = max(start, high)
    if "candidate-gap" in inject:
        row = next(r for r in range(start + 10, run.rows) if not run.bcr[r])
        run.words[row] = (0xAF, 0xAF)
        print("  injected: idle words in crossing %d" % row)
    rows = [row for row in range(start, run.rows) if not run.bcr[row]]
    missing = [row for row in rows if run.words.get(row) is None
               or not any(is_candidate(word) for word in run.words[row])]
    ends = [row for row in missing if row + 1 < run.rows and run.bcr[row + 1]]
    for row in missing[:25]:
        print("  crossing %d: no candidate%s" % (row, ", last of its orbit" if row in ends else ""))
    checks.add(CANDIDATE_CHECK, rows and not missing,
               "%d crossings from %d, %d without a candidate%s" % (
                   len(rows), start, len(missing),
                   " (%d the last of an orbit, first %d)" % (len(ends), missing[0]) if missing else ""))
