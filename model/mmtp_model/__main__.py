# ----------------------------------------------------------------------------
# __main__.py  Command line of the model
# ----------------------------------------------------------------------------

import argparse
import sys

from . import frames
from .stimulus import (StimulusError, build_case, expected_words, offsets_from_header,
                       read_present, read_stim, write_expect, write_stim, CASES)
from .studies import run_accuracy, run_efficiency, run_late_study
from .tables import parse_offsets, write_images


def command_tables(args):
    if args.stim and args.offsets:
        raise StimulusError("give either --offsets or --stim")
    offsets = offsets_from_header(read_stim(args.stim)[0]) if args.stim else parse_offsets(args.offsets)
    for path in write_images(args.out, offsets):
        print(path)
    return 0


def command_stim(args):
    case = build_case(args.case, args.seed, args.crossings)
    write_stim(args.out, case)
    print("%s: case %s, seed %d, %d crossings, %d tracks" % (
        args.out, args.case, args.seed, case.stream.crossings, len(case.stream.tracks)))
    return 0


def command_expect(args):
    header, rows = read_stim(args.stim)
    present = read_present(args.present, len(rows)) if args.present else None
    words, model = expected_words(header, rows, present)
    write_expect(args.out, words)
    candidates = sum(frames.is_candidate(word) for pair in words for word in pair)
    print("%s: %d crossings, %d candidates, parity drops %s, quarter overflow %s" % (
        args.out, len(rows), candidates, model.counters["parity"], model.counters["overflow"]))
    return 0


def command_accuracy(args):
    ok = run_accuracy(args.tracks, args.seed, args.background, args.efficiency,
                      args.tolerance, args.limit)
    return 0 if ok else 1


def command_efficiency(args):
    ok = run_efficiency(args.tracks, args.seed, int(args.coinc_mode, 0), int(args.road_window, 0),
                        args.dtheta / 1e3)
    return 0 if ok else 1


def command_late(args):
    ok = run_late_study(args.tracks, args.seed, args.background, args.jobs)
    return 0 if ok else 1


def command_selftest(args):
    failures = []
    if frames.IDLE_WORD != 0x000000000000AF:
        failures.append("idle word 0x%014X, expected 0x000000000000AF" % frames.IDLE_WORD)
    count = frames.decode_frame(frames.TRAINING_FRAME)["count"]
    if count != 7:
        failures.append("training frame hit count %d, expected 7" % count)
    if frames.lane_words(frames.TRAINING_FRAME) != [0x3F80, 0x3FC0, 0x3FE0, 0x3FF0]:
        failures.append("training lane words differ")
    for failure in failures:
        print("FAIL  %s" % failure)
    print("idle word 0x%014X, training frame 0x%014X with hit count %d: %s" % (
        frames.IDLE_WORD, frames.TRAINING_FRAME, count, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


def parser():
    top = argparse.ArgumentParser(prog="python3 -m mmtp_model")
    commands = top.add_subparsers(dest="command", required=True)

    sub = commands.add_parser("tables", help="write the table images")
    sub.add_argument("--out", required=True)
    sub.add_argument("--offsets", help="eight alignment constants in mm, plane 1 first")
    sub.add_argument("--stim", help="take the alignment constants of a stimulus file")
    sub.set_defaults(run=command_tables)

    sub = commands.add_parser("stim", help="write a stimulus file")
    sub.add_argument("--seed", type=int, required=True)
    sub.add_argument("--crossings", type=int, help="default depends on the case")
    sub.add_argument("--case", required=True,
                     help="%s, or bcr_N for any orbit length N" % ", ".join(CASES))
    sub.add_argument("--out", required=True)
    sub.set_defaults(run=command_stim)

    sub = commands.add_parser("expect", help="write the expected output words")
    sub.add_argument("--stim", required=True)
    sub.add_argument("--present")
    sub.add_argument("--out", required=True)
    sub.set_defaults(run=command_expect)

    sub = commands.add_parser("accuracy", help="fixed-point against double-precision fit")
    sub.add_argument("--tracks", type=int, default=10000)
    sub.add_argument("--seed", type=int, required=True)
    sub.add_argument("--background", type=float, default=1.0, help="hits per plane and crossing")
    sub.add_argument("--efficiency", type=float, default=0.95)
    sub.add_argument("--tolerance", type=float, default=0.5, help="mrad")
    sub.add_argument("--limit", type=float, default=0.99)
    sub.set_defaults(run=command_accuracy)

    sub = commands.add_parser("efficiency", help="road window efficiency on clean tracks")
    sub.add_argument("--tracks", type=int, default=10000)
    sub.add_argument("--seed", type=int, required=True)
    sub.add_argument("--coinc-mode", default="0x044")
    sub.add_argument("--road-window", default="0x072")
    sub.add_argument("--dtheta", type=float, default=15.0, help="largest delta-theta, mrad")
    sub.set_defaults(run=command_efficiency)

    sub = commands.add_parser("late", help="trigger efficiency per mode with late planes")
    sub.add_argument("--tracks", type=int, default=1000)
    sub.add_argument("--seed", type=int, required=True)
    sub.add_argument("--background", type=float, default=1.0, help="hits per plane and crossing")
    sub.add_argument("--jobs", type=int, default=4)
    sub.set_defaults(run=command_late)

    sub = commands.add_parser("selftest", help="idle word and training frame")
    sub.set_defaults(run=command_selftest)
    return top


def main(argv=None):
    args = parser().parse_args(argv)
    try:
        return args.run(args)
    except (StimulusError, ValueError, OSError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
