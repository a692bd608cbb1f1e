# ----------------------------------------------------------------------------
# eth_fake_board.py  Software board that answers a PHY schedule
# ----------------------------------------------------------------------------
"""Plays a schedule against the protocol reference and writes the PHY log
and the hold states that a run of the testbench would leave, so that the
client and the checker can be tested without the design."""

import json
import os
import struct

import eth_board as eb
import eth_check
import eth_client as ec
import eth_frames as ef
from mmtp_model import regproto as rp

BYTE_PS = 8000
GAP_PS = 96000
ANSWER_PS = 1500000
RESET_DELAY_PS = 80000
RESET_HOLD_PS = 450000
ACCESS_PS = {"eth": 24000, "core": 48000}
CONFIG_WRITE_PS = 80000
OTHER_ACCESS_PS = 150000
MAC_BASE = 0x000320
FLAG_DROP_PS = 10000
REALIGN_PS = 1000000
SIDES = {"rxl": 0x0F, "rxr": 0xF0}


class TimedRegisters(eb.BoardRegisters):
    """Board registers with a bus clock: every access takes its time, and a
    reset command holds its domain for a while."""

    def __init__(self, table_dir):
        super().__init__(table_dir)
        self.clock = 0
        self.holds = []
        self.bus = []
        self.marker_holds = []
        self.marked = []
        self.mac_counts = {}

    def answered(self, address):
        if address == 0x000330 and self.marker_holds:
            domain, delay, hold = self.marker_holds.pop(0)
            self.holds.append((domain, self.clock + delay, self.clock + delay + hold))
            self.marked.append(self.holds[-1])
        domain = eb.domain_of(address)
        if self.bus and self.bus[-1][2] and self.bus[-1][1] < 0x100:
            self.clock = max(self.clock, self.bus[-1][0] + CONFIG_WRITE_PS)
        request = self.clock
        self.clock += ACCESS_PS.get(domain, OTHER_ACCESS_PS)
        self.access_index += 1
        held = any(d == domain and start <= request <= stop for d, start, stop in self.holds)
        ok = domain is not None and not held
        code = 4 if held else 1
        self.bus.append([request, address, self.accesses[-1][0] == "write", self.clock, not ok, 0 if ok else code])
        return ok

    def aligned(self, time):
        """Aligned flags of the eight planes: a receive hold drops its
        side's flags soon after it starts, and they return a while after
        it ends."""
        flags = 0xFF
        for domain, start, stop in self.holds:
            if domain in SIDES and start + FLAG_DROP_PS <= time < stop + REALIGN_PS:
                flags &= ~SIDES[domain]
        return flags

    def flag_changes(self, end):
        times = {0}
        for domain, start, stop in self.holds:
            if domain in SIDES:
                times.update((start + FLAG_DROP_PS, stop + REALIGN_PS))
        changes, last = [], None
        for time in sorted(t for t in times if t <= end):
            if self.aligned(time) != last:
                last = self.aligned(time)
                changes.append((time, last))
        return changes

    def read(self, address):
        ok, value = super().read(address)
        if ok and MAC_BASE <= address < MAC_BASE + len(eb.MAC_COUNTERS):
            value = self.mac_counts.get(eb.MAC_COUNTERS[address - MAC_BASE], 0)
        elif ok and eb.align_plane(address) is not None:
            value = self.aligned(self.bus[-1][0]) >> eb.align_plane(address) & 1
        elif ok and value is None:
            value = 0x5A5A0000 | (address & 0xFFFF)
        if ok:
            self.bus[-1][5] = value
        return ok, value

    def write(self, address, value):
        ok = super().write(address, value)
        if ok and address == eb.CONTROL:
            for bit, domain in ((1, "core"), (2, "rxl"), (3, "rxr"), (4, "tx")):
                if value >> bit & 1:
                    start = self.clock + RESET_DELAY_PS
                    self.holds.append((domain, start, start + RESET_HOLD_PS))
        return ok


