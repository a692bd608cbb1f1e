# ----------------------------------------------------------------------------
# rx_cases.py  Stimulus of the receive buffer and crossing counter cases
# ----------------------------------------------------------------------------

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from mmtp_model import frames, stimulus  # noqa: E402
from topcase import CaseError  # noqa: E402


def every_crossing_stimulus(case, crossings, path):
    """One clean track in every crossing that is not a BCR crossing, none
    split, so that the last crossing of an orbit carries one as well."""
    built = stimulus.Case("every_crossing_%d" % case.bcr_period, case.seed, crossings,
                          bcr_period=case.bcr_period, background=case.background)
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
