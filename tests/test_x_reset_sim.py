"""The reset simulation passes when every control output settles and fails when one stays unknown."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run_sim(netlist, work):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "x_reset_sim.py"), "--netlist", str(netlist),
                           "--work", str(work)],
                          capture_output=True, text=True, timeout=300)


def test_settled_outputs_pass(tmp_path):
    result = run_sim(CASES / "x_reset_good.v", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "tlp_data: 256 of 256 bits unknown in the last cycle, not checked" in result.stdout
    assert "x_reset_sim: PASS (10 control outputs, cycles 50 to 149 after reset release)" in result.stdout


def test_unknown_ready_fails(tmp_path):
    result = run_sim(CASES / "x_reset_bad.v", tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL cmd_ready is x in cycle 50 after reset release, unknown in 100 of 100 checked cycles" in result.stdout
    assert "FAIL bm_ready" not in result.stdout
    assert "x_reset_sim: FAIL" in result.stdout


def test_missing_netlist_cannot_run(tmp_path):
    result = run_sim(tmp_path / "missing.v", tmp_path)
    assert result.returncode == 2
    assert "x_reset_sim: cannot run" in result.stdout


def test_broken_netlist_cannot_run(tmp_path):
    netlist = tmp_path / "broken.v"
    netlist.write_text((CASES / "x_reset_good.v").read_text().replace("endmodule", ""))
    result = run_sim(netlist, tmp_path / "work")
    assert result.returncode == 2
    assert "x_reset_sim: cannot run: iverilog failed" in result.stdout
