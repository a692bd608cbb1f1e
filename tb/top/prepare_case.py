#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prepare_case.py  Stimulus, tables and settings of one case
# ----------------------------------------------------------------------------
"""Usage: prepare_case.py CASE --out DIR [--long] [--crossings N] [--preroll N]

Writes DIR/stim.txt, DIR/settings.txt, DIR/plusargs.txt and DIR/tables/.
The model cases come from the model's command line. Cases with an orbit
length that the command line does not offer are built here from the
model's stimulus API.
"""
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from topcase import Case, CaseError  # noqa: E402


def model(*args):
    command = [sys.executable, "-m", "mmtp_model"] + [str(arg) for arg in args]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CaseError("%s failed: %s" % (" ".join(command), result.stderr.strip()))
    return result.stdout


def orbit_stimulus(case, crossings, path):
    """Clean tracks on background with BCR every bcr_period crossings and
    tracks on both sides of every orbit boundary."""
    from mmtp_model import stimulus

    built = stimulus.Case("orbit_%d" % case.bcr_period, case.seed, crossings,
                          bcr_period=case.bcr_period, background=case.background)
    if case.orbits:
        import rx_cases
        rx_cases.apply_orbits(case, built)
    stream, generator = built.stream, built.generator
    rng = generator.rng
    recent = []
    busy = set()

    # Orbit boundaries, no track straddling into a BCR crossing
    for bcr in stream.bcr_crossings()[1:]:
        for offset in (-2, -1, 1, 2):
            crossing = bcr + offset
            if stimulus.FIRST_BCR + stimulus.UNMASK_WAIT <= crossing < crossings - 1 \
                    and not stream.bcr[crossing + 1]:
                road = stimulus.far_road(rng, recent)
                recent = (recent + [road])[-3:]
                stream.add_track(stimulus.clean_track(generator, crossing, road, tag="boundary"))
                busy.add(crossing)

    # Tracks inside the orbits, every few crossings, some split in two
    start = stimulus.FIRST_BCR + stimulus.UNMASK_WAIT
    for crossing in range(start, crossings - 2, case.track_every):
        if crossing in busy or stream.bcr[crossing] or stream.bcr[crossing + 1] or stream.bcr[crossing + 2]:
            continue
        road = stimulus.far_road(rng, recent)
        recent = (recent + [road])[-3:]
        late = stimulus.random_split(rng) if rng.random() < 0.2 else None
        stream.add_track(stimulus.clean_track(generator, crossing, road, late, "orbit"))
    # Concentrators that restart send training frames in place of data, with
    # their crossing counters out of step until the next BCR
    for planes, row, count in case.train:
        for plane in planes:
            stream.concentrator_reset(plane - 1, row, count)
    stream.add_background()
    stimulus.write_stim(path, built)
    return "%s: orbit %d, seed %d, %d crossings, %d tracks" % (
        path, case.bcr_period, case.seed, crossings, len(stream.tracks))


def prepare(name, out, long_run=False, crossings=None, preroll=None):
    case = Case(name)
    os.makedirs(out, exist_ok=True)
    stim = os.path.join(out, "stim.txt")
    crossings = crossings or case.rows(long_run)
    if preroll is not None:
        case.preroll = preroll

    if case.stim == "orbit" and case.every_crossing:
        import rx_cases
        print(rx_cases.every_crossing_stimulus(case, crossings, stim))
    elif case.stim == "orbit":
        print(orbit_stimulus(case, crossings, stim))
    else:
        print(model("stim", "--seed", case.seed, "--crossings", crossings, "--case", case.stim,
                    "--out", stim).strip())

    # Training frames in place of data frames and other frames in place of
    # the BCR frame, rx_cases.py
    if case.training:
        import rx_cases
        print(rx_cases.place_training(case, stim))
    if case.bcr_frames:
        import rx_cases
        print(rx_cases.place_bcr_frames(case, stim))

    # Monitoring stimulus edits and scenarios, mon_cases.py
    if case.monitor or case.eth:
        import mon_cases
        if case.monitor:
            print(mon_cases.edit_stimulus(case, stim, case.seed))

    model("tables", "--stim", stim, "--out", os.path.join(out, "tables"))

    # A run from a random start takes no accept, so the readout stays empty
    if case.random_start is not None:
        import start_check
        print(start_check.clear_accepts(stim))

    # Readout cases: TTC pattern and their own register traffic
    if case.readout:
        import readout_cases
        try:
            print(readout_cases.prepare(case, out, crossings))
        except readout_cases.ReadoutError as error:
            raise CaseError(str(error))
        case.plusargs += ["+eth_schedule=eth_schedule.txt", "+ttc_ecr=ttc_ecr.txt"]

    # Ethernet traffic of the PHY model, with the plane counter reads of
    # rx_cases.py among its scenarios
    if case.eth:
        import eth_cases
        import rx_cases  # noqa: F401
        try:
            print(eth_cases.prepare(case, out, crossings))
        except eth_cases.ScenarioError as error:
            raise CaseError(str(error))
        case.plusargs.append("+eth_schedule=eth_schedule.txt")

    # Readout across a late link and an Ethernet reset, readout_relink.py
    if case.relink:
        import readout_relink
        if case.readout or case.eth:
            raise CaseError("a relink case carries no other readout or Ethernet traffic")
        try:
            print(readout_relink.prepare(case, out, crossings))
        except readout_relink.RelinkError as error:
            raise CaseError(str(error))

    with open(os.path.join(out, "settings.txt"), "w") as handle:
        for line in case.settings_lines():
            handle.write(line + "\n")
    with open(os.path.join(out, "plusargs.txt"), "w") as handle:
        for arg in case.plusargs:
            handle.write(arg + "\n")
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--out", required=True)
    parser.add_argument("--long", action="store_true")
    parser.add_argument("--crossings", type=int)
    parser.add_argument("--preroll", type=int)
    args = parser.parse_args()
    try:
        prepare(args.case, args.out, args.long, args.crossings, args.preroll)
    except CaseError as error:
        print("prepare_case: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
