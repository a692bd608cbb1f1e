# ----------------------------------------------------------------------------
# regproto_vectors.py  Protocol engine stimulus and expected replies
# ----------------------------------------------------------------------------

import argparse
import copy
import random
import sys
from pathlib import Path

from mmtp_model.regproto import (
    COUNTER_NAMES,
    FIELD_MASK,
    OP_KINDS,
    OP_READ,
    OP_READ_INC,
    OP_WRITE,
    OP_WRITE_INC,
    STATUS_BUS_ERROR,
    STATUS_OK,
    STATUS_SKIPPED,
    Op,
    RegisterFile,
    RegProtoEngine,
    Reply,
    StartReply,
    next_number,
)

# ----------------------------------------------------------------------------
# Wire format
# ----------------------------------------------------------------------------
MAGIC = 0x4D54
FLAG_START = 0x01
FLAG_REPLY = 0x02
LOCAL_PORT = 50001
MAX_BYTES = 1472
OPCODES = {OP_READ: 1, OP_WRITE: 2, OP_READ_INC: 3, OP_WRITE_INC: 4}
KINDS = {code: kind for kind, code in OPCODES.items()}
STATUS_CODES = {STATUS_OK: 0, STATUS_BUS_ERROR: 1, STATUS_SKIPPED: 2}

# ----------------------------------------------------------------------------
# Bus model of the testbench
# ----------------------------------------------------------------------------
COUNTER_BASE = 0x000340
COUNTER_END = 0x000360
ERROR_BASE = 0xE00000
TIMEOUT_BASE = 0xF00000
COUNTERS = COUNTER_NAMES + ("replies",)


def words_to_bytes(words):
    return b"".join((word & 0xFFFFFFFF).to_bytes(4, "big") for word in words)


def encode_start(nonce, session=0, op_count=0):
    return words_to_bytes([MAGIC << 16 | FLAG_START << 8 | op_count, session << 16 | nonce])


def encode_request(session, seq, ops):
    words = [MAGIC << 16 | len(ops), session << 16 | seq]
    for op in ops:
        words += [OPCODES[op.kind] << 24 | op.count, op.address]
        words += list(op.data)
    return words_to_bytes(words)


def encode_reply(reply):
    if isinstance(reply, StartReply):
        flags = FLAG_START | FLAG_REPLY
        return words_to_bytes([MAGIC << 16 | flags << 8, reply.session << 16 | reply.nonce])
    words = [MAGIC << 16 | FLAG_REPLY << 8 | len(reply.results), reply.session << 16 | reply.seq]
    for result in reply.results:
        words.append(OPCODES[result.kind] << 24 | STATUS_CODES[result.status] << 16 | result.done)
        words += list(result.data)
    return words_to_bytes(words)


def decode(payload):
    """Parse a request payload by the wire rules: ('start', nonce),
    ('request', session, seq, ops) or ('malformed', reason)."""
    if len(payload) % 4 or not 8 <= len(payload) <= MAX_BYTES:
        return ("malformed", "length")
    words = [int.from_bytes(payload[i:i + 4], "big") for i in range(0, len(payload), 4)]
    head, numbers = words[0], words[1]
    if head >> 16 != MAGIC or (head >> 9) & 0x7F:
        return ("malformed", "header")
    op_count = head & 0xFF
    session, seq = numbers >> 16, numbers & FIELD_MASK
    if head >> 8 & FLAG_START:
        if op_count or session or len(words) != 2:
            return ("malformed", "start")
        return ("start", seq)
    if not op_count or not session or not seq:
        return ("malformed", "numbers")

    ops = []
    position = 2
    reply_words = 2
    for _ in range(op_count):
        if position + 2 > len(words):
            return ("malformed", "truncated")
        code, address_word = words[position], words[position + 1]
        opcode, reserved, count = code >> 24, code >> 16 & 0xFF, code & 0xFFFF
        if opcode not in KINDS or reserved or not count or address_word >> 24:
            return ("malformed", "descriptor")
        kind = KINDS[opcode]
        if kind in (OP_READ_INC, OP_WRITE_INC) and address_word + count > 1 << 24:
            return ("malformed", "address")
        writes = count if kind in (OP_WRITE, OP_WRITE_INC) else 0
        if position + 2 + writes > len(words):
            return ("malformed", "truncated")
        data = tuple(words[position + 2:position + 2 + writes])
        reply_words += 1 + (count if kind in (OP_READ, OP_READ_INC) else 0)
        if reply_words * 4 > MAX_BYTES:
            return ("malformed", "reply")
        ops.append(Op(kind, address_word, count, data))
        position += 2 + writes
    if position != len(words):
        return ("malformed", "trailing")
    return ("request", session, seq, ops)


