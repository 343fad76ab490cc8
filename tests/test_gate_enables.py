import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "gate_enables"


def run_report(case, *options):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gate_enables.py"), str(CASES / f"{case}.tsv"),
                             "--group", "destination_gate", *options], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_case_passes_and_lists_the_gate_under_the_rule():
    status, out = run_report("good", "--count", "4")
    assert status == 0, out
    assert "under the 90 ps rule: 1" in out
    assert "88.5  port[4].fifo.write_gate.copy[0].gate_cell (ICGx5, core_clk at 156.8 ps)" in out
    row = next(line for line in out.splitlines() if line.startswith("300 and more"))
    assert row.split()[3:] == ["0", "1", "1"]
    assert "groups with destination_gate: 1 groups, 2 gates, enable slack 107.8 to 134.0 ps" in out
    assert "PASS every clock gate meets enable setup at SS, worst 88.5 ps" in out


@pytest.mark.parametrize("case, message", [
    ("negative", "FAIL scheduler.port[5].destination_gate.copy[1].gate_cell misses enable setup by 3.2 ps"),
    ("truncated", "truncated.tsv ends before its end line, so the session stopped early"),
    ("unconstrained", "FAIL port[0].link.address_gate.copy[0].gate_cell: no setup path"),
])
def test_bad_case_fails_and_names_the_miss(case, message):
    status, out = run_report(case)
    assert status != 0
    assert message in out


def test_gate_count_differs():
    status, out = run_report("good", "--count", "1204")
    assert status != 0
    assert "FAIL 4 clock gates measured, where 1204 are expected" in out
