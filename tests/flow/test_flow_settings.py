import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DEVICE = "85k"
PACKAGE = "CABGA756"
SPEED = "8"

# Input clock ports of the LPF and their rows in the clock table
PORTS = {"bunch_clk": "bunch", "osc_clk": "oscillator", "rgmii_rxc": "rgmii_rx"}
PLACE_AND_ROUTE = ["flow/pnr.sh", "flow/ooc.sh", "flow/skeleton.sh", "flow/hold_probe/run.sh"]


def commands(path, tool):
    """Shell commands that call the tool, with continued lines joined."""
    text = (ROOT / path).read_text()
    joined = re.sub(r"\\\n", " ", text)
    return [line for line in joined.splitlines() if tool in line and not line.lstrip().startswith("#")]


def clock_table():
    text = (ROOT / "doc/specification.rst").read_text()
    match = re.search(r"^Clocks\n-+\n(.*?)(?=^\S[^\n]*\n[~=-]+\n)", text, re.M | re.S)
    assert match, "no Clocks section in the specification"
    table = dict(re.findall(r"^(\w+)\s+(\d+(?:\.\d+)?) MHz\s", match.group(1), re.M))
    assert table, "no clock rows in the specification's clock table"
    return {name: float(value) for name, value in table.items()}


def test_every_place_and_route_targets_the_part():
    for path in PLACE_AND_ROUTE:
        found = commands(path, "nextpnr-ecp5 ")
        assert found, f"{path}: no nextpnr-ecp5 command"
        for command in found:
            assert re.findall(r"--(?:um5g-|um-)?(\d+k)\b", command) == [DEVICE], f"{path}: {command}"
            assert re.findall(r"--package\s+(\S+)", command) == [PACKAGE], f"{path}: {command}"
            assert re.findall(r"--speed\s+(\S+)", command) == [SPEED], f"{path}: {command}"


def test_makefile_device():
    found = [line for line in (ROOT / "Makefile").read_text().splitlines() if line.startswith("DEVICE")]
    assert found == [f"DEVICE := --{DEVICE} --package {PACKAGE} --speed {SPEED}"]


def test_runs_synthesize_without_wide_luts():
    # one synth_ecp5 run in two parts, split before the flip-flop mapping (flow/small_resets.py)
    found = commands("flow/synth.sh", "synth_ecp5")
    assert found and all(re.search(r"synth_ecp5\s+-nowidelut\b", line) for line in found), found
    parts = [re.search(r"-run\s+(\S+)", line) for line in found]
    assert len(found) == 1 and parts[0] is None or [p and p.group(1) for p in parts] == ["begin:map_ffs", "map_ffs:"], found
    units = commands("flow/ooc_all.sh", "flow/ooc.sh")
    assert units and all(re.search(r"flow/ooc\.sh\s+\S+\s+\S+\s+nowidelut\b", line) for line in units), units


def test_input_clocks_match_the_clock_table():
    table = clock_table()
    lines = [line for line in (ROOT / "constraints/salado_jf.lpf").read_text().splitlines()
             if line.startswith("FREQUENCY")]
    frequencies = {}
    for line in lines:
        match = re.fullmatch(r'FREQUENCY PORT "(\w+)" (\d+(?:\.\d+)?) MHZ;', line.strip())
        assert match, f"unparsed LPF line: {line}"
        frequencies[match.group(1)] = float(match.group(2))
    assert set(frequencies) == set(PORTS), frequencies
    for port, clock in PORTS.items():
        assert clock in table, f"{clock} is not in the clock table"
        assert frequencies[port] == table[clock], f"{port}: {frequencies[port]} MHz, clock table {table[clock]} MHz"
