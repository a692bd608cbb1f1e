# ----------------------------------------------------------------------------
# eth_client.py  Register protocol client and PHY schedule writer
# ----------------------------------------------------------------------------

import struct

import eth_frames as ef

MAGIC = 0x4D54
FLAG_START = 0x01
FLAG_REPLY = 0x02
OPCODES = {"read": 1, "write": 2, "read-inc": 3, "write-inc": 4}
OP_NAMES = {code: name for name, code in OPCODES.items()}
STATUS_NAMES = {0: "ok", 1: "error", 2: "skipped"}

US = 1000000
NS = 1000

# Waits of the client
REPLY_TIMEOUT_PS = 40 * US
ACCESS_TIMEOUT_PS = 1 * US
THINK_PS = 500 * NS
DROP_WAIT_PS = 3 * US


class ProtocolError(Exception):
    pass


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

def encode_start(nonce):
    return struct.pack("!II", (MAGIC << 16) | (FLAG_START << 8), nonce & 0xFFFF)


def encode_request(session, seq, ops):
    """ops: regproto Op objects. Counts and data are sent as given, so a
    malformed request can be written."""
    words = [(MAGIC << 16) | (len(ops) & 0xFF), ((session & 0xFFFF) << 16) | (seq & 0xFFFF)]
    for op in ops:
        words.append((OPCODES[op.kind] << 24) | (op.count & 0xFFFF))
        words.append(op.address & 0xFFFFFF)
        words.extend(value & 0xFFFFFFFF for value in op.data)
    return struct.pack("!%dI" % len(words), *words)


def decode_request(payload):
    """(start, session_or_0, seq_or_nonce, ops) of a request the client
    wrote, or None when it is not one."""
    if len(payload) < 8 or len(payload) % 4:
        return None
    words = struct.unpack("!%dI" % (len(payload) // 4), payload)
    if words[0] >> 16 != MAGIC:
        return None
    flags, count = (words[0] >> 8) & 0xFF, words[0] & 0xFF
    session, seq = words[1] >> 16, words[1] & 0xFFFF
    if flags & FLAG_START:
        return True, session, seq, []
    return False, session, seq, words[2:], count


def decode_reply(payload):
    """Header and results of a reply, or raises ProtocolError."""
    if len(payload) < 8 or len(payload) % 4:
        raise ProtocolError("reply payload of %d bytes" % len(payload))
    words = struct.unpack("!%dI" % (len(payload) // 4), payload)
    if words[0] >> 16 != MAGIC:
        raise ProtocolError("magic %04X" % (words[0] >> 16))
    reply = {"flags": (words[0] >> 8) & 0xFF, "count": words[0] & 0xFF,
             "session": words[1] >> 16, "seq": words[1] & 0xFFFF, "results": []}
    position = 2
    while position < len(words):
        result = words[position]
        position += 1
        entry = {"opcode": result >> 24, "status": (result >> 16) & 0xFF, "done": result & 0xFFFF,
                 "data": []}
        if OP_NAMES.get(entry["opcode"]) in ("read", "read-inc"):
            entry["data"] = list(words[position:position + entry["done"]])
            if len(entry["data"]) != entry["done"]:
                raise ProtocolError("reply cut inside the data of result %d" % len(reply["results"]))
            position += entry["done"]
        reply["results"].append(entry)
    return reply


# ----------------------------------------------------------------------------
# Clients
# ----------------------------------------------------------------------------

class Client:
    """A register client at its own MAC, IPv4 address and UDP port."""

    def __init__(self, name, index, port):
        self.name = name
        self.mac = bytes([0x02, 0x00, 0x00, 0x00, 0x01, index & 0xFF])
        self.ip = bytes([192, 168, 1, 100 + index])
        self.port = port
        self.ident = 0

    @property
    def key(self):
        return (self.ip, self.port)

    def frame(self, payload, board_mac=ef.BOARD_MAC, board_ip=ef.BOARD_IP):
        self.ident = (self.ident + 1) & 0xFFFF
        return ef.udp_frame(self.mac, self.ip, self.port, payload, board_mac, board_ip, ident=self.ident)

    def reply_match(self, flags, session=None, seq=None, nonce=None):
        """Match bytes of the board's reply, offsets from the destination MAC."""
        parts = ["0:%s" % self.mac.hex(), "34:%04x%04x" % (ef.REGISTER_PORT, self.port),
                 "44:%02x" % flags]
        if session is not None:
            parts.append("46:%04x%04x" % (session, seq))
        if nonce is not None:
            parts.append("48:%04x" % nonce)
        return ",".join(parts)


# ----------------------------------------------------------------------------
# Schedule of the PHY model
# ----------------------------------------------------------------------------

class Schedule:
    """Lines of the PHY model's schedule with their purpose for the checker.

    Every line waits until after_ps and, with a match, for the board's
    frame that carries it, at most timeout_ps after the end of line ref
    (-1 for the line before). Then gap_ps passes and the line acts."""

    def __init__(self):
        self.lines = []
        self.plan = []

    def __len__(self):
        return len(self.lines)

    def add(self, kind, fields, plan, after=0, ref=-1, timeout=0, gap=0, match="-"):
        label = len(self.lines)
        self.lines.append("%s %d %d %d %d %d %s %s" % (kind, label, after, ref, timeout, gap, match, fields))
        plan = dict(plan, label=label, kind=kind)
        self.plan.append(plan)
        return label

    def frame(self, raw, plan, error_byte=None, **gate):
        text = ("%d" % error_byte) if error_byte is not None else "-"
        return self.add("F", "%s %s" % (text, raw.hex()), plan, **gate)

    def reset(self, domain, hold_ps, plan, **gate):
        return self.add("R", "%s %d" % (domain, hold_ps), plan, **gate)

    def mark(self, plan, **gate):
        return self.add("N", "- -", plan, **gate)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("# Generated by tb/top/eth_cases.py\n")
            for line in self.lines:
                handle.write(line.rstrip() + "\n")


def access_count(ops):
    return sum(op.count for op in ops)


def reply_timeout(ops):
    return REPLY_TIMEOUT_PS + ACCESS_TIMEOUT_PS * access_count(ops)
