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
    "relink-write-late": "the readout reset write 5 us later on the bus probe",
}

STOP_CHECK = "osc25_clk stopped while an event packet is on the wire, Ethernet domain reset"
EARLY_CHECK = "events accepted before the PHY link is up sent once it is up"
EVENTS_CHECK = "every event sent once in full, in accept order, with its number and crossing"
AGAIN_CHECK = "packet cut by the Ethernet reset sent again in full"
STATUS_CHECK = "readout status and counters after the reset"

# With a readout reset before the Ethernet reset
WRITE_CHECK = "readout reset written while an event frame is on the wire and the next event presented"
REPLY_STOP_CHECK = "osc25_clk stopped after the reply to the readout reset, Ethernet domain reset"
KEPT_CHECK = "events presented before the readout reset sent once in full, then the new numbering"
RESENT_CHECK = "event presented at the Ethernet reset sent in full once the link is up"
FLUSH_CHECK = "readout counters after the readout and Ethernet resets"
WRITE_LATE_PS = 5000000
REPLY_STOP_SLACK_PS = 100000
ACCEPT_CLEAR_PS = 1000000


class RelinkError(Exception):
    pass


# ----------------------------------------------------------------------------
# Case lines
# ----------------------------------------------------------------------------

class Plan:
    """relink lines: accept ROW [COUNT [EVERY]], stop ROW PACKET HOLD_PS,
    reset ROW EVENT GAP_NS, stop_reply DELAY_PS HOLD_PS, final ROW."""

    def __init__(self, case, rows):
        self.accepts = []
        self.stop = None
        self.reset = None
        self.reply_stop = None
        self.final = None
        for words in case.relink:
            key, values = words[0], [int(value) for value in words[1:]]
            if key == "accept":
                count = values[1] if len(values) > 1 else 1
                every = values[2] if len(values) > 2 else 1
                self.accepts += [values[0] + every * k for k in range(count)]
            elif key == "stop":
                self.stop = {"row": values[0], "packet": values[1], "hold_ps": values[2]}
            elif key == "reset":
                self.reset = {"row": values[0], "event": values[1], "gap_ns": values[2]}
            elif key == "stop_reply":
                self.reply_stop = {"delay_ps": values[0], "hold_ps": values[1]}
            elif key == "final":
                self.final = values[0]
            else:
                raise RelinkError("unknown relink line %s" % key)
        self.accepts.sort()
        if self.final is None or not self.accepts or (self.stop is None) == (self.reply_stop is None) \
                or (self.reset is None) != (self.reply_stop is None):
            raise RelinkError("a relink case needs accept and final lines, and a stop line or reset and "
                              "stop_reply lines")
        if len(set(self.accepts)) != len(self.accepts) or not 0 <= self.accepts[0] <= self.accepts[-1] < rows:
            raise RelinkError("accept rows repeat or lie outside the %d rows" % rows)
        first = self.stop or self.reset
        if not first["row"] < self.final < rows:
            raise RelinkError("the final read must follow the stop")
        if self.reset and self.reset["event"] < 1:
            raise RelinkError("the readout reset needs the frame of the event before its own")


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

    # Readout reset a set time after the end of the frame before the
    # chosen event's, on the reset destination ports
    if plan.reset:
        driver.at(rcs.row_time(case.preroll, plan.reset["row"]))
        run = driver.session(client, 0x0E40)
        driver.gate = {"ref": len(driver.schedule) - 1, "timeout": rcs.RESTART_TIMEOUT_PS,
                       "gap": plan.reset["gap_ns"] * 1000,
                       "match": "34:C352C352,43:%06X" % (plan.reset["event"] - 1)}
        run(ecs.write(rcs.CONTROL, rcs.ENABLE | rcs.READOUT_RESET), plan={"note": "readout reset"})
        driver.engine.reset()

    driver.at(rcs.row_time(case.preroll, plan.final))
    run = driver.session(client, 0x0E50)
    run(ecs.write(rcs.CONTROL, rcs.ENABLE | rcs.SNAPSHOT), ecs.read(0, 16),
        ecs.read_inc(rcs.READOUT_STATUS, len(WORDS)), plan={"note": "readout final"})
    driver.write(out, os.path.abspath(table_dir))

    case.plusargs.append("+eth_schedule=eth_schedule.txt")
    if plan.stop:
        stop_ps = rcs.row_time(case.preroll, plan.stop["row"])
        case.plusargs += ["+osc25_stop_packet=%d" % plan.stop["packet"], "+osc25_stop_after_ps=%d" % stop_ps,
                          "+osc25_stop_ps=%d" % plan.stop["hold_ps"]]
        summary = "osc25_clk stop in packet %d after row %d" % (plan.stop["packet"], plan.stop["row"])
    else:
        # The reply to the START comes first, the reset's second
        stop_ps = rcs.row_time(case.preroll, plan.reset["row"])
        case.plusargs += ["+osc25_stop_reply=2", "+osc25_stop_after_ps=%d" % stop_ps,
                          "+osc25_stop_delay_ps=%d" % plan.reply_stop["delay_ps"],
                          "+osc25_stop_ps=%d" % plan.reply_stop["hold_ps"]]
        summary = "readout reset in the frame of event %d, osc25_clk stop %d ps after its reply" % (
            plan.reset["event"], plan.reply_stop["delay_ps"])
    with open(os.path.join(out, "relink_plan.json"), "w") as handle:
        json.dump({"accepts": plan.accepts, "stop": plan.stop, "stop_ps": stop_ps, "final": plan.final,
                   "reset": plan.reset, "reply_stop": plan.reply_stop,
                   "client_mac": client.mac.hex(), "preroll": case.preroll}, handle, indent=1)
    return "%d accepts, %s" % (len(plan.accepts), summary)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def tb_times(folder):
    """osc25_clk stop and restart, and the Ethernet reset edges."""
    stop = restart = None
    resets = []
    with open(os.path.join(folder, "tb.log")) as handle:
        for line in handle:
            match = re.match(r"osc25 stopped at (\d+) ps (?:in packet|after reply) (\d+) (?:from|ending at) "
                             r"(\d+) ps$", line.strip())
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


