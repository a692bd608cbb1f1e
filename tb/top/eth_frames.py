# ----------------------------------------------------------------------------
# eth_frames.py  Ethernet, ARP, IPv4, ICMP and UDP frames
# ----------------------------------------------------------------------------

import struct
import zlib

PREAMBLE = bytes([0x55] * 7 + [0xD5])
MIN_FRAME = 64
FCS_RESIDUE = 0x2144DF1C
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
PROTO_ICMP = 1
PROTO_UDP = 17
BROADCAST = bytes([0xFF] * 6)

BOARD_MAC = bytes.fromhex("024D4D545001")
BOARD_IP = bytes([192, 168, 1, 10])
REGISTER_PORT = 50001


class FrameError(Exception):
    pass


def mac_text(mac):
    return ":".join("%02X" % byte for byte in mac)


def ip_text(ip):
    return ".".join(str(byte) for byte in ip)


# ----------------------------------------------------------------------------
# Checksums
# ----------------------------------------------------------------------------

def fcs(data):
    """Frame check sequence as it goes on the wire, least significant byte first."""
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def fcs_ok(frame):
    return len(frame) >= 4 and frame[-4:] == fcs(frame[:-4])


def ones_sum(data):
    if len(data) % 2:
        data += b"\0"
    total = 0
    for (word,) in struct.iter_unpack("!H", data):
        total += word
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return ~ones_sum(data) & 0xFFFF


# ----------------------------------------------------------------------------
# Builders
# ----------------------------------------------------------------------------

def ethernet(dest, source, ethertype, payload, pad=True):
    """Frame from destination to FCS, padded to 64 bytes."""
    body = dest + source + struct.pack("!H", ethertype) + payload
    if pad and len(body) < MIN_FRAME - 4:
        body += bytes(MIN_FRAME - 4 - len(body))
    return body + fcs(body)


def wire(frame, bad_fcs=False):
    """Preamble, SFD and frame; a bad FCS has its last byte inverted."""
    if bad_fcs:
        frame = frame[:-1] + bytes([frame[-1] ^ 0xFF])
    return PREAMBLE + frame


def ipv4(source, dest, protocol, payload, ident=0, ttl=64):
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + len(payload), ident, 0x4000, ttl,
                         protocol, 0, source, dest)
    header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
    return header + payload


def udp(source_ip, dest_ip, source_port, dest_port, payload, with_checksum=True):
    length = 8 + len(payload)
    header = struct.pack("!HHHH", source_port, dest_port, length, 0)
    if with_checksum:
        pseudo = source_ip + dest_ip + struct.pack("!BBH", 0, PROTO_UDP, length)
        value = checksum(pseudo + header + payload) or 0xFFFF
        header = header[:6] + struct.pack("!H", value)
    return header + payload


def udp_frame(source_mac, source_ip, source_port, payload, dest_mac=BOARD_MAC, dest_ip=BOARD_IP,
              dest_port=REGISTER_PORT, ident=0):
    datagram = udp(source_ip, dest_ip, source_port, dest_port, payload)
    return ethernet(dest_mac, source_mac, ETHERTYPE_IPV4,
                    ipv4(source_ip, dest_ip, PROTO_UDP, datagram, ident))


def arp_request(source_mac, source_ip, target_ip=BOARD_IP):
    payload = struct.pack("!HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, 1, source_mac, source_ip,
                          bytes(6), target_ip)
    return ethernet(BROADCAST, source_mac, ETHERTYPE_ARP, payload)


def icmp_echo(source_mac, source_ip, ident, sequence, data, dest_mac=BOARD_MAC, dest_ip=BOARD_IP):
    message = struct.pack("!BBHHH", 8, 0, 0, ident, sequence) + data
    message = message[:2] + struct.pack("!H", checksum(message)) + message[4:]
    return ethernet(dest_mac, source_mac, ETHERTYPE_IPV4,
                    ipv4(source_ip, dest_ip, PROTO_ICMP, message, ident))


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------

