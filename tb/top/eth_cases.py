# ----------------------------------------------------------------------------
# eth_cases.py  Ethernet traffic of the top-level cases
# ----------------------------------------------------------------------------

import json
import os
import sys
from collections import defaultdict, deque

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import eth_board as eb  # noqa: E402
import eth_client as ec  # noqa: E402
import eth_frames as ef  # noqa: E402
from mmtp_model import regproto as rp  # noqa: E402

US = ec.US
NS = ec.NS
START_PS = 100 * NS
CROSSING_PS = 25000
FIRST_TRAFFIC_PS = 10 * US
ETH_RESET_HOLD_PS = 2 * US
AFTER_RESET_PS = 6 * US
REGPROTO_DIR = os.path.join(HERE, "..", "..", "tests", "cases", "regproto")

# Scratch words in the translation table of plane 8, used only before the
# planes are unmasked and restored after use; the word past the table has
# no target and ends in err
SCRATCH = eb.TRANS_BASE + 0x1C00
ERROR_EDGE = eb.TRANS_BASE + 0x2000
LONG_CASE_REQUESTS = 1000
UNMASK_WAIT_ROWS = 64


class ScenarioError(Exception):
    pass


# ----------------------------------------------------------------------------
# Driver
# ----------------------------------------------------------------------------

class Driver:
    """Writes the schedule and runs the protocol reference beside it, so
    that the client knows the session numbers the board will give."""

    def __init__(self, table_dir):
        self.schedule = ec.Schedule()
        self.board = eb.BoardRegisters(table_dir)
        self.engine = rp.RegProtoEngine(registers=self.board)
        self.after = FIRST_TRAFFIC_PS
        self.gate = {"ref": -1, "timeout": 0, "gap": 0, "match": "-"}
        self.replies = defaultdict(deque)
        self.clients = {}
        self.sessions = {}
        self.notes = []
        self.checks = []
        self.counter_base = None
        self.initial_trans = list(self.board.tables["trans"])
        self.touched = set()
        self.sent_replies = 0
        self.holds = []
        self.rules = []

    def count_protocol(self, base):
        self.counter_base = base
        self.board.count_protocol(base, lambda name: eb.protocol_counter(self.engine, name, self.sent_replies))

    def restore_scratch(self, run, info):
        """Writes the image values back over every scratch word written,
        with a check that this was done before the planes were unmasked."""
        words = sorted(self.touched)
        self.touched = set()
        ops, start = [], None
        for index, address in enumerate(words):
            if start is None:
                start = address
            if index + 1 == len(words) or words[index + 1] != address + 1 or address + 1 - start == 300:
                values = [self.initial_trans[a - eb.TRANS_BASE] for a in range(start, address + 1)]
                ops.append(write_inc(start, values))
                start = None
        note = "scratch words restored %d" % len(self.checks)
        batch, size = [], 0
        for op in ops:
            if size + 2 + op.count > 360:
                run(*batch, plan={"note": note})
                batch, size = [], 0
            batch.append(op)
            size += 2 + op.count
        if batch:
            run(*batch, plan={"note": note})
        unmask_ps = START_PS + CROSSING_PS * (info["preroll"] + info["first_bcr"] + UNMASK_WAIT_ROWS)
        self.checks.append({"kind": "before", "note": note, "time": unmask_ps,
                            "what": "scratch table words restored before the planes are unmasked"})

    def client(self, name, index, port):
        if name not in self.clients:
            self.clients[name] = ec.Client(name, index, port)
        return self.clients[name]

    def at(self, time_ps):
        self.after = max(self.after, time_ps)

    def take_gate(self, **override):
        gate = dict(self.gate, after=self.after)
        gate.update(override)
        self.after = 0
        return gate

    def expect_reply(self, label, match, timeout):
        self.gate = {"ref": label, "timeout": timeout, "gap": ec.THINK_PS, "match": match}

    def expect_nothing(self, label, wait=ec.DROP_WAIT_PS):
        self.gate = {"ref": label, "timeout": 0, "gap": wait, "match": "-"}

    # ------------------------------------------------------------------
    # Register protocol
    # ------------------------------------------------------------------

    def start(self, client, nonce, plan=None, deliver=True):
        raw = ef.wire(client.frame(ec.encode_start(nonce)))
        plan = dict(plan or {}, role="start", client=client.name)
        label = self.schedule.frame(raw, plan, **self.take_gate())
        if not deliver:
            self.expect_nothing(label)
            return None
        reply = self.engine.start(client.key, nonce)
        self.sent_replies += 1
        self.replies[client.name].append(reply)
        self.sessions[client.name] = reply.session
        self.expect_reply(label, client.reply_match(ec.FLAG_START | ec.FLAG_REPLY, nonce=nonce & 0xFFFF),
                          ec.REPLY_TIMEOUT_PS)
        return reply

    def request(self, client, session, seq, ops, plan=None, deliver=True, frame=None, error_byte=None,
                **gate):
        if not rp.RegProtoEngine.well_formed(session, seq, ops) and "case" not in (plan or {}):
            raise ScenarioError("malformed request %s" % (plan or {}).get("note"))
        payload = ec.encode_request(session, seq, ops)
        raw = ef.wire(frame(payload) if frame else client.frame(payload))
        plan = dict(plan or {}, role="request", client=client.name)
        label = self.schedule.frame(raw, plan, error_byte, **self.take_gate(**gate))
        reply = self.engine.request(client.key, session, seq, ops) if deliver else None
        if reply is None:
            self.expect_nothing(label)
            return None
        self.sent_replies += 1
        for op, result in zip(ops, reply.results):
            if op.kind in ("write", "write-inc"):
                step = 1 if op.kind == "write-inc" else 0
                for index in range(max(result.done, 1 if result.status == "ok" else result.done)):
                    address = op.address + step * index
                    if SCRATCH <= address < ERROR_EDGE:
                        self.touched.add(address)
        self.replies[client.name].append(reply)
        self.expect_reply(label, client.reply_match(ec.FLAG_REPLY, session & 0xFFFF, seq & 0xFFFF),
                          ec.reply_timeout(ops))
        return reply

    def session(self, client, nonce):
        """START and take the session, as a client run does."""
        reply = self.start(client, nonce)
        self.replies[client.name].pop()
        return Session(self, client, reply.session)

    def eth_reset(self, hold_ps=ETH_RESET_HOLD_PS, gap_ps=2 * US):
        gate = self.take_gate(gap=gap_ps)
        label = self.schedule.reset("eth", hold_ps, {"role": "reset", "domain": "eth"}, **gate)
        self.engine.reset()
        self.expect_nothing(label, hold_ps + AFTER_RESET_PS)
        return label

    # ------------------------------------------------------------------
    # Other frames
    # ------------------------------------------------------------------

    def arp(self, client, target_ip=ef.BOARD_IP, answered=True):
        raw = ef.wire(ef.arp_request(client.mac, client.ip, target_ip))
        label = self.schedule.frame(raw, {"role": "arp", "client": client.name, "answered": answered},
                                    **self.take_gate())
        if answered:
            self.expect_reply(label, "0:%s,12:0806,20:0002,28:%s" % (client.mac.hex(), target_ip.hex()),
                              ec.REPLY_TIMEOUT_PS)
        else:
            self.expect_nothing(label)
        return label

    def raw(self, frame, note, fcs=False):
        """A frame for the board to drop; fcs adds a good FCS to a body
        shorter than 60 bytes, which makes a runt."""
        if fcs:
            frame = frame + ef.fcs(frame)
        label = self.schedule.frame(ef.wire(frame), {"role": "drop", "note": note}, **self.take_gate())
        self.expect_nothing(label)
        return label

    def icmp(self, client, ident, sequence, data, bad_fcs=False, error_byte=None):
        raw = ef.wire(ef.icmp_echo(client.mac, client.ip, ident, sequence, data), bad_fcs=bad_fcs)
        answered = not bad_fcs and error_byte is None
        label = self.schedule.frame(raw, {"role": "icmp", "client": client.name, "answered": answered},
                                    error_byte, **self.take_gate())
        if answered:
            self.expect_reply(label, "0:%s,23:01,34:00,38:%04x%04x" % (client.mac.hex(), ident, sequence),
                              ec.REPLY_TIMEOUT_PS)
        else:
            self.expect_nothing(label)
        return label

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def write(self, out, table_dir):
        self.schedule.write(os.path.join(out, "eth_schedule.txt"))
        plan = {"table_dir": table_dir, "lines": self.schedule.plan, "checks": self.checks,
                "notes": self.notes, "counter_base": self.counter_base}
        with open(os.path.join(out, "eth_plan.json"), "w") as handle:
            json.dump(plan, handle, indent=1)
        with open(os.path.join(out, "eth_rules.txt"), "w") as handle:
            for rule in self.rules:
                handle.write(rule + "\n")
        if self.holds:
            with open(os.path.join(out, "eth_holds.txt"), "w") as handle:
                handle.write("# Generated by tb/top/eth_cases.py: domain, delay and hold in ps\n")
                for hold in self.holds:
                    handle.write(hold + "\n")


