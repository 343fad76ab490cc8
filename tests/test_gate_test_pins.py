import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "gate_test_pins"


def run_check(netlist, *options):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gate_test_pins.py"), str(netlist), *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_case_passes_and_lists_other_loads():
    status, out = run_check(CASES / "good.v", "--gates", "4")
    assert status == 0, out
    assert "test_mode tree: 2 buffers, 2 inverters" in out
    assert "SE on test_mode: 4, through 0 to 3 repeaters" in out
    assert "status_and/A (AND2x2_ASAP7_75t_L) on net test_mode_tree_1_0_out" in out
    assert "PASS every clock gate takes test_mode on SE, 4 of 4" in out


def test_bad_case_fails_on_each_wrong_gate():
    status, out = run_check(CASES / "bad.v")
    assert status != 0
    assert "FAIL beat_gate.copy[1].gate_cell: SE is on the input scan_en through 1 repeater, not on test_mode" in out
    assert "FAIL memory.gate.copy[0].gate_cell: SE is on the constant 1'b0, not on test_mode" in out
    assert "FAIL header_gate.copy[0].gate_cell: SE takes test_mode inverted" in out
    assert "FAIL 1 of 4 clock gates take test_mode on SE as intended, 3 faults" in out
    assert "beat_gate.copy[0].gate_cell:" not in out


def test_gate_count_differs():
    status, out = run_check(CASES / "good.v", "--gates", "1204")
    assert status != 0
    assert "FAIL 4 clock gates, where 1204 are expected" in out


def test_missing_port_or_netlist_fails(tmp_path):
    status, out = run_check(CASES / "good.v", "--port", "test_enable")
    assert status != 0
    assert "no single-bit input port test_enable" in out
    status, out = run_check(tmp_path / "missing.v")
    assert status != 0
