# ----------------------------------------------------------------------------
# start_check.py  Checks of a run from a random start state
# ----------------------------------------------------------------------------

import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import eth_check  # noqa: E402
import eth_client as ec  # noqa: E402
import eth_frames as ef  # noqa: E402

RANDOM_BUILD = "obj_random"
ALIGN_PS = 100 * 1000000
SIDES = (("rxl", range(4)), ("rxr", range(4, 8)))
READOUT_NAMES = ("READOUT_STATUS", "L1A_ACCEPTS", "EVENTS_SENT", "EVENTS_DROPPED", "EVENTS_FLUSHED",
                 "ECR_COUNT", "BUSY_CROSSINGS", "BUSY_ASSERTS", "QUEUE_LEVEL", "NEXT_EVENT")
# Bits of READOUT_STATUS compared, the other words whole
STATUS_BITS = 0xFF07

BUILD_CHECK = "run from a random start state"
RTL_CHECK = "no RTL check failed in the simulation"
ALIGN_CHECK = "every plane aligned within 100 us of continuous training"
BUSY_CHECK = "BUSY low from the end of the first core reset"
READOUT_CHECK = "readout words after configuration show no event"

START_INJECTIONS = {
    "start-zero": "the run taken as one from the build with a zero start",
    "start-rtl": "one failed RTL check in the simulation log",
    "start-align": "plane 5 aligned 101 us after the end of its receive reset",
    "start-busy": "BUSY high for one crossing after the first core reset",
    "start-level": "QUEUE_LEVEL read with 233 as its highest level",
}


class StartError(Exception):
    pass


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def clear_accepts(path):
    """ttc_l1a low in every row, so the derandomizer must stay empty."""
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("F "):
                fields = line.split()
                fields[3] = "0"
                line = " ".join(fields) + "\n"
            lines.append(line)
    with open(path, "w") as handle:
        handle.writelines(lines)
    return "%s: every accept cleared" % path


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_lines(path):
    if not os.path.isfile(path):
        raise StartError("%s missing" % path)
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def build_of(folder):
    lines = read_lines(os.path.join(folder, "build.txt"))
    if len(lines) != 1 or len(lines[0]) != 1:
        raise StartError("build.txt unparsed")
    return os.path.basename(lines[0][0].rstrip("/"))


def state_changes(folder, name):
    """(time, value) of every logged change of a testbench state."""
    changes = []
    for fields in read_lines(os.path.join(folder, "tb.log")):
        if fields[:2] != ["state", name]:
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise StartError("tb.log: unparsed line %s" % " ".join(fields))
        changes.append((int(fields[2]), int(fields[3])))
    return changes


def release(folder, name):
    """Time of the first fall of a synchronized reset. A reset that starts
    high from its initial value logs no rise, so a first change to low
    after time 0 is a fall as well."""
    high = False
    for index, (time, value) in enumerate(state_changes(folder, name)):
        if value:
            high = True
        elif high or (index == 0 and time > 0):
            return time
    raise StartError("tb.log: no end of a %s reset" % name[4:])


def core_release(folder):
    return release(folder, "rst_core")


def rtl_failures(folder):
    path = os.path.join(folder, "sim.log")
    if not os.path.isfile(path):
        raise StartError("%s missing" % path)
    failures = []
    finished = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if "RTL check failed" in line:
                failures.append(line.split(": RTL check")[0].replace("%Error: ", "").strip())
            elif "Verilog $finish" in line:
                finished = True
    if not finished:
        raise StartError("sim.log has no $finish")
    return failures


def busy_changes(folder):
    changes = []
    for fields in read_lines(os.path.join(folder, "busy.txt")):
        if len(fields) != 3 or fields[0] != "B" or fields[2] not in ("0", "1"):
            raise StartError("busy.txt: unparsed line %s" % " ".join(fields))
        changes.append((int(fields[1]), int(fields[2])))
    if not changes:
        raise StartError("busy.txt holds no BUSY level")
    return changes


