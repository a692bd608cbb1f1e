# ----------------------------------------------------------------------------
# readout_relink.py  Event packets across a late link and an Ethernet reset
# ----------------------------------------------------------------------------

import json
import os
import re
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import eth_cases as ecs  # noqa: E402
import eth_check  # noqa: E402
import eth_client as ec  # noqa: E402
import eth_frames as ef  # noqa: E402
import readout_cases as rcs  # noqa: E402

CLIENT_INDEX = 26
CLIENT_PORT = 48100
PACKET_BYTES = 230
RECORD_STARTS = (8, 82, 156)
DEFAULT_LATENCY = 400
CUT_COMPARE_MARGIN = 8

# Readout words from 0x000300, in address order
WORDS = ("READOUT_STATUS", "L1A_ACCEPTS", "EVENTS_SENT", "EVENTS_DROPPED", "EVENTS_FLUSHED", "ECR_COUNT",
         "BUSY_CROSSINGS", "BUSY_ASSERTS", "QUEUE_LEVEL", "NEXT_EVENT")

RELINK_INJECTIONS = {
    "relink-lost": "the first whole event packet removed from the capture",
    "relink-uncut": "the osc25_clk stop missing from the testbench log",
}

STOP_CHECK = "osc25_clk stopped while an event packet is on the wire, Ethernet domain reset"
EARLY_CHECK = "events accepted before the PHY link is up sent once it is up"
EVENTS_CHECK = "every event sent once in full, in accept order, with its number and crossing"
AGAIN_CHECK = "packet cut by the Ethernet reset sent again in full"
STATUS_CHECK = "readout status and counters after the reset"


class RelinkError(Exception):
    pass


# ----------------------------------------------------------------------------
# Case lines
# ----------------------------------------------------------------------------

class Plan:
    """relink lines: accept ROW [COUNT [EVERY]], stop ROW PACKET HOLD_PS,
    final ROW."""

    def __init__(self, case, rows):
        self.accepts = []
        self.stop = None
        self.final = None
        for words in case.relink:
            key, values = words[0], [int(value) for value in words[1:]]
            if key == "accept":
                count = values[1] if len(values) > 1 else 1
                every = values[2] if len(values) > 2 else 1
                self.accepts += [values[0] + every * k for k in range(count)]
            elif key == "stop":
                self.stop = {"row": values[0], "packet": values[1], "hold_ps": values[2]}
            elif key == "final":
                self.final = values[0]
            else:
                raise RelinkError("unknown relink line %s" % key)
        self.accepts.sort()
        if self.stop is None or self.final is None or not self.accepts:
            raise RelinkError("a relink case needs accept, stop and final lines")
        if len(set(self.accepts)) != len(self.accepts) or not 0 <= self.accepts[0] <= self.accepts[-1] < rows:
            raise RelinkError("accept rows repeat or lie outside the %d rows" % rows)
        if not self.stop["row"] < self.final < rows:
            raise RelinkError("the final read must follow the stop")


