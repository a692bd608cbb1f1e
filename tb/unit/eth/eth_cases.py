#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eth_cases.py  Ethernet unit stimulus, expected replies and log check
# ----------------------------------------------------------------------------
"""Builds the command file of tb_eth and checks its log.

gen   writes the commands and a JSON file of what the log must hold.
check compares a log with that file and prints 'N passed, N failed'.
"""

import argparse
import json
import random
import struct
import sys
import zlib

BOARD_MAC = bytes.fromhex("024D4D545001")
BOARD_IP = bytes([192, 168, 1, 10])
HOST_MAC = bytes.fromhex("020000000099")
HOST_IP = bytes([192, 168, 1, 1])
OTHER_IP = bytes([192, 168, 1, 11])
LOCAL_PORT = 50001
BUFFER_BYTES = 4096

COUNTERS = ["rx_good", "rx_fcs", "rx_length", "rx_dropped", "arp", "icmp",
            "udp", "udp_dropped", "ip_dropped", "tx_frames", "rx_overflow"]
BASE = 0x320
PHY_STATUS = 0x330
MDIO_CONFIG = 0x331
MDIO_ACCESS = 0x332


# ----------------------------------------------------------------------------
# Frame building
# ----------------------------------------------------------------------------
def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def fcs(data):
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def ethernet(dst, src, ethertype, payload, pad=True):
    frame = dst + src + struct.pack("!H", ethertype) + payload
    if pad and len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame + fcs(frame)


def ipv4(src, dst, protocol, payload, ident=0x1234, flags=0x4000, ttl=64,
         options=b"", bad_checksum=False):
    ihl = 5 + len(options) // 4
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | ihl, 0, 4 * ihl + len(payload), ident,
                         flags, ttl, protocol, 0, src, dst) + options
    value = checksum(header)
    if bad_checksum:
        value ^= 0x0101
    header = header[:10] + struct.pack("!H", value) + header[12:]
    return header + payload


def udp(src_port, dst_port, data):
    return struct.pack("!HHHH", src_port, dst_port, 8 + len(data), 0) + data


def icmp_echo(kind, ident, sequence, data):
    body = struct.pack("!BBHHH", kind, 0, 0, ident, sequence) + data
    value = checksum(body)
    return body[:2] + struct.pack("!H", value) + body[4:]


def arp(op, sha, spa, tha, tpa):
    return struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, op, sha, spa, tha, tpa)


def spaced(data):
    return " ".join("%02x" % value for value in data)


# ----------------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------------
class Cases:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.commands = []
        self.tx = []
        self.udp = []
        self.reads = []
        self.mdio = []
        self.count = dict.fromkeys(COUNTERS, 0)
        self.port1 = {"SENT": 0, "DISCARDED": 0}
        self.used = 0

    def data(self, length):
        return bytes(self.random.randrange(256) for _ in range(length))

    def receive(self, frame, error_at=-1, outcome=None):
        """Frame to the unit, with FCS; outcome names the counter it moves."""
        self.commands.append("F %d %d %s" % (error_at, len(frame), spaced(frame)))
        if outcome in ("rx_fcs", "rx_length", "rx_overflow"):
            self.count[outcome] += 1
            return
        self.count["rx_good"] += 1
        if outcome:
            self.count[outcome] += 1

    def ignored(self, frame):
        """Frame to the unit while the link is down, neither stored nor counted."""
        self.commands.append("F -1 %d %s" % (len(frame), spaced(frame)))

    def udp_in(self, data, port=LOCAL_PORT, src_port=40000, dst_mac=BOARD_MAC, dst_ip=BOARD_IP,
               deliver=True, outcome=None, **kwargs):
        frame = ethernet(dst_mac, HOST_MAC, 0x0800,
                         ipv4(HOST_IP, dst_ip, 17, udp(src_port, port, data), **kwargs))
        if deliver:
            self.udp.append({"mac": HOST_MAC.hex(), "ip": HOST_IP.hex(), "rport": src_port,
                             "lport": LOCAL_PORT, "length": len(data), "data": data.hex()})
            outcome = "udp"
        return frame, outcome

    def send(self, port, data, dst_port=50002, src_port=LOCAL_PORT, sent=True):
        meta = "%s %s %d %d" % (HOST_MAC.hex(), HOST_IP.hex(), dst_port, src_port)
        self.commands.append("S %d %s %d %s" % (port, meta, len(data), spaced(data)))
        if port == 1:
            self.port1["SENT" if sent else "DISCARDED"] += 1
        if sent:
            frame = ethernet(HOST_MAC, BOARD_MAC, 0x0800,
                             ipv4(BOARD_IP, HOST_IP, 17, udp(src_port, dst_port, data), ident=0))
            self.tx.append({"what": "udp port %d, %d bytes" % (port, len(data)), "frame": frame.hex()})
            self.count["tx_frames"] += 1

    def expect_tx(self, what, frame, counter):
        self.tx.append({"what": what, "frame": frame.hex()})
        self.count["tx_frames"] += 1
        self.count[counter] += 1

    def read(self, address, value=None, error=0):
        self.commands.append("R %x" % address)
        self.reads.append({"address": address, "error": error, "value": value})

    def write(self, address, value, error=0):
        self.commands.append("X %x %x" % (address, value))
        self.reads.append({"address": address, "error": error, "value": None})

    def counters(self):
        self.commands.append("N")
        for index, name in enumerate(COUNTERS):
            self.read(BASE + index, self.count[name])


