import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "hold_table"
SESSIONS = [f"{mode}_{corner}.tsv" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]


def run_table(folder, sessions=SESSIONS):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "hold_table.py"), "--before", str(folder / "before.tsv"),
         "--window", "10", "--limit", "10", "--rst", str(folder / "hold_table.rst")]
        + [str(folder / name) for name in sessions],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def case_folder(tmp_path, case):
    """The good case with the files of a bad case laid over it."""
    folder = tmp_path / case
    shutil.copytree(CASES / "good", folder)
    if case != "good":
        for path in (CASES / case).iterdir():
            shutil.copy(path, folder / path.name)
    return folder


def test_good_case_passes(tmp_path):
    folder = case_folder(tmp_path, "good")
    status, out = run_table(folder)
    assert status == 0, out
    assert "Hold cells: 3, 0.2 um2, 2.19% of the standard cells (limit 10%)" in out
    assert "on no func hold path, counted in the shift mode: 1, 0.1 um2" in out
    assert "on no timed path in either mode: 0, 0.0 um2" in out
    row = next(line for line in out.splitlines() if line.startswith("func   FF     core_clk->core_clk"))
    assert row.split()[3:9] == ["4", "4.0", "0", "1", "1", "0.1"]
    assert "scan_clk link->core" in (folder / "hold_table.rst").read_text()


@pytest.mark.parametrize("case, message", [
    ("negative", "FAIL func FF core_clk->core_clk misses hold by 1.5 ps at reg_b/D"),
    ("area", "FAIL hold cells take 21.87% of the standard-cell area, not under 10%"),
    ("truncated", "shift_TT.tsv ends before its end line, so it was cut short"),
    ("missing_pair", "FAIL func TT fab_clk->core_clk has no hold path"),
])
def test_bad_case_fails_and_names_the_miss(tmp_path, case, message):
    status, out = run_table(case_folder(tmp_path, case))
    assert status != 0
    assert message in out


def test_missing_session_fails(tmp_path):
    status, out = run_table(case_folder(tmp_path, "good"), SESSIONS[:-1])
    assert status != 0
    assert "FAIL no session for shift FF" in out
