"""The netlist difference of flow/eco_patch.py on small netlists in tests/cases/eco_patch."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco_patch"
LIBRARY = pathlib.Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
LIBS = ["asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
        "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"]


def run(tmp_path, new):
    command = [sys.executable, str(ROOT / "flow" / "eco_patch.py"), "--base", str(CASES / "base.v"),
               "--new", str(CASES / new), "--tcl", str(tmp_path / "patch.tcl"),
               "--report", str(tmp_path / "patch.rpt"), "--width", "256", "--prefix", "eco"]
    for name in LIBS:
        command += ["--lib", str(LIBRARY / name)]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.fixture(autouse=True)
def need_library():
    if not all((LIBRARY / name).exists() for name in LIBS):
        pytest.fail("the kit's Liberty files are missing")


def test_changed_gate(tmp_path):
    result = run(tmp_path, "new.v")
    assert result.returncode == 0, result.stderr
    lines = (tmp_path / "patch.tcl").read_text().splitlines()[1:]
    assert lines == [
        "eco_add_gate eco_gate_1 OR2x2_ASAP7_75t_L {A {qa} B {b} Y {eco_net_1}}",
        "eco_rewire {reg_b$_DFF_P_} D {eco_net_1}",
        "eco_remove_gate {hold1}",
        "eco_remove_gate {g1}",
    ]
    report = (tmp_path / "patch.rpt").read_text()
    assert "changed sinks: 1" in report and "gates added: 1" in report and "gates removed: 2" in report


def test_unchanged_netlist(tmp_path):
    result = run(tmp_path, "base.v")
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "patch.tcl").read_text().splitlines()[1:] == []


def test_new_register_refused(tmp_path):
    result = run(tmp_path, "extra_register.v")
    assert result.returncode != 0
    assert "registers that the routed netlist lacks" in result.stderr


def test_rare_difference_proved(tmp_path):
    """The routed netlist's net x equals the port c on every random value
    and differs only when a is 0xa5a5a5; the proof finds that value, and the
    new gate then reads c."""
    command = [sys.executable, str(ROOT / "flow" / "eco_patch.py"), "--base", str(CASES / "rare_base.v"),
               "--new", str(CASES / "rare_new.v"), "--tcl", str(tmp_path / "patch.tcl"),
               "--report", str(tmp_path / "patch.rpt"), "--width", "256", "--prefix", "eco"]
    for name in LIBS:
        command += ["--lib", str(LIBRARY / name)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    lines = (tmp_path / "patch.tcl").read_text().splitlines()[1:]
    assert lines[0] == "eco_add_gate eco_gate_1 OR2x2_ASAP7_75t_L {A {c} B {d} Y {eco_net_1}}"
    assert "1 counterexamples of the proof" in (tmp_path / "patch.rpt").read_text()
