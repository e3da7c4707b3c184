"""flow/uniform_controls.py on a small hand-made netlist."""
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "uniform_controls.py"
CLK, RESET, ENABLE, CLEAR = 10, 11, 12, 13


def ff(lsr=None, ce=None, asynchronous=False):
    connections = {"CLK": [CLK], "DI": [20], "Q": [21]}
    parameters = {"CLKMUX": "CLK", "LSRMUX": "LSR", "GSR": "DISABLED", "CEMUX": "1 ",
                  "SRMODE": "ASYNC" if asynchronous else "LSR_OVER_CE"}
    if lsr is not None:
        connections["LSR"] = [lsr]
    if ce is not None:
        connections["CE"] = [ce]
        parameters["CEMUX"] = "CE"
    directions = {port: "output" if port == "Q" else "input" for port in connections}
    return {"type": "TRELLIS_FF", "parameters": parameters, "port_directions": directions,
            "connections": connections}


def run(tmp_path, cells):
    source, target = tmp_path / "in.json", tmp_path / "out.json"
    source.write_text(json.dumps({"modules": {"top": {"cells": cells, "netnames": {}}}}))
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target)],
                            capture_output=True, text=True)
    out = json.loads(target.read_text())["modules"]["top"]["cells"] if result.returncode == 0 else None
    return result, out


def test_reset_only_moves_to_enable(tmp_path):
    result, cells = run(tmp_path, {
        "reset_only": ff(lsr=RESET),
        "both": ff(lsr=RESET, ce=ENABLE),
        "enable_only": ff(ce=ENABLE),
        "asynchronous": ff(lsr=CLEAR, asynchronous=True),
        "plain": ff(),
    })
    assert result.returncode == 0, result.stderr
    assert "5 flip-flops, 3 LSR inputs tied off, 1 of them moved" in result.stdout
    assert cells["reset_only"]["connections"]["CE"] == [RESET]
    assert cells["reset_only"]["parameters"]["CEMUX"] == "CE"
    assert cells["reset_only"]["port_directions"]["CE"] == "input"
    assert cells["both"]["connections"]["CE"] == [ENABLE]
    assert cells["enable_only"]["connections"]["CE"] == [ENABLE]
    assert "CE" not in cells["asynchronous"]["connections"]
    assert "CE" not in cells["plain"]["connections"]
    for name, cell in cells.items():
        assert cell["connections"].get("LSR", ["0"]) == ["0"], name
        assert cell["parameters"]["SRMODE"] == "LSR_OVER_CE", name


def test_unexpected_lsr_fails(tmp_path):
    result, _ = run(tmp_path, {"odd": ff(lsr="z")})
    assert result.returncode != 0 and "unexpected LSR" in result.stderr


def test_no_flip_flop_fails(tmp_path):
    result, _ = run(tmp_path, {})
    assert result.returncode != 0 and "no TRELLIS_FF" in result.stderr