def prepare(case, out, rows):
    """TTC pattern, the PHY schedule of the final read and the plusargs of
    the osc25_clk stop."""
    plan = Plan(case, rows)
    pattern = rcs.Pattern.__new__(rcs.Pattern)
    pattern.accepts = set(plan.accepts)
    rcs.rewrite_stimulus(os.path.join(out, "stim.txt"), pattern)

    # The final read waits for the link after the reset. The stop resets
    # the protocol engine, so the client opens a session afterwards.
    table_dir = os.path.join(out, "tables")
    driver = ecs.Driver(table_dir)
    driver.engine.reset()
    client = driver.client("relink", CLIENT_INDEX, CLIENT_PORT)
    driver.at(rcs.row_time(case.preroll, plan.final))
    run = driver.session(client, 0x0E50)
    run(ecs.write(rcs.CONTROL, rcs.ENABLE | rcs.SNAPSHOT), ecs.read(0, 16),
        ecs.read_inc(rcs.READOUT_STATUS, len(WORDS)), plan={"note": "readout final"})
    driver.write(out, os.path.abspath(table_dir))

    stop_ps = rcs.row_time(case.preroll, plan.stop["row"])
    case.plusargs += ["+eth_schedule=eth_schedule.txt", "+osc25_stop_packet=%d" % plan.stop["packet"],
                      "+osc25_stop_after_ps=%d" % stop_ps, "+osc25_stop_ps=%d" % plan.stop["hold_ps"]]
    with open(os.path.join(out, "relink_plan.json"), "w") as handle:
        json.dump({"accepts": plan.accepts, "stop": plan.stop, "stop_ps": stop_ps, "final": plan.final,
                   "client_mac": client.mac.hex(), "preroll": case.preroll}, handle, indent=1)
    return "%d accepts, osc25_clk stop in packet %d after row %d" % (
        len(plan.accepts), plan.stop["packet"], plan.stop["row"])


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def tb_times(folder):
    """osc25_clk stop and restart, and the Ethernet reset edges."""
    stop = restart = None
    resets = []
    with open(os.path.join(folder, "tb.log")) as handle:
        for line in handle:
            match = re.match(r"osc25 stopped at (\d+) ps in packet (\d+) from (\d+) ps$", line.strip())
            if match:
                stop = tuple(int(value) for value in match.groups())
            match = re.match(r"osc25 restarted at (\d+) ps$", line.strip())
            if match:
                restart = int(match.group(1))
            fields = line.split()
            if len(fields) == 4 and fields[:2] == ["state", "eth_rst"]:
                resets.append((int(fields[2]), int(fields[3])))
    return stop, restart, resets


def event_of(payload):
    return {"ecr": payload[0], "number": int.from_bytes(payload[1:4], "big"),
            "crossing": struct.unpack("!H", payload[4:6])[0], "flags": payload[6], "dropped": payload[7],
            "records": [struct.unpack("!H", payload[start:start + 2])[0] for start in RECORD_STARTS]}


def final_words(phy, plan):
    """The readout words of the final read, or None."""
    mac = bytes.fromhex(plan["client_mac"])
    for capture in phy.captures:
        parsed = capture.parsed
        if parsed.kind != "udp" or parsed.errors or parsed.frame[:6] != mac \
                or getattr(parsed, "source_port", None) != ef.REGISTER_PORT:
            continue
        try:
            reply = ec.decode_reply(parsed.payload)
        except ec.ProtocolError:
            continue
        if len(reply["results"]) == 3 and len(reply["results"][2]["data"]) == len(WORDS) \
                and all(result["status"] == 0 for result in reply["results"]):
            return dict(zip(WORDS, reply["results"][2]["data"]))
    return None