class BusModel(RegisterFile):
    """The testbench's bus: memory, an err range, a range that never answers
    (the fabric's time-out gives err) and the engine's own counter target."""

    def __init__(self):
        super().__init__()
        self.snapshot = [0] * len(COUNTERS)

    def failing(self, address):
        return address >= ERROR_BASE or address in self.error_addresses

    def read(self, address):
        self.accesses.append(("read", address))
        if COUNTER_BASE <= address < COUNTER_END:
            index = address - COUNTER_BASE
            if index < len(COUNTERS):
                return True, self.snapshot[index]
            return False, 0
        if self.failing(address):
            return False, 0
        return True, self.words.get(address, 0)

    def write(self, address, value):
        self.accesses.append(("write", address))
        if COUNTER_BASE <= address < COUNTER_END or self.failing(address):
            return False
        self.words[address] = value & 0xFFFFFFFF
        return True


# ----------------------------------------------------------------------------
# Reference run
# ----------------------------------------------------------------------------
def client_address(name):
    index = ord(name[0]) - ord("A") if len(name) == 1 else int(name[1:])
    mac = 0x02_00_00_00_10_00 + index
    return mac, 0xC0A80164 + index % 3, 40000 + index // 3


class Bench:
    """Feeds the reference and writes the stimulus and the expected log."""

    def __init__(self):
        self.bus = BusModel()
        self.engine = RegProtoEngine(registers=self.bus)
        self.engine.counters["replies"] = 0
        # The testbench asserts the reset once at start-up
        self.engine.counters["resets"] = 1
        self.stim = []
        self.expect = []
        self.last_seq = {}
        self.last_nonce = {}
        self.replies = {}

    def packet(self, name, payload):
        mac, ip, port = client_address(name)
        client = (ip, port)
        self.stim.append(f"P {ip:08x} {port:04x} {mac:012x} {len(payload)} "
                         + " ".join(f"{b:02x}" for b in payload))
        kind = decode(payload)
        if kind[0] == "start":
            reply = self.engine.start(client, kind[1])
        elif kind[0] == "request":
            reply = self.engine.request(client, kind[1], kind[2], kind[3])
        else:
            reply = self.engine.request(client, 0, 0, [])
        if reply is not None:
            self.replies.setdefault(name, []).append(reply)
            self.engine.counters["replies"] += 1
            data = encode_reply(reply)
            self.expect.append(f"reply {mac:012x} {ip:08x} {port:04x} {LOCAL_PORT:04x} {len(data)} "
                               + " ".join(f"{b:02x}" for b in data))
        return reply

    def reset(self):
        self.stim.append("R")
        self.engine.reset()

    def interrupted(self, name, payload, moment):
        """A request cut by a reset, either while its first access waits
        (it must be an access that never answers) or while its reply is sent."""
        mac, ip, port = client_address(name)
        line = f"{mac:012x} {len(payload)} " + " ".join(f"{b:02x}" for b in payload)
        trial = copy.deepcopy(self.engine)
        kind = decode(payload)
        if kind[0] != "request" or trial.request((ip, port), *kind[1:]) is None:
            raise ValueError("an interrupted request must be one that executes")
        if moment == "access":
            first = kind[3][0]
            if first.address < TIMEOUT_BASE:
                raise ValueError("the first access of an interrupted request must never answer")
            self.stim.append(f"I 60 {ip:08x} {port:04x} " + line)
            self.engine.counters["requests"] += 1
            self.engine.counters["executed"] += 1
        else:
            self.stim.append(f"X 3 {ip:08x} {port:04x} " + line)
            self.engine.request((ip, port), *kind[1:])
        self.engine.reset()

    def error(self, address):
        self.stim.append(f"E {address:06x}")
        self.bus.error_addresses.add(address)

    def snapshot(self):
        self.stim.append("S")
        self.bus.snapshot = [self.engine.counters[name] & 0xFFFFFFFF for name in COUNTERS]

    def clear(self):
        self.stim.append("C")
        for name in COUNTERS:
            self.engine.counters[name] = 0
        self.bus.snapshot = [0] * len(COUNTERS)

    def counters(self):
        self.snapshot()
        self.stim.append("K")
        for index, value in enumerate(self.bus.snapshot):
            self.expect.append(f"counter {index} {value:08x}")
        self.expect.append("counter_err 1 1")

    def register(self, address):
        self.stim.append(f"M {address:06x}")
        self.expect.append(f"reg {address:06x} {self.bus.words.get(address, 0):08x}")

    def write(self, stim_path, expect_path):
        Path(stim_path).write_text("\n".join(self.stim + ["Q"]) + "\n")
        Path(expect_path).write_text("\n".join(self.expect) + "\n")


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def number(text):
    return int(text, 0)