def readout_words(folder):
    """The ten readout words of the marked request, from the board's reply."""
    with open(os.path.join(folder, "eth_plan.json")) as handle:
        plan = json.load(handle)
    marked = [line for line in plan["lines"] if line.get("start_readout")]
    if len(marked) != 1:
        raise StartError("eth_plan.json marks %d requests of the readout words" % len(marked))
    request = marked[0]
    phy = eth_check.PhyLog(os.path.join(folder, "eth_phy.txt"))
    for capture in phy.captures:
        parsed = capture.parsed
        if parsed.kind != "udp" or getattr(parsed, "source_port", None) != ef.REGISTER_PORT \
                or parsed.dest_port != request["port"]:
            continue
        try:
            decoded = ec.decode_reply(parsed.payload)
        except ec.ProtocolError:
            continue
        if (decoded["session"], decoded["seq"]) != (request["session"], request["seq"]):
            continue
        results = decoded["results"]
        if len(results) != 3 or any(result["status"] for result in results) or len(results[2]["data"]) != 10:
            raise StartError("readout words answered with %s" % results)
        return list(results[2]["data"])
    raise StartError("no reply to the request of the readout words")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_build(case, folder, checks, inject):
    try:
        build = build_of(folder)
        args = [fields[0] for fields in read_lines(os.path.join(folder, "plusargs.txt"))]
    except StartError as error:
        checks.add(BUILD_CHECK, False, str(error))
        return
    if "start-zero" in inject:
        build = "obj"
        print("  injected: run taken from the zero start build")
    wanted = ["+verilator+rand+reset+2", "+verilator+seed+%d" % case.random_start]
    missing = [arg for arg in wanted if arg not in args]
    checks.add(BUILD_CHECK, build.startswith(RANDOM_BUILD) and not missing,
               "build %s, seed %d%s" % (build, case.random_start,
                                        ", missing " + " ".join(missing) if missing else ""))


def check_rtl(folder, checks, inject):
    try:
        failures = rtl_failures(folder)
    except StartError as error:
        checks.add(RTL_CHECK, False, str(error))
        return
    if "start-rtl" in inject:
        failures.append("rtl/injected.sv:1")
        print("  injected: one failed RTL check")
    places = {}
    for place in failures:
        places[place] = places.get(place, 0) + 1
    checks.add(RTL_CHECK, not failures, "%d failed%s" % (len(failures), "".join(
        ", %s %d times" % item for item in sorted(places.items())[:6])))


def check_align(folder, checks, inject):
    problems = []
    try:
        aligned = state_changes(folder, "aligned")
        ends = {side: release(folder, "rst_" + side) for side, _ in SIDES}
    except StartError as error:
        checks.add(ALIGN_CHECK, False, str(error))
        return
    if not aligned:
        checks.add(ALIGN_CHECK, False, "tb.log holds no aligned flags")
        return
    latest = []
    for side, planes in SIDES:
        for plane in planes:
            level, rise = 0, None
            for time, value in aligned:
                bit = (value >> plane) & 1
                if bit and not level:
                    rise = time
                level = bit
            if "start-align" in inject and plane == 4 and rise is not None:
                rise = ends[side] + ALIGN_PS + 1000000
                print("  injected: plane 5 aligned at %.3f us" % (rise / 1e6))
            if not level or rise is None:
                problems.append("plane %d not aligned at the end" % (plane + 1))
            elif rise - ends[side] > ALIGN_PS:
                problems.append("plane %d aligned %.3f us after its %s reset" % (
                    plane + 1, (rise - ends[side]) / 1e6, side))
            else:
                latest.append(rise - ends[side])
    detail = "; ".join(problems) if problems else "last %.3f us after its receive reset" % (max(latest) / 1e6)
    checks.add(ALIGN_CHECK, not problems, detail)


def check_busy(folder, checks, inject):
    try:
        release = core_release(folder)
        changes = busy_changes(folder)
    except StartError as error:
        checks.add(BUSY_CHECK, False, str(error))
        return
    if "start-busy" in inject:
        changes += [(release + 100000, 1), (release + 125000, 0)]
        changes.sort()
        print("  injected: BUSY high from %.3f us" % ((release + 100000) / 1e6))
    level = None
    highs = []
    for time, value in changes:
        if time <= release:
            level = value
        elif value:
            highs.append(time)
    if level:
        highs.insert(0, release)
    detail = "core reset ends at %.3f us, %d BUSY records" % (release / 1e6, len(changes))
    if highs:
        detail += ", high at %s" % ", ".join("%.3f us" % (time / 1e6) for time in highs[:5])
    checks.add(BUSY_CHECK, level is not None and not highs, detail if level is not None else
               "no BUSY level at the end of the core reset")


def check_readout(folder, checks, inject):
    try:
        words = readout_words(folder)
    except (StartError, eth_check.CheckError, OSError, ValueError, KeyError) as error:
        checks.add(READOUT_CHECK, False, str(error))
        return
    if "start-level" in inject:
        words[8] |= 233 << 16
        print("  injected: QUEUE_LEVEL highest level 233")
    words[0] &= STATUS_BITS
    text = ["%s %#x" % (name, value) for name, value in zip(READOUT_NAMES, words)]
    wrong = [item for item, value in zip(text, words) if value]
    checks.add(READOUT_CHECK, not wrong, ", ".join(wrong) if wrong else "all zero")


def check_start(case, folder, checks, inject=()):
    inject = set(inject)
    check_build(case, folder, checks, inject)
    check_rtl(folder, checks, inject)
    check_align(folder, checks, inject)
    check_busy(folder, checks, inject)
    check_readout(folder, checks, inject)
