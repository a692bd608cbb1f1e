#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eth_check.py  Checker of the Ethernet traffic of a run
# ----------------------------------------------------------------------------
"""Usage: eth_check.py --run DIR [--inject KIND]...
       eth_check.py --loopback DIR [--inject KIND]...

With --run, checks the frames that the board sent in a top-level run
against the schedule, the protocol reference and the register model of
the board. With --loopback, checks a run of tb_eth_loopback, where every
frame sent must come back unchanged. Prints one line per check and then
'N passed, N failed'.
"""
import argparse
import bisect
import json
import os
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import eth_board as eb  # noqa: E402
import eth_client as ec  # noqa: E402
import eth_frames as ef  # noqa: E402
from mmtp_model import regproto as rp  # noqa: E402

MIN_GAP_PS = 96000
BYTE_PS = 8000
RESET_SEEN_PS = 200000
BEFORE_RESET_PS = 200000
AFTER_RESET_PS = 300000
ADDRESS_CHANGE_PS = 20000000
MAX_PRINTED = 12
SYNC_MARGIN_PS = 32000
FIRST_ACCESS_PS = 100000
CONFIG_SPACING_PS = 80000
CUT_MARGIN_PS = 200000

# The bridge sees a core hold through two eth_clk flip-flops, and a request
# reaches it two cycles after the master, so a request up to 16 ns after
# the hold ends is still refused with code 4
HOLD_TAIL_PS = 16000
BUS_CYCLE_PS = 8000
SWEEP_PACE_PS = 64000
CODE_DOWN = 4
CODE_MET = 5
CODE_HELD = 7

ETH_INJECTIONS = {
    "reply-data": "the first ID word read in a reply changed",
    "reply-status": "the status of the first OK result set to BUS_ERROR",
    "reply-lost": "the first register reply removed from the capture",
    "extra-reply": "the first register reply captured twice",
    "reply-source": "the source MAC of the first register reply changed",
    "fcs": "the FCS of the first captured frame broken",
    "ip-checksum": "the IPv4 header checksum of the first captured IPv4 frame broken",
    "udp-checksum": "the UDP checksum of the first register reply broken",
    "padding": "one byte added to the first captured frame of 64 bytes",
    "gap": "the second captured frame moved to 88 ns after the first",
    "tx-error": "TX_ER counted in the first captured frame",
    "arp-missing": "the first ARP reply removed from the capture",
    "arp-wrong": "the sender MAC of the first ARP reply changed",
    "icmp-data": "one data byte of the first echo reply changed",
    "bad-frame-good": "the first frame sent with a bad FCS taken as good",
    "counter": "the rise of RX_FCS between the two MAC counter reads lowered by one",
    "late": "every reply captured 1 ms later",
    "sweep-ok": "every BUS_ERROR of a reset sweep turned into OK",
    "sweep-error": "every OK access of a sweep that must not be refused turned into BUS_ERROR",
    "align-code": "every code 4 of an alignment access turned into code 7",
    "sweep-pace": "every access of a hold sweep taken as made 64 ns later, as with the bus pace of before",
    "align-flag": "the aligned flag of every alignment flag read inverted",
    "bus-in-reset": "the first bus access refused in a hold answered OK",
    "bus-spacing": "the access after the first configuration write moved to 40 ns after it",
    "bus-late": "every bus access within 200 ns after the end of a hold removed",
    "restore-late": "the limit of every restore and load check moved 1 ms earlier",
    "schedule-cut": "the end of the schedule missing from the PHY log",
    "phy-error": "an error line in the PHY log",
    "burst-lost": "the last reply to an ARP burst taken as missing",
}


FORMAT_CHECK = "frames sent by the board: preamble, FCS, headers, checksums, padding"
REPLY_CHECK = "register replies equal the reference"

# Check that each injection must break
ETH_BREAKS = {
    "reply-data": REPLY_CHECK,
    "reply-status": REPLY_CHECK,
    "reply-lost": REPLY_CHECK,
    "reply-source": REPLY_CHECK,
    "extra-reply": "no unexpected frame",
    "fcs": FORMAT_CHECK,
    "ip-checksum": FORMAT_CHECK,
    "udp-checksum": FORMAT_CHECK,
    "padding": FORMAT_CHECK,
    "gap": "inter-frame gap of 96 ns or more",
    "tx-error": "no TX_ER from the board",
    "arp-missing": "ARP requests answered",
    "arp-wrong": "ARP requests answered",
    "icmp-data": "ICMP echo answered with the same data",
    "bad-frame-good": "ICMP echo answered with the same data",
    "counter": "MAC counters rose by the frames between",
    "late": REPLY_CHECK,
    "sweep-ok": "core reset sweep: access refused in reset and accepted after it",
    "sweep-error": "rxl reset sweep: alignment read answered in the reset and after it",
    "align-code": "alignment access codes follow the core state",
    "sweep-pace": "core hold sweep: access inside the hold and in the first cycle after its end",
    "align-flag": "alignment flags read equal the planes' aligned state",
    "schedule-cut": "PHY schedule ran to its end",
    "phy-error": "no error in the PHY model",
    "burst-lost": "ARP burst",
    "bus-in-reset": "no access accepted while its domain is in reset",
    "bus-spacing": "next access 80 ns or more after a configuration write",
    "bus-late": "core access within 16 ns after the end of a reset",
    "restore-late": "scratch table words restored before the planes are unmasked",
}


class CheckError(Exception):
    pass


class Checks:
    def __init__(self, results=None):
        self.results = results if results is not None else []

    def add(self, name, ok, detail=""):
        self.results.append((name, bool(ok), detail))
        print("%s %s%s" % ("PASS" if ok else "FAIL", name, ": " + detail if detail else ""))

    def summary(self):
        passed = sum(1 for _, ok, _ in self.results if ok)
        failed = len(self.results) - passed
        print("%d passed, %d failed" % (passed, failed))
        return failed == 0 and passed > 0


# ----------------------------------------------------------------------------
# PHY log
# ----------------------------------------------------------------------------

class Capture:
    def __init__(self, index, start, end, errors, raw):
        self.index = index
        self.start = start
        self.end = end
        self.errors = errors
        self.raw = raw
        self.parsed = ef.Parsed(raw)
        self.used = None


class PhyLog:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError("%s missing" % path)
        self.sent = {}
        self.captures = []
        self.holds = []
        self.marks = {}
        self.gates = {}
        self.errors = []
        self.done = None
        self.mdio = []
        self.phy_reset = []
        self.links = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                try:
                    self.take(fields)
                except (ValueError, IndexError):
                    raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.strip()[:80]))

    def take(self, fields):
        kind = fields[0]
        if kind == "S":
            self.sent[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif kind == "T":
            self.captures.append(Capture(int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]),
                                         bytes.fromhex(fields[5]) if len(fields) > 5 else b""))
        elif kind == "H":
            self.holds.append((int(fields[1]), fields[2], int(fields[3]), int(fields[4])))
        elif kind == "N":
            self.marks[int(fields[1])] = int(fields[2])
        elif kind == "G":
            self.gates[int(fields[1])] = (int(fields[2]), fields[3])
        elif kind == "D":
            self.done = int(fields[1])
        elif kind == "E":
            self.errors.append(" ".join(fields[1:]))
        elif kind == "M":
            self.mdio.append(fields[1:])
        elif kind == "P":
            self.phy_reset.append((int(fields[1]), fields[2]))
        elif kind == "L":
            self.links.append(int(fields[1]))
        elif kind != "C":
            raise ValueError(kind)


