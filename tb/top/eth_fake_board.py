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
MAC_COUNTER = 0x000320


class TimedRegisters(eb.BoardRegisters):
    """Board registers with a bus clock: every access takes its time, and a
    reset command holds its domain for a while."""

    def __init__(self, table_dir):
        super().__init__(table_dir)
        self.clock = 0
        self.holds = []
        self.bus = []
        self.bad_frames = 0

    def answered(self, address):
        domain = eb.domain_of(address)
        if self.bus and self.bus[-1][2] and self.bus[-1][1] < 0x100:
            self.clock = max(self.clock, self.bus[-1][0] + CONFIG_WRITE_PS)
        request = self.clock
        self.clock += ACCESS_PS.get(domain, OTHER_ACCESS_PS)
        self.access_index += 1
        ok = domain is not None and not any(d == domain and start <= request <= stop
                                             for d, start, stop in self.holds)
        self.bus.append((request, address, self.accesses[-1][0] == "write", self.clock, not ok))
        return ok

    def read(self, address):
        ok, value = super().read(address)
        if ok and address == MAC_COUNTER:
            value = self.bad_frames
        elif ok and value is None:
            value = 0x5A5A0000 | (address & 0xFFFF)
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
        if self.plan.get("counter_base") is not None:
            self.registers.count_protocol(self.plan["counter_base"], self.engine.counters)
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
        if error_byte is not None or parsed.errors:
            if error_byte is None and not ef.fcs_ok(frame):
                self.registers.bad_frames += 1
            return
        mac, ip = self.registers.board_mac(), self.registers.board_ip()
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
        payload = struct.pack("!%dI" % len(words), *words)
        frame = ef.udp_frame(mac, ip, ef.REGISTER_PORT, payload, parsed.source, parsed.source_ip,
                             parsed.source_port)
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
            for request, address, is_write, response, err in self.registers.bus:
                handle.write("bus_req %d %06x %d\nbus_rsp %d %d\n" % (request, address, is_write, response, err))
            handle.write("end %d ps\n" % clock)