class Session:
    """One client run: numbered requests in its session."""

    def __init__(self, driver, client, number):
        self.driver = driver
        self.client = client
        self.number = number
        self.seq = 0

    def __call__(self, *ops, plan=None, **gate):
        self.seq = rp.next_number(self.seq)
        reply = self.driver.request(self.client, self.number, self.seq, list(ops), plan, **gate)
        if reply is not None:
            self.driver.replies[self.client.name].pop()
        return reply


def read(address, count=1):
    return rp.Op("read", address, count)


def read_inc(address, count):
    return rp.Op("read-inc", address, count)


def write(address, *values):
    return rp.Op("write", address, len(values), tuple(values))


def write_inc(address, values):
    return rp.Op("write-inc", address, len(values), tuple(values))


# ----------------------------------------------------------------------------
# Case files of the protocol, through the pins
# ----------------------------------------------------------------------------

class CaseFile:
    """Directives of one file in tests/cases/regproto, with its addresses
    moved to board words that behave as plain registers."""

    def __init__(self, path):
        self.path = path
        self.name = os.path.basename(path)[:-4]
        self.lines = []
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.split("#", 1)[0].strip()
                if line:
                    self.lines.append((number, line))
        self.expanded = []
        for number, line in self.lines:
            words = line.split()
            if words[0] == "repeat":
                self.expanded += [(number, " ".join(words[2:]))] * int(words[1], 0)
            else:
                self.expanded.append((number, line))
        self.errors = set()
        for _, line in self.expanded:
            words = line.split()
            if words[0] == "error":
                self.errors.update(int(word, 0) for word in words[1:])
        self.sends = sum(1 for _, line in self.expanded if line.startswith("send "))
        self.address_map = {}

    def map(self, address):
        """Case word address to board word address."""
        if address >= 0x1000 or address < 0x100:
            return address
        block, low = address >> 8, address & 0xFF
        if low >= 16:
            raise ScenarioError("%s: address %#x outside the mapped blocks" % (self.name, address))
        for error in self.errors:
            if error >> 8 == block:
                # The error word lands on the first word past the region table
                return ERROR_EDGE + low - (error & 0xFF)
        return SCRATCH + 16 * block + low

    def used_words(self):
        """Scratch words that the file's accesses can reach."""
        words = set()
        for _, line in self.expanded:
            words_of_line = line.split()
            if words_of_line[0] != "send" or words_of_line[2] == "start":
                continue
            for op in self.ops(" ".join(words_of_line[5:])):
                step = 1 if op.kind in ("read-inc", "write-inc") else 0
                for index in range(min(op.count, 64)):
                    address = op.address + step * index
                    if SCRATCH <= address < ERROR_EDGE:
                        words.add(address)
        return words

    def ops(self, text):
        ops = []
        for part in text.split(";"):
            tokens = part.split()
            values = dict(token.split("=", 1) for token in tokens[1:])
            data = tuple(int(item, 0) for item in values.get("data", "").split(",") if item)
            if any(value > 0xFF for value in data):
                raise ScenarioError("%s: data %s do not fit the 8-bit scratch words" % (self.name, data))
            count = int(values["count"], 0) if "count" in values else (len(data) or 1)
            address = int(values["addr"], 0)
            step = 1 if tokens[0] in ("read-inc", "write-inc") else 0
            mapped = self.map(address)
            for index in range(count if address < 0x1000 and count <= 64 else 1):
                if address < 0x1000 and self.map(address + step * index) != mapped + step * index:
                    raise ScenarioError("%s: run at %#x split by the mapping" % (self.name, address))
            ops.append(rp.Op(tokens[0], mapped, count, data))
        return ops


