#!/usr/bin/env python3
"""Draw planted faults into the committed fault table. Existing rows are never changed."""
import argparse
import csv
import random
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests/faults/faults.csv"
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "original", "replacement", "check", "status", "note"]

# Each operator maps one token of a line to its faulty form.
RTL_OPERATORS = {
    "relational": [(" >= ", " > "), (" > ", " >= "), (" == ", " != "), (" != ", " == ")],
    "arithmetic": [(" + ", " - "), (" - ", " + ")],
    "logical": [(" && ", " || "), (" || ", " && "), (" & ", " | "), (" | ", " & ")],
    "negation": [("!", ""), ("~", "")],
    "constant": [],
}
CONSTRAINT_OPERATORS = {
    "site": [],
    "io_type": [("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")],
    "frequency": [],
}
FLOW_OPERATORS = {
    "device": [("--85k", "--45k")],
    "package": [("--package CABGA756", "--package CABGA381")],
    "speed": [("--speed 8", "--speed 6")],
    "synthesis": [("synth_ecp5 -nowidelut", "synth_ecp5")],
    "frequency": [],
}

# DRAWN FILES
# One group per hard unit. RTL rows go round the groups in this order, so that
# every unit gets a row before any gets a second.
HARD_UNITS = [
    ["rtl/core/overlap_unit.sv"],
    ["rtl/core/seed_sorter.sv", "rtl/core/seed_sort_insert.sv", "rtl/core/seed_sort_order.sv"],
    ["rtl/core/seed_lane.sv"],
    ["rtl/core/tower_store.sv"],
    ["rtl/link/event_grid.sv"],
    ["rtl/link/link_receiver.sv"],
]
FLOW_FILES = ["flow/synth.sh", "flow/pnr.sh", "constraints/salado_jf.lpf"]

# CHECKS
# The link units are seen only at the pins, so their rows take the top-level runs
# with link faults, losses of lock and relocks. The processing core from the tower
# store on has its own bench, which is much cheaper than a top-level build.
LINK_RUNS = ("typical bit_slip crc_only header_flip idle_loss dead_link persistent_crc outside_window "
             "common_shift upstream_jump typical_relock latest_link_relock dying_links")
CHECKS = [
    (re.compile(r"^rtl/core/"), "bash tb/core/run.sh"),
    (re.compile(r"^rtl/link/"), f'ONLY="{LINK_RUNS}" bash tb/top/run.sh short'),
    (re.compile(r"^constraints/"), "python3 -m pytest -q tests/pinout"),
]
FLOW_CHECK = "python3 -m pytest -q tests/flow/test_flow_settings.py"


def check_for(path):
    for pattern, command in CHECKS:
        if pattern.search(path):
            return command
    return None


def code_part(line):
    return line.split("//", 1)[0]


def candidates_rtl(path, lines):
    found = []
    for index, line in enumerate(lines):
        code = code_part(line)
        stripped = code.strip()
        if not stripped or stripped.startswith(("module", "input", "output", "logic", "localparam", "parameter",
                                                "import", "typedef", "`", "for (genvar", "$")):
            continue
        if "<=" in code and " <= " in code and not re.search(r"\bif\b|\?", code):
            assignment = True
        else:
            assignment = False
        for operator, pairs in RTL_OPERATORS.items():
            if operator == "constant":
                for match in re.finditer(r"(?<![\w'])(\d+)'d(\d+)|(?<![\w'\[:])([1-9]\d*)(?![\w'\]:])", code):
                    found.append((index, operator, match.group(0), None))
                continue
            for original, replacement in pairs:
                if original in code:
                    if operator == "negation" and original == "!" and "!=" in code:
                        continue
                    if assignment and original.strip() in ("<", "<="):
                        continue
                    found.append((index, operator, original, replacement))
    return found


def candidates_constraints(path, lines):
    found = []
    for index, line in enumerate(lines):
        if line.startswith("LOCATE COMP"):
            found.append((index, "site", None, None))
        for original, replacement in CONSTRAINT_OPERATORS["io_type"]:
            if original in line:
                found.append((index, "io_type", original, replacement))
        if line.startswith("FREQUENCY PORT"):
            found.append((index, "frequency", None, None))
    return found


