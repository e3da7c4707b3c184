#!/usr/bin/env python3
"""Plant each fault of the table in a copy of the tree and require its check to fail."""
import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIMEOUT_SECONDS = 1500
BUILD_FAILURE = re.compile(r"Verilator build|syntax error|%Error: Exiting due to|^%Error-", re.M)
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "original", "replacement", "check", "status", "note"]

# Rows that are run, and rows kept for the record. A row leaves the run only when
# its fault does not build or its logic is deleted. An equivalent fault stays listed.
STATUSES = {"active", "equivalent", "no build", "deleted"}

# Build folders and run selections that a caller may have set. Every check must
# write under its own copy, so that parallel checks never share a build.
SCRUBBED = re.compile(r"_BUILD$|_SOURCES$|^(ONLY|KNOWN_MISSES|REPORT_ONLY|TABLES|TOP)$")


class FaultError(Exception):
    pass


def tree_files():
    listing = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT, check=True,
                             capture_output=True, text=True).stdout.split("\n")
    return [name for name in listing if name and not name.startswith("build/") and (ROOT / name).is_file()]


def read_table(path):
    """Rows of the table, or a list of the problems that stop it from being run."""
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            return [], [f"columns {reader.fieldnames}, expected {FIELDS}"]
        rows = list(reader)
    problems = []
    seen = set()
    for number, row in enumerate(rows, start=2):
        if None in row or any(row[field] is None for field in FIELDS):
            problems.append(f"line {number}: wrong number of fields")
            continue
        if row["id"] in seen:
            problems.append(f"line {number}: {row['id']} is listed twice")
        seen.add(row["id"])
        if row["status"] not in STATUSES:
            problems.append(f"line {number}: {row['id']} has status {row['status']!r}")
        if not row["occurrence"].isdigit() or int(row["occurrence"]) < 1:
            problems.append(f"line {number}: {row['id']} has occurrence {row['occurrence']!r}")
        if not row["check"].strip():
            problems.append(f"line {number}: {row['id']} has no check")
        if row["status"] != "active" and not row["note"].strip():
            problems.append(f"line {number}: {row['id']} is {row['status']} without a reason")
    return rows, problems


def plant(copy, row):
    path = copy / row["file"]
    if not path.is_file():
        raise FaultError(f"{row['id']}: {row['file']} does not exist")
    lines = path.read_text().split("\n")
    wanted = int(row["occurrence"])
    seen = 0
    for index, line in enumerate(lines):
        if line.strip() == row["anchor"]:
            seen += 1
            if seen == wanted:
                if row["original"] not in line:
                    raise FaultError(f"{row['id']}: {row['original']!r} not in its line")
                lines[index] = line.replace(row["original"], row["replacement"], 1)
                if lines[index] == line:
                    raise FaultError(f"{row['id']}: the fault leaves its line unchanged")
                path.write_text("\n".join(lines))
                return
    raise FaultError(f"{row['id']}: line {row['anchor']!r} (occurrence {wanted}) not found in {row['file']}")


def copy_tree(files, copy):
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)


def check(command, copy, log, environment):
    """Exit status of the check in its copy, or None after the time-out."""
    start = time.monotonic()
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, shell=True, cwd=copy, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_SECONDS, env=environment)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, time.monotonic() - start


def baseline(name, command, files, work, environment):
    copy = work / name
    copy_tree(files, copy)
    log = work / f"{name}.log"
    status, seconds = check(command, copy, log, environment)
    if status == 0:
        shutil.rmtree(copy, ignore_errors=True)
    return status, seconds, log


