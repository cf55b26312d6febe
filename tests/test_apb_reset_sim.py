"""APB writes around short core resets: a write that ends with pslverr has no effect, any other
write takes effect, with the request crossing up to 0.9 ns later than the reset echo."""

import json
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def test_write_outcome_matches_pslverr(tmp_path):
    assert shutil.which("iverilog") and shutil.which("vvp"), "Icarus Verilog is not installed"
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(ROOT / "tb" / "rsch_apb_reset_tb.sv")] + [str(ROOT / name) for name in design["files"]]
    image = tmp_path / "apb_reset.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-s", "rsch_apb_reset_tb", "-o", str(image)] + sources,
                           capture_output=True, text=True, timeout=300)
    assert build.returncode == 0, build.stdout + build.stderr

    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=300)
    print(run.stdout)
    summary = re.search(r"apb_reset_sim: (\d+) writes, (\d+) ended with pslverr, (\d+) took effect, (\d+) violations",
                        run.stdout)
    assert summary, run.stdout + run.stderr
    writes, errors, effective, violations = (int(group) for group in summary.groups())
    assert violations == 0, run.stdout
    assert "apb_reset_sim: PASS" in run.stdout
    assert writes == 3 * 13 * 6 * 8
    assert 0 < errors < writes and 0 < effective < writes