def candidates_flow(path, lines):
    found = []
    for index, line in enumerate(lines):
        if line.lstrip().startswith("#"):
            continue
        if line.startswith("FREQUENCY PORT"):
            found.append((index, "frequency", None, None))
            continue
        for operator, pairs in FLOW_OPERATORS.items():
            for original, replacement in pairs:
                if original in line:
                    found.append((index, operator, original, replacement))
    return found


def finish(operator, line, original, replacement, rng, lines):
    if operator == "constant":
        match = re.match(r"(\d+)'d(\d+)", original)
        if match:
            return original, f"{match.group(1)}'d{int(match.group(2)) + 1}"
        return original, str(int(original) + 1)
    if operator == "site":
        site = re.search(r'SITE "([A-Z]+\d+)"', line).group(1)
        others = sorted({re.search(r'SITE "([A-Z]+\d+)"', other).group(1)
                         for other in lines if other.startswith("LOCATE COMP")} - {site})
        return f'SITE "{site}"', f'SITE "{rng.choice(others)}"'
    if operator == "frequency":
        value = re.search(r"(\d+) MHZ", line).group(1)
        return f"{value} MHZ", f"{int(value) * 2} MHZ"
    return original, replacement


def groups_from(patterns):
    """Each pattern is one group of files, for example rtl/core/seed_sort*.sv."""
    groups = []
    for pattern in patterns:
        names = sorted(str(path.relative_to(ROOT)) for path in ROOT.glob(pattern) if path.is_file())
        if not names:
            raise SystemExit(f"draw_faults: no file matches {pattern}")
        unchecked = [name for name in names if not check_for(name)]
        if unchecked:
            raise SystemExit(f"draw_faults: no check for {', '.join(unchecked)}")
        groups.append(names)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--rtl", type=int, default=6, help="rows drawn from the RTL")
    parser.add_argument("--constraints", type=int, default=0, help="rows drawn from the pin plan")
    parser.add_argument("--flow", type=int, default=1, help="rows drawn from the flow settings")
    parser.add_argument("--files", nargs="*",
                        help="RTL groups as glob patterns, one group each, default the hard units")
    parser.add_argument("--table", type=Path, default=TABLE)
    args = parser.parse_args()

    rows = list(csv.DictReader(args.table.open())) if args.table.exists() else []
    next_id = 1 + max((int(row["id"][1:]) for row in rows), default=0)
    rng = random.Random(args.seed)
    rtl_groups = groups_from(args.files) if args.files else HARD_UNITS
    for group in rtl_groups:
        for name in group:
            if not (ROOT / name).is_file():
                raise SystemExit(f"draw_faults: {name} does not exist")
    draws = [(rtl_groups, candidates_rtl, args.rtl, check_for),
             ([["constraints/salado_jf.lpf"]], candidates_constraints, args.constraints, check_for),
             ([FLOW_FILES], candidates_flow, args.flow, lambda path: FLOW_CHECK)]
    for groups, finder, count, check in draws:
        drawn = 0
        while drawn < count:
            group = groups[drawn % len(groups)]
            usable = [name for name in group if finder(name, (ROOT / name).read_text().splitlines())]
            if not usable:
                raise SystemExit(f"draw_faults: no line of {', '.join(group)} takes an operator")
            path = rng.choice(usable)
            lines = (ROOT / path).read_text().splitlines()
            index, operator, original, replacement = rng.choice(finder(path, lines))
            original, replacement = finish(operator, lines[index], original, replacement, rng, lines)
            anchor = lines[index].strip()
            if any(row["file"] == path and row["anchor"] == anchor and row["original"] == original
                   and row["replacement"] == replacement for row in rows):
                continue
            occurrence = sum(1 for line in lines[:index + 1] if line.strip() == anchor)
            rows.append({"id": f"F{next_id}", "file": path, "anchor": anchor, "occurrence": occurrence,
                         "operator": operator, "original": original, "replacement": replacement,
                         "check": check(path), "status": "active", "note": f"drawn with seed {args.seed}"})
            print(f"F{next_id}: {path}:{index + 1}: {anchor!r}: {original!r} -> {replacement!r}")
            next_id += 1
            drawn += 1

    with args.table.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