def run(row, files, work, environment):
    copy = work / row["id"]
    copy_tree(files, copy)
    try:
        plant(copy, row)
    except FaultError as error:
        return "error", str(error), 0.0
    log = work / f"{row['id']}.log"
    status, seconds = check(row["check"], copy, log, environment)
    if status is None:
        return "error", f"check timed out after {TIMEOUT_SECONDS} s", seconds
    if status == 0:
        return "survived", f"check passed with the fault planted, see {log}", seconds
    # A fault that stops the build is no catch, and such a row leaves the table.
    if BUILD_FAILURE.search(log.read_text(errors="replace")):
        return "no build", f"the design did not build with the fault, see {log}", seconds
    shutil.rmtree(copy, ignore_errors=True)
    return "caught", f"check failed (exit {status})", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=Path, default=ROOT / "tests/faults/faults.csv")
    parser.add_argument("--work", type=Path, default=ROOT / "build/faults")
    # Three checks at once with JOBS=2 each stay near six cores. The core bench
    # starts all its cases together and builds with eight jobs whatever JOBS is.
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("FAULT_JOBS", "3")),
                        help="checks run at once")
    parser.add_argument("--check-jobs", type=int, default=2, help="JOBS given to each check")
    parser.add_argument("--known", type=Path, default=ROOT / "tests/faults/known_misses.txt",
                        help="faults that survive their check, one a line: id, then the reason")
    args = parser.parse_args()

    # A listed fault that survives is reported and does not fail the run. A listed
    # fault that is caught fails it, so the list never outlives the miss.
    if not args.known.is_file():
        print(f"run_faults: FAIL: {args.known} is missing")
        return 1
    known = {}
    for number, line in enumerate(args.known.read_text().splitlines(), 1):
        if not line.strip():
            continue
        identity, _, reason = line.strip().partition(" ")
        if not reason.strip():
            print(f"run_faults: FAIL: {args.known} line {number}: no reason given for {identity}")
            return 1
        known[identity] = reason.strip()

    rows, problems = read_table(args.table)
    problems += [f"known miss {identity} is not an active row" for identity in known
                 if identity not in {row["id"] for row in rows if row["status"] == "active"}]
    for problem in problems:
        print(f"run_faults: FAIL: {args.table}: {problem}")
    if problems:
        return 1
    active = [row for row in rows if row["status"] == "active"]
    if len(active) < 3:
        print(f"run_faults: FAIL: {len(active)} active faults, at least 3 are required")
        return 1
    if not any(row["file"].startswith(("constraints/", "flow/")) for row in active):
        print("run_faults: FAIL: no active fault in the constraints or the flow")
        return 1
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    files = tree_files()
    environment = {name: value for name, value in os.environ.items() if not SCRUBBED.search(name)}
    environment["JOBS"] = str(args.check_jobs)

    # BASELINES AND FAULTS
    # Each check must pass on the tree without a fault, or its failures prove nothing.
    # The top-level checks take longest, so they start first.
    commands = sorted({row["check"] for row in active}, key=lambda command: ("tb/top" not in command, command))
    names = {command: f"baseline{index + 1}" for index, command in enumerate(commands)}
    jobs = [("baseline", command, command) for command in commands] + [("fault", row, row["check"]) for row in active]
    jobs.sort(key=lambda job: "tb/top" not in job[2])
    start = time.monotonic()

    def work(job):
        kind, item, command = job
        if kind == "baseline":
            return (kind, item), baseline(names[command], command, files, args.work, environment)
        return (kind, item), run(item, files, args.work, environment)

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(work, jobs))

    # RESULTS
    baselines = {}
    for (kind, item), outcome in results:
        if kind == "baseline":
            status, seconds, log = outcome
            baselines[item] = status == 0
            verdict = "passes" if status == 0 else ("timed out" if status is None else f"FAILS (exit {status})")
            print(f"{names[item]} {verdict} {seconds:.0f} s: {item}" + ("" if status == 0 else f", see {log}"))
    failed = 0
    misses = 0
    for (kind, item), outcome in results:
        if kind != "fault":
            continue
        verdict, detail, seconds = outcome
        if not baselines[item["check"]]:
            verdict, detail = "error", f"its check fails without the fault ({names[item['check']]})"
        if item["id"] in known:
            if verdict == "survived":
                verdict, detail = "known", f"survives, listed: {known[item['id']]}"
            elif verdict == "caught":
                verdict, detail = "UNLISTED", "caught although listed as a known miss, remove it from the list"
        print(f"{item['id']:<5} {verdict:<9} {seconds:5.0f} s  {item['file']}: {item['original']!r} -> "
              f"{item['replacement']!r}: {detail}")
        failed += verdict not in ("caught", "known")
        misses += verdict == "known"
    for row in rows:
        if row["status"] != "active":
            print(f"{row['id']:<5} {row['status']:<9}          {row['file']}: {row['note']}")
    print(f"run_faults: {len(active) - failed - misses} caught, {misses} known misses, {failed} not caught, "
          f"{time.monotonic() - start:.0f} s with {args.jobs} checks at once")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
