# ----------------------------------------------------------------------------
# test_eth.py  Tests of the Ethernet client, scenarios and checker
# ----------------------------------------------------------------------------

import os
import shutil
import sys
from types import SimpleNamespace

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import eth_board  # noqa: E402
import eth_cases  # noqa: E402
import eth_check  # noqa: E402
import eth_client as ec  # noqa: E402
import eth_fake_board  # noqa: E402
import eth_frames as ef  # noqa: E402
from mmtp_model import tables  # noqa: E402

# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------


def test_fcs_of_check_string():
    assert ef.fcs(b"123456789") == bytes.fromhex("2639F4CB")


def test_ipv4_checksum_of_textbook_header():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert ef.checksum(header) == 0xB861


def test_built_frames_parse_clean():
    client = ec.Client("t", 1, 40000)
    for frame in (ef.arp_request(client.mac, client.ip),
                  ef.icmp_echo(client.mac, client.ip, 1, 2, bytes(range(200))),
                  client.frame(ec.encode_start(5))):
        parsed = ef.Parsed(ef.wire(frame))
        assert parsed.errors == []
        assert len(frame) >= ef.MIN_FRAME


def test_parser_finds_each_fault():
    client = ec.Client("t", 1, 40000)
    frame = client.frame(ec.encode_start(5))
    assert ef.Parsed(ef.wire(frame, bad_fcs=True)).errors
    broken = bytearray(frame[:-4])
    broken[24] ^= 1
    assert any("IPv4" in e for e in ef.Parsed(ef.wire(bytes(broken) + ef.fcs(bytes(broken)))).errors)
    padded = frame[:-4] + b"\0" * 4
    assert any("bytes" in e for e in ef.Parsed(ef.wire(padded + ef.fcs(padded))).errors)


def test_reply_decoder():
    words = [0x4D540202, 0x00050007, 0x01000002, 11, 12, 0x02010000]
    reply = ec.decode_reply(b"".join(word.to_bytes(4, "big") for word in words))
    assert reply["session"] == 5 and reply["seq"] == 7
    assert reply["results"][0]["data"] == [11, 12]
    assert reply["results"][1]["status"] == 1

# ----------------------------------------------------------------------------
# Scenarios against the software board
# ----------------------------------------------------------------------------


@pytest.fixture(scope="module")
def table_dir(tmp_path_factory):
    path = tmp_path_factory.mktemp("tables")
    tables.write_images(str(path))
    return str(path)


def prepared(tmp_path, table_dir, eth, preroll=3600, bcr_period=64, settings=None):
    out = tmp_path / "run"
    shutil.copytree(table_dir, out / "tables")
    case = SimpleNamespace(eth=eth, eth_settings=settings or {"mac_counters": eth_fake_board.MAC_BASE},
                           preroll=preroll, bcr_period=bcr_period, plusargs=[])
    eth_cases.prepare(case, str(out), 4000)
    return str(out)


def played(tmp_path, table_dir, eth, **kwargs):
    out = prepared(tmp_path, table_dir, eth, **kwargs)
    eth_fake_board.FakeBoard(out).play()
    return out


def results(folder, inject=()):
    checks = eth_check.Checks()
    eth_check.check_run(folder, checks, inject)
    return {name: ok for name, ok, _ in checks.results}


SCENARIOS = [
    ([["basics"]], 8000),
    ([["config"], ["traffic", "270", "290"]], 10000),
    ([["tables", "2"]], 8000),
    ([["regproto"]], 24000),
    ([["resets", "core", "10", "10", "3", "20", "20"]], 14000),
    ([["eth_reset", "2", "30", "100"]], 3600),
    ([["traffic", "100", "160"]], 3600),
    ([["arp_burst", "80"]], 3600),
    ([["hold_sweep", "core", "12", "-48", "8", "8", "20"], ["hold_sweep", "rxl", "6", "-8", "8", "8", "120"]],
     14000),
]


