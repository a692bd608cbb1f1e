# ----------------------------------------------------------------------------
# test_start.py  Tests of the random start scenario and its checks
# ----------------------------------------------------------------------------

import json
import os
import shutil
import sys
from types import SimpleNamespace

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import eth_cases  # noqa: E402
import eth_check  # noqa: E402
import eth_fake_board  # noqa: E402
import start_check  # noqa: E402
from mmtp_model import tables  # noqa: E402

US = 1000000
RELEASES = {"rst_core": 7 * US, "rst_rxl": 8 * US, "rst_rxr": 9 * US}


@pytest.fixture(scope="module")
def table_dir(tmp_path_factory):
    path = tmp_path_factory.mktemp("tables")
    tables.write_images(str(path))
    return str(path)


@pytest.fixture
def quiet_readout(monkeypatch):
    """The software board answers the readout words as a board with no
    event does."""
    original = eth_fake_board.TimedRegisters.read

    def read(self, address):
        ok, value = original(self, address)
        if ok and start_check_range(address):
            value = 0
            self.bus[-1][5] = value
        return ok, value

    monkeypatch.setattr(eth_fake_board.TimedRegisters, "read", read)


def start_check_range(address):
    base, count = eth_cases.START_READOUT
    return base <= address < base + count


def played(tmp_path, table_dir, args=("3", "1")):
    out = tmp_path / "run"
    shutil.copytree(table_dir, out / "tables")
    case = SimpleNamespace(eth=[["power_up"] + list(args)], eth_settings={}, preroll=50000, bcr_period=3564,
                           plusargs=[])
    eth_cases.prepare(case, str(out), 4000)
    eth_fake_board.FakeBoard(str(out)).play()
    folder = str(out)

    # Testbench outputs of a clean start, beside the software board's log
    with open(os.path.join(folder, "tb.log"), "a") as handle:
        for name, time in RELEASES.items():
            handle.write("state %s 0 1\nstate %s %d 0\n" % (name, name, time))
        handle.write("state aligned 0 0\nstate aligned %d 15\nstate aligned %d 255\n" % (30 * US, 31 * US))
    with open(os.path.join(folder, "busy.txt"), "w") as handle:
        handle.write("B 0 1\nB %d 0\n" % (2 * US))
    with open(os.path.join(folder, "sim.log"), "w") as handle:
        handle.write("- tb/top/tb_top.sv:860: Verilog $finish\n")
    with open(os.path.join(folder, "build.txt"), "w") as handle:
        handle.write("build/tb/obj_random\n")
    with open(os.path.join(folder, "plusargs.txt"), "w") as handle:
        handle.write("+verilator+rand+reset+2\n+verilator+seed+2\n+eth_schedule=eth_schedule.txt\n")
    return folder


def start_results(folder, inject=()):
    checks = eth_check.Checks()
    start_check.check_start(SimpleNamespace(random_start=2), folder, checks, inject)
    return {name: ok for name, ok, _ in checks.results}


CHECKS = (start_check.BUILD_CHECK, start_check.RTL_CHECK, start_check.ALIGN_CHECK, start_check.BUSY_CHECK,
          start_check.READOUT_CHECK)


def test_clean_start_passes(tmp_path, table_dir, quiet_readout):
    folder = played(tmp_path, table_dir)
    ethernet = eth_check.Checks()
    eth_check.check_run(folder, ethernet)
    assert all(ok for _, ok, _ in ethernet.results), [name for name, ok, _ in ethernet.results if not ok]
    outcome = start_results(folder)
    assert sorted(outcome) == sorted(CHECKS) and all(outcome.values()), outcome


def test_every_table_word_read(tmp_path, table_dir):
    words = set()
    for first in range(3):
        out = tmp_path / str(first)
        shutil.copytree(table_dir, out / "tables")
        case = SimpleNamespace(eth=[["power_up", "3", str(first)]], eth_settings={}, preroll=50000,
                               bcr_period=3564, plusargs=[])
        eth_cases.prepare(case, str(out), 4000)
        with open(out / "eth_plan.json") as handle:
            notes = [line.get("note", "") for line in json.load(handle)["lines"]]
        for note in notes:
            if note.startswith("table words"):
                low, high = (int(text, 16) for text in note.split()[2:5:2])
                words.update(range(low, high + 1))
    wanted = set()
    for address, size in eth_cases.START_TABLES:
        wanted.update(range(address, address + size))
    assert words == wanted


