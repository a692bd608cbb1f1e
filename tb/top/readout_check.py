# ----------------------------------------------------------------------------
# readout_check.py  Checker of event packets, BUSY and readout counters
# ----------------------------------------------------------------------------

import bisect
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import eth_check  # noqa: E402
import eth_client as ec  # noqa: E402
import eth_frames as ef  # noqa: E402

# ----------------------------------------------------------------------------
# Sizes and timing
# ----------------------------------------------------------------------------
CROSSING_PS = 25000
TICK_PS = CROSSING_PS / 3.0
SLOTS = 128
EVENT_BYTES = 230
RECORD_BYTES = 74
RECORD_AT = (8, 82, 156)
FRAME_BYTES = 14 + 20 + 8 + EVENT_BYTES + 4
GAP_BYTES = 12
BYTE_PS = 8000
NUMBER_MODULO = 1 << 24

DEFAULT_LATENCY = 400
DEFAULT_MARKS = (24, 16)
DEFAULT_DEST = (0xFFFFFFFFFFFF, 0xC0A80101, 50002, 50002)
BOARD_MAC = int.from_bytes(ef.BOARD_MAC, "big")
BOARD_IP = int.from_bytes(ef.BOARD_IP, "big")

# Slack of the pin observations. The datagram is taken after the frame
# before it has left and after its accept, and before its own frame starts.
# Its slot is freed once its own frame has been sent.
FREE_EARLY_PS = 100000
FREE_LATE_PS = 100000
LEVEL_TICKS_PS = 6 * TICK_PS + 2000
RISE_SLACK_PS = 2000
DROP_MARGIN_PS = 2 * CROSSING_PS
RESET_QUIET_PS = 20 * 1000000
REQUEST_MARGIN_PS = 2 * CROSSING_PS
SKIP_LIMIT_PS = 20 * 1000000
MAX_PRINTED = 12

# An accept's slot is handed to the Ethernet side in tick 1 of crossing
# C + 2, so from crossing C + 3 on the event waits in the derandomizer
QUEUED_ROWS = 3

ADDRESS_CHECK = "event packet addresses, ports and lengths"
SEQUENCE_CHECK = "every accept sent, dropped or flushed, in accept order"
HEADER_CHECK = "event headers (ECR count, event number, crossing N, flags 0 to 2, dropped count)"
FLAG_BUSY_CHECK = "flag bit 3 set exactly for accepts while BUSY is asserted"
RECORD_CHECK = "crossing record numbers, running bits and accept masks"
FRAMES_CHECK = "crossing record frames equal the accepted frames"
WORDS_CHECK = "crossing record words equal the model"
BUSY_CHECK = "BUSY pin follows the level against BUSY_HIGH and BUSY_LOW"
COUNTER_CHECK = "readout counters and status read back"
REQUEST_CHECK = "readout register requests answered"

BUSY_SEEN_CHECK = "BUSY asserted in the run"
BUSY_NEVER_CHECK = "BUSY never asserted"
DROPS_CHECK = "events dropped, counted and flagged"
NO_DROPS_CHECK = "no event dropped"
SPACING_CHECK = "back-to-back event frames within the spacing bound"

# Fault, the checks that it must fail where they pass on the clean run, and
# what it does
READOUT_INJECTIONS = {
    "frame-byte": ((FRAMES_CHECK,), "one byte of an accepted frame in the first packet flipped"),
    "word-byte": ((WORDS_CHECK,), "one byte of candidate word 0 in the first packet flipped"),
    "mask-bit": ((RECORD_CHECK,), "accept mask bit 0 of the first record flipped"),
    "record-crossing": ((RECORD_CHECK,), "crossing number of the first record plus one"),
    "running": ((RECORD_CHECK,), "running bit of the first record flipped"),
    "latency": ((RECORD_CHECK,), "L1A_LATENCY taken as one more than written"),
    "event-number": ((HEADER_CHECK,), "event number of the first packet plus one"),
    "ecr-count": ((HEADER_CHECK,), "ECR count of the last packet plus one"),
    "flag-busy": ((FLAG_BUSY_CHECK,), "flag bit 3 flipped in the last packet"),
    "drop-count": ((HEADER_CHECK,), "dropped count of the first packet plus one"),
    "drop-flag": ((HEADER_CHECK, NO_DROPS_CHECK), "flag bit 0 set in the middle packet"),
    "drop-clear": ((HEADER_CHECK, DROPS_CHECK), "flag bit 0 and the dropped count cleared in every packet"),
    "packet-lost": ((SEQUENCE_CHECK, NO_DROPS_CHECK), "the middle event packet removed"),
    "packet-extra": ((SEQUENCE_CHECK,), "the first event packet captured twice"),
    "dest-mac": ((ADDRESS_CHECK,), "destination MAC of the last packet changed"),
    "src-port": ((ADDRESS_CHECK,), "UDP source port of the first packet changed"),
    "busy-late": ((BUSY_CHECK,), "every BUSY change one crossing later"),
    "busy-pulse": ((BUSY_CHECK, BUSY_NEVER_CHECK), "a BUSY pulse of one crossing in the middle of the run"),
    "busy-low": ((BUSY_CHECK, BUSY_SEEN_CHECK), "BUSY low throughout"),
    "counter": ((COUNTER_CHECK,), "L1A_ACCEPTS read one higher"),
    "status": ((COUNTER_CHECK,), "READOUT_STATUS read with BUSY set"),
    "reply-lost": ((REQUEST_CHECK,), "the reply to the final request removed"),
    "reset-values": ((REQUEST_CHECK,), "READOUT_MAC_HI read before the setup with bit 0 flipped"),
    "spacing-late": ((SPACING_CHECK,), "the middle back-to-back pair 1 ns wider than the bound"),
    "spacing-none": ((SPACING_CHECK,), "every back-to-back pair left out"),
    # Readout resets while accepts are dropped, readout_restart.py
    "restart-count": (("dropped counts after a readout reset add up to the drops of the new numbering",),
                      "dropped count of the first packet after the first readout reset plus one"),
}