def run_case_file(driver, case, index):
    """Drives one case file. Its sessions are offset by the numbers the
    board has handed out before, and its own expectations are checked on
    the reference as it goes, which shows that the mapping keeps them."""
    letters = {}

    def client(letter):
        if letter not in letters:
            number = len(letters)
            letters[letter] = driver.client("%s.%s" % (case.name, letter), number,
                                            41000 + 16 * index + number)
        return letters[letter]

    # Scratch words cleared; a file with three clients or more needs free
    # slots, as on a fresh board, which an Ethernet reset gives
    setup = driver.client("setup.%s" % case.name, 15, 40000 + index)
    run = driver.session(setup, 0x5E00 + index)
    words = sorted(case.used_words())
    runs = []
    for address in words:
        if runs and address == runs[-1][0] + runs[-1][1]:
            runs[-1][1] += 1
        else:
            runs.append([address, 1])
    run(*[write_inc(start, [0] * count) for start, count in runs],
        plan={"case": case.name, "note": "scratch cleared"})
    names = {line.split()[1] for _, line in case.expanded if line.startswith("send ")}
    if len(names) >= 3:
        driver.eth_reset()

    base = driver.engine.session_counter
    counters = dict(driver.engine.counters)
    last_seq = defaultdict(int)
    last_nonce = defaultdict(int)
    for number, line in case.expanded:
        words = line.split()
        where = "%s:%d" % (case.name, number)
        plan = {"case": case.name, "line": number}
        if words[0] == "send":
            who = client(words[1])
            if words[2] == "start":
                nonce = words[3].split("=", 1)[1]
                value = rp.next_number(last_nonce[words[1]]) if nonce == "next" else int(nonce, 0)
                last_nonce[words[1]] = value
                driver.start(who, value, plan)
            else:
                session = int(words[3].split("=", 1)[1], 0)
                seq_text = words[4].split("=", 1)[1]
                seq = rp.next_number(last_seq[words[1]]) if seq_text == "next" else int(seq_text, 0)
                last_seq[words[1]] = seq
                driver.request(who, session + base if session else 0, seq, case.ops(" ".join(words[5:])),
                               plan)
        elif words[0] == "reset":
            driver.eth_reset()
        elif words[0] == "error":
            continue
        elif words[0] == "expect":
            check_expect(driver, case, words[1:], letters, base, counters, where)
        else:
            raise ScenarioError("%s: unknown directive %s" % (where, words[0]))
    for letter, who in letters.items():
        if driver.replies[who.name]:
            raise ScenarioError("%s: replies to %s never expected" % (case.name, letter))

    # Protocol counters, compared with the reference's own after a snapshot
    if driver.counter_base is not None:
        probe = driver.client("counters.%s" % case.name, 14, 40100 + index)
        run = driver.session(probe, 0xC700 + index)
        run(*snapshot_ops(driver.counter_base, len(eb.PROTOCOL_COUNTERS)),
            plan={"case": case.name, "note": "protocol counters after %s" % case.name})


def check_expect(driver, case, words, letters, base, counters, where):
    def fail(text):
        raise ScenarioError("%s: reference differs from the case file: %s" % (where, text))

    engine = driver.engine
    if words[0] == "reg":
        mapped = case.map(int(words[1], 0))
        kind = eb.table_kind(mapped)
        value = driver.board.tables[kind[0]][kind[1]] if kind else 0
        if value != int(words[3], 0):
            fail("word %#x is %d" % (mapped, value))
    elif words[0] == "counter":
        value = engine.counters[words[1]] - counters[words[1]]
        if value != int(words[3], 0):
            fail("counter %s rose by %d" % (words[1], value))
    elif words[0] == "dropped":
        value = sum(engine.counters[name] - counters[name] for name in rp.DROP_COUNTERS)
        if value != int(words[1], 0):
            fail("dropped %d" % value)
    else:
        who = letters[words[0]].name
        queue = driver.replies[who]
        if words[1] == "none":
            if queue:
                fail("%s has a reply" % words[0])
            return
        if words[1] == "replies":
            for _ in range(int(words[2], 0)):
                queue.popleft()
            return
        if not queue:
            fail("%s has no reply" % words[0])
        reply = queue.popleft()
        fields = dict(word.split("=", 1) for word in words[2:])
        if words[1] == "start":
            got = {"session": reply.session - base, "nonce": reply.nonce}
        else:
            got = {"session": reply.session - base, "seq": reply.seq, "status": ",".join(reply.statuses),
                   "data": ",".join(str(value) for value in reply.data)}
        for key, value in fields.items():
            if key in ("session", "seq", "nonce"):
                value = int(value, 0)
            elif key == "data":
                value = ",".join(str(int(item, 0)) for item in value.split(","))
            if got[key] != value:
                fail("%s %s is %s, expected %s" % (words[0], key, got[key], value))


def scenario_regproto(driver, args, case_info):
    names = args or sorted(name[:-4] for name in os.listdir(REGPROTO_DIR) if name.endswith(".txt"))
    for index, name in enumerate(names):
        case = CaseFile(os.path.join(REGPROTO_DIR, name + ".txt"))
        if case.sends > LONG_CASE_REQUESTS:
            driver.notes.append("SKIP regproto case %s: %d requests, about %.0f ms of traffic at the "
                                "board's reply rate, beyond a CI run" % (case.name, case.sends, case.sends * 1.5e-3))
            continue
        run_case_file(driver, case, index)
    tool = driver.client("regproto.restore", 13, 40200)
    driver.restore_scratch(driver.session(tool, 0x5E5E), case_info)


def snapshot_ops(base, count):
    """CONTROL snapshot with the trigger enabled, 16 reads of ID while the
    copy is made (50 cycles at most), then the counters."""
    return [write(eb.CONTROL, 0x101), read(0, 16), read_inc(base, count)]


# ----------------------------------------------------------------------------
# ARP, ICMP and frames the stack must drop
# ----------------------------------------------------------------------------

