# ----------------------------------------------------------------------------
# eth_board.py  Register model of the board for the protocol reference
# ----------------------------------------------------------------------------

import os

# ----------------------------------------------------------------------------
# Address map
# ----------------------------------------------------------------------------

ID_VALUE = 0x4D4D5450
VERSION_VALUE = 0x00010000
CONTROL = 0x000002
STATUS = 0x000003

BOARD_MAC_HI = 0x024D
BOARD_MAC_LO = 0x4D545001
BOARD_IP = 0xC0A8010A

TRANS_BASE = 0x010000
COEF_BASE = 0x020000
KT_BASE = 0x020100
ROI_BASE = 0x021000

# Receiver alignment words, 16 per plane: aligned flag, taps, offsets
ALIGN_BASE = 0x000180
ALIGN_END = 0x000200


def align_plane(address):
    """Plane index 0 to 7 of an aligned flag word, or None."""
    if ALIGN_BASE <= address < ALIGN_END and address & 0xF == 0:
        return (address - ALIGN_BASE) >> 4
    return None


# Blocks with their domain, and the words they map (None: every word). The
# alignment words are served in the core domain for both receive sides.
STATUS_BLOCKS = (
    (0x000100, 0x000180, "core", None),
    (ALIGN_BASE, ALIGN_END, "core", lambda a: (a & 0xF) < 3),
    (0x000200, 0x000260, "core", None),
    (0x000300, 0x000320, "eth", None),
    (0x000320, 0x000340, "eth", lambda a: a <= 0x32A or 0x330 <= a <= 0x332),
    (0x000340, 0x000360, "eth", lambda a: a <= 0x34B),
    (0x000360, 0x000370, "tx", lambda a: a <= 0x361),
    (0x030000, 0x032100, "core", None),
)

DOMAINS = ("core", "rxl", "rxr", "tx", "eth")

# Counters of the protocol engine from 0x000340, in address order
PROTOCOL_COUNTERS = ("starts", "requests", "executed", "resent", "drop_malformed", "drop_client",
                     "drop_session", "drop_sequence", "evictions", "bus_errors", "resets", "replies")

# Counters of the Ethernet unit from 0x000320, in address order
MAC_COUNTERS = ("RX_GOOD", "RX_FCS", "RX_LENGTH", "RX_DROPPED", "ARP", "ICMP", "UDP", "UDP_DROPPED",
                "IPV4_DROPPED", "TX_FRAMES", "RX_OVERFLOW")


def protocol_counter(engine, name, replies):
    """A protocol counter as a read inside a request sees it: REQUESTS and
    EXECUTED already hold the request in progress, RESETS counts the reset
    at start-up, and REPLIES comes from the replies sent so far. The
    reference counts an execution only once it is done."""
    if name == "replies":
        return replies
    value = engine.counters.get(name, 0)
    if name in ("resets", "executed"):
        value += 1
    return value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(high, max(low, value))


class Field:
    """One field of a configuration register: position, width, reset value and
    the rule for a written value."""

    def __init__(self, shift, width, reset, low=None, high=None, also=None):
        self.shift = shift
        self.width = width
        self.reset = reset
        self.low = low
        self.high = high
        self.also = also or {}

    def take(self, word):
        value = (word >> self.shift) & ((1 << self.width) - 1)
        if value in self.also:
            return self.also[value]
        if self.low is not None:
            value = clamp(value, self.low, self.high)
        return value