class ReadoutError(Exception):
    pass


def number_bytes(value, width):
    return value.to_bytes(width, "big")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

class Busy:
    """BUSY pin as a step function of time."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise ReadoutError("%s missing" % path)
        self.times = []
        self.values = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3 or fields[0] != "B" or fields[2] not in ("0", "1"):
                    raise ReadoutError("%s:%d: unparsed line: %s" % (path, number, line.strip()[:60]))
                time, value = int(fields[1]), int(fields[2])
                if self.values and value == self.values[-1]:
                    continue
                self.times.append(time)
                self.values.append(value)
        if not self.times:
            raise ReadoutError("%s holds no level" % path)

    def at(self, time):
        index = bisect.bisect_right(self.times, time) - 1
        return self.values[index] if index >= 0 else self.values[0]

    def rises(self):
        return [t for t, v, before in zip(self.times[1:], self.values[1:], self.values) if v and not before]

    def changes_in(self, low, high):
        index = bisect.bisect_left(self.times, low)
        return index < len(self.times) and self.times[index] < high and index > 0


class Packet:
    def __init__(self, capture):
        self.capture = capture
        self.parsed = capture.parsed
        self.start = capture.start
        self.end = capture.end
        self.payload = bytearray(capture.parsed.payload)
        self.load_low = None
        self.header_high = None
        self.free_low = None
        self.free_high = None
        self.event = None


class Event:
    def __init__(self, row, number, ecr, latency):
        self.row = row
        self.number = number
        self.ecr = ecr
        self.latency = latency
        self.crossing = row - latency
        self.dropped = False
        self.flushed = False
        self.packet = None
        self.drops_carried = 0
        self.time = None


# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

class ReadoutRun:
    def __init__(self, folder, case, run, rows, present, seen, expected, numbers, inject):
        self.folder = folder
        self.case = case
        self.run = run
        self.rows = rows
        self.present = present
        self.seen = seen
        self.expected = expected
        self.numbers = numbers
        self.inject = set(inject)
        self.failures = {}
        self.notes = []
        with open(os.path.join(folder, "readout_plan.json")) as handle:
            self.plan = json.load(handle)
        self.phy = eth_check.PhyLog(os.path.join(folder, "eth_phy.txt"))
        self.busy = Busy(os.path.join(folder, "busy.txt"))
        self.accept_rows = [index for index, _, l1a, _ in rows if l1a]
        self.ecr_rows = self.read_ecr(os.path.join(folder, "ttc_ecr.txt"))

    @staticmethod
    def read_ecr(path):
        if not os.path.isfile(path):
            raise ReadoutError("%s missing" % path)
        rows = []
        with open(path) as handle:
            for line in handle:
                if line.startswith("E "):
                    rows.append(int(line.split()[1]))
        return sorted(rows)

    def fail(self, name, text):
        self.failures.setdefault(name, []).append(text)

    def time_of(self, row):
        return self.run.slot[row]

    # ------------------------------------------------------------------
    # Register requests: the window in which their accesses took place
    # ------------------------------------------------------------------

    def find_replies(self):
        port = self.plan["client_port"]
        replies = {}
        for capture in self.phy.captures:
            parsed = capture.parsed
            if parsed.kind != "udp" or getattr(parsed, "source_port", None) != ef.REGISTER_PORT \
                    or parsed.dest_port != port:
                continue
            try:
                decoded = ec.decode_reply(parsed.payload)
            except ec.ProtocolError:
                continue
            replies.setdefault((decoded["session"], decoded["seq"]), (capture, decoded))
        self.requests = []
        for request in self.plan["requests"]:
            found = replies.get((request["session"], request["seq"]))
            sent = self.phy.sent.get(request["label"])
            if request["kind"] == "final" and "reply-lost" in self.inject:
                found = None
                print("  injected: reply to the final request removed")
            if sent is None or found is None:
                self.fail(REQUEST_CHECK, "%s request (line %d) %s" % (
                    request["kind"], request["label"], "never sent" if sent is None else "not answered"))
                continue
            capture, decoded = found
            statuses = [result["status"] for result in decoded["results"]]
            if any(statuses):
                self.fail(REQUEST_CHECK, "%s request answered with status %s" % (request["kind"], statuses))

            # Destination words: reset values before the setup, written values after a write
            if request["kind"] in ("setup", "dest"):
                if request["kind"] == "setup":
                    mac, ip, dst_port, src_port = DEFAULT_DEST
                    result = decoded["results"][0] if decoded["results"] else None
                else:
                    mac, ip, dst_port, src_port = (request["mac"], request["ip"], request["dst_port"],
                                                   request["src_port"])
                    result = decoded["results"][-1] if decoded["results"] else None
                want = [mac >> 32, mac & 0xFFFFFFFF, ip, dst_port << 16 | src_port]
                if result is not None and request["kind"] == "setup" and "reset-values" in self.inject:
                    result = dict(result, data=[result["data"][0] ^ 1] + result["data"][1:])
                    print("  injected: READOUT_MAC_HI read at its reset value with bit 0 flipped")
                if result is None or result["data"] != want:
                    self.fail(REQUEST_CHECK, "%s request read READOUT_MAC_HI to READOUT_PORTS as %s, expected %s" % (
                        request["kind"], None if result is None else ["%X" % w for w in result["data"]],
                        ["%X" % w for w in want]))
            self.requests.append(dict(request, low=sent[1], high=capture.start, reply=decoded))

    def windows(self, kind):
        return [request for request in self.requests if request["kind"] == kind]

    # ------------------------------------------------------------------
    # Settings in force
    # ------------------------------------------------------------------

    def latency(self):
        setup = self.windows("setup")
        value = setup[0]["latency"] if setup and setup[0]["latency"] is not None else DEFAULT_LATENCY
        value = max(17, value & 0x1FF)
        if "latency" in self.inject:
            value += 1
            print("  injected: L1A_LATENCY taken as %d" % value)
        if setup and self.accept_rows and self.time_of(self.accept_rows[0]) < setup[0]["high"]:
            raise ReadoutError("first accept before the latency was written")
        return value

    def marks_at(self, time):
        """BUSY_HIGH and BUSY_LOW in force at a time, None inside a write."""
        marks = DEFAULT_MARKS
        for request in self.requests:
            if request["kind"] in ("setup", "marks") and request.get("busy"):
                if time >= request["high"] + LEVEL_TICKS_PS:
                    marks = tuple(request["busy"])
                elif time > request["low"]:
                    return None
        return marks

    def dest_at(self, time):
        dest = DEFAULT_DEST
        for request in self.windows("dest"):
            if time >= request["high"]:
                dest = (request["mac"], request["ip"], request["dst_port"], request["src_port"])
            elif time > request["low"]:
                return None
        return dest

    # ------------------------------------------------------------------
    # Events, drops and flushes
    # ------------------------------------------------------------------

    def build_events(self):
        latency = self.latency()
        resets = sorted(self.windows("reset"), key=lambda request: request["low"])
        ecrs = set(self.ecr_rows)
        events = []
        number = ecr = 0
        reset_index = 0
        for row in sorted(set(self.accept_rows) | ecrs):
            time = self.time_of(row)
            while reset_index < len(resets) and resets[reset_index]["high"] < time:
                number = ecr = 0
                reset_index += 1
            for request in resets:
                if request["low"] - REQUEST_MARGIN_PS < time < request["high"] + REQUEST_MARGIN_PS:
                    raise ReadoutError("accept or ECR at row %d inside a readout reset request" % row)
            if row in ecrs:
                ecr = (ecr + 1) % 256
                number = 0
            if row in self.accept_rows:
                event = Event(row, number, ecr, latency)
                event.time = time
                events.append(event)
                number = (number + 1) % NUMBER_MODULO
        last_row = max(self.accept_rows + self.ecr_rows + [0])
        if any(self.time_of(last_row) < request["high"] for request in resets):
            number = ecr = 0
        self.events = events
        self.final_number = (number, ecr)
        self.resets = resets

    def packets(self):
        readout = []
        for capture in self.phy.captures:
            parsed = capture.parsed
            if parsed.kind == "udp" and getattr(parsed, "source_port", None) != ef.REGISTER_PORT:
                readout.append(Packet(capture))
            elif parsed.kind == "udp" and parsed.dest_port != self.plan["client_port"]:
                self.fail(SEQUENCE_CHECK, "register reply at %.3f us to port %d" % (
                    capture.start / 1e6, parsed.dest_port))
        if "packet-lost" in self.inject and readout:
            removed = readout.pop(len(readout) // 2)
            print("  injected: packet at %.3f us removed" % (removed.start / 1e6))
        if "packet-extra" in self.inject and readout:
            copy = Packet(readout[0].capture)
            readout.insert(1, copy)
            print("  injected: packet at %.3f us captured twice" % (copy.start / 1e6))
        # The datagram of a packet is taken after the frame before it
        udp_ends = sorted(capture.end for capture in self.phy.captures if capture.parsed.kind == "udp")
        for packet in readout:
            index = bisect.bisect_left(udp_ends, packet.start) - 1
            packet.load_low = (udp_ends[index] if index >= 0 else 0) - FREE_EARLY_PS
            packet.header_high = packet.start + FREE_LATE_PS
            packet.free_low = packet.end - FREE_EARLY_PS
            packet.free_high = packet.end + FREE_LATE_PS
        self.readout = readout

    def assign(self):
        """Which accepts were dropped and which packet carries each event.

        Packets are split at every readout reset by the first accept after
        it. Inside a stretch the packets belong to the events taken, in
        order. An accept is dropped when 128 slots are taken for certain and
        taken when fewer than 128 are for certain, otherwise the case
        cannot decide and fails."""
        bounds = []
        for request in self.resets:
            later = [event.time for event in self.events if event.time > request["high"]]
            if later and later[0] - request["high"] < RESET_QUIET_PS:
                raise ReadoutError("accept %.1f us after a readout reset, too close to split the packets"
                                   % ((later[0] - request["high"]) / 1e6))
            bounds.append((request, later[0] if later else float("inf")))
        stretches = []
        start = 0
        for request, until in bounds + [(None, float("inf"))]:
            packets = [packet for packet in self.readout if start <= packet.start < until]
            stretches.append((request, packets, start, until))
            start = until

        slots = []
        self.drops = []
        for request, packets, low, high in stretches:
            taken = []
            for event in [event for event in self.events if low <= event.time < high]:
                level_high = sum(1 for free_low, free_high in slots if free_high + LEVEL_TICKS_PS > event.time)
                level_low = sum(1 for free_low, free_high in slots if free_low > event.time + 2 * CROSSING_PS)
                if level_low >= SLOTS:
                    event.dropped = True
                    self.drops.append(event)
                    continue
                if level_high >= SLOTS:
                    raise ReadoutError("accept at row %d may or may not find a free slot" % event.row)
                if len(taken) < len(packets):
                    packet = packets[len(taken)]
                    packet.event = event
                    event.packet = packet
                    packet.load_low = max(packet.load_low, event.time)
                    slots.append((packet.free_low, packet.free_high))
                elif request is not None:
                    slots.append((request["low"], self.skip_end(request)))
                else:
                    slots.append((float("inf"), float("inf")))
                taken.append(event)
            if len(packets) > len(taken):
                for packet in packets[len(taken):]:
                    self.fail(SEQUENCE_CHECK, "packet at %.3f us has no accept" % (packet.start / 1e6))
            if request is None:
                for event in taken[len(packets):]:
                    self.fail(SEQUENCE_CHECK, "accept at row %d (event %d) has no packet" % (
                        event.row, event.number))
            else:
                late = [event.packet for event in taken if event.packet and event.packet.start > request["low"]]
                if len(late) > 2:
                    self.fail(SEQUENCE_CHECK, "%d packets started after the readout reset request" % len(late))
                for event in taken[len(packets):]:
                    event.flushed = True

        # The event number and ECR count that a packet carries show a lost or
        # repeated packet even where a readout reset would hide it
        for packet in self.readout:
            event = packet.event
            if event is not None and bytes(packet.payload[:4]) != bytes([event.ecr]) + number_bytes(event.number, 3):
                self.fail(SEQUENCE_CHECK, "packet at %.3f us carries ECR %d event %d, expected ECR %d event %d "
                          "(row %d)" % (packet.start / 1e6, packet.payload[0],
                                        int.from_bytes(packet.payload[1:4], "big"), event.ecr, event.number,
                                        event.row))
        self.carry_drops()

    def skip_end(self, request):
        """Latest end of the skip of the slots that a readout reset discards.

        Packets presented before the request are completed first and can
        start after it, so only the packet of an accept taken after the
        request bounds the skip."""
        accepts = [event.time for event in self.events if event.time > request["high"]]
        following = [packet.start for packet in self.readout if accepts and packet.start >= accepts[0]]
        return min([request["high"] + SKIP_LIMIT_PS] + following)

    def carry_drops(self):
        """Each drop goes into the first packet whose header is formed after
        it, and a readout reset clears the count."""
        sent = [event.packet for event in self.events if event.packet is not None]
        for drop in self.drops:
            target = next((packet for packet in sent if packet.header_high > drop.time - DROP_MARGIN_PS), None)
            if target is None:
                continue
            if target.load_low - DROP_MARGIN_PS <= drop.time:
                raise ReadoutError("drop at row %d falls while packet at %.3f us is fetched" % (
                    drop.row, target.start / 1e6))
            if any(drop.time < request["low"] < target.start for request in self.resets):
                continue
            target.event.drops_carried += 1

    # ------------------------------------------------------------------
    # Expected crossings
    # ------------------------------------------------------------------

    def running(self, row):
        changes = self.run.states("live")
        time = self.time_of(row)
        level = 0
        for when, value in changes:
            if abs(when - time) < 2 * CROSSING_PS:
                raise ReadoutError("trigger state changes near row %d" % row)
            if when <= time:
                level = value
        return level

    def record(self, row):
        if not 0 <= row < len(self.rows) or self.numbers[row] is None:
            raise ReadoutError("row %d outside the numbered stimulus" % row)
        if not self.seen[row]:
            raise ReadoutError("no probe for row %d" % row)
        return {"number": self.numbers[row], "running": self.running(row), "mask": self.present[row],
                "frames": self.run.accepted.get(row), "words": self.expected[row]}

    # ------------------------------------------------------------------
    # Injections into the captured packets and the pin
    # ------------------------------------------------------------------

    def inject_packets(self):
        sent = [packet for packet in self.readout if packet.event is not None]
        if not sent:
            return
        first, last = sent[0], sent[-1]
        if "frame-byte" in self.inject:
            for packet in sent:
                masks = [(k, packet.payload[RECORD_AT[k] + 3]) for k in range(3)]
                k, mask = next(((k, mask) for k, mask in masks if mask), (None, 0))
                if k is not None:
                    plane = (mask & -mask).bit_length() - 1
                    packet.payload[RECORD_AT[k] + 4 + 7 * plane + 3] ^= 0x10
                    print("  injected: frame byte of plane %d flipped at %.3f us" % (plane + 1, packet.start / 1e6))
                    break
        edits = {"word-byte": (first, RECORD_AT[0] + 62, 0x04), "mask-bit": (first, RECORD_AT[0] + 3, 0x01),
                 "running": (first, RECORD_AT[0] + 2, 0x01), "flag-busy": (last, 6, 0x08)}
        for kind, (packet, offset, bit) in edits.items():
            if kind in self.inject:
                packet.payload[offset] ^= bit
                print("  injected: %s at %.3f us" % (kind, packet.start / 1e6))
        adds = {"record-crossing": (first, RECORD_AT[0] + 1), "event-number": (first, 3),
                "ecr-count": (last, 0), "drop-count": (first, 7)}
        for kind, (packet, offset) in adds.items():
            if kind in self.inject:
                packet.payload[offset] = (packet.payload[offset] + 1) & 0xFF
                print("  injected: %s at %.3f us" % (kind, packet.start / 1e6))
        if "drop-flag" in self.inject:
            middle = sent[len(sent) // 2]
            middle.payload[6] |= 0x01
            print("  injected: flag bit 0 set at %.3f us" % (middle.start / 1e6))
        if "drop-clear" in self.inject:
            marked = [packet for packet in sent if packet.payload[6] & 1 or packet.payload[7]]
            for packet in marked:
                packet.payload[6] &= 0xFE
                packet.payload[7] = 0
            if marked:
                print("  injected: flag bit 0 and dropped count cleared in %d packets" % len(marked))
        if "dest-mac" in self.inject:
            last.dest_override = bytes([last.parsed.frame[0] ^ 0x02]) + last.parsed.frame[1:6]
            print("  injected: destination MAC changed at %.3f us" % (last.start / 1e6))
        if "src-port" in self.inject:
            first.port_override = first.parsed.source_port + 1
            print("  injected: source port changed at %.3f us" % (first.start / 1e6))

    def inject_busy(self):
        busy = self.busy
        if "busy-late" in self.inject and len(busy.times) > 1:
            busy.times = [busy.times[0]] + [time + CROSSING_PS for time in busy.times[1:]]
            print("  injected: every BUSY change one crossing later")
        if "busy-pulse" in self.inject:
            middle = self.time_of(len(self.rows) // 2) + int(TICK_PS)
            level = busy.at(middle)
            points = sorted(list(zip(busy.times, busy.values)) + [(middle, 1 - level),
                                                                  (middle + CROSSING_PS, level)])
            busy.times = [time for time, _ in points]
            busy.values = [value for _, value in points]
            print("  injected: BUSY %d for one crossing at %.3f us" % (1 - level, middle / 1e6))
        if "busy-low" in self.inject and any(busy.values):
            busy.times, busy.values = busy.times[:1], [0]
            print("  injected: BUSY low throughout")

    # ------------------------------------------------------------------
    # Packets
    # ------------------------------------------------------------------

    def check_packets(self):
        self.stats = {"packets": 0, "flag_busy": 0, "busy_either": 0, "drops_carried": 0}
        for packet in self.readout:
            if packet.event is None:
                continue
            self.stats["packets"] += 1
            self.check_address(packet)
            self.check_header(packet)
            self.check_records(packet)

    def check_address(self, packet):
        parsed = packet.parsed
        where = "packet at %.3f us" % (packet.start / 1e6)
        if parsed.errors or not hasattr(parsed, "udp_checksum"):
            self.fail(ADDRESS_CHECK, "%s: %s" % (where, "; ".join(parsed.errors) or "not a whole UDP frame"))
            return
        dest = self.dest_at(packet.load_low)
        if dest is None or self.dest_at(packet.start) != dest:
            self.fail(ADDRESS_CHECK, "%s: destination written while the packet was fetched" % where)
            return
        mac = int.from_bytes(getattr(packet, "dest_override", parsed.frame[:6]), "big")
        source_port = getattr(packet, "port_override", parsed.source_port)
        want = (dest[0], BOARD_MAC, BOARD_IP, dest[1], dest[3], dest[2], EVENT_BYTES, 0, FRAME_BYTES)
        have = (mac, int.from_bytes(parsed.source, "big"), int.from_bytes(parsed.source_ip, "big"),
                int.from_bytes(parsed.dest_ip, "big"), source_port, parsed.dest_port,
                len(parsed.payload), parsed.udp_checksum, len(parsed.frame))
        if want != have or parsed.errors:
            names = ("destination MAC", "source MAC", "source IP", "destination IP", "source port",
                     "destination port", "payload bytes", "UDP checksum", "frame bytes")
            wrong = ["%s %X, expected %X" % (name, h, w) for name, h, w in zip(names, have, want) if h != w]
            self.fail(ADDRESS_CHECK, "%s: %s" % (where, "; ".join(wrong + parsed.errors)))

    def busy_flag(self, event):
        """Flag bit 3 from the pin in the crossing of the accept, None where
        BUSY changes in that crossing."""
        low = self.time_of(event.row)
        if self.busy.changes_in(low, low + CROSSING_PS):
            return None
        return self.busy.at(low + CROSSING_PS // 2)

    def check_header(self, packet):
        event = packet.event
        payload = packet.payload
        where = "packet at %.3f us (row %d, event %d)" % (packet.start / 1e6, event.row, event.number)
        if len(payload) != EVENT_BYTES:
            self.fail(HEADER_CHECK, "%s: %d payload bytes" % (where, len(payload)))
            return
        try:
            records = [self.record(event.crossing + k) for k in (-1, 0, 1)]
        except ReadoutError as error:
            self.fail(HEADER_CHECK, "%s: %s" % (where, error))
            return
        drops = event.drops_carried
        flags = (1 if drops else 0) | (0 if all(r["running"] for r in records) else 4)
        want = bytes([event.ecr]) + number_bytes(event.number, 3) + number_bytes(records[1]["number"], 2) \
            + bytes([flags, min(drops, 255)])
        have = bytes(payload[:6]) + bytes([payload[6] & 0xF7]) + bytes(payload[7:8])
        self.stats["drops_carried"] += drops
        if have != want:
            self.fail(HEADER_CHECK, "%s: header %s, expected %s (flag bit 3 left out)" % (
                where, have.hex(), want.hex()))

        # BUSY in the crossing of the accept; either value where it changes there
        busy = self.busy_flag(event)
        self.stats["flag_busy"] += bool(busy)
        self.stats["busy_either"] += busy is None
        got = (payload[6] >> 3) & 1
        if busy is not None and got != busy:
            self.fail(FLAG_BUSY_CHECK, "%s: flag bit 3 is %d, BUSY was %s in crossing %d (changes at %s)" % (
                where, got, busy, event.row, self.busy_changes_near(event.row)))

    def busy_changes_near(self, row):
        low, high = self.time_of(row) - 3 * CROSSING_PS, self.time_of(row) + 3 * CROSSING_PS
        changes = ["%d at row %s +%.1f ns" % (value, self.run.row_at(time),
                                              (time - self.time_of(self.run.row_at(time))) / 1e3)
                   for time, value in zip(self.busy.times[1:], self.busy.values[1:]) if low <= time < high]
        return ", ".join(changes) or "none nearby"

    def check_records(self, packet):
        event = packet.event
        payload = packet.payload
        if len(payload) != EVENT_BYTES:
            return
        for k, row in enumerate((event.crossing - 1, event.crossing, event.crossing + 1)):
            where = "packet at %.3f us record %d (row %d)" % (packet.start / 1e6, k, row)
            try:
                want = self.record(row)
            except ReadoutError as error:
                self.fail(RECORD_CHECK, "%s: %s" % (where, error))
                continue
            data = payload[RECORD_AT[k]:RECORD_AT[k] + RECORD_BYTES]
            head = bytes(data[:4])
            expected_head = number_bytes(want["number"], 2) + bytes([want["running"], want["mask"]])
            if head != expected_head:
                self.fail(RECORD_CHECK, "%s: number, running, mask %s, expected %s" % (
                    where, head.hex(), expected_head.hex()))
            for plane in range(8):
                if not (want["mask"] >> plane) & 1:
                    continue
                frame = want["frames"][plane] if want["frames"] else None
                got = bytes(data[4 + 7 * plane:11 + 7 * plane])
                if frame is None or got != number_bytes(frame, 7):
                    self.fail(FRAMES_CHECK, "%s plane %d: %s, accepted %s" % (
                        where, plane + 1, got.hex(), "unknown" if frame is None else "%014x" % frame))
            words = bytes(data[60:74])
            expected_words = number_bytes(want["words"][0], 7) + number_bytes(want["words"][1], 7)
            if words != expected_words:
                self.fail(WORDS_CHECK, "%s: words %s, model %s" % (where, words.hex(), expected_words.hex()))

    # ------------------------------------------------------------------
    # BUSY against the level
    # ------------------------------------------------------------------

    def level_steps(self):
        """(earliest, latest, change) of every step of the level as BUSY
        sees it."""
        steps = []
        for event in self.events:
            if event.dropped:
                continue
            rise = self.time_of(event.row + 2) if event.row + 2 < len(self.rows) else event.time + 2 * CROSSING_PS
            steps.append((rise + TICK_PS - RISE_SLACK_PS, rise + 2 * TICK_PS + RISE_SLACK_PS, 1))
            if event.packet is not None:
                packet = event.packet
                steps.append((packet.free_low, packet.free_high + LEVEL_TICKS_PS, -1))
            elif event.flushed:
                request = next(r for r in self.resets if r["low"] > event.time)
                steps.append((request["low"], self.skip_end(request) + LEVEL_TICKS_PS, -1))
        return steps

    def busy_bounds(self, steps, end):
        """BUSY as the highest and the lowest level would drive it."""
        points = sorted({0} | {low for low, _, _ in steps} | {high for _, high, _ in steps}
                        | {request["high"] + LEVEL_TICKS_PS for request in self.requests}
                        | set(self.busy.times) | {end})
        highest, lowest = [], []
        state_high = state_low = 0
        for time in points:
            level_high = sum(change for low, high, change in steps
                             if (low if change > 0 else high) <= time)
            level_low = sum(change for low, high, change in steps
                            if (high if change > 0 else low) <= time)
            marks = self.marks_at(time)
            if marks is None:
                if level_high > 0:
                    raise ReadoutError("BUSY_MARKS written at %.3f us while events were queued" % (time / 1e6))
                marks = DEFAULT_MARKS
            state_high = self.hysteresis(state_high, level_high, marks)
            state_low = self.hysteresis(state_low, level_low, marks)
            highest.append((time, state_high, level_high))
            lowest.append((time, state_low, level_low))
        return points, highest, lowest

    @staticmethod
    def hysteresis(state, level, marks):
        high, low = marks
        if low >= high:
            return int(level > high)
        if level > high:
            return 1
        if level <= low:
            return 0
        return state

    def check_busy(self, checks):
        end = self.time_of(len(self.rows) - 1)
        start = self.requests[0]["high"] if self.requests else 0
        steps = self.level_steps()
        points, highest, lowest = self.busy_bounds(steps, end)
        wrong = []
        for index, time in enumerate(points):
            if time < start or time >= end:
                continue
            following = points[index + 1] if index + 1 < len(points) else end
            middle = (time + following) / 2.0
            pin = self.busy.at(middle)
            if not lowest[index][1] <= pin <= highest[index][1]:
                wrong.append("%.4f to %.4f us: BUSY %d, level %d to %d gives %d to %d" % (
                    time / 1e6, following / 1e6, pin, lowest[index][2], highest[index][2],
                    lowest[index][1], highest[index][1]))
        rises = [time for time in self.busy.rises() if start <= time < end]
        offsets = []
        for time in rises:
            row = self.run.row_at(time)
            offsets.append(None if row is None else (time - self.time_of(row)) / 1e3)
        self.stats["busy_rises"] = len(rises)
        self.stats["max_level"] = (max([entry[2] for entry in lowest] + [0]),
                                   max([entry[2] for entry in highest] + [0]))
        for line in wrong[:MAX_PRINTED]:
            print("  " + line)
        checks.add(BUSY_CHECK, not wrong,
                   "%d changes, %d rises at %s ns into the crossing, %d intervals outside the bounds" % (
                       len(self.busy.times) - 1, len(rises),
                       ",".join("%.1f" % offset if offset is not None else "?" for offset in offsets[:8]),
                       len(wrong)))
        self.steps, self.points, self.highest, self.lowest = steps, points, highest, lowest

    # ------------------------------------------------------------------
    # Counters read back
    # ------------------------------------------------------------------

    def check_counters(self, checks):
        finals = self.windows("final")
        if not finals:
            checks.add(COUNTER_CHECK, False, "no final read")
            return
        final = finals[-1]
        clears = self.windows("clear")
        since = clears[-1]["high"] if clears else 0
        before = clears[-1]["low"] if clears else 0
        until = final["low"]
        result = final["reply"]["results"]
        if len(result) < 2 or len(result[1]["data"]) != 10:
            checks.add(COUNTER_CHECK, False, "final read gave %s" % result)
            return
        words = list(result[1]["data"])
        if "counter" in self.inject:
            words[1] += 1
            print("  injected: L1A_ACCEPTS one higher")
        if "status" in self.inject:
            words[0] |= 1
            print("  injected: READOUT_STATUS BUSY set")

        problems = []

        def inside(time, what):
            if before <= time <= since or time >= until:
                if before <= time <= since:
                    problems.append("%s at %.3f us during the clear" % (what, time / 1e6))
                return False
            return time > since

        accepts = sum(1 for event in self.events if inside(event.time, "accept"))
        sent = sum(1 for event in self.events if event.packet and inside(event.packet.free_high, "packet"))
        dropped = sum(1 for event in self.drops if inside(event.time, "drop"))
        flushed = sum(1 for event in self.events if event.flushed and inside(event.time, "flush"))
        ecrs = sum(1 for row in self.ecr_rows if inside(self.time_of(row), "ECR"))
        rises = [time for time in self.busy.rises() if inside(time, "BUSY rise")]
        full = touched = 0
        for time, value, following in zip(self.busy.times, self.busy.values, self.busy.times[1:] + [until]):
            if value and following > since and time < until:
                low, high = max(time, since), min(following, until)
                first, last = self.run.row_at(low), self.run.row_at(high - 1)
                if first is None or last is None:
                    problems.append("BUSY high outside the stimulus")
                    continue
                partial = (low > self.time_of(first)) + (high < self.time_of(last) + CROSSING_PS)
                touched += last - first + 1
                full += max(0, last - first + 1 - partial)
        high_low, high_high = self.level_range(since, until)
        number, ecr = self.final_number
        status = words[0] & 0xFF07
        names = ("READOUT_STATUS", "L1A_ACCEPTS", "EVENTS_SENT", "EVENTS_DROPPED", "EVENTS_FLUSHED",
                 "ECR_COUNT", "BUSY_CROSSINGS", "BUSY_ASSERTS", "QUEUE_LEVEL", "NEXT_EVENT")
        expected = [(status, 0), (words[1], accepts), (words[2], sent), (words[3], dropped), (words[4], flushed),
                    (words[5], ecrs), (words[6], (full, touched)), (words[7], len(rises)),
                    (words[8] & 0xFF, 0), ((words[8] >> 16) & 0xFF, (high_low, high_high)),
                    (words[9], number | ecr << 24)]
        labels = list(names[:8]) + ["QUEUE_LEVEL 7:0", "QUEUE_LEVEL 23:16", "NEXT_EVENT"]
        text = []
        for label, (value, want) in zip(labels, expected):
            if isinstance(want, tuple):
                ok = want[0] <= value <= want[1]
                want_text = "%d to %d" % want
            else:
                ok = value == want
                want_text = "%d" % want
            text.append("%s %d" % (label, value))
            if not ok:
                problems.append("%s %d, expected %s" % (label, value, want_text))
        for line in problems[:MAX_PRINTED]:
            print("  " + line)
        checks.add(COUNTER_CHECK, not problems, ", ".join(text))
        self.counters = dict(zip(labels, [value for value, _ in expected]))

    def level_range(self, since, until):
        """Highest level between two times, as the lowest and the highest
        trajectories give it. The level rises at the accept itself."""
        shifted = []
        for low, high, change in self.steps:
            if change > 0:
                low, high = low - 2 * CROSSING_PS - TICK_PS, high - 2 * CROSSING_PS
            shifted.append((low, high, change))
        times = sorted({since} | {low for low, _, _ in shifted} | {high for _, high, _ in shifted})
        best_low = best_high = 0
        for time in times:
            if not since <= time < until:
                continue
            best_high = max(best_high, sum(c for low, high, c in shifted if (low if c > 0 else high) <= time))
            best_low = max(best_low, sum(c for low, high, c in shifted if (high if c > 0 else low) <= time))
        return best_low, best_high

    # ------------------------------------------------------------------
    # Main
    # ------------------------------------------------------------------

    def check(self, checks):
        self.find_replies()
        self.build_events()
        self.packets()
        self.assign()
        self.inject_packets()
        self.inject_busy()
        self.check_packets()

        for name in (REQUEST_CHECK, SEQUENCE_CHECK, ADDRESS_CHECK, HEADER_CHECK, FLAG_BUSY_CHECK, RECORD_CHECK,
                     FRAMES_CHECK, WORDS_CHECK):
            failures = self.failures.get(name, [])
            for line in failures[:MAX_PRINTED]:
                print("  " + line)
            detail = {REQUEST_CHECK: "%d requests" % len(self.plan["requests"]),
                      SEQUENCE_CHECK: "%d accepts, %d packets, %d dropped, %d flushed" % (
                          len(self.events), len(self.readout), len(self.drops),
                          sum(event.flushed for event in self.events)),
                      ADDRESS_CHECK: "%d packets" % self.stats["packets"],
                      HEADER_CHECK: "%d packets, %d drops carried" % (
                          self.stats["packets"], self.stats["drops_carried"]),
                      FLAG_BUSY_CHECK: "%d packets, %d with BUSY asserted, %d at a BUSY change" % (
                          self.stats["packets"], self.stats["flag_busy"], self.stats["busy_either"]),
                      RECORD_CHECK: "%d records" % (3 * self.stats["packets"]),
                      FRAMES_CHECK: "%d records" % (3 * self.stats["packets"]),
                      WORDS_CHECK: "%d records" % (3 * self.stats["packets"])}[name]
            nothing = self.stats["packets"] == 0 and name != REQUEST_CHECK
            checks.add(name, not failures and not nothing,
                       detail + (", %d failures" % len(failures) if failures else "")
                       + (", nothing compared" if nothing else ""))
        self.check_busy(checks)
        self.check_counters(checks)
        self.check_expectations(checks)
        self.check_spacing(checks)
        self.write_report()

    def check_expectations(self, checks):
        expect = self.plan.get("expect", {})
        rises = self.stats.get("busy_rises", 0)
        if "busy" in expect:
            if expect["busy"] == "yes":
                checks.add(BUSY_SEEN_CHECK, rises > 0, "%d rises" % rises)
            else:
                checks.add(BUSY_NEVER_CHECK, rises == 0 and not self.busy.values[-1] and not any(
                    value for time, value in zip(self.busy.times, self.busy.values)
                    if time >= self.time_of(0)), "%d rises" % rises)
        if "drops" in expect:
            counted = self.counters.get("EVENTS_DROPPED") if hasattr(self, "counters") else None
            flagged = sum(1 for packet in self.readout if len(packet.payload) == EVENT_BYTES and packet.payload[6] & 1)
            if expect["drops"] == "yes":
                checks.add(DROPS_CHECK, bool(self.drops) and counted == len(self.drops)
                           and flagged > 0, "%d dropped, counter %s, %d packets flagged" % (
                               len(self.drops), counted, flagged))
            else:
                complete = all(event.packet is not None for event in self.events)
                checks.add(NO_DROPS_CHECK, not self.drops and counted == 0 and not flagged and complete,
                           "%d dropped, counter %s, %d packets flagged, %d of %d accepts sent" % (
                               len(self.drops), counted, flagged,
                               sum(event.packet is not None for event in self.events), len(self.events)))

    # ------------------------------------------------------------------
    # Spacing of back-to-back event frames
    # ------------------------------------------------------------------

    def back_to_back(self):
        """Consecutive frames at the pins that are both event frames, with
        the second event queued before the first frame started and no
        register request or reply under way between their starts."""
        frames = sorted(self.phy.captures, key=lambda capture: capture.start)
        events = {id(packet.capture): packet for packet in self.readout if packet.event is not None}
        traffic = list(self.phy.sent.values()) + [(request["low"], request["high"]) for request in self.requests]
        last_row = len(self.rows) - 1
        pairs = []
        for before, after in zip(frames, frames[1:]):
            first, second = events.get(id(before)), events.get(id(after))
            if first is None or second is None:
                continue
            if self.time_of(min(second.event.row + QUEUED_ROWS, last_row)) > first.start:
                continue
            if any(low < second.start and high > first.start for low, high in traffic):
                continue
            pairs.append([first, second, second.start - first.start])
        return pairs

    def check_spacing(self, checks):
        bound_ns = self.plan.get("spacing_ns")
        if bound_ns is None:
            return
        bound = bound_ns * 1000
        pairs = self.back_to_back()
        if "spacing-late" in self.inject and pairs:
            middle = pairs[len(pairs) // 2]
            middle[2] = bound + 1000
            print("  injected: frames of events %d and %d taken %.3f us apart" % (
                middle[0].event.number, middle[1].event.number, middle[2] / 1e6))
        if "spacing-none" in self.inject:
            pairs = []
            print("  injected: every back-to-back pair left out")

        wide = [pair for pair in pairs if pair[2] > bound]
        for first, second, spacing in wide[:MAX_PRINTED]:
            print("  events %d and %d: frames start at %.3f and %.3f us, %.3f us apart" % (
                first.event.number, second.event.number, first.start / 1e6, second.start / 1e6, spacing / 1e6))
        if pairs:
            spacings = [spacing for _, _, spacing in pairs]
            detail = "%d back-to-back pairs, largest %.3f us, smallest %.3f us, %d above %.3f us" % (
                len(pairs), max(spacings) / 1e6, min(spacings) / 1e6, len(wide), bound / 1e6)
        else:
            detail = "no back-to-back pair measured, bound %.3f us" % (bound / 1e6)
        checks.add(SPACING_CHECK, bool(pairs) and not wide, detail)
        self.stats["spacing"] = [spacing for _, _, spacing in pairs]

    def write_report(self):
        sent = [packet for packet in self.readout if packet.event is not None]
        lines = ["packets %d" % len(sent), "accepts %d" % len(self.events), "dropped %d" % len(self.drops)]
        if sent:
            first = self.events[0].time
            last = sent[-1].end
            span = max(1, last - first)
            wire = sum(packet.end - packet.start + GAP_BYTES * BYTE_PS for packet in sent)
            gaps = [b.start - a.start for a, b in zip(sent, sent[1:])]
            lines += ["span_us %.3f" % (span / 1e6),
                      "packet_rate_khz %.3f" % (len(sent) / (span / 1e9)),
                      "link_load %.4f" % (wire / span),
                      "closest_packets_us %.3f" % (min(gaps) / 1e6 if gaps else 0.0),
                      "busy_rises %d" % self.stats.get("busy_rises", 0),
                      "max_level %d %d" % self.stats.get("max_level", (0, 0))]
        draw = self.plan.get("draw", {})
        if "crossings_per_accept" in draw:
            lines.append("crossings_per_accept %.1f" % draw["crossings_per_accept"])
        if "bursts" in draw:
            lines += ["bursts %d" % draw["bursts"], "closest_burst_starts %d" % draw["closest_starts"]]
        with open(os.path.join(self.folder, "readout_report.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("  readout: " + ", ".join(lines))


def check_run(folder, case, run, rows, present, seen, expected, numbers, checks, inject=()):
    try:
        if run.gaps or any(event["kind"] in ("reset", "stop_clock") for event in case.events):
            raise ReadoutError("the readout checks do not model a clock loss or a domain reset")
        # Readout resets while accepts are dropped, readout_restart.py
        import readout_restart
        if readout_restart.restart_case(folder):
            readout = readout_restart.RestartRun(folder, case, run, rows, present, seen, expected, numbers, inject)
        else:
            readout = ReadoutRun(folder, case, run, rows, present, seen, expected, numbers, inject)
        readout.check(checks)
    except (ReadoutError, eth_check.CheckError, OSError, ValueError, KeyError) as error:
        checks.add("readout checks ran", False, str(error))
