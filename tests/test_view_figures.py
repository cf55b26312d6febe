"""The view figures of the integration notes are read from a view that has each clock's tree path
arcs, and cannot be read from one that lacks them."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def figures(liberty):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "view_figures.py"), "--liberty", str(liberty)],
                          capture_output=True, text=True, timeout=60)


def test_view_with_tree_paths_gives_insertion_and_hold():
    result = figures(CASES / "view_figures" / "rsch_view.lib")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clock clk: insertion 185.4 to 310.2 ps" in result.stdout
    assert "clock clk: hold requirement 161.9 ps (scan_in[0]), all inputs" in result.stdout
    assert "clock clk: hold requirement 152.3 ps (cmd_data[0]), scan_in left out" in result.stdout
    assert "clock pclk: insertion 60.9 to 74.5 ps" in result.stdout
    assert "clock pclk: hold requirement 20.2 ps (apb_pwdata[0]), all inputs" in result.stdout


def test_view_without_tree_paths_cannot_run():
    result = figures(CASES / "views_compare" / "rsch_view.lib")
    assert result.returncode == 2
    assert "view_figures: cannot run: clk: the view has no min_clock_tree_path or max_clock_tree_path arc" \
        in result.stdout


def test_clock_without_hold_arcs_cannot_run(tmp_path):
    liberty = tmp_path / "no_hold.lib"
    text = (CASES / "view_figures" / "rsch_view.lib").read_text()
    liberty.write_text(text.replace('related_pin : "pclk";', 'related_pin : "clk";'))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "view_figures.py"), "--liberty", str(liberty),
                             "--clocks", "pclk"], capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "view_figures: cannot run: pclk: the view has no hold_rising arc on any input" in result.stdout