def parse_fields(tokens):
    return dict(token.split("=", 1) for token in tokens)


def parse_data(text):
    if ".." in text:
        first, last = text.split("..")
        return tuple(range(number(first), number(last) + 1))
    return tuple(number(item) for item in text.split(",") if item)


def parse_ops(text):
    """Operations as in the case files, and in this bench also N*OP for N
    copies of one operation and data=FIRST..LAST for a run of values."""
    ops = []
    for part in text.split(";"):
        tokens = part.split()
        copies = 1
        if tokens and "*" in tokens[0]:
            copies, tokens[0] = tokens[0].split("*")
            copies = number(copies)
        if not tokens or tokens[0] not in OP_KINDS:
            raise ValueError(f"bad operation '{part.strip()}'")
        values = parse_fields(tokens[1:])
        data = parse_data(values.get("data", ""))
        default = str(len(data)) if tokens[0] in (OP_WRITE, OP_WRITE_INC) else "1"
        op = Op(tokens[0], number(values["addr"]), number(values.get("count", default)), data)
        ops += [op] * copies
    return ops


def run_case_line(bench, line):
    words = line.split()
    if words[0] == "repeat":
        for _ in range(number(words[1])):
            run_case_line(bench, " ".join(words[2:]))
    elif words[0] == "send":
        name, kind = words[1], words[2]
        if kind == "start":
            nonce = parse_fields(words[3:])["nonce"]
            value = next_number(bench.last_nonce.get(name, 0)) if nonce == "next" else number(nonce)
            bench.last_nonce[name] = value
            bench.packet(name, encode_start(value & FIELD_MASK))
        elif kind == "req":
            head = parse_fields(words[3:5])
            seq = head["seq"]
            value = next_number(bench.last_seq.get(name, 0)) if seq == "next" else number(seq)
            bench.last_seq[name] = value
            ops = parse_ops(" ".join(words[5:]))
            bench.packet(name, encode_request(number(head["session"]), value, ops))
        elif kind == "raw":
            bench.packet(name, words_to_bytes([number(word) for word in words[3:]]))
        elif kind == "bytes":
            bench.packet(name, bytes(number(word) for word in words[3:]))
        else:
            raise ValueError(f"unknown request kind '{kind}'")
    elif words[0] == "expect":
        if words[1] in ("counter", "dropped"):
            expect_counter(bench, words[1:])
            bench.counters()
        elif words[1] == "reg":
            bench.register(number(words[2]))
        else:
            expect_reply(bench, words[1], words[2], words[3:])
    elif words[0] in ("interrupt-access", "interrupt-send"):
        head = parse_fields(words[3:5])
        payload = encode_request(number(head["session"]), number(head["seq"]), parse_ops(" ".join(words[5:])))
        bench.interrupted(words[1], payload, words[0].split("-")[1])
    elif words[0] == "reset":
        bench.reset()
    elif words[0] == "error":
        for word in words[1:]:
            bench.error(number(word))
    elif words[0] == "snapshot":
        bench.snapshot()
    elif words[0] == "clear":
        bench.clear()
    else:
        raise ValueError(f"unknown directive '{words[0]}'")


def expect_counter(bench, words):
    counters = bench.engine.counters
    if words[0] == "dropped":
        name, actual, wanted = "dropped", bench.engine.dropped, number(words[1])
    else:
        name, actual, wanted = words[1], counters[words[1]], number(words[3])
    if actual != wanted:
        raise ValueError(f"reference: {name} is {actual}, the case expects {wanted}")


