import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC",
             "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA"]


def log(tmp_path, comb_used, clocks=(), finished=True, extra=()):
    lines = ["Info: Device utilisation:"]
    for name in RESOURCES:
        used = comb_used if name == "TRELLIS_COMB" else 1
        lines.append(f"Info: \t{name:>20}: {used:>8}/ {83640:>6} {100 * used // 83640:>4}%")
    lines.append("")
    for name, fmax, target in clocks:
        result = "PASS" if fmax >= target else "FAIL"
        prefix = "Info" if result == "PASS" else "ERROR"
        lines.append(f"{prefix}: Max frequency for clock '{name}': {fmax:.2f} MHz ({result} at {target:.2f} MHz)")
    lines.extend(extra)
    if finished:
        lines.append("Info: Program finished normally.")
    path = tmp_path / "nextpnr.log"
    path.write_text("\n".join(lines) + "\n")
    return path


def run(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts/summarize_pnr.py"), *map(str, arguments)],
                          capture_output=True, text=True)


CLOCKS = [("$glbnet$processing_clk", 95.0, 80.0), ("$glbnet$left_sclk", 150.0, 120.0),
          ("$glbnet$right_sclk", 150.0, 120.0), ("$glbnet$ethernet_clk", 200.0, 125.0),
          ("$glbnet$rgmii_rxc$TRELLIS_IO_IN", 200.0, 125.0), ("$glbnet$osc_clk$TRELLIS_IO_IN", 200.0, 25.0)]


def test_pack_within_device_passes(tmp_path):
    assert run(log(tmp_path, 60000), "--pack").returncode == 0


def test_pack_over_device_fails(tmp_path):
    result = run(log(tmp_path, 84287), "--pack")
    assert result.returncode == 1 and "TRELLIS_COMB uses 84287 of 83640" in result.stdout


def test_route_with_every_clock_met_passes(tmp_path):
    assert run(log(tmp_path, 60000, CLOCKS), "--route").returncode == 0


def test_route_with_a_missed_clock_fails(tmp_path):
    clocks = [CLOCKS[0][:2] + (100.0,)] + CLOCKS[1:]
    result = run(log(tmp_path, 60000, clocks), "--route")
    assert result.returncode == 1 and "misses" in result.stdout


def test_route_with_an_untimed_clock_fails(tmp_path):
    result = run(log(tmp_path, 60000, CLOCKS[1:]), "--route")
    assert result.returncode == 1 and "processing_clk is not timed" in result.stdout


def test_unfinished_route_fails(tmp_path):
    assert run(log(tmp_path, 60000, CLOCKS, finished=False), "--route").returncode == 1


def test_missing_utilisation_fails(tmp_path):
    path = tmp_path / "nextpnr.log"
    path.write_text("Info: nothing\n")
    assert run(path, "--pack").returncode != 0


# Lines as nextpnr-ecp5 0.11.1 prints them. The errors are repeated after the
# closing count without a line break.
HOLD_LINES = [
    "Info: 1 Hold/min time violations (showing 10 worst paths):",
    "",
    "ERROR: Hold/min time violation for path 'posedge bunch_clk$TRELLIS_IO_IN' -> 'posedge late_clk':",
    "Info:       type curr  total name",
    "Info:       hold -0.23 -5.81 Source capture_TRELLIS_FF_Q.M",
]
CLOSING = ["0 warnings, 1 errorERROR: Hold/min time violation for path 'posedge bunch_clk$TRELLIS_IO_IN' -> "
           "'posedge late_clk':"]


def test_route_without_hold_lines_reports_none(tmp_path):
    result = run(log(tmp_path, 60000, CLOCKS), "--route")
    assert result.returncode == 0 and "hold violations reported: 0" in result.stdout


def test_route_with_a_hold_violation_fails(tmp_path):
    result = run(log(tmp_path, 60000, CLOCKS, extra=HOLD_LINES + CLOSING), "--route")
    assert result.returncode == 1
    assert "hold violations reported: 1" in result.stdout
    assert "FAIL: hold violation for 'posedge bunch_clk$TRELLIS_IO_IN' -> 'posedge late_clk'" in result.stdout


def test_hold_violation_seen_only_in_the_closing_lines_fails(tmp_path):
    result = run(log(tmp_path, 60000, CLOCKS, extra=CLOSING), "--route")
    assert result.returncode == 1 and "FAIL: hold" in result.stdout


def test_routed_figure_printed_as_an_error_wins(tmp_path):
    processing = [
        "Info: Max frequency for clock '$glbnet$processing_clk': 82.00 MHz (PASS at 80.00 MHz)",
        "ERROR: Max frequency for clock '$glbnet$processing_clk': 75.80 MHz (FAIL at 80.00 MHz)",
    ]
    result = run(log(tmp_path, 60000, CLOCKS[1:], extra=processing), "--route")
    assert result.returncode == 1
    assert "clock $glbnet$processing_clk at 75.80 MHz misses 80.00 MHz" in result.stdout


def test_other_nextpnr_error_fails(tmp_path):
    error = ["ERROR: Max frequency for posedge $glbnet$a -> posedge $glbnet$b: -1388.89 MHz (FAIL at 12.00 MHz)"]
    result = run(log(tmp_path, 60000, CLOCKS, extra=error), "--route")
    assert result.returncode == 1 and "FAIL: nextpnr error: Max frequency for posedge" in result.stdout


def test_planted_hold_violation_is_reported_by_nextpnr(tmp_path):
    environment = dict(os.environ, HOLD_PROBE_OUT=str(tmp_path))
    result = subprocess.run(["bash", str(ROOT / "flow/hold_probe/run.sh")], capture_output=True, text=True,
                            env=environment, timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "the planted violation is reported and fails the summary" in result.stdout