class Parsed:
    """One frame taken apart. Problems go to errors, nothing is raised."""

    def __init__(self, raw):
        self.raw = raw
        self.errors = []
        self.kind = "other"
        self.frame = b""
        self.payload = b""
        self.parse()

    def error(self, text):
        self.errors.append(text)

    def parse(self):
        raw = self.raw
        if raw[:8] != PREAMBLE:
            if raw[7:8] == b"\xD5" or PREAMBLE[1:] in raw[:9]:
                self.error("preamble %s" % raw[:8].hex())
            else:
                self.error("no preamble and SFD (starts %s)" % raw[:8].hex())
                return
        start = raw.index(0xD5) + 1 if 0xD5 in raw[:9] else 8
        frame = raw[start:]
        self.frame = frame
        if len(frame) < MIN_FRAME:
            self.error("frame of %d bytes, below 64" % len(frame))
            if len(frame) < 18:
                return
        if not fcs_ok(frame):
            self.error("bad FCS %s, expected %s" % (frame[-4:].hex(), fcs(frame[:-4]).hex()))
        self.dest, self.source = frame[0:6], frame[6:12]
        (self.ethertype,) = struct.unpack("!H", frame[12:14])
        body = frame[14:-4]
        if self.ethertype == ETHERTYPE_ARP:
            self.parse_arp(body)
        elif self.ethertype == ETHERTYPE_IPV4:
            self.parse_ipv4(body)
        else:
            self.error("ethertype %04X" % self.ethertype)

    def check_padding(self, used):
        """The frame is exactly as long as its content or 64 bytes."""
        wanted = max(MIN_FRAME, 14 + used + 4)
        if len(self.frame) != wanted:
            self.error("frame of %d bytes for %d bytes of content, expected %d" % (
                len(self.frame), used, wanted))

    def parse_arp(self, body):
        self.kind = "arp"
        if len(body) < 28:
            self.error("ARP body of %d bytes" % len(body))
            return
        fields = struct.unpack("!HHBBH6s4s6s4s", body[:28])
        (hardware, protocol, hlen, plen, self.arp_op, self.sender_mac, self.sender_ip,
         self.target_mac, self.target_ip) = fields
        if (hardware, protocol, hlen, plen) != (1, ETHERTYPE_IPV4, 6, 4):
            self.error("ARP header %d %04X %d %d" % (hardware, protocol, hlen, plen))
        self.check_padding(28)

    def parse_ipv4(self, body):
        if len(body) < 20:
            self.error("IPv4 header cut at %d bytes" % len(body))
            return
        (version, _, total, self.ident, fragment, self.ttl, self.protocol, _, self.source_ip,
         self.dest_ip) = struct.unpack("!BBHHHBBH4s4s", body[:20])
        if version != 0x45:
            self.error("IPv4 version and length %02X" % version)
            return
        if checksum(body[:20]) != 0:
            self.error("IPv4 header checksum %04X wrong" % struct.unpack("!H", body[10:12])[0])
        if fragment & 0x3FFF:
            self.error("IPv4 fragment field %04X" % fragment)
        if total > len(body) or total < 20:
            self.error("IPv4 total length %d, %d bytes present" % (total, len(body)))
            return
        self.check_padding(total)
        data = body[20:total]
        if self.protocol == PROTO_UDP:
            self.parse_udp(data)
        elif self.protocol == PROTO_ICMP:
            self.parse_icmp(data)
        else:
            self.kind = "ipv4"
            self.error("IP protocol %d" % self.protocol)

    def parse_udp(self, data):
        self.kind = "udp"
        if len(data) < 8:
            self.error("UDP header cut at %d bytes" % len(data))
            return
        self.source_port, self.dest_port, length, value = struct.unpack("!HHHH", data[:8])
        if length != len(data):
            self.error("UDP length %d, IPv4 gives %d" % (length, len(data)))
        if value:
            pseudo = self.source_ip + self.dest_ip + struct.pack("!BBH", 0, PROTO_UDP, len(data))
            if ones_sum(pseudo + data) != 0xFFFF:
                self.error("UDP checksum %04X wrong" % value)
        self.udp_checksum = value
        self.payload = data[8:length]

    def parse_icmp(self, data):
        self.kind = "icmp"
        if len(data) < 8:
            self.error("ICMP message of %d bytes" % len(data))
            return
        self.icmp_type, self.icmp_code, _, self.icmp_ident, self.icmp_seq = struct.unpack("!BBHHH", data[:8])
        if checksum(data) != 0:
            self.error("ICMP checksum wrong")
        self.payload = data[8:]
