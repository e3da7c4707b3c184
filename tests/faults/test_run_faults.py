import csv
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "original", "replacement", "check", "status", "note"]


def table(path, rows):
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def row(identity, original, replacement):
    return {"id": identity, "file": "constraints/salado_jf.lpf", "anchor": 'FREQUENCY PORT "bunch_clk" 40 MHZ;',
            "occurrence": 1, "operator": "frequency", "original": original, "replacement": replacement,
            "check": "python3 scripts/check_pinout.py --netlist /nonexistent.json --top x || "
                     "python3 -c \"import sys; sys.exit('20 MHZ' in open('constraints/salado_jf.lpf').read())\"",
            "status": "active", "note": "self-test"}


def run(tmp_path, rows, *options, environment=None, known=""):
    path = tmp_path / "faults.csv"
    table(path, rows)
    known_path = tmp_path / "known_misses.txt"
    known_path.write_text(known)
    return subprocess.run([sys.executable, str(ROOT / "scripts/run_faults.py"), "--table", str(path),
                           "--work", str(tmp_path / "work"), "--known", str(known_path), *options],
                          capture_output=True, text=True, env=environment)


def test_caught_faults_pass(tmp_path):
    result = run(tmp_path, [row(f"T{n}", "40 MHZ", "20 MHZ") for n in range(3)])
    assert result.returncode == 0, result.stdout
    assert "3 caught, 0 known misses, 0 not caught" in result.stdout


def test_surviving_fault_fails(tmp_path):
    rows = [row(f"T{n}", "40 MHZ", "20 MHZ") for n in range(3)] + [row("T9", "40 MHZ", "40.0 MHZ")]
    rows[-1]["check"] = "true"
    result = run(tmp_path, rows)
    assert result.returncode == 1
    assert "T9    survived" in result.stdout


def test_missing_line_fails(tmp_path):
    rows = [row(f"T{n}", "40 MHZ", "20 MHZ") for n in range(3)]
    rows[0]["anchor"] = "no such line"
    result = run(tmp_path, rows)
    assert result.returncode == 1
    assert "not found" in result.stdout


def test_too_few_faults_fail(tmp_path):
    result = run(tmp_path, [row("T1", "40 MHZ", "20 MHZ")])
    assert result.returncode == 1
    assert "at least 3 are required" in result.stdout


def test_fault_that_stops_the_build_is_no_catch(tmp_path):
    rows = [row(f"T{n}", "40 MHZ", "20 MHZ") for n in range(3)]
    rows[1]["check"] = ("if grep -q '20 MHZ' constraints/salado_jf.lpf; then "
                        "echo '%Error: Exiting due to 1 error(s)'; exit 1; fi")
    result = run(tmp_path, rows)
    assert result.returncode == 1
    assert "T1    no build" in result.stdout


def test_check_that_fails_without_the_fault_is_no_catch(tmp_path):
    rows = [row(f"T{n}", "40 MHZ", "20 MHZ") for n in range(3)]
    rows[2]["check"] = "false"
    result = run(tmp_path, rows)
    assert result.returncode == 1
    assert "T2    error" in result.stdout and "fails without the fault" in result.stdout


def test_equivalent_fault_stays_listed_and_is_not_run(tmp_path):
    rows = [row(f"T{n}", "40 MHZ", "20 MHZ") for n in range(4)]
    rows[3].update(check="false", status="equivalent", note="same logic")
    result = run(tmp_path, rows)
    assert result.returncode == 0, result.stdout
    assert "T3    equivalent" in result.stdout and "same logic" in result.stdout


def test_unknown_status_fails(tmp_path):
    rows = [row(f"T{n}", "40 MHZ", "20 MHZ") for n in range(4)]
    rows[3]["status"] = "skipped"
    result = run(tmp_path, rows)
    assert result.returncode == 1
    assert "status 'skipped'" in result.stdout


def test_inactive_row_needs_a_reason(tmp_path):
    rows = [row(f"T{n}", "40 MHZ", "20 MHZ") for n in range(4)]
    rows[3].update(status="no build", note="")
    result = run(tmp_path, rows)
    assert result.returncode == 1
    assert "without a reason" in result.stdout


def test_checks_build_in_their_own_copy(tmp_path):
    rows = [row(f"T{n}", "40 MHZ", "20 MHZ") for n in range(3)]
    for each in rows:
        each["check"] = 'test -z "${TOP_TB_BUILD:-}${ONLY:-}" && test "$JOBS" = 1 && (' + each["check"] + ')'
    environment = dict(os.environ, TOP_TB_BUILD=str(tmp_path / "shared"), ONLY="typical")
    result = run(tmp_path, rows, "--check-jobs", "1", environment=environment)
    assert result.returncode == 0, result.stdout
    assert "3 caught, 0 known misses, 0 not caught" in result.stdout


def test_draw_only_adds_rows(tmp_path):
    path = tmp_path / "faults.csv"
    path.write_text((ROOT / "tests/faults/faults.csv").read_text())
    before = list(csv.DictReader(path.open()))
    result = subprocess.run([sys.executable, str(ROOT / "scripts/draw_faults.py"), "--seed", "1", "--table", str(path)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    after = list(csv.DictReader(path.open()))
    assert after[:len(before)] == before
    added = after[len(before):]
    assert len(added) == 7
    units = ["overlap_unit", "seed_sort", "seed_lane", "tower_store", "event_grid", "link_receiver"]
    for unit, drawn in zip(units, added):
        assert unit in drawn["file"] and drawn["check"].endswith(("tb/core/run.sh", "tb/top/run.sh short"))
    assert added[-1]["file"].startswith(("flow/", "constraints/")) and "test_flow_settings" in added[-1]["check"]
    for drawn in added:
        lines = [line.strip() for line in (ROOT / drawn["file"]).read_text().splitlines()]
        assert lines.count(drawn["anchor"]) >= int(drawn["occurrence"]) and drawn["original"] in drawn["anchor"]


def test_listed_survivor_is_a_known_miss(tmp_path):
    rows = [row(f"T{n}", "40 MHZ", "20 MHZ") for n in range(3)] + [row("T9", "40 MHZ", "40.0 MHZ")]
    rows[-1]["check"] = "true"
    result = run(tmp_path, rows, known="T9 the check cannot see it\n")
    assert result.returncode == 0, result.stdout
    assert "T9    known" in result.stdout
    assert "3 caught, 1 known misses, 0 not caught" in result.stdout


def test_listed_fault_that_is_caught_fails(tmp_path):
    rows = [row(f"T{n}", "40 MHZ", "20 MHZ") for n in range(3)]
    result = run(tmp_path, rows, known="T1 listed by mistake\n")
    assert result.returncode == 1
    assert "T1    UNLISTED" in result.stdout


def test_known_miss_needs_a_reason_and_a_row(tmp_path):
    rows = [row(f"T{n}", "40 MHZ", "20 MHZ") for n in range(3)]
    assert run(tmp_path, rows, known="T1\n").returncode == 1
    result = run(tmp_path, rows, known="T7 no such row\n")
    assert result.returncode == 1
    assert "known miss T7 is not an active row" in result.stdout