def expect_reply(bench, name, kind, tokens):
    """The case file's own expectations, held against the reference."""
    queue = bench.replies.setdefault(name, [])
    if kind == "none":
        if queue:
            raise ValueError(f"reference: {name} has an unexpected reply {queue[0]}")
        return
    if kind == "replies":
        count = number(tokens[0])
        if len(queue) < count or any(isinstance(reply, Reply) and set(reply.statuses) != {STATUS_OK}
                                     for reply in queue[:count]):
            raise ValueError(f"reference: {name} lacks {count} good replies")
        del queue[:count]
        return
    if not queue:
        raise ValueError(f"reference: {name} has no reply")
    reply = queue.pop(0)
    values = parse_fields(tokens)
    if kind == "start":
        if not isinstance(reply, StartReply):
            raise ValueError(f"reference: {name} got {reply}, not a START reply")
        actual = {"session": reply.session, "nonce": reply.nonce}
    else:
        if not isinstance(reply, Reply):
            raise ValueError(f"reference: {name} got {reply}, not a normal reply")
        actual = {"session": reply.session, "seq": reply.seq,
                  "status": ",".join(reply.statuses), "data": reply.data}
    for key, value in values.items():
        wanted = value if key == "status" else parse_data(value) if key == "data" else number(value)
        if actual[key] != wanted:
            raise ValueError(f"reference: {name} {kind} {key} is {actual[key]}, the case expects {wanted}")


def run_case(bench, path):
    for index, raw in enumerate(Path(path).read_text().splitlines(), start=1):
        line = raw.split("#", 1)[0].strip()
        if line:
            try:
                run_case_line(bench, line)
            except (ValueError, KeyError) as problem:
                raise SystemExit(f"{path}:{index}: {problem}")
    left = {name: len(queue) for name, queue in bench.replies.items() if queue}
    if left:
        raise SystemExit(f"{path}: replies never expected {left}")
    bench.counters()


# ----------------------------------------------------------------------------
# Random traffic
# ----------------------------------------------------------------------------
def random_ops(rng, budget_words=366):
    ops = []
    request_words = 2
    reply_words = 2
    for _ in range(rng.choice([1, 1, 2, 3, 5, 12])):
        kind = rng.choice(OP_KINDS)
        count = rng.choice([1, 1, 2, 3, 4, 8, 40])
        roll = rng.random()
        if roll < 0.04:
            address = ERROR_BASE + rng.randrange(16)
        elif roll < 0.05:
            address = TIMEOUT_BASE + rng.randrange(16)
        elif roll < 0.12:
            count = min(count, 8)
            address = COUNTER_BASE + rng.randrange(0x20 - count)
        elif roll < 0.20:
            address = rng.randrange(0x100 - count)
        else:
            address = 0x1000 + rng.randrange(64)
        writes = count if kind in (OP_WRITE, OP_WRITE_INC) else 0
        reads = count if kind in (OP_READ, OP_READ_INC) else 0
        if request_words + 2 + writes > budget_words or reply_words + 1 + reads > budget_words:
            break
        data = tuple(rng.getrandbits(32) for _ in range(writes))
        ops.append(Op(kind, address, count, data))
        request_words += 2 + writes
        reply_words += 1 + reads
    return ops or [Op(OP_READ, 0x1000, 1)]


def malformed_payload(rng, session, seq):
    good = encode_request(session, seq, [Op(OP_WRITE_INC, 0x1000, 2, (1, 2))])
    words = [int.from_bytes(good[i:i + 4], "big") for i in range(0, len(good), 4)]
    choice = rng.randrange(14)
    if choice == 0:
        words[0] ^= 1 << 20                          # magic
    elif choice == 1:
        words[0] |= FLAG_REPLY << 8                  # reply flag
    elif choice == 2:
        words[0] |= 1 << (10 + rng.randrange(6))     # reserved flag
    elif choice == 3:
        words.append(0)                              # trailing word
    elif choice == 4:
        words = words[:-1]                           # ends inside the data
    elif choice == 5:
        return words_to_bytes(words) + b"\x00"      # not whole words
    elif choice == 6:
        words[2] = 0x02000000                        # count 0
    elif choice == 7:
        words[2] = rng.choice([0, 5, 0xFF]) << 24 | 2  # opcode
    elif choice == 8:
        words[2] |= 1 << (16 + rng.randrange(8))     # reserved descriptor bits
    elif choice == 9:
        words[3] |= 1 << (24 + rng.randrange(8))     # reserved address bits
    elif choice == 10:
        words[3] = 0xFFFFFF                          # increment past the end
    elif choice == 11:
        words[0] = words[0] & ~0xFF | 2              # ops beyond the payload
    elif choice == 12:
        return encode_request(session, seq, [Op(OP_READ_INC, 0x1000, 367)])  # reply too long
    else:
        return encode_start(rng.getrandbits(16), session=rng.choice([0, 1]), op_count=rng.choice([0, 1])) \
            + (b"\x00\x00\x00\x00" if rng.random() < 0.5 else b"")
    return words_to_bytes(words)