def build(seed):
    cases = Cases(seed)
    c = cases.commands

    # Link up after reset and configuration
    c.append("K")
    cases.reads.append({"address": PHY_STATUS, "error": 0, "value": 0x796D021F})
    c.append("Y 1")

    # ARP
    request = ethernet(b"\xff" * 6, HOST_MAC, 0x0806, arp(1, HOST_MAC, HOST_IP, bytes(6), BOARD_IP))
    cases.receive(request)
    cases.expect_tx("arp reply", ethernet(HOST_MAC, BOARD_MAC, 0x0806,
                                          arp(2, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP)), "arp")
    c.append("Q")
    other = ethernet(b"\xff" * 6, HOST_MAC, 0x0806, arp(1, HOST_MAC, HOST_IP, bytes(6), OTHER_IP))
    cases.receive(other, outcome="rx_dropped")

    # ARP request sent to the board's own address, ARP reply, other protocols
    unicast = ethernet(BOARD_MAC, HOST_MAC, 0x0806, arp(1, HOST_MAC, HOST_IP, bytes(6), BOARD_IP))
    cases.receive(unicast)
    cases.expect_tx("arp reply to a unicast request", ethernet(HOST_MAC, BOARD_MAC, 0x0806,
                    arp(2, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP)), "arp")
    c.append("Q")
    cases.receive(ethernet(b"\xff" * 6, HOST_MAC, 0x0806, arp(2, HOST_MAC, HOST_IP, BOARD_MAC, BOARD_IP)),
                  outcome="rx_dropped")
    cases.receive(ethernet(BOARD_MAC, HOST_MAC, 0x0800,
                           ipv4(HOST_IP, BOARD_IP, 1, icmp_echo(13, 1, 1, bytes(12)))), outcome="rx_dropped")
    cases.receive(ethernet(BOARD_MAC, HOST_MAC, 0x0800, ipv4(HOST_IP, BOARD_IP, 6, cases.data(20))),
                  outcome="rx_dropped")

    # ICMP echo: short and padded, odd, and at the MTU
    for length, sequence in ((0, 3), (57, 4), (56, 1), (1472, 2)):
        data = cases.data(length)
        ping = ethernet(BOARD_MAC, HOST_MAC, 0x0800,
                        ipv4(HOST_IP, BOARD_IP, 1, icmp_echo(8, 0x4242, sequence, data), ttl=128))
        cases.receive(ping)
        reply = ethernet(HOST_MAC, BOARD_MAC, 0x0800,
                         ipv4(BOARD_IP, HOST_IP, 1, icmp_echo(0, 0x4242, sequence, data), ident=0))
        cases.expect_tx("icmp reply, %d bytes" % length, reply, "icmp")
        c.append("Q")

    # UDP to the register port, under random backpressure
    for length in (100, 1, 18, 1472):
        frame, outcome = cases.udp_in(cases.data(length), src_port=40000 + length)
        cases.receive(frame, outcome=outcome)
    c.append("Q")

    # Frames that must be dropped
    frame, _ = cases.udp_in(cases.data(30), port=50002, deliver=False)
    cases.receive(frame, outcome="udp_dropped")
    frame, _ = cases.udp_in(cases.data(40), deliver=False)
    bad = bytearray(frame)
    bad[-1] ^= 0x01
    cases.receive(bytes(bad), outcome="rx_fcs")
    frame, _ = cases.udp_in(cases.data(40), deliver=False)
    cases.receive(frame, error_at=30, outcome="rx_fcs")
    runt = ethernet(BOARD_MAC, HOST_MAC, 0x0800,
                    ipv4(HOST_IP, BOARD_IP, 17, udp(40000, LOCAL_PORT, b"x")), pad=False)
    cases.receive(runt, outcome="rx_length")
    frame, _ = cases.udp_in(cases.data(1473), deliver=False)
    cases.receive(frame, outcome="rx_length")
    frame, _ = cases.udp_in(cases.data(20), deliver=False, bad_checksum=True)
    cases.receive(frame, outcome="ip_dropped")
    frame, _ = cases.udp_in(cases.data(20), deliver=False, flags=0x2000)
    cases.receive(frame, outcome="ip_dropped")
    frame, _ = cases.udp_in(cases.data(20), deliver=False, flags=0x0010)
    cases.receive(frame, outcome="ip_dropped")
    frame, _ = cases.udp_in(cases.data(20), deliver=False, options=b"\x01\x01\x01\x00")
    cases.receive(frame, outcome="ip_dropped")
    frame, _ = cases.udp_in(cases.data(20), deliver=False, dst_mac=b"\xff" * 6)
    cases.receive(frame, outcome="rx_dropped")
    frame, _ = cases.udp_in(cases.data(20), deliver=False, dst_mac=bytes.fromhex("024D4D545002"))
    cases.receive(frame, outcome="rx_dropped")
    frame, _ = cases.udp_in(cases.data(20), deliver=False, dst_ip=OTHER_IP)
    cases.receive(frame, outcome="rx_dropped")
    cases.receive(ethernet(BOARD_MAC, HOST_MAC, 0x86DD, cases.data(60)), outcome="rx_dropped")
    c.append("Q")

    # Datagrams out, both ports at once, so port 0 goes first each time
    cases.send(0, cases.data(20))
    cases.send(1, cases.data(50))
    c.append("Q")
    cases.send(0, cases.data(1000))
    cases.send(0, cases.data(1))
    cases.send(1, cases.data(1472))
    cases.send(1, cases.data(1473), sent=False)
    cases.send(1, cases.data(60))
    c.append("Q")

    # Buffer overflow with the consumer stopped
    c.append("Y 2")
    room = BUFFER_BYTES - 1
    for index in range(5):
        frame, outcome = cases.udp_in(cases.data(1000), src_port=41000 + index)
        if len(frame) + 2 <= room:
            room -= len(frame) + 2
            cases.receive(frame, outcome=outcome)
        else:
            cases.udp.pop()
            cases.receive(frame, outcome="rx_overflow")
    c.append("W 4000")
    c.append("Y 1")
    c.append("Q")

    # ARP requests back to back at line rate, then a datagram. The parser
    # takes every stored frame, however many wait.
    arp_reply = ethernet(HOST_MAC, BOARD_MAC, 0x0806, arp(2, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP))
    for index in range(80):
        c.append("G -1 %d %s" % (len(request), spaced(request)))
        cases.count["rx_good"] += 1
        cases.expect_tx("arp reply %d of a burst" % index, arp_reply, "arp")
    c.append("Q")
    frame, outcome = cases.udp_in(cases.data(20), src_port=42000)
    cases.receive(frame, outcome=outcome)
    c.append("Q")

    # The same burst behind a datagram held by the stopped consumer: the
    # requests that fit are answered once it is taken, the rest overflow
    c.append("Y 2")
    frame, outcome = cases.udp_in(cases.data(20), src_port=42001)
    cases.receive(frame, outcome=outcome)
    room = BUFFER_BYTES - 1 - (len(frame) + 2)
    for index in range(80):
        c.append("G -1 %d %s" % (len(request), spaced(request)))
        if len(request) + 2 <= room:
            room -= len(request) + 2
            cases.count["rx_good"] += 1
            cases.expect_tx("arp reply %d behind a held datagram" % index, arp_reply, "arp")
        else:
            cases.count["rx_overflow"] += 1
    c.append("W 20000")
    c.append("Y 1")
    c.append("Q")

    # Counters and register errors
    cases.counters()
    cases.read(BASE + 11, error=1)
    cases.write(BASE, 0, error=1)
    cases.read(0x000340, error=1)

    # Generic MDIO access
    cases.write(MDIO_ACCESS, (1 << 24) | (31 << 16) | 0xBEEF)
    c.append("A")
    cases.reads.append({"address": MDIO_ACCESS, "error": 0, "value": None})
    cases.mdio.append({"op": "W", "phy": 1, "reg": 31, "data": 0xBEEF})
    cases.write(MDIO_ACCESS, 2 << 16)
    c.append("A")
    cases.reads.append({"address": MDIO_ACCESS, "error": 0, "value": 0x001C})

    # Link down: frames ignored, datagrams discarded
    c.append("L 0")
    c.append("D f 0")
    cases.reads.append({"address": PHY_STATUS, "error": 0, "value": 0x79490010})
    frame, _ = cases.udp_in(cases.data(20), deliver=False)
    cases.ignored(frame)
    cases.ignored(request)
    cases.send(0, cases.data(20), sent=False)
    c.append("W 3000")
    c.append("L 1")
    c.append("K")
    cases.reads.append({"address": PHY_STATUS, "error": 0, "value": 0x796D021F})
    frame, outcome = cases.udp_in(cases.data(64))
    cases.receive(frame, outcome=outcome)
    c.append("Q")
    cases.counters()

    # PHY address moved to an empty one and back, each with a restart: the
    # all-ones status of the empty address is no link
    cases.write(MDIO_CONFIG, (1 << 8) | 2)
    c.append("D 1f 17")
    cases.reads.append({"address": PHY_STATUS, "error": 0, "value": 0xFFFF0017})
    cases.read(MDIO_CONFIG, 2)
    cases.mdio.append({"op": "W", "phy": 2, "reg": 9, "data": 0x0200})
    cases.write(MDIO_CONFIG, (1 << 8) | 1)
    c.append("K")
    cases.reads.append({"address": PHY_STATUS, "error": 0, "value": 0x796D021F})

    # Ethernet reset in the middle of a received frame: the frame is lost,
    # the PHY is reset and configured again, and counting starts afresh
    frame, _ = cases.udp_in(cases.data(1472), deliver=False)
    c.append("G -1 %d %s" % (len(frame), spaced(frame)))
    c.append("W 400")
    c.append("Z")
    c.append("K")
    cases.reads.append({"address": PHY_STATUS, "error": 0, "value": 0x796D021F})
    cases.count = dict.fromkeys(COUNTERS, 0)
    frame, outcome = cases.udp_in(cases.data(30))
    cases.receive(frame, outcome=outcome)
    c.append("Q")
    cases.counters()

    # Clear
    c.append("C")
    cases.count = dict.fromkeys(COUNTERS, 0)
    cases.counters()
    c.append("E")
    return cases