# Configuration registers: name and fields. TX_MARKER_TICK 3 is written as 2,
# and 0 is stored.
CONFIG = {
    0x000010: ("COINC_MODE", [Field(0, 3, 2, 2, 4), Field(4, 3, 2, 1, 4), Field(8, 1, 0)]),
    0x000011: ("ROAD_WINDOW", [Field(0, 2, 2), Field(4, 4, 7)]),
    0x000012: ("DT_LIMIT", [Field(0, 12, 3932, 0, 3932)]),
    0x000013: ("PLANE_ENABLE", [Field(0, 8, 0xFF)]),
    0x000014: ("BCR_OFFSET", [Field(0, 12, 0)]),
    0x000015: ("L1A_LATENCY", [Field(0, 9, 400)]),
    0x000016: ("TX_TIMING", [Field(0, 2, 1, also={3: 2}), Field(4, 1, 0)]),
    0x000017: ("BUSY_MARKS", [Field(0, 6, 24), Field(8, 6, 16)]),
    0x000018: ("LINK_LIMITS", [Field(0, 4, 4, 1, 15), Field(8, 8, 64, 1, 255)]),
    0x000020: ("MAC_ADDR_HI", [Field(0, 16, BOARD_MAC_HI)]),
    0x000021: ("MAC_ADDR_LO", [Field(0, 32, BOARD_MAC_LO)]),
    0x000022: ("IP_ADDR", [Field(0, 32, BOARD_IP)]),
}

# Readout destination: broadcast MAC, 192.168.1.1, ports 50002
READOUT = {
    0x000028: ("READOUT_MAC_HI", [Field(0, 16, 0xFFFF)]),
    0x000029: ("READOUT_MAC_LO", [Field(0, 32, 0xFFFFFFFF)]),
    0x00002A: ("READOUT_IP", [Field(0, 32, 0xC0A80101)]),
    0x00002B: ("READOUT_PORTS", [Field(0, 16, 50002), Field(16, 16, 50002)]),
}
CONFIG.update(READOUT)

REGISTER_NAMES = {0: "ID", 1: "VERSION", CONTROL: "CONTROL", STATUS: "STATUS"}
REGISTER_NAMES.update({address: name for address, (name, _) in CONFIG.items()})


def reset_word(address):
    return sum(field.reset << field.shift for field in CONFIG[address][1])


def written_word(address, value):
    """The word that a write of value leaves in a configuration register."""
    return sum(field.take(value) << field.shift for field in CONFIG[address][1])


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def read_hex(path, length):
    with open(path) as handle:
        words = [int(text, 16) for text in handle.read().split()]
    if len(words) != length:
        raise ValueError("%s holds %d words, expected %d" % (path, len(words), length))
    return words


def table_kind(address):
    """(table, index) of a table word with defined contents, or None."""
    if TRANS_BASE <= address < TRANS_BASE + 0x2000:
        return "trans", address - TRANS_BASE
    if COEF_BASE <= address < COEF_BASE + 0x80:
        word = address - COEF_BASE
        mask, index = divmod(word, 8)
        if bin(mask).count("1") >= 2 and index <= 4:
            return "coef", word
        return None
    if KT_BASE <= address < KT_BASE + 0x40:
        return "kt", address - KT_BASE
    if ROI_BASE <= address < ROI_BASE + 0x1000:
        return "roi", address - ROI_BASE
    return None


def table_word(kind, index, value):
    """Stored form of a written table word."""
    if kind == "trans":
        return value & 0x1FFFFFFF
    if kind == "coef":
        return value & (0x1F if index % 8 == 4 else 0x3FFFF)
    if kind == "kt":
        return value & 0x1FFFF
    return value & 0xFF


def table_read(kind, index, stored):
    """Read-back form: the stored bits with zero above them, except the
    coefficients, which the table holds sign-extended."""
    if kind == "coef" and index % 8 != 4:
        return sign_extend(stored, 18) & 0xFFFFFFFF
    return stored


def domain_of(address):
    """Domain of a word the board maps, or None for an unmapped word."""
    if address < 0x100:
        return "eth" if address in REGISTER_NAMES else None
    for low, high, domain, mapped in STATUS_BLOCKS:
        if low <= address < high:
            return domain if mapped is None or mapped(address) else None
    if table_kind(address) is not None or COEF_BASE <= address < COEF_BASE + 0x80:
        return "core"
    return None


def block_domain(address):
    """Domain of the block that holds an address, mapped or not."""
    if address < 0x100:
        return "eth"
    for low, high, domain, _ in STATUS_BLOCKS:
        if low <= address < high:
            return domain
    if TRANS_BASE <= address < TRANS_BASE + 0x2000 or COEF_BASE <= address < ROI_BASE + 0x1000:
        return "core"
    return None


