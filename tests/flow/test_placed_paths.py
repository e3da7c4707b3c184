"""scripts/placed_paths.py on a small hand-made placement."""
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "placed_paths.py"
CLK_A, CLK_B = 1, 2


def ff(bel, clk, d, q):
    return {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": bel},
            "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [clk], "DI": [d], "Q": [q]}}


def lut(bel, inputs, f):
    ports = dict(zip("ABCD", inputs))
    directions = {port: "input" for port in ports}
    directions["F"] = "output"
    return {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": bel}, "port_directions": directions,
            "connections": {**{port: [bit] for port, bit in ports.items()}, "F": [f]}}


def placement():
    """launch_a (clock A) -> near LUT -> capture (clock A); launch_b (clock B, far away) -> the same LUT."""
    cells = {
        "launch_a": ff("X10/Y10/SLICEA.FF0", CLK_A, 50, 10),
        "launch_b": ff("X90/Y90/SLICEA.FF0", CLK_B, 51, 11),
        "mix": lut("X11/Y10/SLICEA.K0", [10, 11], 12),
        "capture": ff("X12/Y10/SLICEA.FF0", CLK_A, 12, 13),
    }
    netnames = {"clk_a": {"bits": [CLK_A]}, "clk_b": {"bits": [CLK_B]}, "a": {"bits": [10]},
                "b": {"bits": [11]}, "mixed": {"bits": [12]}, "out": {"bits": [13]},
                "d_a": {"bits": [50]}, "d_b": {"bits": [51]}}
    return {"modules": {"top": {"cells": cells, "netnames": netnames}}}


def run(tmp_path, *options):
    path = tmp_path / "placed.json"
    path.write_text(json.dumps(placement()))
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *options], capture_output=True, text=True)


def test_crossing_is_left_out(tmp_path):
    result = run(tmp_path, "--clock", "clk_a", "--paths", "1")
    assert result.returncode == 0, result.stderr
    # launch_a at (10,10): 0.40 + net of 1 tile 0.50 + LUT 0.18 + net of 1 tile 0.50 + setup 0.10
    assert "worst 1.68 ns" in result.stdout, result.stdout
    assert "launch_b" not in result.stdout


def test_other_clock_has_its_own_paths(tmp_path):
    result = run(tmp_path, "--clock", "clk_b")
    assert result.returncode == 0, result.stderr
    assert "== clk_b: no endpoint" in result.stdout