def read_schedule(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            entry = {"kind": fields[0], "label": int(fields[1])}
            if fields[0] == "F":
                entry["error_byte"] = None if fields[7] == "-" else int(fields[7])
                entry["raw"] = bytes.fromhex(fields[8])
            lines.append(entry)
    return lines


# ----------------------------------------------------------------------------
# Receive rules of the Ethernet unit
# ----------------------------------------------------------------------------

def board_header_errors(parsed):
    """Fields that every frame of the board carries: zero padding, and an
    IPv4 header with type of service 0, identification 0, DF and TTL 64,
    and a UDP checksum of 0."""
    errors = []
    if any(getattr(parsed, "padding", b"")):
        errors.append("padding not zero")
    if hasattr(parsed, "ttl"):
        fields = (parsed.tos, parsed.ident, parsed.fragment, parsed.ttl)
        if fields != (0, 0, 0x4000, 64):
            errors.append("IPv4 type of service, identification, flags and TTL %s" % (fields,))
    if parsed.kind == "udp" and getattr(parsed, "udp_checksum", 0):
        errors.append("UDP checksum %04X, not 0" % parsed.udp_checksum)
    return errors


def rx_outcome(raw, error_byte, board_mac, board_ip):
    """Counters of the Ethernet unit that a frame sent to the board raises,
    and what the board does with it: 'arp', 'icmp', 'udp' or None."""
    start = raw.index(0xD5) + 1 if 0xD5 in raw[:9] else None
    frame = raw[start:] if start is not None else b""
    n = len(frame)
    if error_byte is not None or n < 4 or not ef.fcs_ok(frame):
        return ["RX_FCS"], None
    if n < 64 or n > 1518:
        return ["RX_LENGTH"], None
    d = n - 4
    dest, ethertype = frame[0:6], struct.unpack("!H", frame[12:14])[0]
    if dest != board_mac and not (ethertype == ef.ETHERTYPE_ARP and dest == ef.BROADCAST):
        return ["RX_GOOD", "RX_DROPPED"], None
    if ethertype == ef.ETHERTYPE_ARP:
        fields = struct.unpack("!HHBBH6s4s6s4s", frame[14:42])
        if fields[:5] == (1, ef.ETHERTYPE_IPV4, 6, 4, 1) and fields[8] == board_ip:
            return ["RX_GOOD", "ARP"], "arp"
        return ["RX_GOOD", "RX_DROPPED"], None
    if ethertype != ef.ETHERTYPE_IPV4:
        return ["RX_GOOD", "RX_DROPPED"], None
    header = frame[14:34]
    total, fragment = struct.unpack("!H", header[2:4])[0], struct.unpack("!H", header[6:8])[0]
    if header[0] != 0x45 or ef.checksum(header) != 0 or fragment & 0x3FFF or total < 28 or total > d - 14:
        return ["RX_GOOD", "IPV4_DROPPED"], None
    if header[16:20] != board_ip:
        return ["RX_GOOD", "RX_DROPPED"], None
    body = frame[34:14 + total]
    if header[9] == ef.PROTO_ICMP and body[0] == 8 and body[1] == 0:
        return ["RX_GOOD", "ICMP"], "icmp"
    if header[9] == ef.PROTO_UDP:
        length = struct.unpack("!H", body[4:6])[0]
        if length < 8 or length > total - 20:
            return ["RX_GOOD", "IPV4_DROPPED"], None
        if struct.unpack("!H", body[2:4])[0] != ef.REGISTER_PORT or length == 8:
            return ["RX_GOOD", "UDP_DROPPED"], None
        return ["RX_GOOD", "UDP"], "udp"
    return ["RX_GOOD", "RX_DROPPED"], None


# ----------------------------------------------------------------------------
# Domain state from the testbench log
# ----------------------------------------------------------------------------

def reset_intervals(tb_log, end_ps):
    """Intervals in which each domain's reset hold, or its reset after the
    domain's synchronizer, is asserted."""
    spans = {}
    opened = {}
    if not os.path.isfile(tb_log):
        return {domain: [] for domain in eb.DOMAINS}, False
    seen = False
    with open(tb_log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0] != "state" or "_" not in fields[1]:
                continue
            kind, domain = fields[1].split("_", 1)
            if kind not in ("hold", "rst") or domain not in eb.DOMAINS:
                continue
            seen = True
            key = (kind, domain)
            time, value = int(fields[2]), fields[3]
            if value == "1" and key not in opened:
                opened[key] = time
            elif value != "1" and key in opened:
                spans.setdefault(domain, []).append((opened.pop(key), time))
    for (_, domain), start in opened.items():
        spans.setdefault(domain, []).append((start, end_ps))
    intervals = {}
    for domain in eb.DOMAINS:
        merged = []
        for start, stop in sorted(spans.get(domain, [])):
            if merged and start <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], stop))
            else:
                merged.append((start, stop))
        intervals[domain] = merged
    return intervals, seen


def hold_rules(tb_log, slot_times, bcr_period, covered=()):
    """Trigger rules around every hold of the run, since the holds that the
    register traffic makes fall where the traffic takes them: words idle or
    as the model and planes absent after a core hold, any word but a false
    candidate after a transmit hold, with every plane present, and the
    planes of a receive side absent from its hold to the end. Holds inside the case's own loss
    windows are left to them."""
    intervals, _ = reset_intervals(tb_log, slot_times[-1] if slot_times else 0)
    rows = len(slot_times)
    span = 2 * bcr_period + 80
    rules = []
    for domain in ("core", "tx", "rxl", "rxr"):
        for start, _ in intervals.get(domain, []):
            row = bisect.bisect_right(slot_times, start) - 1
            if row < 0 or any(low <= row < high for low, high in covered):
                continue
            # The 20 crossings in the pipeline are lost with a core hold, and
            # the transmitter stops at a word boundary before its own
            low, high = max(0, row - 30), min(rows, row + span)
            if domain == "core":
                rules += ["either %d %d" % (low, high), "absent 1-8 %d %d" % (low, high)]
            elif domain == "tx":
                rules.append("loss %d %d" % (low, high))
            else:
                rules.append("absent %s %d %d" % ("1-4" if domain == "rxl" else "5-8", low, rows))
    return rules


def domain_states(intervals, low, high):
    """'up', 'reset' or 'either' for every domain over the time an access
    can take place."""
    states = {}
    for domain, spans in intervals.items():
        state = "up"
        for start, stop in spans:
            if start + RESET_SEEN_PS <= low and high <= stop:
                state = "reset"
                break
            if low < stop + AFTER_RESET_PS and high > start - BEFORE_RESET_PS:
                state = "either"
        states[domain] = state
    return states


def bus_accesses(tb_log):
    """(request time, address, write, response time, err, rdata) of every
    register bus access, when the testbench probes the bus. rdata is None
    when the probe does not log it."""
    accesses = []
    pending = None
    if not os.path.isfile(tb_log):
        return accesses
    with open(tb_log) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "bus_req" and len(fields) == 4:
                pending = (int(fields[1]), int(fields[2], 16), fields[3] == "1")
            elif fields and fields[0] == "bus_rsp" and len(fields) >= 3 and pending:
                data = int(fields[3], 16) if len(fields) > 3 else None
                accesses.append(pending + (int(fields[1]), fields[2] == "1", data))
                pending = None
    return accesses


