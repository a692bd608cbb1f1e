# ----------------------------------------------------------------------------
# topcase.py  Case files of the top-level testbench
# ----------------------------------------------------------------------------

import os
import shlex

CASE_DIR = os.path.join("tests", "cases", "top")
MODEL_CASES = ("tracks", "split", "three_roads", "trains", "bcr_3564", "bcr_924", "bcr_4096")
DOMAINS = ("core", "rxl", "rxr", "eth", "tx")
CROSSING_PS = 25000


class CaseError(Exception):
    pass


def planes_of(text):
    """'1-4' or '3' or '1,5' to a sorted list of plane numbers."""
    planes = set()
    for part in text.split(","):
        if "-" in part:
            low, high = (int(value) for value in part.split("-"))
        else:
            low = high = int(part)
        if not 1 <= low <= high <= 8:
            raise CaseError("plane range %s outside 1 to 8" % part)
        planes.update(range(low, high + 1))
    return sorted(planes)


class Case:
    """One case file: stimulus, testbench settings, injected events, rules."""

    def __init__(self, name, path=None):
        if name.endswith(".cfg"):
            path, name = name, os.path.basename(name)[:-4]
        self.name = name
        self.path = path or os.path.join(CASE_DIR, name + ".cfg")
        self.stim = None
        self.seed = None
        self.crossings = None
        self.long = None
        self.bcr_period = None
        self.background = 0.5
        self.track_every = 5
        self.preroll = 3600
        self.trailing = 32
        self.osc40_ppm = 20.0
        self.drift_ps = 150.0
        self.drift_cycles = 1.0
        self.jitter_ps = 150
        self.phase_ns = [6.0, 9.0, 12.0, 15.0, 18.0, 21.0, 7.5, 13.5]
        self.skew_ps = [0.0, 180.0, 390.0, 610.0]
        self.plusargs = []
        self.events = []
        self.absent = []
        self.must_absent = []
        self.idle = []
        self.either = []
        self.loss = []
        self.live_at = []
        self.train = []
        self.flags = set()
        # Ethernet traffic, eth_cases.py
        self.eth = []
        self.eth_settings = {}
        # Readout traffic and TTC pattern, readout_cases.py
        self.readout = []
        # Whole-word rules, check_cut.py
        self.tx_stops = None
        # Monitoring stimulus and checks, mon_cases.py and check_mon.py
        self.monitor = []
        # Receive buffer and crossing counter cases, rx_cases.py
        self.ttc_bcr_delay = 0
        self.training = []
        self.every_crossing = False
        self.orbits = []
        self.bcr_frames = []
        self.counter_rises = []
        # Random start state, start_check.py
        self.random_start = None
        # Readout across a late link and an Ethernet reset, readout_relink.py
        self.relink = []
        self.read()

    def read(self):
        if not os.path.isfile(self.path):
            raise CaseError("case file %s not found" % self.path)
        with open(self.path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.split("#", 1)[0].strip()
                if not line:
                    continue
                try:
                    self.take(shlex.split(line))
                except (ValueError, IndexError, CaseError) as error:
                    raise CaseError("%s:%d: %s" % (self.path, number, error))
        for key in ("stim", "seed", "crossings"):
            if getattr(self, key) is None:
                raise CaseError("%s: no %s" % (self.path, key))
        if self.stim == "orbit" and not self.bcr_period:
            raise CaseError("%s: stim orbit needs bcr_period" % self.path)
        if self.train and self.stim != "orbit":
            raise CaseError("%s: train needs stim orbit" % self.path)
        if (self.training or self.every_crossing or self.orbits or self.bcr_frames) and self.stim != "orbit":
            raise CaseError("%s: training, every_crossing, orbits and bcr_frame need stim orbit" % self.path)

    def take(self, words):
        key, values = words[0], words[1:]
        if key == "stim":
            if values[0] not in MODEL_CASES + ("orbit",):
                raise CaseError("unknown stimulus %s" % values[0])
            self.stim = values[0]
        elif key in ("seed", "crossings", "long", "bcr_period", "preroll", "trailing", "track_every",
                     "jitter_ps"):
            setattr(self, key, int(values[0]))
        elif key in ("background", "osc40_ppm", "drift_ps", "drift_cycles"):
            setattr(self, key, float(values[0]))
        elif key == "phase_ns":
            if len(values) != 8:
                raise CaseError("phase_ns needs eight values")
            self.phase_ns = [float(value) for value in values]
        elif key == "skew_ps":
            if len(values) != 4:
                raise CaseError("skew_ps needs four values")
            self.skew_ps = [float(value) for value in values]
        elif key == "plusarg":
            self.plusargs += values
        elif key == "flag":
            self.flags.update(values)
        elif key == "event":
            self.events.append(self.event(values))
        elif key in ("absent", "must_absent"):
            getattr(self, key).append((planes_of(values[0]), int(values[1]), int(values[2])))
        elif key in ("idle", "either", "loss"):
            getattr(self, key).append((int(values[0]), int(values[1])))
        elif key == "train":
            self.train.append((planes_of(values[0]), int(values[1]), int(values[2])))
        elif key == "live_at":
            self.live_at.append(int(values[0]))
        # Ethernet traffic, eth_cases.py
        elif key == "eth":
            self.eth.append(values)
        elif key == "eth_setting":
            self.eth_settings[values[0]] = int(values[1], 0)
        # Readout traffic and TTC pattern, readout_cases.py
        elif key == "readout":
            self.readout.append(values)
        # Whole-word rules, check_cut.py
        elif key == "tx_stops":
            self.tx_stops = int(values[0])
        # Monitoring stimulus and checks, mon_cases.py and check_mon.py
        elif key == "monitor":
            self.monitor.append(values)
        # Receive buffer and crossing counter cases, rx_cases.py
        elif key == "ttc_bcr_delay":
            self.ttc_bcr_delay = int(values[0])
        elif key == "training":
            self.training.append((planes_of(values[0]), int(values[1])))
        elif key == "every_crossing":
            self.every_crossing = True
        elif key == "orbits":
            length, count = int(values[0]), int(values[1])
            if not 4 <= length <= 4096 or count < 1:
                raise CaseError("orbits needs a length of 4 to 4096 and a count of 1 or more")
            self.orbits.append((length, count))
        elif key == "bcr_frame":
            if values[2] not in ("number", "empty", "flip"):
                raise CaseError("bcr_frame kind %s, known: number, empty, flip" % values[2])
            self.bcr_frames.append((planes_of(values[0]), int(values[1]), values[2], int(values[3])))
        elif key == "counter_rise":
            self.counter_rises.append((values[0], planes_of(values[1]), int(values[2])))
        # Random start state, start_check.py
        elif key == "random_start":
            self.random_start = int(values[0])
            self.plusargs += ["+verilator+rand+reset+2", "+verilator+seed+%d" % self.random_start]
        # Readout across a late link and an Ethernet reset, readout_relink.py
        elif key == "relink":
            self.relink.append(values)
        else:
            raise CaseError("unknown key %s" % key)

    @staticmethod
    def event(values):
        kind = values[0]
        if kind == "reset":
            # reset DOMAIN ROW HOLD_PS [DELAY_PS]
            if values[1] not in DOMAINS:
                raise CaseError("unknown reset domain %s" % values[1])
            delay = int(values[4]) if len(values) > 4 else 0
            return {"kind": kind, "what": values[1], "row": int(values[2]), "a": int(values[3]), "b": delay}
        if kind == "stop_clock":
            return {"kind": kind, "what": "-", "row": int(values[1]), "a": int(values[2]), "b": 0}
        if kind in ("malformed", "stale"):
            return {"kind": kind, "what": "-", "row": int(values[2]), "a": planes_of(values[1])[0], "b": 1}
        if kind == "drop":
            return {"kind": kind, "what": "-", "row": int(values[2]), "a": planes_of(values[1])[0],
                    "b": int(values[3])}
        raise CaseError("unknown event %s" % kind)

    def rows(self, long_run=False):
        return self.long if long_run and self.long else self.crossings

    def settings_lines(self):
        lines = ["preroll %d" % self.preroll, "trailing %d" % self.trailing,
                 "osc40_ppm %g" % self.osc40_ppm, "drift_cycles %g" % self.drift_cycles,
                 "jitter_ps %d" % self.jitter_ps]
        for plane in range(8):
            skews = self.skew_ps[plane % 4:] + self.skew_ps[:plane % 4]
            lines.append("phase %d %.1f %.1f %s" % (plane + 1, self.phase_ns[plane] * 1000.0,
                                                     self.drift_ps, " ".join("%.1f" % s for s in skews)))
        for event in self.events:
            lines.append("event %s %s %d %d %d" % (event["kind"], event["what"], event["row"],
                                                   event["a"], event["b"]))
        if self.ttc_bcr_delay:
            lines.append("ttc_bcr_delay %d" % self.ttc_bcr_delay)
        return lines

