"""flow/route_seeds.sh in a scratch tree, with a stub pnr.sh or the real one and a nextpnr-ecp5 that never ends."""
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOP = "salado_jf_top"
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC",
             "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA"]
CLOCKS = [("$glbnet$processing_clk", 80.0), ("$glbnet$left_sclk", 120.02), ("$glbnet$right_sclk", 120.02),
          ("$glbnet$ethernet_clk", 125.0), ("$glbnet$rgmii_rxc$TRELLIS_IO_IN", 125.0),
          ("$glbnet$osc_clk$TRELLIS_IO_IN", 25.0)]

# Each stub outcome writes what pnr.sh would leave, copies the summary to its output as pnr.sh
# does, and exits with its status.
#   pass       clean summary and configuration, status 0
#   miss       summary with a missed clock and a configuration, status 1
#   early      first placement stopped, nothing written, status 1
#   error      clean summary and configuration, status 1
#   fail_line  summary with a missed clock, status 0
#   cut        summary without its hold line, status 0
#   no_config  clean summary, no configuration, status 0
STUB = r"""#!/bin/bash
cd "$(dirname "$0")/.."
seed=$2
out=build/pnr/seed$seed
mkdir -p "$out"
finish() { cat "$out/summary.txt" 2> /dev/null; exit "$1"; }
outcome=$(tr ' ' '\n' <<< "$STUB_OUTCOMES" | sed -n "s/^$seed=//p")
case "$outcome" in
  pass)      cp "$SUMMARY_PASS" "$out/summary.txt"; echo config > "$out/salado_jf_top.config"; finish 0 ;;
  miss)      cp "$SUMMARY_MISS" "$out/summary.txt"; echo config > "$out/salado_jf_top.config"; finish 1 ;;
  early)     echo "pnr.sh: first placement failed, see $out/first.log"; finish 1 ;;
  error)     cp "$SUMMARY_PASS" "$out/summary.txt"; echo config > "$out/salado_jf_top.config"; finish 1 ;;
  fail_line) cp "$SUMMARY_MISS" "$out/summary.txt"; echo config > "$out/salado_jf_top.config"; finish 0 ;;
  cut)       head -3 "$SUMMARY_PASS" > "$out/summary.txt"; echo config > "$out/salado_jf_top.config"; finish 0 ;;
  no_config) cp "$SUMMARY_PASS" "$out/summary.txt"; finish 0 ;;
  *)         echo "stub: no outcome for seed $seed"; exit 3 ;;
esac
"""


def nextpnr_log(path, missed=False):
    lines = ["Info: Device utilisation:"]
    lines += [f"Info: \t{name:>20}: {1:>8}/ {83640:>6} {0:>4}%" for name in RESOURCES]
    lines.append("")
    for index, (name, target) in enumerate(CLOCKS):
        fmax = target * (0.9 if missed and index == 0 else 1.1)
        result = "FAIL" if fmax < target else "PASS"
        prefix = "ERROR" if result == "FAIL" else "Info"
        lines.append(f"{prefix}: Max frequency for clock '{name}': {fmax:.2f} MHz ({result} at {target:.2f} MHz)")
    lines.append("Info: Program finished normally.")
    path.write_text("\n".join(lines) + "\n")
    return path


def summary(tmp_path, name, missed):
    log = nextpnr_log(tmp_path / f"{name}.log", missed)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/summarize_pnr.py"), str(log), "--route"],
                            capture_output=True, text=True)
    assert result.returncode == (1 if missed else 0), result.stdout + result.stderr
    path = tmp_path / f"{name}.txt"
    path.write_text(result.stdout)
    return path


def tree(tmp_path):
    """Scratch checkout with the stage script and an empty build folder."""
    work = tmp_path / "work"
    (work / "flow").mkdir(parents=True)
    (work / "build").mkdir()
    shutil.copy(ROOT / "flow/route_seeds.sh", work / "flow")
    return work


def stage(work, **environment):
    return subprocess.run(["bash", str(work / "flow/route_seeds.sh")], capture_output=True, text=True,
                          env={**os.environ, **environment}, timeout=60)


def with_stub(tmp_path, outcomes, plant_stale=()):
    work = tree(tmp_path)
    (work / "flow/pnr.sh").write_text(STUB)
    for seed in plant_stale:
        folder = work / f"build/pnr/seed{seed}"
        folder.mkdir(parents=True)
        shutil.copy(summary(tmp_path, "stale", False), folder / "summary.txt")
        (folder / f"{TOP}.config").write_text("config of an earlier run\n")
    return stage(work, STUB_OUTCOMES=" ".join(f"{seed}={outcome}" for seed, outcome in enumerate(outcomes, 1)),
                 SUMMARY_PASS=str(summary(tmp_path, "pass", False)),
                 SUMMARY_MISS=str(summary(tmp_path, "miss", True)))