def run_random(bench, seed, count):
    rng = random.Random(seed)
    names = [f"C{index}" for index in range(6)]
    state = {name: {"nonce": rng.getrandbits(16), "session": 0, "seq": 0, "last": None} for name in names}
    for _ in range(count):
        name = rng.choice(names[:rng.choice([2, 4, 6])])
        client = state[name]
        roll = rng.random()
        if roll < 0.10 or client["session"] == 0:
            if rng.random() < 0.5:
                client["nonce"] = (client["nonce"] + 1) & FIELD_MASK
            reply = bench.packet(name, encode_start(client["nonce"]))
            if reply is not None:
                client["session"] = reply.session
                client["seq"] = 0
        elif roll < 0.15:
            bench.packet(name, malformed_payload(rng, client["session"], next_number(client["seq"])))
        elif roll < 0.22 and client["last"] is not None:
            bench.packet(name, client["last"])
        elif roll < 0.26:
            seq = rng.choice([1, client["seq"], (client["seq"] + 2) & FIELD_MASK, rng.getrandbits(16)]) or 1
            session = rng.choice([client["session"], rng.getrandbits(16) or 1])
            reply = bench.packet(name, encode_request(session, seq, random_ops(rng)))
            if isinstance(reply, Reply) and reply.session == client["session"]:
                client["seq"] = reply.seq
        elif roll < 0.27:
            size = rng.choice([366, 365])
            ops = [Op(OP_WRITE_INC, 0x2000, size - 2, tuple(rng.getrandbits(32) for _ in range(size - 2)))]
            seq = next_number(client["seq"])
            payload = encode_request(client["session"], seq, ops)
            if bench.packet(name, payload) is not None:
                client["seq"], client["last"] = seq, payload
        elif roll < 0.28:
            ops = [Op(OP_READ_INC, 0x2000, 365)]
            seq = next_number(client["seq"])
            payload = encode_request(client["session"], seq, ops)
            if bench.packet(name, payload) is not None:
                client["seq"], client["last"] = seq, payload
        elif roll < 0.285:
            bench.reset()
        elif roll < 0.29:
            bench.counters()
        elif roll < 0.295:
            bench.snapshot()
        elif roll < 0.297:
            bench.clear()
        else:
            seq = next_number(client["seq"])
            payload = encode_request(client["session"], seq, random_ops(rng))
            if bench.packet(name, payload) is not None:
                client["seq"], client["last"] = seq, payload
        if rng.random() < 0.02:
            bench.register(0x1000 + rng.randrange(64))
    bench.counters()


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(expect_path, log_path):
    expected = Path(expect_path).read_text().splitlines()
    try:
        logged = Path(log_path).read_text().splitlines()
    except OSError:
        print(f"check: no log {log_path}")
        return 1
    if not logged or logged[-1] != "end":
        print(f"check: {log_path} does not end with 'end', the simulation stopped early")
        return 1
    logged = logged[:-1]
    passed = failed = 0
    shown = 0
    for index in range(max(len(expected), len(logged))):
        want = expected[index] if index < len(expected) else "(nothing)"
        got = logged[index] if index < len(logged) else "(nothing)"
        if want == got:
            passed += 1
            continue
        failed += 1
        if shown < 5:
            shown += 1
            print(f"line {index + 1}:\n  expected {want[:160]}\n  got      {got[:160]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("gen")
    gen.add_argument("--case")
    gen.add_argument("--random", type=int)
    gen.add_argument("--count", type=int, default=2000)
    gen.add_argument("--stim", required=True)
    gen.add_argument("--expect", required=True)
    chk = sub.add_parser("check")
    chk.add_argument("--expect", required=True)
    chk.add_argument("--log", required=True)
    args = parser.parse_args()

    if args.command == "gen":
        bench = Bench()
        if args.case:
            run_case(bench, args.case)
        else:
            run_random(bench, args.random, args.count)
        bench.write(args.stim, args.expect)
        return 0
    return check(args.expect, args.log)


if __name__ == "__main__":
    sys.exit(main())