# ----------------------------------------------------------------------------
# Log check
# ----------------------------------------------------------------------------
def check(expect, log_lines):
    passed = 0
    failed = 0

    def result(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print("FAIL " + text)

    frames = [line.split()[2] if len(line.split()) > 2 else "" for line in log_lines if line.startswith("T ")]
    datagrams = [line.split() for line in log_lines if line.startswith("U ")]
    reads = [line.split() for line in log_lines if line.startswith("B ")]
    mdio = [line.split() for line in log_lines if line.startswith("M ")]
    notes = [line for line in log_lines if line.startswith("! ")]
    done = any(line.startswith("END") for line in log_lines)

    result(done, "testbench did not reach its end")
    for note in notes:
        result(False, "testbench: " + note[2:])

    # Frames sent
    result(len(frames) == len(expect["tx"]),
           "%d frames sent, %d expected" % (len(frames), len(expect["tx"])))
    for index, want in enumerate(expect["tx"]):
        got = frames[index] if index < len(frames) else "(none)"
        result(got == want["frame"], "frame %d (%s): got %s, expected %s"
               % (index, want["what"], got[:120], want["frame"][:120]))

    # Datagrams received
    result(len(datagrams) == len(expect["udp"]),
           "%d datagrams delivered, %d expected" % (len(datagrams), len(expect["udp"])))
    for index, want in enumerate(expect["udp"]):
        if index >= len(datagrams):
            break
        fields = datagrams[index]
        got = {"mac": fields[1], "ip": fields[2], "rport": int(fields[3]), "lport": int(fields[4]),
               "length": int(fields[5]), "data": fields[6] if len(fields) > 6 else ""}
        result(got == want, "datagram %d: got %s, expected %s" % (index, got, want))

    # Register reads
    result(len(reads) == len(expect["reads"]),
           "%d register accesses, %d expected" % (len(reads), len(expect["reads"])))
    for index, want in enumerate(expect["reads"]):
        if index >= len(reads):
            break
        try:
            address, error, value = int(reads[index][1], 16), int(reads[index][2]), int(reads[index][3], 16)
        except ValueError:
            result(False, "register access %d: unknown bits in %s" % (index, " ".join(reads[index][1:])))
            continue
        ok = address == want["address"] and error == want["error"]
        if want["value"] is not None:
            ok = ok and value == want["value"]
        result(ok, "register access %d at 0x%06x: error %d value 0x%08x, expected error %d value %s"
               % (index, address, error, value, want["error"],
                  "any" if want["value"] is None else "0x%08x" % want["value"]))

    # Management frames: configuration first, then the generic accesses
    writes = [(m[1], int(m[2]), int(m[3]), int(m[4], 16) if all(c in "0123456789abcdef" for c in m[4]) else -1)
              for m in mdio if m[1] == "W"]
    config = [("W", 1, 9, 0x0200), ("W", 1, 4, 0x0001), ("W", 1, 0, 0x1340)]
    result(writes[:3] == config, "first management writes %s, expected %s" % (writes[:3], config))
    for want in expect["mdio"]:
        entry = (want["op"], want["phy"], want["reg"], want["data"])
        result(entry in writes, "management write %s not seen" % (entry,))
    polled = {(int(m[2]), int(m[3])) for m in mdio if m[1] == "R"}
    result((1, 1) in polled and (1, 10) in polled, "registers 1 and 10 not polled")

    # Timing figures and port 1 pulses from the testbench
    figures = {line.split()[0]: int(line.split()[1]) for line in log_lines
               if len(line.split()) == 2
               and line.split()[0] in ("GAP", "MDC", "RESET", "SENT", "DISCARDED", "HELD")
               and line.split()[1].isdigit()}
    result(figures.get("GAP", 0) >= 12, "smallest gap between frames %s bytes" % figures.get("GAP"))
    result(figures.get("MDC", 0) >= 400000, "shortest MDC period %s ps" % figures.get("MDC"))
    result(figures.get("RESET", 0) >= expect["reset_cycles"],
           "phy_reset_n low for %s cycles" % figures.get("RESET"))
    for name, want in expect["port1"].items():
        result(figures.get(name) == want, "port 1 %s pulses %s, expected %d"
               % (name.lower(), figures.get(name), want))
    result(figures.get("HELD", 0) >= 1,
           "port 1 discard pulses met by a waiting datagram %s" % figures.get("HELD"))

    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("gen")
    gen.add_argument("--seed", type=int, default=1)
    gen.add_argument("--stim", required=True)
    gen.add_argument("--expect", required=True)
    gen.add_argument("--reset-cycles", type=int, required=True)
    chk = sub.add_parser("check")
    chk.add_argument("--expect", required=True)
    chk.add_argument("--log", required=True)
    args = parser.parse_args()

    if args.command == "gen":
        cases = build(args.seed)
        with open(args.stim, "w") as out:
            out.write("\n".join(cases.commands) + "\n")
        with open(args.expect, "w") as out:
            json.dump({"tx": cases.tx, "udp": cases.udp, "reads": cases.reads,
                       "mdio": cases.mdio, "port1": cases.port1,
                       "reset_cycles": args.reset_cycles}, out, indent=1)
        return 0

    with open(args.expect) as handle:
        expect = json.load(handle)
    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print("FAIL no log: %s" % error)
        print("0 passed, 1 failed")
        return 1
    try:
        return 0 if check(expect, lines) else 1
    except (ValueError, IndexError) as error:
        print("FAIL unreadable log line: %s" % error)
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
