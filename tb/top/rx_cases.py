# ----------------------------------------------------------------------------
# rx_cases.py  Stimulus of the receive buffer and crossing counter cases
# ----------------------------------------------------------------------------

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import eth_board as eb  # noqa: E402
import eth_cases as cases  # noqa: E402
import mon_cases  # noqa: E402
from mmtp_model import frames, stimulus  # noqa: E402
from topcase import CaseError  # noqa: E402


def every_crossing_stimulus(case, crossings, path):
    """One clean track in every crossing that is not a BCR crossing, none
    split, so that the last crossing of an orbit carries one as well."""
    built = stimulus.Case("every_crossing_%d" % case.bcr_period, case.seed, crossings,
                          bcr_period=case.bcr_period, background=case.background)
    apply_orbits(case, built)
    stream, generator = built.stream, built.generator
    recent = []
    for crossing in range(stimulus.FIRST_BCR + 1, crossings):
        if stream.bcr[crossing]:
            continue
        road = stimulus.far_road(generator.rng, recent)
        recent = (recent + [road])[-3:]
        stream.add_track(stimulus.clean_track(generator, crossing, road, tag="every"))
    stream.add_background()
    stimulus.write_stim(path, built)
    return "%s: orbit %d, seed %d, %d crossings, %d tracks, one in every crossing" % (
        path, case.bcr_period, case.seed, crossings, len(stream.tracks))


def place_training(case, path):
    """The data frame of each 'training' row replaced by a training frame
    on the named planes. The concentrator's count runs on, so the frames
    after it keep their numbers."""
    wanted = {}
    for planes, row in case.training:
        for plane in planes:
            wanted.setdefault(row, set()).add(plane)
    lines = []
    done = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "F" and int(fields[1]) in wanted:
                row = int(fields[1])
                if fields[2] != "0":
                    raise CaseError("training frame at row %d falls on a BCR crossing" % row)
                for plane in wanted[row]:
                    fields[3 + plane] = "%014X" % frames.TRAINING_FRAME
                line = " ".join(fields) + "\n"
                done.add(row)
            lines.append(line)
    missing = sorted(set(wanted) - done)
    if missing:
        raise CaseError("training rows %s outside the stimulus" % missing)
    with open(path, "w") as handle:
        handle.writelines(lines)
    return "%d training frames placed in %d rows" % (sum(len(p) for p in wanted.values()), len(wanted))


# ----------------------------------------------------------------------------
# Orbit lengths
# ----------------------------------------------------------------------------

def apply_orbits(case, built):
    """BCR crossings from the first BCR at the lengths of the 'orbits'
    lines, in order, then every bcr_period crossings. The concentrators
    number every crossing from its own BCR."""
    if not case.orbits:
        return
    stream = built.stream
    lengths = [length for length, count in case.orbits for _ in range(count)]
    bcr = [0] * stream.crossings
    crossing, index = stream.first_bcr, 0
    while crossing < stream.crossings:
        bcr[crossing] = 1
        crossing += lengths[index] if index < len(lengths) else case.bcr_period
        index += 1
    stream.bcr = bcr
    built.settings["orbits"] = " ".join("%dx%d" % item for item in case.orbits)


# ----------------------------------------------------------------------------
# Frames other than the training frame in BCR crossings
# ----------------------------------------------------------------------------

def bcr_frame_word(kind, value, next_word):
    """'number N': the data frame of the crossing after, carrying N.
    'empty N': an empty data frame carrying N.
    'flip BIT': the training frame with that bit inverted."""
    if kind == "flip":
        if not 0 <= value < frames.FRAME_BITS:
            raise CaseError("bit %d outside the frame" % value)
        return frames.TRAINING_FRAME ^ (1 << value)
    if not 0 <= value < 128:
        raise CaseError("frame number %d outside 0 to 127" % value)
    if kind == "empty":
        return value << 44
    if frames.is_training(next_word) or (next_word >> 53) & 7 == 0:
        raise CaseError("the frame after a numbered BCR frame must carry hits")
    return (next_word & ~(0x7F << 44)) | (value << 44)


