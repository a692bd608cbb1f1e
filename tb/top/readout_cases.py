# ----------------------------------------------------------------------------
# readout_cases.py  TTC pattern and register traffic of readout cases
# ----------------------------------------------------------------------------

import json
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import eth_cases as ecs  # noqa: E402
import eth_client as ec  # noqa: E402

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
TB_START_PS = 100000
CROSSING_PS = 25000
US = ec.US
SETUP_AHEAD_PS = 20 * US

CONTROL = 0x000002
L1A_LATENCY = 0x000015
BUSY_MARKS = 0x000017
READOUT_MAC_HI = 0x000028
READOUT_STATUS = 0x000300
READOUT_WORDS = 10

ENABLE = 0x001
READOUT_RESET = 0x020
CORE_RESET = 0x002
SNAPSHOT = 0x100
CLEAR = 0x200

# A readout reset sent a given time after the end of the frame of the
# first event numbered 0 after its row, on the reset destination ports
RESTART_MATCH = "34:C352C352,43:000000"
RESTART_TIMEOUT_PS = 200 * US

CLIENT_INDEX = 9
CLIENT_PORT = 48000


class ReadoutError(Exception):
    pass


def row_time(preroll, row):
    return TB_START_PS + (preroll + row) * CROSSING_PS


def mac_value(text):
    value = int(text.replace(":", ""), 16)
    if value >> 48:
        raise ReadoutError("MAC address %s wider than 48 bits" % text)
    return value


def ip_value(text):
    parts = [int(part) for part in text.split(".")]
    if len(parts) != 4 or any(not 0 <= part <= 255 for part in parts):
        raise ReadoutError("bad IPv4 address %s" % text)
    return int.from_bytes(bytes(parts), "big")


# ----------------------------------------------------------------------------
# Case lines
# ----------------------------------------------------------------------------

class Pattern:
    """The readout lines of a case: register actions by row, accepts, ECRs."""

    def __init__(self, case, rows):
        self.rows = rows
        self.accepts = set()
        self.starts = []
        self.ecrs = set()
        self.actions = []
        self.setup = {}
        self.expect = {}
        self.spacing = None
        for words in case.readout:
            self.take(words[0], words[1:])
        if not any(action["kind"] == "final" for action in self.actions):
            raise ReadoutError("a readout case needs a 'final' line")
        if self.spacing is not None and any(action["kind"] == "restart" for action in self.actions):
            raise ReadoutError("the restart checks do not measure the packet spacing")
        for row in sorted(self.accepts | self.ecrs):
            if not 0 <= row < rows:
                raise ReadoutError("accept or ECR at row %d outside the %d rows" % (row, rows))

    def take(self, key, values):
        if key == "latency":
            self.setup["latency"] = int(values[0])
        elif key == "busy":
            self.setup["busy"] = [int(values[0]), int(values[1])]
        elif key == "accept":
            row = int(values[0])
            count = int(values[1]) if len(values) > 1 else 1
            self.accepts.update(range(row, row + count))
        elif key == "ecr":
            self.ecrs.add(int(values[0]))
        elif key == "bursts":
            self.bursts(*[int(value) for value in values])
        elif key == "dest":
            self.actions.append({"kind": "dest", "row": int(values[0]), "mac": mac_value(values[1]),
                                 "ip": ip_value(values[2]), "dst_port": int(values[3]),
                                 "src_port": int(values[4])})
        elif key == "marks":
            self.actions.append({"kind": "marks", "row": int(values[0]),
                                 "busy": [int(values[1]), int(values[2])]})
        elif key == "restart":
            self.actions.append({"kind": key, "row": int(values[0]), "gap": int(values[1])})
        elif key in ("clear", "reset", "final", "core"):
            self.actions.append({"kind": key, "row": int(values[0])})
        elif key == "expect":
            self.expect[values[0]] = values[1]
        elif key == "spacing":
            self.spacing = int(values[0])
            if self.spacing <= 0:
                raise ReadoutError("packet spacing bound of %d ns" % self.spacing)
        else:
            raise ReadoutError("unknown readout line %s" % key)

    def bursts(self, first, last, total, count, seed):
        """Bursts of count accepts in consecutive crossings between rows
        first and last, with exponential gaps between them.

        The gaps are scaled so that exactly total bursts fill the rows,
        which is a Poisson draw of the starts given their number. A gap of
        zero puts two bursts back to back."""
        room = last - first - total * count
        if total < 1 or count < 1 or room < 0:
            raise ReadoutError("%d bursts of %d accepts do not fit in rows %d to %d" % (total, count, first, last))
        rng = random.Random(seed)
        gaps = [rng.expovariate(1.0) for _ in range(total + 1)]
        scale = room / sum(gaps)

        place = 0.0
        for index in range(total):
            place += gaps[index] * scale
            row = first + index * count + int(place)
            self.starts.append(row)
            self.accepts.update(range(row, row + count))

    def draw(self):
        """Crossings per accept over the run and the closest burst starts."""
        figures = {"accepts": len(self.accepts), "crossings_per_accept": self.rows / max(1, len(self.accepts))}
        starts = sorted(self.starts)
        if starts:
            spacing = [later - earlier for earlier, later in zip(starts, starts[1:])]
            figures.update(bursts=len(starts), first_start=starts[0], last_start=starts[-1],
                           closest_starts=min(spacing, default=0), widest_starts=max(spacing, default=0))
        return figures


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def rewrite_stimulus(path, pattern):
    """ttc_l1a of every row from the case, in place of the model's draw."""
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("F "):
                fields = line.split()
                fields[3] = "1" if int(fields[1]) in pattern.accepts else "0"
                line = " ".join(fields) + "\n"
            lines.append(line)
    with open(path, "w") as handle:
        handle.writelines(lines)


