# ----------------------------------------------------------------------------
# readout_restart.py  Dropped counts across readout resets during drops
# ----------------------------------------------------------------------------

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import eth_check  # noqa: E402
import readout_check as rc  # noqa: E402

CONTROL = 0x000002
READOUT_WORDS = 10
US_PS = 1000000
OLD_ECR = 1
NEW_ECR = 0
# The core answers a readout reset a few cycles after the bus write, and
# the sender sees the answer two eth_clk cycles later
RESTART_SLACK_PS = 300000
# The stack takes a datagram only after the frame before it has left the
# MAC, which is a few cycles before the frame ends at the PHY pins
LOAD_SLACK_PS = 200000
# A packet under way at a reset starts within two packet times of it, and
# the next fill starts later than that
UNDER_WAY_PS = 10 * US_PS

RESTART_CHECK = "dropped counts after a readout reset add up to the drops of the new numbering"
RESTART_SEQUENCE = "event packets around readout resets numbered in order"
RESTART_NEXT = "NEXT_EVENT after the last readout reset"


class RestartRun(rc.ReadoutRun):
    """Repeated fills of the derandomizer with a readout reset while accepts
    are dropped. The reset meets a packet whose first byte is presented, and
    the drops of both numberings fall around it."""

    def restarts(self):
        accesses = eth_check.bus_accesses(os.path.join(self.folder, "tb.log"))
        found = []
        for request in self.windows("restart"):
            writes = [access for access in accesses if access[1] == CONTROL and access[2]
                      and request["low"] <= access[0] <= request["high"]]
            if len(writes) != 1:
                raise rc.ReadoutError("readout reset request at %.3f us made %d CONTROL writes on the bus"
                                      % (request["low"] / 1e6, len(writes)))
            found.append(dict(request, restart_low=writes[0][0], restart_high=writes[0][3] + RESTART_SLACK_PS))
        if not found:
            raise rc.ReadoutError("no readout reset request answered")
        return found

    def check(self, checks):
        self.find_replies()
        self.packets()
        restarts = self.restarts()
        packets = sorted((packet for packet in self.readout if len(packet.payload) == rc.EVENT_BYTES),
                         key=lambda packet: packet.start)
        short = [packet for packet in self.readout if len(packet.payload) != rc.EVENT_BYTES]
        sequence = ["packet at %.3f us with %d payload bytes" % (p.start / 1e6, len(p.payload)) for p in short]
        counts = []
        if "restart-count" in self.inject:
            self.inject_count(packets, restarts[0])
        last_new = None

        for index, restart in enumerate(restarts):
            low = restarts[index - 1]["restart_low"] + UNDER_WAY_PS if index else 0
            high = restarts[index + 1]["low"] if index + 1 < len(restarts) else float("inf")
            where = "reset %d at %.3f us" % (index, restart["restart_low"] / 1e6)
            old = [p for p in packets if low < p.start < high and p.payload[0] == OLD_ECR
                   and p.start < restart["restart_low"] + UNDER_WAY_PS]
            new = [p for p in packets if restart["restart_low"] < p.start < high and p.payload[0] == NEW_ECR]
            stray = [p for p in packets if low < p.start < high and p.payload[0] not in (OLD_ECR, NEW_ECR)]
            for packet in stray:
                sequence.append("%s: packet at %.3f us with ECR count %d" % (where, packet.start / 1e6,
                                                                              packet.payload[0]))
            numbers = [number(p) for p in old]
            if numbers != list(range(len(numbers))):
                sequence.append("%s: old numbering sent events %s" % (where, numbers))
            late = [p for p in old if p.start > restart["restart_high"]]
            if len(late) > 1:
                sequence.append("%s: %d packets of the old numbering started after the reset" % (where, len(late)))
            new_numbers = [number(p) for p in new]
            if not new or new_numbers != sorted(set(new_numbers)):
                sequence.append("%s: new numbering sent events %s" % (where, new_numbers))
                continue
            for packet in old + new:
                if bool(packet.payload[6] & 1) != bool(packet.payload[7]):
                    sequence.append("%s: packet at %.3f us has flag bit 0 %d and a count of %d" % (
                        where, packet.start / 1e6, packet.payload[6] & 1, packet.payload[7]))

            # Accepts of the new numbering, from the packets and from the rows
            events = new_numbers[-1] + 1
            until = min([self.time_of(row) for row in self.ecr_rows if self.time_of(row) > restart["restart_low"]]
                        + [high])
            after = sum(1 for row in self.accept_rows if restart["restart_high"] < self.time_of(row) < until)
            maybe = sum(1 for row in self.accept_rows
                        if restart["restart_low"] <= self.time_of(row) <= restart["restart_high"])
            if not after <= events <= after + maybe:
                sequence.append("%s: %d events of the new numbering, %d to %d accepts after the reset" % (
                    where, events, after, after + maybe))
            last_new = events

            # The packet under way takes its count before or after the restart
            drops = events - len(new)
            carried = sum(p.payload[7] for p in new)
            under_way = old[-1] if old and old[-1].start > restart["restart_low"] else None
            held = under_way.payload[7] if under_way else 0
            if under_way is None:
                side = "before"
            else:
                ends = [c.end for c in self.phy.captures if c.end <= under_way.start]
                loaded = max(ends + [0]) - LOAD_SLACK_PS
                if loaded > restart["restart_high"]:
                    side = "after"
                elif under_way.start < restart["restart_low"]:
                    side = "before"
                else:
                    side = "either"
            good = {"before": carried == drops, "after": carried + held == drops,
                    "either": drops in (carried, carried + held)}[side]
            text = "%s: %d drops of the new numbering, %d carried by its packets, %d by the packet under way " \
                   "(count taken %s the restart)" % (where, drops, carried, held, side)
            counts.append((good and drops > 0, text + ("" if drops else ", so nothing was tested")))

        for ok, text in counts:
            print("  %s%s" % ("" if ok else "wrong: ", text))
        checks.add(RESTART_CHECK, counts and all(ok for ok, _ in counts),
                   "%d readout resets, %d right" % (len(counts), sum(ok for ok, _ in counts)))
        for line in sequence[:rc.MAX_PRINTED]:
            print("  " + line)
        checks.add(RESTART_SEQUENCE, packets and not sequence,
                   "%d packets, %d readout resets" % (len(packets), len(restarts))
                   + (", %d faults" % len(sequence) if sequence else ""))
        self.check_next(checks, last_new)
        for line in self.failures.get(rc.REQUEST_CHECK, [])[:rc.MAX_PRINTED]:
            print("  " + line)
        checks.add(rc.REQUEST_CHECK, not self.failures.get(rc.REQUEST_CHECK),
                   "%d requests" % len(self.plan["requests"]))

    def check_next(self, checks, events):
        finals = self.windows("final")
        if not finals or len(finals[-1]["reply"]["results"]) < 2 \
                or len(finals[-1]["reply"]["results"][1]["data"]) != READOUT_WORDS:
            checks.add(RESTART_NEXT, False, "no final read")
            return
        word = finals[-1]["reply"]["results"][1]["data"][9]
        checks.add(RESTART_NEXT, events is not None and word == events | NEW_ECR << 24,
                   "NEXT_EVENT %06X with ECR count %d, %s events sent or dropped" % (
                       word & 0xFFFFFF, word >> 24, events))

    def inject_count(self, packets, restart):
        new = [p for p in packets if p.start > restart["restart_low"] and p.payload[0] == NEW_ECR]
        if new:
            new[0].payload[7] = (new[0].payload[7] + 1) & 0xFF
            new[0].payload[6] |= 1
            print("  injected: dropped count of the packet at %.3f us plus one" % (new[0].start / 1e6))


def number(packet):
    return int.from_bytes(packet.payload[1:4], "big")


def restart_case(folder):
    import json
    with open(os.path.join(folder, "readout_plan.json")) as handle:
        plan = json.load(handle)
    return any(request["kind"] == "restart" for request in plan["requests"])