@pytest.fixture(autouse=True)
def software_pacing(monkeypatch):
    """The marker of a hold sweep comes nine accesses of 24 ns before the
    access on the software board."""
    monkeypatch.setattr(eth_cases, "MARKER_TO_ACCESS_PS", 9 * eth_fake_board.ACCESS_PS["eth"])


@pytest.mark.parametrize("eth,preroll", SCENARIOS, ids=[s[0][0][0] for s in SCENARIOS])
def test_software_board_passes(tmp_path, table_dir, eth, preroll):
    outcome = results(played(tmp_path, table_dir, eth, preroll=preroll))
    assert outcome and all(outcome.values()), [name for name, ok in outcome.items() if not ok]


# Faults that need holds, the bus probe or scratch restores are shown on
# the design's runs by run_eth_breaks.sh
ON_RUNS = ("sweep-ok", "sweep-error", "sweep-pace", "align-code", "align-flag", "bus-in-reset", "bus-spacing",
           "bus-late", "restore-late")
# Faults shown on a run of their own scenario
BURST = ("burst-lost",)
BREAKS = {kind: name for kind, name in eth_check.ETH_BREAKS.items() if kind not in ON_RUNS + BURST}


def test_protocol_counters_compared(tmp_path, table_dir, monkeypatch):
    settings = {"regproto_counters": 0x340}
    folder = played(tmp_path, table_dir, [["regproto", "bus_error", "eviction"]], settings=settings)
    assert results(folder)["register replies equal the reference"]
    original = eth_fake_board.TimedRegisters.read

    def miscount(self, address):
        ok, value = original(self, address)
        return ok, value + 1 if ok and address == 0x340 + 2 else value

    monkeypatch.setattr(eth_fake_board.TimedRegisters, "read", miscount)
    eth_fake_board.FakeBoard(folder).play()
    assert not results(folder)["register replies equal the reference"]


def test_every_injection_listed():
    assert set(BREAKS) | set(ON_RUNS) | set(BURST) == set(eth_check.ETH_INJECTIONS) == set(eth_check.ETH_BREAKS)


@pytest.fixture(scope="module")
def basics_run(tmp_path_factory, table_dir):
    return played(tmp_path_factory.mktemp("basics"), table_dir, [["basics"]])


@pytest.mark.parametrize("kind", sorted(BREAKS))
def test_injection_breaks_its_check(basics_run, kind):
    outcome = results(basics_run, [kind])
    assert outcome.get(BREAKS[kind]) is False, outcome


def test_sweep_without_errors_fails(tmp_path, table_dir):
    folder = played(tmp_path, table_dir, [["resets", "core", "10", "10", "3", "20", "20"]], preroll=12000)
    assert results(folder)["core reset sweep: access refused in reset and accepted after it"]
    assert not results(folder, ["sweep-ok"])["core reset sweep: access refused in reset and accepted after it"]


def test_access_accepted_in_reset_fails(tmp_path, table_dir, monkeypatch):
    """A board that serves the domain while its reset is held fails the
    bus probe check."""
    folder = prepared(tmp_path, table_dir, [["resets", "core", "10", "10", "3", "20", "20"]])
    original = eth_fake_board.TimedRegisters.answered

    def careless(self, address):
        holds, self.holds = self.holds, []
        ok = original(self, address)
        self.holds = holds
        return ok

    monkeypatch.setattr(eth_fake_board.TimedRegisters, "answered", careless)
    eth_fake_board.FakeBoard(folder).play()
    outcome = results(folder)
    assert not outcome["no access accepted while its domain is in reset"]


def test_close_configuration_writes_fail(tmp_path, table_dir, monkeypatch):
    monkeypatch.setattr(eth_fake_board, "CONFIG_WRITE_PS", 40000)
    outcome = results(played(tmp_path, table_dir, [["resets", "core", "10", "10", "3", "20", "20"]]))
    assert not outcome["next access 80 ns or more after a configuration write"]