def place_bcr_frames(case, path):
    """The training frame of each 'bcr_frame' row replaced on the named
    planes, the frames after it as sent before."""
    with open(path) as handle:
        lines = handle.readlines()
    rows = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "F":
            rows[int(fields[1])] = number
    placed = 0
    for planes, row, kind, value in case.bcr_frames:
        if row not in rows or row + 1 not in rows:
            raise CaseError("bcr_frame row %d outside the stimulus" % row)
        fields = lines[rows[row]].split()
        following = lines[rows[row + 1]].split()
        if fields[2] != "1":
            raise CaseError("bcr_frame row %d is not a BCR crossing" % row)
        for plane in planes:
            word = bcr_frame_word(kind, value, int(following[3 + plane], 16))
            fields[3 + plane] = "%014X" % word
            placed += 1
        lines[rows[row]] = " ".join(fields) + "\n"
    with open(path, "w") as handle:
        handle.writelines(lines)
    return "%d frames placed in BCR crossings" % placed


# ----------------------------------------------------------------------------
# Plane counters over the register path
# ----------------------------------------------------------------------------

LINK_LIMITS = 0x000018
UNMASK_GOOD = 64
PLANE_BASE = 0x000100
LIMITS_WAIT_PS = 5 * cases.US


def counter_ops():
    """MON_STATUS, then BAD_FRAMES to REALIGNS and MASKS of every plane.
    A counter word takes about 500 ns, so the others are not read."""
    ops = [cases.read(mon_cases.MON_STATUS)]
    for plane in range(8):
        base = PLANE_BASE + 16 * plane
        ops += [cases.read_inc(base + 1, 3), cases.read(base + 8)]
    return ops


def snapshot(driver, run, row, role, case_info):
    """A snapshot pass visits every slot once in 512 core cycles, so the
    words are read in a second request, once the pass has ended."""
    driver.at(mon_cases.row_ps(case_info, row))
    run(cases.write(eb.CONTROL, 0x101), plan={"note": "counter snapshot %s" % role})
    driver.at(mon_cases.row_ps(case_info, row) + mon_cases.PASS_WAIT_PS)
    run(*counter_ops(), plan={"note": "plane counters %s" % role, "rx_counters": role})


def scenario_rx_counters(driver, args, case_info):
    """args: MASK_BAD BEFORE AFTER. LINK_LIMITS is written once the PHY
    link is up, and the plane counters are read from a snapshot sent at
    row BEFORE and from one sent at row AFTER, or once the words of the
    first are read."""
    mask_bad, before, after = (int(value) for value in args)
    if not before < after:
        raise cases.ScenarioError("rx_counters: row %d not before row %d" % (before, after))
    if mon_cases.row_ps(case_info, before) < mon_cases.LINK_UP_PS + LIMITS_WAIT_PS:
        raise cases.ScenarioError("rx_counters: row %d comes before LINK_LIMITS is written" % before)
    tool = driver.client("rx", 14, 43200)
    driver.at(mon_cases.LINK_UP_PS)
    run = driver.session(tool, 0x5C00)
    run(cases.write(LINK_LIMITS, UNMASK_GOOD << 8 | mask_bad), cases.read(LINK_LIMITS),
        plan={"note": "LINK_LIMITS written"})
    driver.checks.append({"kind": "before", "note": "LINK_LIMITS written",
                          "time": mon_cases.row_ps(case_info, before),
                          "what": "LINK_LIMITS written before the first counter snapshot"})
    snapshot(driver, run, before, "before", case_info)
    snapshot(driver, run, after, "after", case_info)
    driver.notes.append("rx_counters: MASK_BAD %d, snapshots at rows %d and %d" % (mask_bad, before, after))


cases.SCENARIOS["rx_counters"] = scenario_rx_counters