def state_changes(tb_log, name):
    """(time, value) of every logged change of a testbench state, in time
    order."""
    changes = []
    if not os.path.isfile(tb_log):
        return changes
    with open(tb_log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "state" and fields[1] == name:
                changes.append((int(fields[2]), int(fields[3])))
    changes.sort()
    return changes


def marker_holds(tb_log):
    """Holds that the testbench made from the marker reads, by domain."""
    spans, opened = {}, {}
    if not os.path.isfile(tb_log):
        return spans
    with open(tb_log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 9 and fields[0] == "reset" and fields[6:8] == ["by", "marker"]:
                if fields[2] == "held":
                    opened[fields[8]] = int(fields[4])
                elif fields[2] == "released" and fields[8] in opened:
                    spans.setdefault(fields[1], []).append((opened.pop(fields[8]), int(fields[4])))
    return spans


def high_spans(changes, end_ps):
    """Intervals in which a logged state is not zero."""
    spans, opened = [], None
    for time, value in changes:
        if value and opened is None:
            opened = time
        elif not value and opened is not None:
            spans.append((opened, time))
            opened = None
    if opened is not None:
        spans.append((opened, end_ps))
    return spans


def steady_value(changes, low, high):
    """Value of a logged state from low to high, or None if it changes in
    between or was never logged before low."""
    times = [time for time, _ in changes]
    index = bisect.bisect_right(times, low) - 1
    if index < 0 or (index + 1 < len(changes) and changes[index + 1][0] <= high):
        return None
    return changes[index][1]


# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

class EthRun:
    """The traffic of one run: frames sent, frames captured, reference."""

    def __init__(self, folder, inject=()):
        self.folder = folder
        self.inject = set(inject)
        self.phy = PhyLog(os.path.join(folder, "eth_phy.txt"))
        self.schedule = read_schedule(os.path.join(folder, "eth_schedule.txt"))
        with open(os.path.join(folder, "eth_plan.json")) as handle:
            self.plan = json.load(handle)
        self.board = eb.BoardRegisters(self.plan["table_dir"] or None)
        self.engine = rp.RegProtoEngine(registers=self.board)
        self.sent_replies = 0
        if self.plan.get("counter_base") is not None:
            self.board.count_protocol(self.plan["counter_base"],
                                      lambda name: eb.protocol_counter(self.engine, name, self.sent_replies))
        end = max([c.end for c in self.phy.captures] + [t for _, t in self.phy.sent.values()] + [0])
        self.intervals, self.probed = reset_intervals(os.path.join(folder, "tb.log"), end + 1)
        self.failures = {}
        self.stats = {}
        self.replies = {}
        self.burst_replies = {}
        self.apply_injections_before()

    # ------------------------------------------------------------------
    # Injections into the inputs
    # ------------------------------------------------------------------

    def first_capture(self, test):
        return next((c for c in self.phy.captures if test(c)), None)

    def apply_injections_before(self):
        caps = self.phy.captures

        def reply_caps():
            return [c for c in caps if c.parsed.kind == "udp" and getattr(c.parsed, "source_port", 0) == ef.REGISTER_PORT]

        def rebuild(capture, frame):
            capture.raw = ef.PREAMBLE + frame
            capture.parsed = ef.Parsed(capture.raw)

        def refcs(frame):
            return frame[:-4] + ef.fcs(frame[:-4])

        if "reply-data" in self.inject:
            # The ID word, whose value the reference always knows
            for capture in reply_caps():
                payload = capture.parsed.payload
                position = payload.find(struct.pack("!I", eb.ID_VALUE), 8)
                if position >= 0 and position % 4 == 0:
                    frame = bytearray(capture.parsed.frame)
                    frame[42 + position + 3] ^= 0x01
                    rebuild(capture, refcs(bytes(frame)))
                    print("  injected: ID word changed in the reply captured at %d ps" % capture.start)
                    break
        if "reply-status" in self.inject:
            for capture in reply_caps():
                payload = capture.parsed.payload
                if len(payload) >= 12 and payload[9] == 0:
                    frame = bytearray(capture.parsed.frame)
                    frame[42 + 9] = 1
                    frame[40:42] = b"\0\0"
                    rebuild(capture, refcs(bytes(frame)))
                    print("  injected: status set to BUS_ERROR in the reply at %d ps" % capture.start)
                    break
        if "reply-lost" in self.inject and reply_caps():
            caps.remove(reply_caps()[0])
            print("  injected: first register reply removed")
        if "extra-reply" in self.inject and reply_caps():
            first = reply_caps()[0]
            copy = Capture(first.index, first.end + 200000, first.end + 200000 + first.end - first.start,
                           0, first.raw)
            caps.insert(caps.index(first) + 1, copy)
            print("  injected: first register reply captured twice")
        if "reply-source" in self.inject and reply_caps():
            capture = reply_caps()[0]
            frame = bytearray(capture.parsed.frame)
            frame[11] ^= 0x02
            rebuild(capture, refcs(bytes(frame)))
            print("  injected: source MAC changed at %d ps" % capture.start)
        if "fcs" in self.inject and caps:
            rebuild(caps[0], caps[0].parsed.frame[:-1] + bytes([caps[0].parsed.frame[-1] ^ 0x80]))
            print("  injected: FCS of the first captured frame broken")
        if "ip-checksum" in self.inject:
            capture = self.first_capture(lambda c: c.parsed.kind in ("udp", "icmp"))
            if capture:
                frame = bytearray(capture.parsed.frame)
                frame[24] ^= 0x10
                rebuild(capture, refcs(bytes(frame)))
                print("  injected: IPv4 checksum broken at %d ps" % capture.start)
        if "udp-checksum" in self.inject and reply_caps():
            capture = reply_caps()[0]
            frame = bytearray(capture.parsed.frame)
            frame[40:42] = b"\x12\x34"
            rebuild(capture, refcs(bytes(frame)))
            print("  injected: UDP checksum 1234 at %d ps" % capture.start)
        if "padding" in self.inject:
            capture = self.first_capture(lambda c: len(c.parsed.frame) == ef.MIN_FRAME)
            if capture:
                rebuild(capture, refcs(capture.parsed.frame[:-4] + b"\0" + b"\0\0\0\0"))
                print("  injected: one byte more in the frame at %d ps" % capture.start)
        if "gap" in self.inject and len(caps) > 1:
            length = caps[1].end - caps[1].start
            caps[1].start = caps[0].end + 88000
            caps[1].end = caps[1].start + length
            print("  injected: second frame 88 ns after the first")
        if "tx-error" in self.inject and caps:
            caps[0].errors = 1
            print("  injected: TX_ER in the first frame")
        if "arp-missing" in self.inject:
            capture = self.first_capture(lambda c: c.parsed.kind == "arp")
            if capture:
                caps.remove(capture)
                print("  injected: ARP reply at %d ps removed" % capture.start)
        if "arp-wrong" in self.inject:
            capture = self.first_capture(lambda c: c.parsed.kind == "arp")
            if capture:
                frame = bytearray(capture.parsed.frame)
                frame[22 + 5] ^= 0x01
                rebuild(capture, refcs(bytes(frame)))
                print("  injected: ARP sender MAC changed at %d ps" % capture.start)
        if "icmp-data" in self.inject:
            capture = self.first_capture(lambda c: c.parsed.kind == "icmp" and len(c.parsed.payload) > 0)
            if capture:
                frame = bytearray(capture.parsed.frame)
                frame[42] ^= 0xFF
                frame[42 + 1] ^= 0xFF
                rebuild(capture, refcs(bytes(frame)))
                print("  injected: echo reply data changed at %d ps" % capture.start)
        if "late" in self.inject:
            for capture in caps:
                capture.start += 1000000000
                capture.end += 1000000000
            print("  injected: every capture 1 ms later")
        if "schedule-cut" in self.inject:
            self.phy.done = None
            print("  injected: schedule end removed")
        if "phy-error" in self.inject:
            self.phy.errors.append("injected")
            print("  injected: PHY error line")

    # ------------------------------------------------------------------
    # Frames sent
    # ------------------------------------------------------------------

    def delivered(self, entry, parsed, board_mac, board_ip):
        """Why a sent frame gets no answer and reaches no client, or None."""
        counters, action = rx_outcome(entry["raw"], entry.get("error_byte"), board_mac, board_ip)
        if action is None and "bad-frame-good" in self.inject and counters == ["RX_FCS"] \
                and entry.get("error_byte") is None and not self.stats.get("bad_taken"):
            self.stats["bad_taken"] = True
            print("  injected: frame with a bad FCS taken as good")
            return None
        return None if action else "dropped, %s" % counters[-1]

    # ------------------------------------------------------------------
    # Main pass
    # ------------------------------------------------------------------

    def fail(self, name, text):
        self.failures.setdefault(name, []).append(text)

    def run(self, checks):
        phy = self.phy
        checks.add("PHY schedule ran to its end", phy.done is not None,
                   "%d of %d lines sent" % (len(phy.sent) + len(phy.holds) + len(phy.marks), len(self.schedule))
                   + ("" if phy.done is None else ", done at %.1f us" % (phy.done / 1e6)))
        checks.add("no error in the PHY model", not phy.errors,
                   "%d errors%s" % (len(phy.errors), " (first: %s)" % phy.errors[0] if phy.errors else ""))
        timeouts = sorted(label for label, (_, how) in phy.gates.items() if how == "timeout")
        self.check_frames(checks)
        self.replay(checks)
        self.report(checks, timeouts)

    # ------------------------------------------------------------------
    # Format of every frame the board sent
    # ------------------------------------------------------------------

    def check_frames(self, checks):
        bad, gaps, errors = [], [], []
        previous = None
        resets = self.intervals.get("eth", [])
        for capture in self.phy.captures:
            parsed = capture.parsed
            # A frame that an Ethernet reset stops is cut short on the wire
            if any(start <= capture.end <= start + CUT_MARGIN_PS for start, _ in resets):
                capture.used = "cut"
                self.stats["cut"] = self.stats.get("cut", 0) + 1
                previous = capture
                continue
            faults = parsed.errors + board_header_errors(parsed)
            if faults:
                bad.append("frame at %.3f us: %s" % (capture.start / 1e6, "; ".join(faults)))
            if capture.errors:
                errors.append("frame at %.3f us: TX_ER in %d bytes" % (capture.start / 1e6, capture.errors))
            if previous is not None and capture.start - previous.end < MIN_GAP_PS:
                gaps.append("%.1f ns before the frame at %.3f us" % ((capture.start - previous.end) / 1e3,
                                                                      capture.start / 1e6))
            previous = capture
        count = len(self.phy.captures)
        checks.add(FORMAT_CHECK, count > 0 and not bad, "%d frames, %d bad, %d cut by an Ethernet reset%s" % (
            count, len(bad), self.stats.get("cut", 0), self.first(bad)))
        checks.add("inter-frame gap of 96 ns or more", count > 0 and not gaps,
                   "%d short gaps%s" % (len(gaps), self.first(gaps)))
        checks.add("no TX_ER from the board", not errors, "%d frames%s" % (len(errors), self.first(errors)))
        for line in (bad + gaps + errors)[:MAX_PRINTED]:
            print("  " + line)

    @staticmethod
    def first(items):
        return " (first: %s)" % items[0] if items else ""

    # ------------------------------------------------------------------
    # Reference replay in time order
    # ------------------------------------------------------------------

    def replay(self, checks):
        phy = self.phy
        plan = self.plan["lines"]
        events = []
        for entry in self.schedule:
            label = entry["label"]
            if entry["kind"] == "F" and label in phy.sent:
                events.append((phy.sent[label][1], 1, label))
        for label, domain, start, _ in phy.holds:
            if domain == "eth":
                events.append((start, 0, label))
        events.sort()

        captures = self.phy.captures
        by_client = {}
        for capture in captures:
            parsed = capture.parsed
            if parsed.kind == "udp" and getattr(parsed, "source_port", None) == ef.REGISTER_PORT:
                by_client.setdefault((parsed.dest_ip, parsed.dest_port), []).append(capture)
        next_send = self.next_sends(events)
        history = [(0, self.board.board_mac(), self.board.board_ip())]
        self.sent_kinds = {}
        eth_resets = [start for _, domain, start, _ in phy.holds if domain == "eth"]

        for time, order, label in events:
            if order == 0:
                self.engine.reset()
                continue
            entry = self.schedule[label]
            info = plan[label]
            parsed = ef.Parsed(entry["raw"])
            start, end = phy.sent[label]
            board_mac, board_ip = history[-1][1], history[-1][2]
            why = self.delivered(entry, parsed, board_mac, board_ip)
            self.sent_kinds.setdefault(info.get("role"), []).append(label)
            if parsed.kind == "arp" and hasattr(parsed, "arp_op") and info.get("burst"):
                self.burst_arp(label, parsed, end, why)
                continue
            if parsed.kind == "arp" and hasattr(parsed, "arp_op"):
                self.check_arp(label, parsed, end, next_send.get(label), history, why)
                continue
            if parsed.kind == "icmp" and hasattr(parsed, "icmp_type"):
                self.check_icmp(label, parsed, end, next_send.get(label), history, why)
                continue
            if parsed.kind != "udp" or not hasattr(parsed, "source_port") or why is not None and \
                    ec.decode_request(parsed.payload) is None:
                if why is None:
                    self.fail("frames the stack must drop", "line %d is answered by no rule" % label)
                self.stats["dropped_frames"] = self.stats.get("dropped_frames", 0) + 1
                continue
            request = ec.decode_request(parsed.payload)
            client = (parsed.source_ip, parsed.source_port)
            pool = by_client.get(client, [])
            limit = next_send.get(label)
            reply = next((c for c in pool if c.used is None and c.start > end
                          and (limit is None or c.start < limit)), None)
            if why is not None:
                self.stats["dropped_frames"] = self.stats.get("dropped_frames", 0) + 1
                if reply is not None and self.reply_header(reply)[2:] == (request[1], request[2]):
                    reply.used = label
                    self.fail("frames the stack must drop", "line %d (%s) answered at %.3f us" % (
                        label, why, reply.start / 1e6))
                continue
            window_end = reply.start if reply else end + ec.REPLY_TIMEOUT_PS
            lost_to_reset = any(end - 1000000 < t < window_end for t in eth_resets)
            if request[0]:
                expected = self.engine.start(client, request[2])
                self.check_addresses(label, reply, parsed, (self.board.board_mac(), self.board.board_ip()))
            else:
                ops = self.ops_of(request)
                if ops is None:
                    self.fail("register replies equal the reference", "line %d unreadable" % label)
                    continue
                states = domain_states(self.intervals, end, window_end)
                observed = self.observed_error(reply, ops)
                self.board.begin_request(states, observed)
                before = (self.board.board_mac(), self.board.board_ip())
                expected = self.engine.request(client, request[1], request[2], ops)
                self.check_addresses(label, reply, parsed, before)
                if expected is not None:
                    self.note_address(label, ops, expected, reply, history)
                if expected is not None and reply is None and lost_to_reset:
                    # Read-only by plan, so the reference may count it as run
                    self.stats["lost_to_reset"] = self.stats.get("lost_to_reset", 0) + 1
                    if not info.get("uncertain"):
                        self.fail("register replies equal the reference",
                                  "line %d lost to an Ethernet reset without being planned so" % label)
                    continue
            if expected is not None:
                self.sent_replies += 1
            self.compare(label, info, expected, reply, end)

        for capture in captures:
            if capture.used is None:
                kind = capture.parsed.kind
                if kind == "udp" and getattr(capture.parsed, "source_port", None) != ef.REGISTER_PORT:
                    self.stats["readout"] = self.stats.get("readout", 0) + 1
                    capture.used = "readout"
                    continue
                self.fail("no unexpected frame", "%s frame at %.3f us to %s" % (
                    kind, capture.start / 1e6, ef.mac_text(capture.parsed.frame[:6])))

    def next_sends(self, events):
        """For every frame sent, the start of the next frame from the same
        MAC, before which its answer must come."""
        following = {}
        pending = {}
        for _, order, label in events:
            if order == 0:
                continue
            source = self.schedule[label]["raw"][14:20]
            if source in pending:
                following[pending[source]] = self.phy.sent[label][0]
            pending[source] = label
        return following

    def ops_of(self, request):
        words, count = request[3], request[4]
        ops = []
        position = 0
        for _ in range(count):
            if position + 2 > len(words):
                return None
            opcode, number = words[position] >> 24, words[position] & 0xFFFF
            address = words[position + 1] & 0xFFFFFF
            position += 2
            kind = ec.OP_NAMES.get(opcode)
            if kind in ("write", "write-inc"):
                data = tuple(words[position:position + number])
                position += number
            else:
                data = ()
            ops.append(rp.Op(kind, address, number, data))
        return ops

    def observed_error(self, reply, ops):
        """Index of the access that the board answered with an error."""
        if reply is None:
            return None
        try:
            decoded = ec.decode_reply(reply.parsed.payload)
        except ec.ProtocolError:
            return None
        index = 0
        for op, result in zip(ops, decoded["results"]):
            if result["status"] == 1:
                return index + result["done"]
            if result["status"] != 0:
                return None
            index += op.count
        return None

    def reply_header(self, capture):
        try:
            decoded = ec.decode_reply(capture.parsed.payload)
        except ec.ProtocolError:
            return (None, None, None, None)
        return (decoded["flags"], decoded["count"], decoded["session"], decoded["seq"])

    # ------------------------------------------------------------------
    # Register replies
    # ------------------------------------------------------------------

    def compare(self, label, info, expected, reply, end):
        name = "register replies equal the reference"
        where = "line %d (%s)" % (label, info.get("note") or "%s:%s" % (info.get("case"), info.get("line")))
        if expected is None:
            if reply is not None:
                decoded = self.reply_header(reply)
                self.fail(name, "%s dropped by the reference, answered at %.3f us (%s)" % (
                    where, reply.start / 1e6, decoded))
                reply.used = label
            self.stats["dropped"] = self.stats.get("dropped", 0) + 1
            return
        if reply is None:
            if info.get("uncertain"):
                return
            self.fail(name, "%s has no reply" % where)
            return
        reply.used = label
        self.stats["replies"] = self.stats.get("replies", 0) + 1
        try:
            got = ec.decode_reply(reply.parsed.payload)
        except ec.ProtocolError as error:
            self.fail(name, "%s: %s" % (where, error))
            return
        self.replies[label] = got
        if isinstance(expected, rp.StartReply):
            want = (ec.FLAG_START | ec.FLAG_REPLY, 0, expected.session, expected.nonce)
            have = (got["flags"], got["count"], got["session"], got["seq"])
            if have != want or got["results"]:
                self.fail(name, "%s START reply flags, count, session, nonce %s, expected %s" % (
                    where, have, want))
            return
        want = (ec.FLAG_REPLY, len(expected.results), expected.session, expected.seq)
        have = (got["flags"], got["count"], got["session"], got["seq"])
        if have != want:
            self.fail(name, "%s header flags, count, session, seq %s, expected %s" % (where, have, want))
            return
        if len(got["results"]) != len(expected.results):
            self.fail(name, "%s has %d results, expected %d" % (where, len(got["results"]), len(expected.results)))
            return
        for index, (result, want_result) in enumerate(zip(got["results"], expected.results)):
            status = ec.STATUS_NAMES.get(result["status"], str(result["status"]))
            if ec.OP_NAMES.get(result["opcode"]) != want_result.kind or status != want_result.status \
                    or result["done"] != want_result.done:
                self.fail(name, "%s result %d: %s %s done %d, expected %s %s done %d" % (
                    where, index, ec.OP_NAMES.get(result["opcode"]), status, result["done"],
                    want_result.kind, want_result.status, want_result.done))
                return
            for position, (value, want_value) in enumerate(zip(result["data"], want_result.data)):
                if want_value is not None and value != want_value:
                    self.fail(name, "%s result %d word %d: %08X, expected %08X" % (
                        where, index, position, value, want_value))
                    return

    def check_addresses(self, label, reply, request, before):
        """A reply goes from the board, before or after this request moved
        its address, back to where the request came from."""
        if reply is None:
            return
        p = reply.parsed
        sources = {before, (self.board.board_mac(), self.board.board_ip())}
        if (p.source, p.source_ip) not in sources or p.frame[:6] != request.source \
                or p.dest_ip != request.source_ip or p.dest_port != request.source_port:
            self.fail("register replies equal the reference",
                      "line %d reply from %s %s to %s %s port %d" % (
                          label, ef.mac_text(p.source), ef.ip_text(p.source_ip), ef.mac_text(p.frame[:6]),
                          ef.ip_text(p.dest_ip), p.dest_port))

    def note_address(self, label, ops, expected, reply, history):
        """Board MAC and IP as the registers hold them after this request."""
        mac, ip = self.board.board_mac(), self.board.board_ip()
        if (mac, ip) != history[-1][1:]:
            history.append((reply.start if reply else 0, mac, ip))

    # ------------------------------------------------------------------
    # ARP and ICMP
    # ------------------------------------------------------------------

    def find_reply(self, kind, requester_mac, end, limit, test):
        for capture in self.phy.captures:
            if capture.used is None and capture.parsed.kind == kind and capture.start > end \
                    and (limit is None or capture.start < limit) and capture.parsed.frame[:6] == requester_mac \
                    and test(capture.parsed):
                return capture
        return None

    def check_arp(self, label, parsed, end, limit, history, why):
        board_mac, board_ip = history[-1][1], history[-1][2]
        answered = why is None
        reply = self.find_reply("arp", parsed.source, end, limit, lambda p: p.arp_op == 2)
        self.stats["arp"] = self.stats.get("arp", 0) + 1
        if not answered:
            if reply is not None and reply.parsed.sender_ip == parsed.target_ip:
                reply.used = label
                self.fail("ARP requests answered", "line %d for %s answered" % (label, ef.ip_text(parsed.target_ip)))
            return
        if reply is None:
            self.fail("ARP requests answered", "line %d for %s not answered" % (label, ef.ip_text(parsed.target_ip)))
            return
        reply.used = label
        p = reply.parsed
        want = (board_mac, board_mac, board_ip, parsed.sender_mac, parsed.sender_ip)
        have = (p.source, p.sender_mac, p.sender_ip, p.target_mac, p.target_ip)
        if have != want:
            self.fail("ARP requests answered", "line %d: source, sender MAC and IP, target MAC and IP %s, expected %s"
                      % (label, [x.hex() for x in have], [x.hex() for x in want]))

    def burst_arp(self, label, parsed, end, why):
        """A request of a burst may be stored or dropped for a full buffer.
        Its reply, found by the requester's own MAC, is kept for the burst
        check."""
        reply = self.find_reply("arp", parsed.source, end, None, lambda p: p.arp_op == 2)
        if reply is not None:
            reply.used = label
        self.burst_replies[label] = (parsed, reply, why)

    def check_icmp(self, label, parsed, end, limit, history, why):
        board_mac, board_ip = history[-1][1], history[-1][2]
        reply = self.find_reply("icmp", parsed.source, end, limit,
                                lambda p: p.icmp_type == 0 and p.icmp_ident == parsed.icmp_ident
                                and p.icmp_seq == parsed.icmp_seq)
        self.stats["icmp"] = self.stats.get("icmp", 0) + 1
        if why is not None:
            if reply is not None:
                reply.used = label
                self.fail("frames the stack must drop", "echo of line %d (%s) answered" % (label, why))
            return
        if reply is None:
            self.fail("ICMP echo answered with the same data", "line %d not answered" % label)
            return
        reply.used = label
        p = reply.parsed
        want = (board_mac, board_ip, parsed.source_ip, 0, parsed.payload)
        have = (p.source, p.source_ip, p.dest_ip, p.icmp_code, p.payload)
        if have != want:
            self.fail("ICMP echo answered with the same data",
                      "line %d: reply source MAC, source IP, destination IP, code or data differ" % label)

    # ------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------

    def report(self, checks, timeouts):
        names = ["register replies equal the reference", "frames the stack must drop", "ARP requests answered",
                 "ICMP echo answered with the same data", "no unexpected frame"]
        counts = {"register replies equal the reference": "%d replies, %d requests dropped" % (
                      self.stats.get("replies", 0), self.stats.get("dropped", 0)),
                  "frames the stack must drop": "%d frames" % self.stats.get("dropped_frames", 0),
                  "ARP requests answered": "%d requests" % self.stats.get("arp", 0),
                  "ICMP echo answered with the same data": "%d echoes" % self.stats.get("icmp", 0),
                  "no unexpected frame": "%d readout frames" % self.stats.get("readout", 0)}
        roles = {info.get("role") for info in self.plan["lines"]}
        planned = {"register replies equal the reference": "request" in roles or "start" in roles,
                   "ARP requests answered": "arp" in roles,
                   "ICMP echo answered with the same data": "icmp" in roles}
        seen = {"register replies equal the reference": self.stats.get("replies", 0),
                "ARP requests answered": self.stats.get("arp", 0),
                "ICMP echo answered with the same data": self.stats.get("icmp", 0)}
        for name in names:
            failures = self.failures.get(name, [])
            if planned.get(name) and not seen.get(name):
                failures = failures + ["nothing compared"]
            for line in failures[:MAX_PRINTED]:
                print("  " + line)
            checks.add(name, not failures, counts[name] + (", %d failures%s" % (
                len(failures), self.first(failures)) if failures else ""))
        if timeouts:
            print("  %d waits for a reply timed out (first at line %d)" % (len(timeouts), timeouts[0]))
        for note in self.plan.get("notes", []):
            print(note)
        for check in self.plan.get("checks", []):
            self.plan_check(checks, check)
        self.sweep_checks(checks)
        self.bus_checks(checks)

    def bus_checks(self, checks):
        """From the bus probe: no access accepted while its domain is in
        reset, and an access soon after the end of every swept reset."""
        accesses = bus_accesses(os.path.join(self.folder, "tb.log"))
        swept = {info["sweep"] for info in self.plan["lines"] if "sweep" in info}
        if "bus-in-reset" in self.inject:
            for index, (request, address, is_write, response, err, data) in enumerate(accesses):
                domain = eb.domain_of(address)
                if err and domain and any(start + SYNC_MARGIN_PS <= request <= stop
                                          for start, stop in self.intervals.get(domain, [])):
                    accesses[index] = (request, address, is_write, response, False, data)
                    print("  injected: access at %d ps answered OK" % request)
                    break
        if "bus-spacing" in self.inject:
            for index in range(len(accesses) - 1):
                if accesses[index][2] and accesses[index][1] < 0x100:
                    following = accesses[index + 1]
                    accesses[index + 1] = (accesses[index][0] + 40000,) + following[1:]
                    print("  injected: access after the write at %d ps moved" % accesses[index][0])
                    break
        if "bus-late" in self.inject:
            ends = [stop for spans in self.intervals.values() for _, stop in spans]
            kept = [access for access in accesses
                    if not any(0 < access[0] - stop <= 200000 for stop in ends)]
            print("  injected: %d accesses after hold ends removed" % (len(accesses) - len(kept)))
            accesses = kept
        if not accesses:
            if swept:
                checks.add("bus accesses near resets", False, "no bus probe in the testbench log")
            return
        wrong = []
        for request, address, is_write, response, err, _ in accesses:
            domain = eb.domain_of(address)
            for start, stop in self.intervals.get(domain, []) if domain else []:
                if start + SYNC_MARGIN_PS <= request <= stop and not err:
                    wrong.append("%s %06X at %.3f us, %s reset from %.3f to %.3f us" % (
                        "write" if is_write else "read", address, request / 1e6, domain, start / 1e6, stop / 1e6))
        checks.add("no access accepted while its domain is in reset", not wrong,
                   "%d accesses probed, %d accepted in reset%s" % (len(accesses), len(wrong), self.first(wrong)))
        close = ["%.0f ns after the write of %06X at %.3f us" % ((following[0] - access[0]) / 1e3, access[1],
                                                                   access[0] / 1e6)
                 for access, following in zip(accesses, accesses[1:])
                 if access[2] and access[1] < 0x100 and following[0] - access[0] < CONFIG_SPACING_PS]
        writes = sum(1 for access in accesses if access[2] and access[1] < 0x100)
        if writes:
            checks.add("next access 80 ns or more after a configuration write", not close,
                       "%d configuration writes, %d followed sooner%s" % (writes, len(close), self.first(close)))
        for label in sorted(swept):
            domain, words = self.sweep_target(label)
            gaps = []
            for start, stop in self.intervals.get(domain, []):
                after = [access[0] - stop for access in accesses if access[0] > stop and access[1] in words]
                if after:
                    gaps.append(min(after))
            best = min(gaps) if gaps else None
            bound = min(info.get("first_within", FIRST_ACCESS_PS) for info in self.plan["lines"]
                        if info.get("sweep") == label)
            checks.add("%s access within %d ns after the end of a reset" % (label, bound // 1000),
                       best is not None and best <= bound,
                       "first accesses %s ns after the ends of %d resets" % (
                           ", ".join("%.0f" % (gap / 1e3) for gap in sorted(gaps)[:6]), len(gaps)))
        self.hold_sweep_checks(checks, accesses, swept)
        if any(eb.align_plane(word) is not None for label in swept for word in self.sweep_target(label)[1]):
            self.align_code_check(checks, accesses)
            self.align_flag_check(checks, accesses)

    def hold_sweep_checks(self, checks, accesses, swept):
        """The accesses of every hold sweep fall inside a hold and in the
        first eth_clk cycle after its end, so the marker timing follows the
        pace of the bus."""
        marked = marker_holds(os.path.join(self.folder, "tb.log"))
        if "sweep-pace" in self.inject:
            print("  injected: hold sweep accesses taken as %d ns later" % (SWEEP_PACE_PS // 1000))
        for label in sorted(swept):
            if not any(info.get("hold") for info in self.plan["lines"] if info.get("sweep") == label):
                continue
            domain, words = self.sweep_target(label)
            spans = marked.get(domain, [])
            late = SWEEP_PACE_PS if "sweep-pace" in self.inject else 0
            offsets = [access[0] + late - stop for access in accesses if access[1] in words
                       for start, stop in spans if start <= access[0] + late < stop + BUS_CYCLE_PS]
            inside = sum(1 for offset in offsets if offset < 0)
            first = sum(1 for offset in offsets if offset >= 0)
            checks.add("%s hold sweep: access inside the hold and in the first cycle after its end" % label,
                       inside > 0 and first > 0, "%d inside, %d in the first cycle after, offsets %s ns" % (
                           inside, first, " ".join("%.0f" % (offset / 1e3) for offset in sorted(offsets))))

    def sweep_target(self, label):
        """Held domain of a sweep and the words its accesses reach."""
        lines = [info for info in self.plan["lines"] if info.get("sweep") == label]
        domain = lines[0].get("domain", label)
        return domain, {info["word"] for info in lines if "word" in info}

    def align_code_check(self, checks, accesses):
        """Every access to the alignment words ends as the core state at its
        request allows (Interface, sections 7.2 and 8.6): code 4 in a core
        hold and its first cycles after, code 4 or 7 while the datapath is
        not yet running after it, 4, 5 or the answer when a hold rises while
        it is in flight, and the answer while the datapath runs."""
        log = os.path.join(self.folder, "tb.log")
        end = max([access[3] for access in accesses] + [0]) + 1
        holds = high_spans(state_changes(log, "hold_core"), end)
        live = state_changes(log, "live")
        wrong, uncoded = [], 0
        counts = {"held": 0, "waiting": 0, "in flight": 0, "running": 0}
        codes_after = set()
        for request, address, is_write, response, err, data in accesses:
            if not eb.ALIGN_BASE <= address < eb.ALIGN_END:
                continue
            if err and data is None:
                uncoded += 1
                continue
            outcome = "ok" if not err else data
            if "align-code" in self.inject and outcome == CODE_DOWN:
                outcome = CODE_HELD
            running = steady_value(live, request, response)
            if any(request - SYNC_MARGIN_PS < start <= response for start, _ in holds):
                kind, allowed = "in flight", {CODE_DOWN, CODE_MET, "ok"}
            elif any(start + SYNC_MARGIN_PS <= request <= stop + HOLD_TAIL_PS for start, stop in holds):
                kind, allowed = "held", {CODE_DOWN}
            elif running:
                kind, allowed = "running", {"ok"}
            elif running is None and steady_value(live, request, request) == 0:
                kind, allowed = "waiting", {CODE_DOWN, CODE_HELD, "ok"}
            elif running == 0:
                kind, allowed = "waiting", {CODE_DOWN, CODE_HELD}
            else:
                wrong.append("%06X at %.3f us with no logged datapath state" % (address, request / 1e6))
                continue
            counts[kind] += 1
            if kind == "waiting":
                codes_after.add(outcome)
            if outcome not in allowed:
                wrong.append("%s %06X at %.3f us %s, %s allows %s" % (
                    "write" if is_write else "read", address, request / 1e6,
                    "answered" if outcome == "ok" else "code %d" % outcome, kind,
                    " or ".join(sorted(str(code) for code in allowed))))
        if "align-code" in self.inject:
            print("  injected: code 4 of the alignment accesses turned into code 7")
        if uncoded:
            wrong.append("%d refused accesses without a code in the bus probe" % uncoded)
        core_swept = any(self.sweep_target(label)[0] == "core" and eb.align_plane(word) is not None
                         for label in {info["sweep"] for info in self.plan["lines"] if "sweep" in info}
                         for word in self.sweep_target(label)[1])
        if core_swept and not counts["held"]:
            wrong.append("no alignment access in a core hold")
        checks.add("alignment access codes follow the core state", not wrong,
                   "%s; codes after the holds before the datapath runs: %s%s" % (
                       ", ".join("%d %s" % (counts[kind], kind) for kind in counts),
                       ", ".join(sorted(str(code) for code in codes_after)) or "none", self.first(wrong)))

    def align_flag_check(self, checks, accesses):
        """Every aligned flag read equals the plane's flag over the read
        (Interface, section 7.2), reads during receive resets included,
        where the words are answered rather than refused."""
        log = os.path.join(self.folder, "tb.log")
        aligned = state_changes(log, "aligned")
        wrong, values, in_reset, uncertain = [], set(), {"rxl": 0, "rxr": 0}, 0
        for request, address, is_write, response, err, data in accesses:
            plane = eb.align_plane(address)
            if plane is None or is_write or err:
                continue
            if data is None:
                wrong.append("no read data in the bus probe")
                break
            if "align-flag" in self.inject:
                data ^= 1
            flags = steady_value(aligned, request, response)
            if flags is None:
                uncertain += 1
                continue
            expected = flags >> plane & 1
            values.add(expected)
            for side in in_reset:
                if any(start + SYNC_MARGIN_PS <= request <= stop for start, stop in self.intervals.get(side, [])):
                    in_reset[side] += 1
            if data != expected:
                wrong.append("plane %d flag %08X at %.3f us, aligned %d" % (plane + 1, data, request / 1e6, expected))
        if "align-flag" in self.inject:
            print("  injected: aligned flags of the reads inverted")
        swept = {self.sweep_target(label)[0] for label in {info["sweep"] for info in self.plan["lines"]
                                                              if "sweep" in info}}
        for side in in_reset:
            if side in swept and not in_reset[side]:
                wrong.append("no flag read during a %s reset" % side)
        if values != {0, 1}:
            wrong.append("flags read only as %s" % sorted(values))
        checks.add("alignment flags read equal the planes' aligned state", not wrong,
                   "%d reads during rxl resets, %d during rxr resets, %d across a change left out%s" % (
                       in_reset["rxl"], in_reset["rxr"], uncertain, self.first(wrong)))

    def reply_of(self, test):
        for label, info in enumerate(self.plan["lines"]):
            if test(info) and label in self.replies:
                yield label, info, self.replies[label]

    def plan_check(self, checks, check):
        kind = check["kind"]
        if kind == "missing":
            checks.add(check["what"], False, "not checked")
        elif kind == "before":
            labels = [label for label, info in enumerate(self.plan["lines"]) if info.get("note") == check["note"]]
            if not labels:
                checks.add(check["what"], False, "no request '%s'" % check["note"])
                return
            label = labels[-1]
            capture = next((c for c in self.phy.captures if c.used == label), None)
            if "restore-late" in self.inject:
                check = dict(check, time=check["time"] - 1000000000)
                print("  injected: limit of '%s' 1 ms earlier" % check["what"])
            checks.add(check["what"], capture is not None and capture.start < check["time"],
                       "reply at %s, limit %.3f us" % (
                           "none" if capture is None else "%.3f us" % (capture.start / 1e6), check["time"] / 1e6))
        elif kind == "mac_counters":
            self.mac_counter_check(checks, check)
        elif kind == "arp_burst":
            self.arp_burst_check(checks, check)
        elif kind == "counter_rise":
            found = {}
            for label, info, got in self.reply_of(lambda info: info.get("client") == check["client"]):
                if got["seq"] in (check["before"], check["after"]) and len(got["results"]) >= 2 \
                        and got["results"][1]["data"]:
                    found[got["seq"]] = got["results"][1]["data"][0]
            if len(found) < 2:
                checks.add("%s counted" % check["what"], False, "counter not read (%s)" % found)
                return
            rise = (found[check["after"]] - found[check["before"]]) & 0xFFFFFFFF
            if "counter" in self.inject:
                rise -= 1
                print("  injected: counter one lower")
            checks.add("%s counted" % check["what"], rise == check["rise"],
                       "counter at %#x rose by %d, expected %d" % (check["address"], rise, check["rise"]))

    def mac_counter_check(self, checks, check):
        """Counters of the Ethernet unit between two snapshots, against the
        receive rules applied to every frame sent in between. TX_FRAMES is
        left out, because readout packets may fall in."""
        values = {}
        for label in (check["before"], check["after"]):
            got = self.replies.get(label)
            if got is None or len(got["results"]) < 3 or len(got["results"][2]["data"]) != len(eb.MAC_COUNTERS):
                checks.add(check["what"], False, "counters of line %d not read" % label)
                return
            values[label] = dict(zip(eb.MAC_COUNTERS, got["results"][2]["data"]))
        wanted = dict.fromkeys(eb.MAC_COUNTERS, 0)
        mac, ip = self.board.board_mac(), self.board.board_ip()
        for entry in self.schedule:
            if entry["kind"] == "F" and check["before"] < entry["label"] <= check["after"]:
                outcome = rx_outcome(entry["raw"], entry.get("error_byte"), mac, ip)[0]
                # A burst request counts as stored when it was answered
                if entry["label"] in self.burst_replies and self.burst_replies[entry["label"]][1] is None:
                    outcome = ["RX_OVERFLOW"]
                for name in outcome:
                    wanted[name] += 1
        rises = {name: (values[check["after"]][name] - values[check["before"]][name]) & 0xFFFFFFFF
                 for name in eb.MAC_COUNTERS}
        if "counter" in self.inject:
            rises["RX_FCS"] -= 1
            print("  injected: RX_FCS one lower")
        wrong = ["%s %d, expected %d" % (name, rises[name], wanted[name]) for name in eb.MAC_COUNTERS
                 if name != "TX_FRAMES" and rises[name] != wanted[name]]
        checks.add(check["what"], not wrong, "; ".join(wrong) if wrong else ", ".join(
            "%s +%d" % (name, rises[name]) for name in eb.MAC_COUNTERS if rises[name]))

    def counter_rise(self, check, name):
        values = []
        for label in (check["before"], check["after"]):
            got = self.replies.get(label)
            if got is None or len(got["results"]) < 3 or len(got["results"][2]["data"]) != len(eb.MAC_COUNTERS):
                return None
            values.append(got["results"][2]["data"][eb.MAC_COUNTERS.index(name)])
        return (values[1] - values[0]) & 0xFFFFFFFF

    def arp_burst_check(self, checks, check):
        """Every request of a burst is stored or counted in RX_OVERFLOW, the
        stored ones are answered in the order sent (Specification, section
        14.3), and behind a held request exactly as many are stored as fit
        into the free space of the buffer."""
        labels = check["labels"]
        wrong = []
        missing = [label for label in labels if label not in self.burst_replies]
        if missing:
            wrong.append("%d requests not sent" % len(missing))
        answered = [(label, self.burst_replies[label][1]) for label in labels
                    if label in self.burst_replies and self.burst_replies[label][1] is not None]
        if "burst-lost" in self.inject and answered:
            print("  injected: reply to line %d taken as missing" % answered[-1][0])
            answered.pop()
        board_mac, board_ip = self.board.board_mac(), self.board.board_ip()
        for label, reply in answered:
            parsed = self.burst_replies[label][0]
            p = reply.parsed
            if (p.source, p.sender_mac, p.sender_ip, p.target_mac, p.target_ip) != \
                    (board_mac, board_mac, board_ip, parsed.sender_mac, parsed.sender_ip):
                wrong.append("reply to line %d has the wrong addresses" % label)
        starts = [reply.start for _, reply in answered]
        if starts != sorted(starts):
            wrong.append("replies out of request order")
        if not answered:
            wrong.append("no request answered")
        overflow = self.counter_rise(check, "RX_OVERFLOW")
        if overflow is None:
            wrong.append("MAC counters after the burst not read")
        elif len(answered) + overflow != len(labels):
            wrong.append("%d answered and %d in RX_OVERFLOW of %d sent" % (len(answered), overflow, len(labels)))
        if "stored" in check:
            held = next((c for c in self.phy.captures if c.used == check["held"]), None)
            last = self.phy.sent.get(labels[-1])
            if held is None:
                wrong.append("held request not answered")
            elif last is None or held.start < last[1]:
                wrong.append("held request answered at %.3f us, before the burst ended, so the free space is "
                             "not known" % (held.start / 1e6))
            if len(answered) != check["stored"]:
                wrong.append("%d requests answered, %d fit behind the held request" % (
                    len(answered), check["stored"]))
        first_last = "replies from %.3f to %.3f us" % (starts[0] / 1e6, starts[-1] / 1e6) if starts else "no reply"
        checks.add(check["what"], not wrong, "%d of %d answered, RX_OVERFLOW %s, %s%s" % (
            len(answered), len(labels), "not read" if overflow is None else "+%d" % overflow, first_last,
            self.first(wrong)))
        for line in wrong[1:MAX_PRINTED]:
            print("  " + line)

    def sweep_checks(self, checks):
        """A sweep of a domain with a bus target reached both sides of the
        reset end. A sweep of a receive domain, whose alignment words the
        core serves, was answered in every request, with an access inside
        a reset and one after it in the bus probe."""
        sweeps = {}
        for label, info in enumerate(self.plan["lines"]):
            if "sweep" not in info:
                continue
            got = self.replies.get(label)
            outcome = "none"
            if got is not None and len(got["results"]) > info["access_op"]:
                result = got["results"][info["access_op"]]
                outcome = ec.STATUS_NAMES.get(result["status"], "?")
                if "sweep-ok" in self.inject and outcome == "error":
                    outcome = "ok"
                    print("  injected: sweep error of line %d taken as OK" % label)
            sweeps.setdefault(info["sweep"], []).append((info["delay"], outcome))
        for name, outcomes in sorted(sweeps.items()):
            domain, words = self.sweep_target(name)
            refused = any(eb.domain_of(word) == domain for word in words) or not words
            if not refused and "sweep-error" in self.inject:
                outcomes = [(delay, "error" if outcome == "ok" else outcome) for delay, outcome in outcomes]
                print("  injected: every answered access of the %s sweep taken as BUS_ERROR" % name)
            text = " ".join("%d:%s" % item for item in sorted(outcomes))
            states = {outcome for _, outcome in outcomes}
            if refused:
                checks.add("%s reset sweep: access refused in reset and accepted after it" % name,
                           "error" in states and "ok" in states, text)
            else:
                inside, after = self.answered_around(domain, words)
                checks.add("%s reset sweep: alignment read answered in the reset and after it" % name,
                           states == {"ok"} and inside > 0 and after > 0,
                           "%s; answered in the probe: %d in a reset, %d after it" % (text, inside, after))
            print("  %s sweep (delay before the access: outcome): %s" % (name, text))

    def answered_around(self, domain, words):
        """Accesses to words answered inside a reset of domain and in the
        time after its end, from the bus probe."""
        inside = after = 0
        spans = self.intervals.get(domain, [])
        for request, address, _, _, err, _ in bus_accesses(os.path.join(self.folder, "tb.log")):
            if address not in words or err:
                continue
            if any(start + SYNC_MARGIN_PS <= request <= stop for start, stop in spans):
                inside += 1
            elif any(stop < request <= stop + FIRST_ACCESS_PS for _, stop in spans):
                after += 1
        return inside, after


# ----------------------------------------------------------------------------
# Loopback of the PHY model
# ----------------------------------------------------------------------------

def check_loopback(folder, checks, inject=()):
    phy = PhyLog(os.path.join(folder, "eth_phy.txt"))
    schedule = read_schedule(os.path.join(folder, "eth_schedule.txt"))
    frames = [entry for entry in schedule if entry["kind"] == "F"]
    if "reply-data" in inject and phy.captures:
        capture = phy.captures[0]
        capture.raw = capture.raw[:-5] + bytes([capture.raw[-5] ^ 1]) + capture.raw[-4:]
        capture.parsed = ef.Parsed(capture.raw)
        print("  injected: one byte changed in the first capture")
    checks.add("PHY schedule ran to its end", phy.done is not None, "done at %s" % phy.done)
    same = len(phy.captures) == len(frames) and all(
        capture.raw == entry["raw"] for capture, entry in zip(phy.captures, frames))
    checks.add("every frame sent comes back unchanged", same,
               "%d sent, %d captured" % (len(frames), len(phy.captures)))
    marked = [(capture.errors > 0) == (entry["error_byte"] is not None)
              for capture, entry in zip(phy.captures, frames)]
    checks.add("RX_ER comes back as TX_ER in its frame only", all(marked) and any(
        entry["error_byte"] is not None for entry in frames), "%d frames" % len(marked))
    verdicts = [bool(capture.parsed.errors) for capture in phy.captures]
    wanted = [not ef.fcs_ok(entry["raw"][8:]) for entry in frames]
    checks.add("parser finds exactly the frames with a bad FCS", verdicts == wanted and any(wanted),
               "%s" % ["bad" if v else "good" for v in verdicts])
    gaps = [b.start - a.end for a, b in zip(phy.captures, phy.captures[1:])]
    checks.add("gaps between frames as scheduled", bool(gaps) and min(gaps) >= MIN_GAP_PS,
               "smallest %.1f ns" % (min(gaps) / 1e3 if gaps else 0.0))
    starts = [start for start, _ in phy.sent.values()]
    checks.add("frames wait for the PHY reset and the link", bool(phy.phy_reset) and bool(phy.links) and all(
        start >= phy.links[0] > phy.phy_reset[-1][0] for start in starts),
        "released at %s, link at %s" % (phy.phy_reset, phy.links))
    checks.add("hold request made", any(domain == "core" for _, domain, _, _ in phy.holds), "%s" % phy.holds)
    timeouts = [label for label, (_, how) in phy.gates.items() if how == "timeout"]
    matches = [label for label, (_, how) in phy.gates.items() if how == "match"]
    checks.add("gates open on a match and on a time-out", bool(timeouts) and bool(matches),
               "match %s, timeout %s" % (matches, timeouts))
    results = open(os.path.join(folder, "loopback.txt")).read().split("\n")
    want = ["mdio read 1 796d", "mdio read 10 3800", "mdio read 17 bc00", "mdio read 4 0de1"]
    checks.add("MDIO reads and writes", all(line in results for line in want) and len(phy.mdio) == 5,
               "; ".join(line for line in results if line.startswith("mdio")))


# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

def check_run(folder, checks, inject=()):
    try:
        run = EthRun(folder, inject)
    except (CheckError, OSError, ValueError, KeyError) as error:
        checks.add("Ethernet run outputs", False, str(error))
        return
    run.run(checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run")
    parser.add_argument("--loopback")
    parser.add_argument("--inject", action="append", default=[], choices=sorted(ETH_INJECTIONS))
    args = parser.parse_args()
    checks = Checks()
    if args.loopback:
        check_loopback(args.loopback, checks, args.inject)
    elif args.run:
        check_run(args.run, checks, args.inject)
    else:
        parser.error("give --run or --loopback")
    return 0 if checks.summary() else 1


if __name__ == "__main__":
    sys.exit(main())