# ----------------------------------------------------------------------------
# Register file of the board
# ----------------------------------------------------------------------------

class BoardRegisters:
    """Register bus of the board as the protocol reference sees it.

    read and write return what the board answers. A read value of None
    means any value, for status words and counters. Domain state comes
    from the checker for each request: 'up', 'reset', or 'either', where
    the board's own answer decides and the model follows it."""

    def __init__(self, table_dir=None):
        self.words = {}
        self.accesses = []
        self.error_addresses = set()
        self.domain_state = {}
        self.observed_error = None
        self.access_index = 0
        self.notes = []
        self.tables = {"trans": [0] * 0x2000, "coef": [0] * 0x80, "kt": [0] * 0x40, "roi": [0] * 0x1000}
        if table_dir:
            self.load_tables(table_dir)
        for address in CONFIG:
            self.words[address] = reset_word(address)
        self.words[CONTROL] = 1
        self.counters = None
        self.counter_map = {}

    def count_protocol(self, base, counters):
        """Reads of the protocol counters at base give the reference's own,
        as a function that returns them by name."""
        self.counters = counters
        self.counter_map = {base + index: name for index, name in enumerate(PROTOCOL_COUNTERS)}

    def load_tables(self, directory):
        for plane in range(8):
            words = read_hex(os.path.join(directory, "trans_p%d.hex" % (plane + 1)), 1024)
            self.tables["trans"][0x400 * plane:0x400 * (plane + 1)] = words
        self.tables["coef"] = read_hex(os.path.join(directory, "coef.hex"), 128)
        self.tables["kt"] = read_hex(os.path.join(directory, "kt.hex"), 64)
        self.tables["roi"] = read_hex(os.path.join(directory, "roi.hex"), 4096)

    # ------------------------------------------------------------------
    # Request context, set by the checker
    # ------------------------------------------------------------------

    def begin_request(self, domain_state=None, observed_error=None):
        self.domain_state = domain_state or {}
        self.observed_error = observed_error
        self.access_index = 0

    def answered(self, address):
        """Whether this access completes, from the domain state."""
        index = self.access_index
        self.access_index += 1
        if address in self.error_addresses:
            return False
        domain = domain_of(address)
        if domain is None:
            return False
        state = self.domain_state.get(domain, "up")
        if state == "either":
            answered = self.observed_error is None or index < self.observed_error
            self.notes.append((address, domain, "ok" if answered else "error"))
            return answered
        return state == "up"

    # ------------------------------------------------------------------
    # Bus
    # ------------------------------------------------------------------

    def read(self, address):
        self.accesses.append(("read", address))
        if not self.answered(address):
            return False, 0
        if address in self.counter_map:
            return True, self.counters(self.counter_map[address]) & 0xFFFFFFFF
        if address in self.words:
            return True, self.words[address]
        if address == 0:
            return True, ID_VALUE
        if address == 1:
            return True, VERSION_VALUE
        if address == STATUS:
            return True, None
        if address < 0x100:
            return True, 0
        kind = table_kind(address)
        if kind:
            return True, table_read(kind[0], kind[1], self.tables[kind[0]][kind[1]])
        return True, None

    def write(self, address, value):
        self.accesses.append(("write", address))
        writable = address < 0x100 or table_kind(address) is not None or address in (0x331, 0x332)
        if not self.answered(address) or not writable:
            return False
        if address in CONFIG:
            self.words[address] = written_word(address, value)
        elif address == CONTROL:
            self.words[CONTROL] = value & 1
        elif address >= 0x100 and table_kind(address):
            kind = table_kind(address)
            self.tables[kind[0]][kind[1]] = table_word(kind[0], kind[1], value)
        return True

    # ------------------------------------------------------------------
    # Board addresses, as the registers hold them
    # ------------------------------------------------------------------

    def board_mac(self):
        value = (self.words[0x20] << 32) | self.words[0x21]
        return value.to_bytes(6, "big")

    def board_ip(self):
        return self.words[0x22].to_bytes(4, "big")