def check_run(folder, numbers, checks, inject=()):
    try:
        with open(os.path.join(folder, "relink_plan.json")) as handle:
            plan = json.load(handle)
        phy = eth_check.PhyLog(os.path.join(folder, "eth_phy.txt"))
        stop, restart, resets = tb_times(folder)
    except (OSError, ValueError, KeyError, eth_check.CheckError) as error:
        checks.add("relink run outputs", False, str(error))
        return
    if "relink-uncut" in inject:
        stop = None
        print("  injected: osc25_clk stop removed")
    accepts = plan["accepts"]
    latency = DEFAULT_LATENCY

    # Readout packets: whole ones, and those the reset cut
    whole, cut = [], []
    for capture in sorted(phy.captures, key=lambda c: c.start):
        parsed, frame = capture.parsed, capture.parsed.frame
        if len(frame) < 42 or frame[12:14] != b"\x08\x00" or frame[23] != ef.PROTO_UDP \
                or struct.unpack("!H", frame[34:36])[0] == ef.REGISTER_PORT:
            continue
        if parsed.kind == "udp" and not parsed.errors and len(parsed.payload) == PACKET_BYTES:
            whole.append(capture)
        else:
            cut.append(capture)
    if "relink-lost" in inject and whole:
        removed = whole.pop(0)
        print("  injected: packet at %.3f us removed" % (removed.start / 1e6))

    # The stop, inside a packet, and the Ethernet reset it made
    reset_rise = next((time for time, value in resets if value == 1 and stop and time >= stop[0]), None)
    on_wire = stop is not None and any(c.start <= stop[0] <= c.end for c in cut)
    checks.add(STOP_CHECK, stop is not None and restart is not None and reset_rise is not None and on_wire,
               "no stop logged" if stop is None else
               "stopped at %.3f us in packet %d, restarted at %s, reset at %s, %d cut packets" % (
                   stop[0] / 1e6, stop[1], "%.3f us" % (restart / 1e6) if restart else "never",
                   "%.3f us" % (reset_rise / 1e6) if reset_rise else "never", len(cut)))

    # Event numbers from NEXT_EVENT, crossings from the local counter
    words = final_words(phy, plan)
    first = (words["NEXT_EVENT"] - len(accepts)) & 0xFFFFFF if words else None
    events = [event_of(capture.parsed.payload) for capture in whole]
    wrong = []
    if first is None:
        wrong.append("final read not answered, so the event numbers are not known")
    else:
        wanted = [(first + k) & 0xFFFFFF for k in range(len(accepts))]
        got = [event["number"] for event in events]
        if got != wanted:
            missing = [number for number in wanted if number not in got]
            wrong.append("event numbers %s, expected %d to %d%s" % (
                short(got), wanted[0], wanted[-1], ", missing %s" % short(missing) if missing else ""))
        for event in events:
            if event["number"] not in wanted:
                continue
            row = accepts[wanted.index(event["number"])] - latency
            want = numbers[row] if 0 <= row < len(numbers) else None
            if want is not None and event["crossing"] != want:
                wrong.append("event %d carries crossing %d, expected %d" % (event["number"], event["crossing"], want))
            if event["crossing"] != event["records"][1] or event["flags"] & 0xF1 or event["dropped"]:
                wrong.append("event %d header or record numbers %s" % (event["number"], event))
    checks.add(EVENTS_CHECK, not wrong, "%d whole packets for %d accepts%s" % (
        len(whole), len(accepts), " (first: %s)" % wrong[0] if wrong else ""))
    for line in wrong[1:eth_check.MAX_PRINTED]:
        print("  " + line)

    # Accepts before the link: their packets after it. The link is first up
    # with the first basic status read that shows link and auto-negotiation
    # complete.
    link = next((int(fields[0]) for fields in phy.mdio
                 if fields[1] == "read" and fields[3] == "1" and int(fields[4], 16) & 0x24 == 0x24
                 and int(fields[4], 16) != 0xFFFF), None)
    early = [k for k, row in enumerate(accepts) if rcs.row_time(plan["preroll"], row) < (link or 0)]
    late_sent = [capture for capture in whole
                 if first is not None and (event_of(capture.parsed.payload)["number"] - first) & 0xFFFFFF
                 in early]
    checks.add(EARLY_CHECK, link is not None and bool(early) and len(late_sent) == len(early)
               and all(capture.start > link for capture in late_sent),
               "link up at %s, %d accepts before it, %d of their packets sent after it" % (
                   "%.3f us" % (link / 1e6) if link else "never", len(early), len(late_sent)))

    # The cut packet again in full: its bytes are the start of a whole one
    again = None
    if stop is not None:
        inside = next((c for c in cut if c.start <= stop[0] <= c.end), None)
        if inside is not None:
            head = inside.raw[:max(0, len(inside.raw) - CUT_COMPARE_MARGIN)]
            again = next((c for c in whole if c.start > inside.end and c.raw.startswith(head)), None)
    if again is not None:
        detail = "sent again at %.3f us" % (again.start / 1e6)
    else:
        detail = "no cut packet" if stop is None else "no later whole packet starts with its bytes"
    checks.add(AGAIN_CHECK, again is not None, detail)

    # Readout words after the reset
    if words is None:
        checks.add(STATUS_CHECK, False, "final read not answered")
        return
    status = words["READOUT_STATUS"]
    faults = []
    if status & 0xFF06:
        faults.append("READOUT_STATUS %08X" % status)
    for name, want in (("L1A_ACCEPTS", len(accepts)), ("EVENTS_SENT", len(accepts)), ("EVENTS_DROPPED", 0),
                       ("EVENTS_FLUSHED", 0)):
        if words[name] != want:
            faults.append("%s %d, expected %d" % (name, words[name], want))
    checks.add(STATUS_CHECK, not faults, "; ".join(faults) if faults else ", ".join(
        "%s %d" % (name, words[name]) for name in WORDS[1:5]) + ", no event waiting")


def short(values):
    text = ",".join(str(value) for value in values[:10])
    return "[%s%s]" % (text, ",..." if len(values) > 10 else "")