def test_table_write_lost_after_reset_fails(tmp_path, table_dir, monkeypatch):
    """A board that acknowledges a table write just after a reset and drops
    it, as in the known issue, fails the replies."""
    folder = prepared(tmp_path, table_dir, [["hold_sweep", "core", "12", "-48", "8", "8", "20"]], preroll=14000)
    original = eth_fake_board.TimedRegisters.write

    def lossy(self, address, value):
        recent = any(d == "core" and stop <= self.clock < stop + 200000 for d, _, stop in self.holds)
        if recent and eth_cases.SCRATCH <= address < eth_cases.SCRATCH + 0x200:
            self.accesses.append(("write", address))
            return True
        return original(self, address, value)

    monkeypatch.setattr(eth_fake_board.TimedRegisters, "write", lossy)
    eth_fake_board.FakeBoard(folder).play()
    assert not results(folder)["register replies equal the reference"]


def test_case_file_expectation_mutated(tmp_path, table_dir):
    """A case file whose expected reply is wrong stops the preparation."""
    source = os.path.join(eth_cases.REGPROTO_DIR, "duplicate_request.txt")
    text = open(source).read().replace("status=ok,ok data=7", "status=ok,ok data=8", 1)
    path = tmp_path / "mutated.txt"
    path.write_text(text)
    driver = eth_cases.Driver(table_dir)
    with pytest.raises(eth_cases.ScenarioError, match="data is 7, expected 8"):
        eth_cases.run_case_file(driver, eth_cases.CaseFile(str(path)), 0)


RECEIVE_SWEEP = [["hold_sweep", "rxl", "6", "-8", "8", "8", "120"]]


def test_alignment_refused_in_receive_reset_fails(tmp_path, table_dir, monkeypatch):
    """A board that still refuses the alignment words during a receive
    hold fails the receive sweep and the replies."""
    folder = prepared(tmp_path, table_dir, RECEIVE_SWEEP, preroll=14000)
    original = eth_fake_board.TimedRegisters.answered

    def refusing(self, address):
        ok = original(self, address)
        request = self.bus[-1][0]
        if ok and eth_board.ALIGN_BASE <= address < eth_board.ALIGN_END and any(
                domain in ("rxl", "rxr") and start <= request <= stop for domain, start, stop in self.holds):
            self.bus[-1][4:] = [True, 4]
            return False
        return ok

    monkeypatch.setattr(eth_fake_board.TimedRegisters, "answered", refusing)
    eth_fake_board.FakeBoard(folder).play()
    outcome = results(folder)
    assert not outcome["rxl reset sweep: alignment read answered in the reset and after it"]
    assert not outcome["register replies equal the reference"]


def test_alignment_flag_kept_in_receive_reset_fails(tmp_path, table_dir, monkeypatch):
    """A board whose flags stay set through a receive hold fails the flag
    check."""
    folder = prepared(tmp_path, table_dir, RECEIVE_SWEEP, preroll=14000)
    original = eth_fake_board.TimedRegisters.read

    def kept(self, address):
        ok, value = original(self, address)
        if ok and eth_board.align_plane(address) is not None:
            value = self.bus[-1][5] = 1
        return ok, value

    monkeypatch.setattr(eth_fake_board.TimedRegisters, "read", kept)
    eth_fake_board.FakeBoard(folder).play()
    assert not results(folder)["alignment flags read equal the planes' aligned state"]


# ----------------------------------------------------------------------------
# ARP bursts
# ----------------------------------------------------------------------------

def burst_outcome(outcome):
    return next(ok for name, ok in outcome.items() if name.startswith(eth_check.ETH_BREAKS["burst-lost"]))


def test_burst_reply_lost_fails(tmp_path, table_dir):
    folder = played(tmp_path, table_dir, [["arp_burst", "80"]])
    assert burst_outcome(results(folder))
    assert not burst_outcome(results(folder, ["burst-lost"]))


def test_held_burst_answered_early_fails(tmp_path, table_dir):
    """The software board answers the held request before the burst has
    ended, so the free space behind it is not known and the check fails
    rather than guess."""
    assert not burst_outcome(results(played(tmp_path, table_dir, [["arp_held", "80"]])))