def write_ecr(path, pattern):
    with open(path, "w") as handle:
        handle.write("# Generated by tb/top/readout_cases.py\n")
        for row in sorted(pattern.ecrs):
            handle.write("E %d\n" % row)


# ----------------------------------------------------------------------------
# Register traffic
# ----------------------------------------------------------------------------

def schedule(pattern, driver, preroll):
    """One client session. Every request is noted with the seq it carries,
    so the checker finds its reply and the window of its accesses."""
    client = driver.client("readout", CLIENT_INDEX, CLIENT_PORT)
    driver.at(row_time(preroll, 0) - SETUP_AHEAD_PS)
    run = driver.session(client, 0x0E00)
    requests = []

    def send(kind, ops, row=None, **extra):
        run(*ops, plan={"note": "readout %s" % kind})
        requests.append(dict(extra, kind=kind, label=len(driver.schedule) - 1, session=run.number,
                             seq=run.seq, row=row, ops=[[op.kind, op.address, op.count] for op in ops]))

    # Destination reset values, then latency and BUSY marks
    ops = [ecs.read_inc(READOUT_MAC_HI, 4)]
    if "latency" in pattern.setup:
        ops += [ecs.write(L1A_LATENCY, pattern.setup["latency"]), ecs.read(L1A_LATENCY)]
    if "busy" in pattern.setup:
        high, low = pattern.setup["busy"]
        ops += [ecs.write(BUSY_MARKS, high | low << 8), ecs.read(BUSY_MARKS)]
    send("setup", ops, latency=pattern.setup.get("latency"), busy=pattern.setup.get("busy"))

    for action in sorted(pattern.actions, key=lambda item: item["row"]):
        driver.at(row_time(preroll, action["row"]))
        kind = action["kind"]
        if kind == "dest":
            words = [action["mac"] >> 32, action["mac"] & 0xFFFFFFFF, action["ip"],
                     action["dst_port"] << 16 | action["src_port"]]
            send(kind, [ecs.write_inc(READOUT_MAC_HI, words), ecs.read_inc(READOUT_MAC_HI, 4)],
                 action["row"], mac=action["mac"], ip=action["ip"], dst_port=action["dst_port"],
                 src_port=action["src_port"])
        elif kind == "marks":
            high, low = action["busy"]
            send(kind, [ecs.write(BUSY_MARKS, high | low << 8), ecs.read(BUSY_MARKS)], action["row"],
                 busy=action["busy"])
        elif kind == "clear":
            send(kind, [ecs.write(CONTROL, ENABLE | CLEAR)], action["row"])
        elif kind == "reset":
            send(kind, [ecs.write(CONTROL, ENABLE | READOUT_RESET)], action["row"])
        elif kind == "core":
            send(kind, [ecs.write(CONTROL, ENABLE | CORE_RESET)], action["row"])
        elif kind == "restart":
            driver.gate = {"ref": requests[-1]["label"], "timeout": RESTART_TIMEOUT_PS,
                           "gap": action["gap"] * 1000, "match": RESTART_MATCH}
            send(kind, [ecs.write(CONTROL, ENABLE | READOUT_RESET)], action["row"], gap=action["gap"])
        elif kind == "final":
            send(kind, [ecs.write(CONTROL, ENABLE | SNAPSHOT), ecs.read_inc(READOUT_STATUS, READOUT_WORDS)],
                 action["row"])
    return client, requests


# ----------------------------------------------------------------------------
# Entry from prepare_case.py
# ----------------------------------------------------------------------------

def prepare(case, out, rows):
    """Writes the TTC pattern into stim.txt and ttc_ecr.txt, the PHY
    schedule of the register traffic and readout_plan.json."""
    if case.eth:
        raise ReadoutError("a readout case carries no other Ethernet traffic")
    pattern = Pattern(case, rows)
    rewrite_stimulus(os.path.join(out, "stim.txt"), pattern)
    write_ecr(os.path.join(out, "ttc_ecr.txt"), pattern)

    table_dir = os.path.join(out, "tables")
    driver = ecs.Driver(table_dir)
    client, requests = schedule(pattern, driver, case.preroll)
    driver.write(out, os.path.abspath(table_dir))

    draw = pattern.draw()
    plan = {"preroll": case.preroll, "rows": rows, "client_port": client.port, "requests": requests,
            "accepts": sorted(pattern.accepts), "ecrs": sorted(pattern.ecrs), "expect": pattern.expect,
            "spacing_ns": pattern.spacing, "draw": draw}
    with open(os.path.join(out, "readout_plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)

    summary = "%d accepts, %d ECRs, %d register requests, %.1f crossings per accept" % (
        len(pattern.accepts), len(pattern.ecrs), len(requests), draw["crossings_per_accept"])
    if pattern.starts:
        summary += ", %d bursts starting at rows %d to %d, %d to %d crossings apart" % (
            draw["bursts"], draw["first_start"], draw["last_start"], draw["closest_starts"], draw["widest_starts"])
    return summary