def scenario_basics(driver, args, case_info):
    tool = driver.client("basics", 1, 42000)
    other = driver.client("basics.other", 2, 42001)

    driver.arp(tool)
    driver.arp(other)
    driver.arp(tool, target_ip=bytes([192, 168, 1, 11]), answered=False)
    driver.icmp(tool, 0x1234, 1, bytes(range(56)))
    driver.icmp(other, 0x2345, 7, bytes((7 * i + 3) & 0xFF for i in range(1400)))
    driver.icmp(tool, 0x1234, 2, b"")

    run = driver.session(tool, 0x0B0B)
    counters = case_info.get("mac_counters")
    counter_ops = snapshot_ops(counters, len(eb.MAC_COUNTERS)) if counters is not None else [read(0)]
    run(*counter_ops, plan={"note": "MAC counters before"})
    before = len(driver.schedule) - 1

    # Frames the stack must drop, none reaches the engine or gets an answer
    driver.icmp(tool, 0x1234, 3, bytes(range(56)), bad_fcs=True)
    driver.icmp(tool, 0x1234, 4, bytes(range(56)), error_byte=30)
    seq = rp.next_number(run.seq)
    bad_ops = [write(SCRATCH, 0x11), read(SCRATCH)]
    driver.request(tool, run.number, seq, bad_ops, {"note": "bad FCS"}, deliver=False,
                   frame=lambda payload: bad_fcs_frame(tool, payload))
    driver.request(tool, run.number, seq, bad_ops, {"note": "RX_ER"}, deliver=False, error_byte=50)
    driver.request(tool, run.number, seq, bad_ops, {"note": "IPv4 checksum"}, deliver=False,
                   frame=lambda payload: bad_ip_checksum_frame(tool, payload))
    driver.request(tool, run.number, seq, bad_ops, {"note": "broadcast MAC"}, deliver=False,
                   frame=lambda payload: tool.frame(payload, board_mac=ef.BROADCAST))
    driver.request(tool, run.number, seq, bad_ops, {"note": "other MAC"}, deliver=False,
                   frame=lambda payload: tool.frame(payload, board_mac=bytes.fromhex("024D4D545002")))
    driver.request(tool, run.number, seq, bad_ops, {"note": "other IP"}, deliver=False,
                   frame=lambda payload: tool.frame(payload, board_ip=bytes([192, 168, 1, 11])))
    driver.request(tool, run.number, seq, bad_ops, {"note": "other port"}, deliver=False,
                   frame=lambda payload: ef.ethernet(
                       ef.BOARD_MAC, tool.mac, ef.ETHERTYPE_IPV4,
                       ef.ipv4(tool.ip, ef.BOARD_IP, ef.PROTO_UDP,
                               ef.udp(tool.ip, ef.BOARD_IP, tool.port, ef.REGISTER_PORT + 1, payload))))

    # Frames of every receive rule
    driver.arp(tool, target_ip=bytes([192, 168, 1, 12]), answered=False)
    driver.raw(ef.arp_request(tool.mac, tool.ip)[:14 + 28] + b"", "runt ARP", fcs=True)
    driver.raw(tool.frame(bytes(1480)), "overlong UDP")
    driver.raw(ef.ethernet(ef.BOARD_MAC, tool.mac, 0x86DD, bytes(60)), "other EtherType")
    driver.raw(ef.ethernet(ef.BOARD_MAC, tool.mac, ef.ETHERTYPE_IPV4,
                           ef.ipv4(tool.ip, ef.BOARD_IP, ef.PROTO_ICMP, bytes([13, 0, 0xF2, 0xFF]) + bytes(16))),
               "ICMP timestamp")
    driver.raw(tool.frame(b""), "empty UDP")
    driver.raw(ef.ethernet(ef.BOARD_MAC, tool.mac, ef.ETHERTYPE_IPV4,
                           ef.ipv4(tool.ip, ef.BOARD_IP, 6, bytes(20))), "TCP")

    # The same sequence number with good frames now runs once
    run(write(SCRATCH, 0x22), read(SCRATCH), plan={"note": "first good copy"})

    # Two clients with a request each in flight at once; the second frame
    # follows the first by 200 ns, and the replies come in order
    second = driver.session(other, 0x0B0C)
    run(write_inc(SCRATCH + 0x40, list(range(1, 101))), read_inc(SCRATCH + 0x40, 100),
        plan={"note": "overlapping request A"})
    driver.gate = {"ref": -1, "timeout": 0, "gap": 200 * NS, "match": "-"}
    second(read_inc(SCRATCH + 0x40, 100), write(SCRATCH + 0x40, 0x77), read(SCRATCH + 0x40),
           plan={"note": "overlapping request B"})

    run(*counter_ops, plan={"note": "MAC counters after"})
    after = len(driver.schedule) - 1
    if counters is not None:
        driver.checks.append({"kind": "mac_counters", "address": counters, "before": before, "after": after,
                              "what": "MAC counters rose by the frames between"})
    else:
        driver.checks.append({"kind": "missing", "what": "MAC counter address not known"})
    driver.arp(tool)
    driver.restore_scratch(run, case_info)


def bad_fcs_frame(client, payload):
    return client.frame(payload)[:-1] + b"\x00"


def bad_ip_checksum_frame(client, payload):
    frame = bytearray(client.frame(payload)[:-4])
    frame[24] ^= 0x01
    body = bytes(frame)
    return body + ef.fcs(body)


# ----------------------------------------------------------------------------
# Configuration registers
# ----------------------------------------------------------------------------

CONFIG_VALUES = [0x00000000, 0xFFFFFFFF, 0x55555555, 0xAAAAAAAA]
BLOCK_READ = [read_inc(0, 4), read_inc(0x10, 9), read_inc(0x20, 3), read_inc(0x28, 4)]


def field_values(field):
    top = (1 << field.width) - 1
    values = {0, top, field.reset, top >> 1}
    if field.low is not None:
        values |= {field.low - 1 if field.low else 0, field.low, field.high, min(top, field.high + 1)}
    values |= set(field.also)
    return sorted(values)