def event_captures(phy):
    """Readout packets in time order: whole ones, and those a reset cut."""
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
    return whole, cut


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
    if plan.get("reset"):
        check_reset_run(folder, plan, phy, (stop, restart, resets), numbers, checks, inject)
        return
    accepts = plan["accepts"]
    latency = DEFAULT_LATENCY

    # Readout packets: whole ones, and those the reset cut
    whole, cut = event_captures(phy)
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


# ----------------------------------------------------------------------------
# Readout reset before the Ethernet reset
# ----------------------------------------------------------------------------

def log_lines(folder):
    """CONTROL writes on the bus probe and the changes of utx1_valid."""
    writes, valid = [], []
    with open(os.path.join(folder, "tb.log")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "bus_req" and int(fields[2], 16) == rcs.CONTROL \
                    and fields[3] == "1":
                writes.append(int(fields[1]))
            elif len(fields) == 4 and fields[:2] == ["state", "utx1_valid"]:
                valid.append((int(fields[2]), int(fields[3])))
    return writes, valid


def level_at(changes, time):
    level = None
    for when, value in changes:
        if when > time:
            break
        level = value
    return level


def check_reset_run(folder, plan, phy, times, numbers, checks, inject=()):
    """The readout reset reaches the bus while the frame of event K is on
    the wire and event K + 1 is presented, and osc25_clk stops a set time
    after its reply. Events 0 to K + 1 are sent once in full, K + 1 after
    the Ethernet reset, the other queued events are discarded, and the
    accepts after the reset are numbered from 0."""
    stop, restart, resets = times
    try:
        writes, valid = log_lines(folder)
    except (OSError, ValueError) as error:
        checks.add(WRITE_CHECK, False, "testbench log unreadable: %s" % error)
        return
    reset, event = plan["reset"], plan["reset"]["event"]
    after = rcs.row_time(plan["preroll"], reset["row"])
    write = next((time for time in writes if time >= after), None)
    if "relink-write-late" in inject and write is not None:
        write += WRITE_LATE_PS
        print("  injected: readout reset write at %.3f us" % (write / 1e6))
    whole, _ = event_captures(phy)
    events = [(capture, event_of(capture.parsed.payload)) for capture in whole]

    # Accepts of the old and the new numbering, none close to the write
    accepts = plan["accepts"]
    old = [row for row in accepts if write is None or rcs.row_time(plan["preroll"], row) < write]
    new = accepts[len(old):]
    close = [row for row in accepts
             if write is not None and abs(rcs.row_time(plan["preroll"], row) - write) < ACCEPT_CLEAR_PS]
    kept = min(event + 2, len(old))

    # The write inside the frame of event K, with K + 1 presented
    frame = next((capture for capture, header in events if header["number"] == event and capture.start >= after),
                 None)
    level = level_at(valid, write) if write is not None else None
    checks.add(WRITE_CHECK, write is not None and frame is not None and frame.start <= write <= frame.end
               and level == 1 and not close,
               "no CONTROL write after row %d" % reset["row"] if write is None else
               "write at %.3f us, frame of event %d %s, utx1_valid %s%s" % (
                   write / 1e6, event, "from %.3f to %.3f us" % (frame.start / 1e6, frame.end / 1e6)
                   if frame else "not sent", "unlogged" if level is None else level,
                   ", accepts at rows %s within 1 us of it" % short(close) if close else ""))

    # The stop a set time after the reply to the write, and the reset
    reply = None
    if write is not None:
        mac = bytes.fromhex(plan["client_mac"])
        reply = next((capture for capture in sorted(phy.captures, key=lambda c: c.start)
                      if capture.start > write and capture.parsed.kind == "udp" and capture.parsed.frame[:6] == mac
                      and getattr(capture.parsed, "source_port", None) == ef.REGISTER_PORT), None)
    delay = plan["reply_stop"]["delay_ps"]
    reset_rise = next((time for time, value in resets if value == 1 and stop and time >= stop[0]), None)
    reset_fall = next((time for time, value in resets if value == 0 and reset_rise and time > reset_rise), None)
    ok = stop is not None and reply is not None and restart is not None and reset_fall is not None \
        and abs(stop[2] - reply.end) <= REPLY_STOP_SLACK_PS and abs(stop[0] - stop[2] - delay) <= 1000
    checks.add(REPLY_STOP_CHECK, ok, "no stop logged" if stop is None else
               "reply %s, stopped at %.3f us, %d ns after the reply ended at %.3f us, reset from %s to %s" % (
                   "from %.3f to %.3f us" % (reply.start / 1e6, reply.end / 1e6) if reply else "not captured",
                   stop[0] / 1e6, (stop[0] - stop[2]) // 1000, stop[2] / 1e6,
                   "%.3f us" % (reset_rise / 1e6) if reset_rise else "never",
                   "%.3f us" % (reset_fall / 1e6) if reset_fall else "never"))

    # Event numbers in time order: 0 to K + 1 of the old numbering, then
    # the new numbering from 0
    wanted = [(k, old[k]) for k in range(kept)] + [(k, row) for k, row in enumerate(new)]
    got = [header["number"] for _, header in events]
    wrong = []
    if got != [number for number, _ in wanted]:
        wrong.append("event numbers %s, expected %s" % (short(got), short([number for number, _ in wanted])))
    for (_, header), (number, row) in zip(events, wanted):
        want = numbers[row - DEFAULT_LATENCY] if 0 <= row - DEFAULT_LATENCY < len(numbers) else None
        if header["number"] == number and want is not None and header["crossing"] != want:
            wrong.append("event %d carries crossing %d, expected %d" % (number, header["crossing"], want))
        if header["ecr"] or header["crossing"] != header["records"][1] or header["flags"] & 0xF1 \
                or header["dropped"]:
            wrong.append("event %d header or record numbers %s" % (header["number"], header))
    checks.add(KEPT_CHECK, not wrong, "%d whole packets, %d accepts before the reset of which %d kept, %d after%s" % (
        len(whole), len(old), kept, len(new), " (first: %s)" % wrong[0] if wrong else ""))
    for line in wrong[1:eth_check.MAX_PRINTED]:
        print("  " + line)

    # Event K + 1 after the reset, once the link is up. The packets of the
    # old numbering are those before the first accept of the new one.
    link = next((int(fields[0]) for fields in phy.mdio
                 if reset_fall and int(fields[0]) > reset_fall and fields[1] == "read" and fields[3] == "1"
                 and int(fields[4], 16) & 0x24 == 0x24 and int(fields[4], 16) != 0xFFFF), None)
    first_new = rcs.row_time(plan["preroll"], new[0]) if new else None
    last_old = next((capture for capture, header in events if header["number"] == kept - 1
                     and (first_new is None or capture.start < first_new)), None)
    checks.add(RESENT_CHECK, last_old is not None and link is not None and last_old.start > link,
               "link up again at %s, event %d %s" % (
                   "%.3f us" % (link / 1e6) if link else "never", kept - 1,
                   "sent from %.3f us" % (last_old.start / 1e6) if last_old else "not sent"))

    # Readout words after both resets
    words = final_words(phy, plan)
    if words is None:
        checks.add(FLUSH_CHECK, False, "final read not answered")
        return
    faults = []
    if words["READOUT_STATUS"] & 0xFF06:
        faults.append("READOUT_STATUS %08X" % words["READOUT_STATUS"])
    for name, want in (("L1A_ACCEPTS", len(accepts)), ("EVENTS_SENT", kept + len(new)), ("EVENTS_DROPPED", 0),
                       ("EVENTS_FLUSHED", len(old) - kept), ("NEXT_EVENT", len(new))):
        if words[name] != want:
            faults.append("%s %d, expected %d" % (name, words[name], want))
    checks.add(FLUSH_CHECK, not faults, "; ".join(faults) if faults else ", ".join(
        "%s %d" % (name, words[name]) for name in WORDS[1:5] + ("NEXT_EVENT",)) + ", no event waiting")
