"""The floorplan check fails a placed design that misses the floorplan and scan targets."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "floorplan_bad"
CHAINS_CASE = ROOT / "tests" / "cases" / "scan_chains_bad"


def run_check(settings, floorplan, placed):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--settings", str(settings),
         "--floorplan", str(floorplan), "--def", str(placed)],
        capture_output=True, text=True, timeout=60)


def test_bad_floorplan_fails():
    result = run_check(CASE / "setup.tcl", CASE / "floorplan.txt", CASE / "placed.def")
    assert result.returncode == 1, result.stdout + result.stderr
    for failure in [
        "aspect ratio 1.000",
        "macro u_staging.bank[0].u_sram.u_macro is in orientation E",
        "macro u_staging.bank[4].u_sram.u_macro has no halo",
        "port bm_data[0] is on the east edge, not the west",
        "1 flops have no scan",
        "no net on scan_in[0]",
        "signal layers are M2-M9, not M2-M7",
    ]:
        assert f"FAIL {failure}" in result.stdout, result.stdout


def test_bad_scan_chains_fail():
    result = run_check(CASE / "setup.tcl", CASE / "floorplan.txt", CHAINS_CASE / "placed.def")
    assert result.returncode == 1, result.stdout + result.stderr
    for failure in [
        "chain 7 ends on synchroniser first stage u_regs.u_sync.stage1[0]_reg",
        "chain 12 from scan_in[12] ends at a net with no scan input after 1 scan flops, not at scan_out[12]",
        "scan chain lengths 1 to 3 differ by 66.7%, more than 2.0%",
        "2 scan flops are on no chain",
    ]:
        assert f"FAIL {failure}" in result.stdout, result.stdout


def test_missing_input_fails():
    result = run_check(CASE / "setup.tcl", CASE / "missing.txt", CASE / "placed.def")
    assert result.returncode == 2
    assert "cannot run" in result.stdout