def matches(frame, pattern):
    for part in pattern.split(","):
        offset, text = part.split(":")
        data = bytes.fromhex(text)
        if frame[int(offset):int(offset) + len(data)] != data:
            return False
    return True


class FakeBoard:
    def __init__(self, folder):
        self.folder = folder
        self.lines = []
        with open(os.path.join(folder, "eth_schedule.txt")) as handle:
            for line in handle:
                if not line.startswith("#"):
                    self.lines.append(line.split())
        with open(os.path.join(folder, "eth_plan.json")) as handle:
            self.plan = json.load(handle)
        self.registers = TimedRegisters(self.plan["table_dir"] or None)
        self.engine = rp.RegProtoEngine(registers=self.registers)
        self.replies = 0
        holds = os.path.join(folder, "eth_holds.txt")
        if os.path.isfile(holds):
            for line in open(holds):
                if not line.startswith("#"):
                    domain, delay, hold = line.split()
                    self.registers.marker_holds.append((domain, int(delay), int(hold)))
        if self.plan.get("counter_base") is not None:
            self.registers.count_protocol(self.plan["counter_base"],
                                          lambda name: eb.protocol_counter(self.engine, name, self.replies))
        self.captures = []
        self.log = []
        self.tx_free = 0
        self.eth_holds = []

    def send(self, time, frame):
        start = max(time, self.tx_free + GAP_PS)
        raw = ef.PREAMBLE + frame
        end = start + BYTE_PS * len(raw)
        self.tx_free = end
        self.captures.append((start, end, raw))

    def answer(self, time, frame, error_byte):
        parsed = ef.Parsed(ef.PREAMBLE + frame)
        mac, ip = self.registers.board_mac(), self.registers.board_ip()
        counters, action = eth_check.rx_outcome(ef.PREAMBLE + frame, error_byte, mac, ip)
        for name in counters:
            self.registers.mac_counts[name] = self.registers.mac_counts.get(name, 0) + 1
        if action is None:
            return
        if any(start <= time < stop for start, stop in self.eth_holds):
            return
        if parsed.kind == "arp":
            if parsed.arp_op == 1 and parsed.target_ip == ip:
                payload = struct.pack("!HHBBH6s4s6s4s", 1, ef.ETHERTYPE_IPV4, 6, 4, 2, mac, ip,
                                      parsed.sender_mac, parsed.sender_ip)
                self.send(time + ANSWER_PS, ef.ethernet(parsed.sender_mac, mac, ef.ETHERTYPE_ARP, payload))
            return
        if parsed.dest != mac or parsed.dest_ip != ip:
            return
        if parsed.kind == "icmp":
            message = struct.pack("!BBHHH", 0, 0, 0, parsed.icmp_ident, parsed.icmp_seq) + parsed.payload
            message = message[:2] + struct.pack("!H", ef.checksum(message)) + message[4:]
            self.send(time + ANSWER_PS, ef.ethernet(parsed.source, mac, ef.ETHERTYPE_IPV4,
                                                    ef.ipv4(ip, parsed.source_ip, ef.PROTO_ICMP, message)))
            return
        if parsed.kind != "udp" or parsed.dest_port != ef.REGISTER_PORT:
            return
        request = ec.decode_request(parsed.payload)
        client = (parsed.source_ip, parsed.source_port)
        self.registers.clock = max(self.registers.clock, time + ANSWER_PS)
        if request[0]:
            reply = self.engine.start(client, request[2])
            words = [(ec.MAGIC << 16) | (0x03 << 8), (reply.session << 16) | reply.nonce]
        else:
            words_in, count = request[3], request[4]
            ops, position = [], 0
            for _ in range(count):
                opcode, number = words_in[position] >> 24, words_in[position] & 0xFFFF
                address = words_in[position + 1]
                position += 2
                kind = ec.OP_NAMES[opcode]
                data = tuple(words_in[position:position + number]) if kind in ("write", "write-inc") else ()
                position += len(data)
                ops.append(rp.Op(kind, address, number, data))
            reply = self.engine.request(client, request[1], request[2], ops)
            if reply is None:
                return
            words = [(ec.MAGIC << 16) | (0x02 << 8) | len(reply.results), (reply.session << 16) | reply.seq]
            codes = {"ok": 0, "error": 1, "skipped": 2}
            for result in reply.results:
                words.append((ec.OPCODES[result.kind] << 24) | (codes[result.status] << 16) | result.done)
                words.extend(result.data)
        self.replies += 1
        payload = struct.pack("!%dI" % len(words), *words)
        frame = ef.udp_frame(mac, ip, ef.REGISTER_PORT, payload, parsed.source, parsed.source_ip,
                             parsed.source_port, with_checksum=False)
        self.send(max(self.registers.clock, time + ANSWER_PS), frame)

    def play(self):
        starts, ends = {}, {}
        clock = 0
        for fields in self.lines:
            kind, label, after, ref, timeout, gap, match = fields[:7]
            label, after, ref, timeout, gap = int(label), int(after), int(ref), int(timeout), int(gap)
            ref = label - 1 if ref < 0 else ref
            gate = max(clock, after)
            if match != "-":
                found = [end for start, end, raw in self.captures
                         if (ref < 0 or end > starts[ref]) and matches(raw[8:], match)]
                if found:
                    gate = max(gate, min(found))
                    self.log.append("G %d %d match 0" % (label, gate))
                else:
                    gate = max(gate, ends[ref] + timeout)
                    self.log.append("G %d %d timeout" % (label, gate))
            start = gate + gap
            starts[label] = start
            if kind == "F":
                raw = bytes.fromhex(fields[8])
                end = start + BYTE_PS * len(raw)
                error_byte = None if fields[7] == "-" else int(fields[7])
                self.log.append("S %d %d %d" % (label, start, end))
                self.answer(end, raw[8:], error_byte)
            else:
                end = start
                if kind == "R":
                    hold = int(fields[8])
                    self.log.append("H %d %s %d %d" % (label, fields[7], start, start + hold))
                    if fields[7] == "eth":
                        self.engine.reset()
                        self.eth_holds.append((start, start + hold))
                        end = start + hold
                else:
                    self.log.append("N %d %d" % (label, start))
            ends[label] = end
            clock = end
        self.log.append("D %d" % clock)
        self.write(clock)

    def write(self, clock):
        lines = ["C fake board"] + self.log
        for index, (start, end, raw) in enumerate(sorted(self.captures)):
            lines.append("T %d %d %d 0 %s" % (index, start, end, raw.hex()))
        with open(os.path.join(self.folder, "eth_phy.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(self.folder, "tb.log"), "w") as handle:
            holds = [(d, a, b) for d, a, b in self.registers.holds]
            holds += [("eth", a, b) for a, b in self.eth_holds]
            for domain, start, stop in sorted(holds, key=lambda item: item[1]):
                handle.write("state hold_%s %d 1\nstate hold_%s %d 0\n" % (domain, start, domain, stop))
            for index, (domain, start, stop) in enumerate(self.registers.marked):
                handle.write("reset %s held at %d ps by marker %d\n" % (domain, start, index))
                handle.write("reset %s released at %d ps by marker %d\n" % (domain, stop, index))
            handle.write("state live 0 1\n")
            for domain, start, stop in sorted(holds, key=lambda item: item[1]):
                if domain == "core":
                    handle.write("state live %d 0\nstate live %d 1\n" % (start, stop))
            for time, flags in self.registers.flag_changes(clock):
                handle.write("state aligned %d %d\n" % (time, flags))
            for request, address, is_write, response, err, data in self.registers.bus:
                handle.write("bus_req %d %06x %d\nbus_rsp %d %d %08x\n" % (request, address, is_write, response,
                                                                           err, data & 0xFFFFFFFF))
            handle.write("end %d ps\n" % clock)