def scenario_config(driver, args, case_info):
    tool = driver.client("config", 3, 43000)
    run = driver.session(tool, 0xC0F1)

    run(*BLOCK_READ, plan={"note": "reset values of the block"})
    for address, (name, fields) in eb.CONFIG.items():
        if name in ("MAC_ADDR_HI", "MAC_ADDR_LO", "IP_ADDR", "READOUT_PORTS"):
            continue
        ops = []
        for field in fields:
            for value in field_values(field):
                if name == "TX_TIMING" and field.shift == 0 and value == 0:
                    continue
                word = eb.reset_word(address) & ~(((1 << field.width) - 1) << field.shift)
                ops += [write(address, word | (value << field.shift)), read(address)]
        for value in CONFIG_VALUES:
            if name != "TX_TIMING":
                ops += [write(address, value), read(address)]
        ops += [write(address, eb.reset_word(address)), read(address)]
        run(*ops, plan={"note": "register %s" % name})

    # Read-only words, the control word and the unused words of the block
    run(write(0, 0), write(1, 0), write(3, 0), read_inc(0, 4), write(0x20, 0xFFFF0000 | eb.BOARD_MAC_HI),
        read(0x20), plan={"note": "read-only words, MAC_ADDR_HI field"})
    run(write(eb.CONTROL, 0), read(eb.CONTROL), write(eb.CONTROL, 0x101), read(eb.CONTROL),
        write(eb.CONTROL, 0x201), read(eb.CONTROL), write(eb.CONTROL, 1), read(eb.CONTROL),
        plan={"note": "CONTROL enable, snapshot and clear"})
    # Words of the block that hold no register end in err
    for address in (0x04, 0x0F, 0x19, 0x1F, 0x23, 0x27, 0x2C, 0x80, 0xFF):
        run(write(address, 0xFFFFFFFF), plan={"note": "unmapped word %02X written" % address})
        run(read(address), plan={"note": "unmapped word %02X read" % address})

    # Readout destination: no reset value given, so written first
    run(write(0x28, 0x12345678), write(0x29, 0x9ABCDEF0), write(0x2A, 0xC0A80164),
        write(0x2B, 0xC3520001), read_inc(0x28, 4), plan={"note": "readout destination"})

    # Board MAC and IP moved and back; the reply to the moving write may
    # carry either address
    moved_mac = bytes.fromhex("024D4D545077")
    moved_ip = bytes([192, 168, 1, 119])
    run(write(0x21, int.from_bytes(moved_mac[2:], "big")), read(0x21), plan={"note": "board MAC moved"})
    driver.arp(tool)
    run(read(0x21), write(0x21, eb.BOARD_MAC_LO), plan={"note": "at the moved MAC, moved back"},
        frame=lambda payload: tool.frame(payload, board_mac=moved_mac))
    run(write(0x22, int.from_bytes(moved_ip, "big")), read(0x22), plan={"note": "board IP moved"})
    driver.arp(tool, target_ip=moved_ip)
    driver.arp(tool, answered=False)
    run(read(0x22), write(0x22, eb.BOARD_IP), plan={"note": "at the moved IP, moved back"},
        frame=lambda payload: tool.frame(payload, board_ip=moved_ip))
    driver.arp(tool)
    run(*[write(address, eb.reset_word(address)) for address in range(0x28, 0x2C)],
        plan={"note": "readout words restored"})
    run(*BLOCK_READ, plan={"note": "block after the test", "restored": True})
    bcr_ps = START_PS + CROSSING_PS * (case_info["preroll"] + case_info["first_bcr"])
    driver.checks.append({"kind": "before", "note": "block after the test", "time": bcr_ps,
                          "what": "configuration restored before the first BCR"})


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

TRANS_SPOTS = ((200, 8), (520, 8), (870, 8))
ROI_ROWS = (20, 36)


def table_loads(plane):
    """(address, table, index range) of every run loaded."""
    loads = []
    for p in range(1, 9):
        base = eb.TRANS_BASE + 0x400 * (p - 1)
        if p == plane:
            loads.append((base, "trans", 0x400 * (p - 1), 0x400))
        else:
            for start, count in TRANS_SPOTS:
                loads.append((base + start, "trans", 0x400 * (p - 1) + start, count))
    for mask in range(16):
        if bin(mask).count("1") >= 2:
            loads.append((eb.COEF_BASE + 8 * mask, "coef", 8 * mask, 5))
    loads.append((eb.KT_BASE, "kt", 0, 64))
    for row in ROI_ROWS:
        loads.append((eb.ROI_BASE + 64 * row, "roi", 64 * row, 64))
    return loads