INJECTED = {
    "start-zero": start_check.BUILD_CHECK,
    "start-rtl": start_check.RTL_CHECK,
    "start-align": start_check.ALIGN_CHECK,
    "start-busy": start_check.BUSY_CHECK,
    "start-level": start_check.READOUT_CHECK,
}


def test_every_injection_listed():
    assert sorted(INJECTED) == sorted(start_check.START_INJECTIONS)


@pytest.mark.parametrize("kind", sorted(INJECTED))
def test_injection_breaks_its_check(tmp_path, table_dir, quiet_readout, kind):
    outcome = start_results(played(tmp_path, table_dir), [kind])
    assert not outcome[INJECTED[kind]]
    assert all(ok for name, ok in outcome.items() if name != INJECTED[kind])


def test_board_with_events_fails(tmp_path, table_dir):
    # The software board answers every readout word with a nonzero value
    outcome = start_results(played(tmp_path, table_dir))
    assert not outcome[start_check.READOUT_CHECK]


MISSING = {
    "build.txt": start_check.BUILD_CHECK,
    "sim.log": start_check.RTL_CHECK,
    "busy.txt": start_check.BUSY_CHECK,
    "eth_phy.txt": start_check.READOUT_CHECK,
    "eth_plan.json": start_check.READOUT_CHECK,
    "tb.log": start_check.ALIGN_CHECK,
}


@pytest.mark.parametrize("name", sorted(MISSING))
def test_missing_input_fails(tmp_path, table_dir, quiet_readout, name):
    folder = played(tmp_path, table_dir)
    os.remove(os.path.join(folder, name))
    assert not start_results(folder)[MISSING[name]]


UNPARSED = {
    "busy.txt": ("B 3000000 high\n", start_check.BUSY_CHECK),
    "tb.log": ("state aligned 40000000 all\n", start_check.ALIGN_CHECK),
    "build.txt": ("build/tb/obj_random extra\n", start_check.BUILD_CHECK),
}


@pytest.mark.parametrize("name", sorted(UNPARSED))
def test_unparsed_line_fails(tmp_path, table_dir, quiet_readout, name):
    folder = played(tmp_path, table_dir)
    line, check = UNPARSED[name]
    mode = "w" if name == "build.txt" else "a"
    with open(os.path.join(folder, name), mode) as handle:
        handle.write(line)
    assert not start_results(folder)[check]


def test_unfinished_simulation_fails(tmp_path, table_dir, quiet_readout):
    folder = played(tmp_path, table_dir)
    with open(os.path.join(folder, "sim.log"), "w") as handle:
        handle.write("%Error: rtl/mmtp_core.sv:694: RTL check failed, run continued\n")
    assert not start_results(folder)[start_check.RTL_CHECK]


def test_busy_high_at_release_fails(tmp_path, table_dir, quiet_readout):
    folder = played(tmp_path, table_dir)
    with open(os.path.join(folder, "busy.txt"), "w") as handle:
        handle.write("B 0 1\n")
    assert not start_results(folder)[start_check.BUSY_CHECK]


def test_plane_never_aligned_fails(tmp_path, table_dir, quiet_readout):
    folder = played(tmp_path, table_dir)
    with open(os.path.join(folder, "tb.log"), "a") as handle:
        handle.write("state aligned %d 127\n" % (40 * US))
    assert not start_results(folder)[start_check.ALIGN_CHECK]


def test_reset_high_from_its_initial_value(tmp_path, table_dir, quiet_readout):
    # A reset that starts high logs no rise, only its fall
    folder = played(tmp_path, table_dir)
    path = os.path.join(folder, "tb.log")
    with open(path) as handle:
        lines = [line for line in handle if not (line.startswith("state rst_") and line.split()[2] == "0")]
    with open(path, "w") as handle:
        handle.writelines(lines)
    outcome = start_results(folder)
    assert outcome[start_check.BUSY_CHECK] and outcome[start_check.ALIGN_CHECK]