def verdicts(result):
    return {line.split(":", 1)[0]: line.split(":", 1)[1].strip()
            for line in result.stdout.splitlines() if line.startswith("seed ")}


def test_every_seed_clean_passes(tmp_path):
    result = with_stub(tmp_path, ["pass"] * 4)
    assert result.returncode == 0, result.stdout + result.stderr
    assert set(verdicts(result).values()) == {"every clock met"}


def test_one_other_seed_is_enough(tmp_path):
    result = with_stub(tmp_path, ["pass", "miss", "early", "pass"])
    assert result.returncode == 0, result.stdout + result.stderr
    found = verdicts(result)
    assert found["seed 2"] == "FAIL: pnr.sh exited with status 1"
    assert found["seed 3"] == "FAIL: pnr.sh exited with status 1"
    assert found["seed 4"] == "every clock met"


@pytest.mark.parametrize("outcome, reason", [
    ("early", "pnr.sh exited with status 1"),
    ("error", "pnr.sh exited with status 1"),
    ("miss", "pnr.sh exited with status 1"),
    ("fail_line", "1 FAIL lines in the summary"),
    ("cut", "the summary ends before its hold line"),
])
def test_committed_seed_failing_fails(tmp_path, outcome, reason):
    result = with_stub(tmp_path, [outcome, "pass", "pass", "pass"])
    assert result.returncode == 1, result.stdout
    assert verdicts(result)["seed 1"] == f"FAIL: {reason}"
    assert "FAIL: the committed seed 1 does not meet every clock" in result.stdout


def test_no_other_seed_passing_fails(tmp_path):
    result = with_stub(tmp_path, ["pass", "early", "error", "miss"])
    assert result.returncode == 1, result.stdout
    assert "FAIL: none of seeds 2, 3 and 4 meets every clock" in result.stdout


@pytest.mark.parametrize("outcome, reason", [("no_config", "no configuration"),
                                             ("early", "pnr.sh exited with status 1")])
def test_results_of_an_earlier_run_do_not_count(tmp_path, outcome, reason):
    result = with_stub(tmp_path, [outcome, "pass", "pass", "pass"], plant_stale=[1])
    assert result.returncode == 1, result.stdout
    assert verdicts(result)["seed 1"] == f"FAIL: {reason}"


def test_placement_stopped_by_the_time_limit_fails(tmp_path):
    # The real pnr.sh on a one-flip-flop netlist, with a nextpnr-ecp5 that never ends and a limit of 1 s
    work = tree(tmp_path)
    shutil.copy(ROOT / "flow/pnr.sh", work / "flow")
    shutil.copy(ROOT / "flow/uniform_controls.py", work / "flow")
    flip_flop = {"type": "TRELLIS_FF", "parameters": {"SRMODE": "LSR_OVER_CE", "CEMUX": "1"},
                 "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
                 "connections": {"CLK": [2], "DI": [3], "LSR": [4], "Q": [5]}}
    (work / "build/synth").mkdir()
    (work / f"build/synth/{TOP}.json").write_text(
        json.dumps({"modules": {TOP: {"cells": {"register": flip_flop}, "netnames": {}}}}))
    tools = tmp_path / "tools"
    tools.mkdir()
    calls = tmp_path / "nextpnr_calls.txt"
    (tools / "nextpnr-ecp5").write_text(f'#!/bin/bash\necho "$@" >> {calls}\nexec sleep 60\n')
    (tools / "nextpnr-ecp5").chmod(0o755)
    for seed in range(1, 5):
        folder = work / f"build/pnr/seed{seed}"
        folder.mkdir(parents=True)
        shutil.copy(summary(tmp_path, "stale", False), folder / "summary.txt")
        (folder / f"{TOP}.config").write_text("config of an earlier run\n")

    result = stage(work, PATH=f"{tools}{os.pathsep}{os.environ['PATH']}", PNR_TIME_LIMIT="1")
    assert result.returncode == 1, result.stdout
    assert set(verdicts(result).values()) == {"FAIL: pnr.sh exited with status 1"}
    assert result.stdout.count("pnr.sh: first placement failed") == 4
    assert sorted(line.split("--seed ")[1].split()[0] for line in calls.read_text().splitlines()) == ["1", "2", "3", "4"]
    for seed in range(1, 5):
        assert not (work / f"build/pnr/seed{seed}/{TOP}.config").exists()