def corrupt(kind, index, value):
    """A wrong reset image that the load must repair."""
    if kind == "trans":
        return value ^ 0x0001555 if value else 0x4000000 | (index & 0x1FFFF)
    if kind == "coef":
        return (value ^ 0x2AAAA) & (0x1F if index % 8 == 4 else 0x3FFFF)
    if kind == "kt":
        return (value * 3 // 4) & 0x1FFFF
    return value ^ 0x5A


def write_corrupted_images(good_dir, bad_dir, plane):
    good = eb.BoardRegisters(good_dir).tables
    bad = {kind: list(words) for kind, words in good.items()}
    for _, kind, index, count in table_loads(plane):
        for i in range(index, index + count):
            bad[kind][i] = corrupt(kind, i, good[kind][i])
    os.makedirs(bad_dir, exist_ok=True)
    for p in range(8):
        write_hex(os.path.join(bad_dir, "trans_p%d.hex" % (p + 1)), bad["trans"][0x400 * p:0x400 * (p + 1)], 7)
    write_hex(os.path.join(bad_dir, "coef.hex"), bad["coef"], 5)
    write_hex(os.path.join(bad_dir, "kt.hex"), bad["kt"], 4)
    write_hex(os.path.join(bad_dir, "roi.hex"), bad["roi"], 2)
    return good


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*X\n" % (digits, word))


def chunks(address, values, size):
    for start in range(0, len(values), size):
        yield address + start, values[start:start + size]


def scenario_tables(driver, args, case_info):
    plane = int(args[0]) if args else 1
    good = case_info["good_tables"]
    tool = driver.client("tables", 4, 44000)
    run = driver.session(tool, 0x7AB1)
    loads = table_loads(plane)

    # Writes, before the planes are unmasked
    ops, size = [], 0
    for address, kind, index, count in loads:
        values = [eb.table_read(kind, i, good[kind][i]) for i in range(index, index + count)]
        for start, part in chunks(address, values, 360):
            if size + 2 + len(part) > 360:
                run(*ops, plan={"note": "table load"})
                ops, size = [], 0
            ops.append(write_inc(start, part))
            size += 2 + len(part)
    run(*ops, plan={"note": "table load", "last_load": True})
    unmask_ps = START_PS + CROSSING_PS * (case_info["preroll"] + case_info["first_bcr"] + 64)
    driver.checks.append({"kind": "before", "note": "table load", "last": True, "time": unmask_ps,
                          "what": "tables loaded before the planes are unmasked"})

    # Read back while the trigger runs
    ops, size = [], 0
    for address, kind, index, count in loads:
        for start in range(address, address + count, 360):
            part = min(360, address + count - start)
            if size + 1 + part > 360:
                run(*ops, plan={"note": "table read-back"})
                ops, size = [], 0
            ops.append(read_inc(start, part))
            size += 1 + part
    run(*ops, plan={"note": "table read-back"})


# ----------------------------------------------------------------------------
# Domain resets in mid-traffic
# ----------------------------------------------------------------------------

# Control bit and access word of each domain. No bus target is left in the
# receive domains, so their sweeps read the aligned flag of a plane of
# their side, which the core domain serves through a receive reset.
RESET_TARGETS = {
    "core": (1, SCRATCH + 0x1F0),
    "rxl": (2, eb.ALIGN_BASE),
    "rxr": (3, eb.ALIGN_BASE + 0x40),
    "tx": (4, 0x000360),
}

# Flag of a plane of the other side, read during a receive reset
OTHER_SIDE = {"rxl": eb.ALIGN_BASE + 0x40, "rxr": eb.ALIGN_BASE}


def scenario_resets(driver, args, case_info):
    """args: DOMAIN COUNT FIRST_DELAY STEP EVERY_US START_US, the start from
    the first crossing edge at 0.1 us. Each request writes the reset
    command and then reads ID DELAY times, a delay line of bus accesses,
    before it reads a word of the domain. The delay grows by STEP from
    request to request, so the read walks across the reset. A receive
    reset request also reads the other side's flag."""
    domain = args[0]
    count, first, step = int(args[1]), int(args[2]), int(args[3])
    every = int(args[4]) * US
    start = START_PS + int(args[5]) * US
    tool = driver.client("reset.%s" % domain, 5 + list(RESET_TARGETS).index(domain), 45000 + len(driver.clients))
    run = driver.session(tool, 0x4E00 + len(driver.clients))
    bit, target = RESET_TARGETS[domain]
    for k in range(count):
        delay = first + step * k
        ops = [write(eb.CONTROL, 1 | (1 << bit))]
        if delay:
            ops.append(read(0, delay))
        word = eb.TRANS_BASE + 0x400 * (k % 8) + 13 * k if domain == "core" else target
        ops.append(read(word))
        if domain in OTHER_SIDE:
            ops.append(read(OTHER_SIDE[domain]))
        ops += [read(0, 8), read(word)]
        driver.at(start + k * every)
        run(*ops, plan={"note": "%s reset %d, delay %d" % (domain, k, delay), "sweep": domain, "domain": domain,
                        "delay": delay, "word": word, "access_op": 2 if delay else 1,
                        "first_within": 100 * NS})
        run(read(word), plan={"note": "%s reset %d, read again" % (domain, k)})
        traffic_request(run, k, "%s reset %d" % (domain, k))


# PHY_STATUS read that starts a testbench hold, and the time from it to
# the access three operations later (marker, eight ID reads, access), from
# the bus probe: 120 ns from the marker to the first ID read, 80 ns from
# read to read and 128 ns from the last ID read to the access
HOLD_MARKER = 0x000330
MARKER_TO_ACCESS_PS = 808000
SWEEP_HOLD_PS = 400000


def scenario_hold_sweep(driver, args, case_info):
    """args: DOMAIN COUNT FIRST_NS STEP_NS EVERY_US START_US [WORD]. The
    testbench holds DOMAIN when it sees the marker read of each request and
    releases it FIRST + k STEP ns before the request's access is expected,
    so the accesses walk across the end of the hold cycle by cycle. A core
    access is a table write, read back in the same request and in the
    next. With WORD, the access reads the aligned flag at WORD + 16 (k mod
    8), of planes 1 to 8 in turn, and the sweep is named after the
    alignment words."""
    domain = args[0]
    count, first, step = int(args[1]), int(args[2]) * NS, int(args[3]) * NS
    every, start = int(args[4]) * US, START_PS + int(args[5]) * US
    align = int(args[6], 0) if len(args) > 6 else None
    label = domain if align is None else "%s alignment" % domain
    index = 20 + list(RESET_TARGETS).index(domain) + (len(RESET_TARGETS) if align is not None else 0)
    tool = driver.client("hold.%s" % label.replace(" ", "."), index, 48000 + len(driver.clients))
    run = driver.session(tool, 0x4F00 + len(driver.clients))
    target = RESET_TARGETS[domain][1]
    for k in range(count):
        offset = first + step * k
        if align is not None:
            word = align + 16 * (k % 8)
        else:
            word = target + k % 8 if domain == "core" else target
        access = write(word, 0x60 + k) if domain == "core" and align is None else read(word)
        driver.holds.append("%s %d %d" % (domain, MARKER_TO_ACCESS_PS - SWEEP_HOLD_PS - offset, SWEEP_HOLD_PS))
        driver.at(start + k * every)
        run(read(HOLD_MARKER), read(0, 8), access, read(0, 8), read(word),
            plan={"note": "%s hold %d, access %d ns after its end" % (label, k, offset // NS),
                  "sweep": label, "domain": domain, "word": word, "access_op": 2, "delay": offset // NS,
                  "first_within": 2 * step, "hold": True})
        run(read(word), plan={"note": "%s hold %d, read again" % (label, k)})
    if domain == "core" and align is None:
        driver.restore_scratch(run, case_info)


def reset_rules(domain, row, case_info):
    """Trigger rules around a reset made at about row, for scenarios that
    place their own rules in eth_rules.txt."""
    span = 2 * case_info["bcr_period"] + 400
    end = min(row + span, case_info["rows"])
    if domain == "core":
        return ["either %d %d" % (row, end), "absent 1-8 %d %d" % (row, end)]
    if domain == "tx":
        return ["loss %d %d" % (row, end)]
    planes = "1-4" if domain == "rxl" else "5-8"
    return ["absent %s %d %d" % (planes, row, case_info["rows"])]


def scenario_eth_reset(driver, args, case_info):
    """args: COUNT EVERY_US START_US, the start from the first crossing
    edge at 0.1 us. Traffic of two clients; the Ethernet domain is held
    while a read is in flight, then both clients start again."""
    count = int(args[0])
    every = int(args[1]) * US
    clients = [driver.client("ethreset.%d" % i, 10 + i, 46000 + i) for i in range(2)]
    restore = [write(address, eb.reset_word(address)) for address in (0x29, 0x2A)]
    for k in range(count):
        driver.at(START_PS + int(args[2]) * US + k * every)
        runs = [driver.session(who, 0x3300 + 16 * k + i) for i, who in enumerate(clients)]
        for i, run in enumerate(runs):
            run(write(0x29 + i, 0xC0A80100 + 0x10 * k + i), read(0x29 + i), read(0x10),
                plan={"note": "before Ethernet reset %d" % k})

        # A read in flight when the reset comes may or may not be answered
        runs[0](read(0), read_inc(0x29, 2),
                plan={"note": "in flight at Ethernet reset %d" % k, "uncertain": True})
        driver.gate = {"ref": len(driver.schedule) - 1, "timeout": 0, "gap": 300 * NS, "match": "-"}
        driver.eth_reset()
    driver.session(clients[1], 0x33FF)(*restore, plan={"note": "readout words restored"})


# ----------------------------------------------------------------------------
# Register traffic for a stretch of time
# ----------------------------------------------------------------------------

def scenario_traffic(driver, args, case_info):
    """args: FROM_US TO_US [PERIOD_US]. Configuration, table and protocol
    traffic paced at one request per period, with ARP and ICMP between."""
    begin, until = START_PS + int(args[0]) * US, START_PS + int(args[1]) * US
    period = int(args[2]) * US if len(args) > 2 else 5 * US
    tool = driver.client("traffic", 8, 47000)
    driver.at(begin)
    run = driver.session(tool, 0x7F00)
    for k in range((until - begin) // period):
        driver.at(begin + k * period)
        traffic_request(run, k, "traffic %d" % k)
        if k % 5 == 4:
            driver.arp(tool)
            driver.icmp(tool, 0x4444, k & 0xFFFF, bytes(range(k % 64)))
    run(*TRAFFIC_RESTORE, plan={"note": "traffic restored"})


def traffic_request(run, k, note):
    """Configuration words that the trigger does not use, written and read,
    then a translation entry read. The table access comes last, so a core
    reset never skips the others. The readout ports stay away from 50001,
    so that no readout packet looks like a reply."""
    run(write(0x15, 100 + k % 300), read(0x15), write(0x17, 0x0A00 | (k % 40)), read(0x17),
        write(0x2A, 0xC0A801C8 + k % 50), write(0x2B, ((50100 + k % 100) << 16) | (50150 + k % 40)),
        read_inc(0x2A, 2), read_inc(0, 2), read(eb.TRANS_BASE + (97 * k) % 0x2000),
        plan={"note": note, "traffic": True})


TRAFFIC_RESTORE = [write(address, eb.reset_word(address)) for address in (0x15, 0x17, 0x2A, 0x2B)]


# ----------------------------------------------------------------------------
# Crossing counter offset
# ----------------------------------------------------------------------------
BCR_OFFSET = 0x000014
RECEIVE_RESETS = 0x00C
REALIGN_PS = 50 * US


def scenario_bcr_offset(driver, args, case_info):
    """args: VALUE AT_US, the time from the first crossing edge at 0.1 us.
    BCR_OFFSET is written and read back, then both receive sides are reset,
    so that every plane realigns from the continuous training before the
    first BCR."""
    value, at = int(args[0]), START_PS + int(args[1]) * US
    tool = driver.client("offset", 12, 43100)
    driver.at(at)
    run = driver.session(tool, 0xB0C0)
    run(write(BCR_OFFSET, value), read(BCR_OFFSET), plan={"note": "BCR_OFFSET written"})
    run(write(eb.CONTROL, 1 | RECEIVE_RESETS), plan={"note": "receive resets after BCR_OFFSET"})
    bcr_ps = START_PS + CROSSING_PS * (case_info["preroll"] + case_info["first_bcr"])
    driver.checks.append({"kind": "before", "note": "receive resets after BCR_OFFSET", "time": bcr_ps - REALIGN_PS,
                          "what": "BCR_OFFSET written and the planes reset 50 us before the first BCR"})


# ----------------------------------------------------------------------------
# State after configuration
# ----------------------------------------------------------------------------

START_CLIENT = (16, 49000)
START_READOUT = (0x000300, 10)
START_TABLES = ((eb.TRANS_BASE, 0x2000), (eb.COEF_BASE, 0x80), (eb.KT_BASE, 0x40), (eb.ROI_BASE, 0x1000))
START_RUN = 360


def scenario_power_up(driver, args, case_info):
    """args: [EVERY [FIRST]]. ARP for the board, the configuration block,
    the readout words after a counter snapshot, then the tables in runs of
    360 words, every EVERY-th run from run FIRST (all of them by
    default). The request of the readout words is marked for
    start_check.py."""
    every = int(args[0]) if args else 1
    first = int(args[1]) if len(args) > 1 else 0
    tool = driver.client("start", *START_CLIENT)

    driver.arp(tool)
    run = driver.session(tool, 0x5A00)
    run(*BLOCK_READ, plan={"note": "configuration block after configuration"})

    base, count = START_READOUT
    run(write(eb.CONTROL, 0x101), read(0, 16), read_inc(base, count),
        plan={"note": "readout words after configuration", "start_readout": True,
              "session": run.number, "seq": rp.next_number(run.seq), "port": tool.port})

    runs = [(start, min(START_RUN, address + size - start)) for address, size in START_TABLES
            for start in range(address, address + size, START_RUN)]
    for index, (start, length) in enumerate(runs):
        if index % every == first % every:
            run(read_inc(start, length), plan={"note": "table words %06X to %06X after configuration" % (
                start, start + length - 1)})


# ----------------------------------------------------------------------------
# ARP requests at line rate, into a free or a held receive buffer
# ----------------------------------------------------------------------------

# Line rate: a frame of 64 bytes after its preamble and SFD, then 12 idle
# bytes. The PHY model acts at byte starts, and its byte is 50 ppm short of
# 8 ns, so a gap of 95 ns gives exactly 12.
BURST_GAP_PS = 95 * NS
RX_BUFFER_FREE = 4095
RX_LENGTH_BYTES = 2
BURST_AFTER_PS = 3 * US
BURST_REPLY_TIMEOUT_PS = 200 * US
HELD_TIMEOUT_PS = 300 * US
HELD_DRAIN_PS = 120 * US
HELD_READ_WORDS = 365
MAC_COUNTER_BASE = 0x000320


def burst_requester(number):
    """MAC and IPv4 address of the n-th requester of a burst, so that
    every reply names its own request."""
    return bytes([0x02, 0x00, 0x00, 0x00, 0xB0, number & 0xFF]), bytes([192, 168, 2, 1 + number])


def arp_burst(driver, name, count):
    """count ARP requests for the board's IP back to back at line rate,
    the first after the gate the driver holds. Returns their labels."""
    labels = []
    for number in range(count):
        if number:
            driver.gate = {"ref": -1, "timeout": 0, "gap": BURST_GAP_PS, "match": "-"}
        mac, ip = burst_requester(number)
        raw = ef.wire(ef.arp_request(mac, ip))
        labels.append(driver.schedule.frame(raw, {"role": "arp_burst", "burst": name, "number": number},
                                            **driver.take_gate()))
    driver.gate = {"ref": -1, "timeout": 0, "gap": BURST_AFTER_PS, "match": "-"}
    return labels


def counters_request(run, note):
    run(*snapshot_ops(MAC_COUNTER_BASE, len(eb.MAC_COUNTERS)), plan={"note": note})
    return len(run.driver.schedule) - 1


def after_burst(driver, tool, name):
    """A START and a read of a new client, ARP requests from new requesters
    and a read of the first client, each of which the board must answer."""
    fresh = driver.client("%s.new" % name, 17, 42110)
    other = driver.session(fresh, 0x0B5E)
    other(read_inc(0, 4), plan={"note": "%s: read of a new client" % name})
    for number in range(3):
        driver.arp(driver.client("%s.later.%d" % (name, number), 18 + number, 42120 + number))
    run = driver.session(tool, 0x0B5F)
    run(read_inc(0, 4), plan={"note": "%s: read after the new client" % name})


def scenario_arp_burst(driver, args, case_info):
    """args: COUNT. The counters, COUNT ARP requests at line rate, and the
    counters again, which the board must answer once it has dealt with
    every stored request."""
    count = int(args[0])
    tool = driver.client("burst", 16, 42100)
    run = driver.session(tool, 0x0B50)
    before = counters_request(run, "MAC counters before the burst")
    labels = arp_burst(driver, "burst", count)
    after = counters_request(run, "MAC counters after the burst")
    driver.gate["timeout"] = BURST_REPLY_TIMEOUT_PS
    driver.checks.append({"kind": "mac_counters", "address": MAC_COUNTER_BASE, "before": before, "after": after,
                          "what": "MAC counters rose by the frames between, the burst by its replies"})
    driver.checks.append({"kind": "arp_burst", "burst": "burst", "labels": labels, "before": before,
                          "after": after, "what": "ARP burst: every stored request answered in order, "
                          "the others counted in RX_OVERFLOW"})
    after_burst(driver, tool, "burst")


def scenario_arp_held(driver, args, case_info):
    """args: COUNT. A read-inc that keeps the engine busy, a second request
    that the parser must hold, then COUNT ARP requests at line rate, of
    which as many as fit behind the held request are stored."""
    count = int(args[0])
    tool = driver.client("held", 24, 42200)
    second = driver.client("held.second", 25, 42201)
    run = driver.session(tool, 0x0C50)
    waiting = driver.session(second, 0x0C51)
    before = counters_request(run, "MAC counters before the held burst")

    run(read_inc(eb.TRANS_BASE, HELD_READ_WORDS), plan={"note": "long read-inc"})
    driver.gate = {"ref": -1, "timeout": 0, "gap": 2 * US, "match": "-"}
    waiting(read(0), plan={"note": "request held by the parser"})
    held = len(driver.schedule) - 1
    driver.gate = {"ref": -1, "timeout": 0, "gap": 1 * US, "match": "-"}
    labels = arp_burst(driver, "held", count)

    # The counters wait for the held reply and for the stored requests
    driver.gate = {"ref": held, "timeout": HELD_TIMEOUT_PS, "gap": HELD_DRAIN_PS,
                   "match": second.reply_match(ec.FLAG_REPLY, waiting.number & 0xFFFF, waiting.seq & 0xFFFF)}
    after = counters_request(run, "MAC counters after the held burst")
    driver.gate["timeout"] = BURST_REPLY_TIMEOUT_PS
    held_bytes = len(driver.schedule.lines[held].split()[-1]) // 2 - len(ef.PREAMBLE)
    stored = (RX_BUFFER_FREE - (held_bytes + RX_LENGTH_BYTES)) // (ef.MIN_FRAME + RX_LENGTH_BYTES)
    driver.checks.append({"kind": "mac_counters", "address": MAC_COUNTER_BASE, "before": before, "after": after,
                          "what": "MAC counters rose by the frames between, the burst by its replies"})
    driver.checks.append({"kind": "arp_burst", "burst": "held", "labels": labels, "before": before,
                          "after": after, "held": held, "stored": min(stored, count),
                          "what": "ARP burst behind a held request: the %d requests that fit answered in "
                          "order, the others counted in RX_OVERFLOW" % min(stored, count)})
    after_burst(driver, tool, "held")


SCENARIOS = {
    "bcr_offset": scenario_bcr_offset,
    "regproto": scenario_regproto,
    "basics": scenario_basics,
    "config": scenario_config,
    "tables": scenario_tables,
    "resets": scenario_resets,
    "eth_reset": scenario_eth_reset,
    "hold_sweep": scenario_hold_sweep,
    "traffic": scenario_traffic,
    "power_up": scenario_power_up,
    "arp_burst": scenario_arp_burst,
    "arp_held": scenario_arp_held,
}


# ----------------------------------------------------------------------------
# Entry from prepare_case.py
# ----------------------------------------------------------------------------

def prepare(case, out, rows):
    """Writes eth_schedule.txt, eth_plan.json and eth_holds.txt for a case
    with 'eth' lines, and the table images the board starts from."""
    from mmtp_model import stimulus

    table_dir = os.path.join(out, "tables")
    info = {"preroll": case.preroll, "first_bcr": stimulus.FIRST_BCR, "rows": rows,
            "bcr_period": case.bcr_period or 3564,
            "first_row_ps": START_PS + CROSSING_PS * case.preroll,
            "mac_counters": case.eth_settings.get("mac_counters")}
    if any(words[0] == "tables" for words in case.eth):
        plane = int(next(words for words in case.eth if words[0] == "tables")[1:][0] or 1)
        os.replace(table_dir, os.path.join(out, "tables_model"))
        info["good_tables"] = write_corrupted_images(os.path.join(out, "tables_model"), table_dir, plane)
    driver = Driver(table_dir)
    if case.eth_settings.get("regproto_counters") is not None:
        driver.count_protocol(case.eth_settings["regproto_counters"])
    for words in case.eth:
        if words[0] not in SCENARIOS:
            raise ScenarioError("unknown Ethernet scenario %s" % words[0])
        SCENARIOS[words[0]](driver, words[1:], info)
    driver.write(out, os.path.abspath(table_dir))
    if driver.holds:
        case.plusargs.append("+eth_holds=eth_holds.txt")
    return "%d schedule lines, %d holds, %d notes" % (len(driver.schedule), len(driver.holds),
                                                      len(driver.notes))


def loopback(out):
    """Schedule of the PHY model's loopback test: every frame waits for
    its own copy from the capture side."""
    driver = Driver(None)
    tool = driver.client("loop", 1, 40001)
    driver.at(2 * US)
    driver.icmp(tool, 1, 1, bytes(range(100)))
    driver.gate["match"] = "0:%s,12:0800,34:08" % ef.BOARD_MAC.hex()
    driver.icmp(tool, 1, 2, bytes(range(10)), bad_fcs=True)
    driver.icmp(tool, 1, 3, bytes(range(30)), error_byte=40)
    driver.arp(tool, answered=False)
    driver.schedule.reset("core", 1 * US, {"role": "reset", "domain": "core"}, **driver.take_gate())
    driver.start(tool, 0x1234)
    driver.schedule.mark({"role": "mark"}, **driver.take_gate(gap=0, timeout=1 * US))
    driver.write(out, "")
    return driver
