"""The scan shift simulation passes on sound chains and fails on a broken one."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHAINS = 16


def chain_length(index):
    return 2 + index % 3


def write_design(folder, broken=None):
    """A small rsch with the block's test ports and 16 chains, one flop's scan input tied low
    in chain broken."""
    lines = ["module rsch (clk, rst_n, pclk, presetn, test_mode, scan_en, mbist_mode, mbist_start,",
             "  scan_in, scan_out);",
             "  input clk, rst_n, pclk, presetn, test_mode, scan_en, mbist_mode, mbist_start;",
             "  input [15:0] scan_in;",
             "  output [15:0] scan_out;",
             "  wire gated_clk, low;",
             "  TIELOx1_ASAP7_75t_L tie (.L(low));",
             "  ICGx1_ASAP7_75t_R gate (.GCLK(gated_clk), .ENA(low), .SE(scan_en), .CLK(clk));"]
    summary = ["chain  input         output          length  inversions"]
    for index in range(CHAINS):
        length = chain_length(index)
        clock = "gated_clk" if index % 2 else "clk"
        previous = f"scan_in[{index}]"
        for position in range(length):
            scan_input = "low" if index == broken and position == 1 else previous
            lines.append(f"  wire q_{index}_{position};")
            lines.append(f"  SDFHx1_ASAP7_75t_L flop_{index}_{position} (.QN(q_{index}_{position}), .D(low), "
                         f".SE(scan_en), .SI({scan_input}), .CLK({clock}));")
            previous = f"q_{index}_{position}"
        lines.append(f"  BUFx2_ASAP7_75t_L out_{index} (.A({previous}), .Y(scan_out[{index}]));")
        summary.append(f"{index}      scan_in[{index}]    scan_out[{index}]    {length}    {length}")
    lines.append("endmodule")
    netlist = folder / "netlist.v"
    netlist.write_text("\n".join(lines) + "\n")
    chains = folder / "chains.txt"
    chains.write_text("\n".join(summary) + "\n")
    return netlist, chains


def run_sim(netlist, chains, work):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "scan_shift_sim.py"), "--netlist", str(netlist),
         "--chains", str(chains), "--work", str(work), "--macro-models"],
        capture_output=True, text=True, timeout=900)


@pytest.mark.parametrize("broken", [None, 5])
def test_scan_shift(tmp_path, broken):
    netlist, chains = write_design(tmp_path, broken)
    result = run_sim(netlist, chains, tmp_path / "work")
    if broken is None:
        assert result.returncode == 0, result.stdout + result.stderr
        assert "scan_shift_sim: PASS (16 of 16 chains)" in result.stdout
    else:
        assert result.returncode == 1, result.stdout + result.stderr
        assert "FAIL chain 5:" in result.stdout
        assert "scan_shift_sim: FAIL (15 of 16 chains)" in result.stdout


def test_missing_chain_summary_fails(tmp_path):
    netlist, _ = write_design(tmp_path)
    result = run_sim(netlist, tmp_path / "missing.txt", tmp_path / "work")
    assert result.returncode == 2
    assert "cannot run" in result.stdout
