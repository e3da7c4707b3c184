#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from salado.case import write_case  # noqa: E402
from salado.generator import SCENARIOS, make_run  # noqa: E402
from salado.links import ALIGNMENT_FRAMES  # noqa: E402

ORIGIN = "scripts/gen_cases.py"

# scenario, seed, events
CASES = (
    ("typical", 1, 60),
    ("dense_pileup", 1, 60),
    ("overlapping_jets", 1, 60),
    ("tied_jets", 1, 60),
    ("saturated", 1, 60),
    ("wrap_seeds", 1, 60),
    ("max_occupancy", 1, 60),
    ("empty", 1, 40),
    ("random_params", 1, 60),
    ("crc_only", 1, 90),
    ("idle_loss", 1, 90),
    ("header_flip", 1, 80),
    ("bit_slip", 1, 90),
    ("dead_link", 1, 90),
    ("outside_window", 1, 110),
    ("number_disagree", 1, 80),
    ("step_1_wrap", 1, 60),
    ("step_16_wrap", 1, 60),
    ("upstream_jump", 1, 110),
    ("persistent_crc", 1, 100),
    ("common_shift", 1, 110),
    ("masked_links", 1, 60),
    ("stuck_link", 1, 70),
    ("eye_drift", 1, 110),
)


def drift_errors(run, results):
    """Events where a drifting link's zeros differ from the specification's count.

    A drift one bit later acts as a repeated bit inside the frame, which zeroes that frame and
    R + 1 more. One bit earlier loses a bit, so the next idle pattern ends inside the Search
    period and Alignment starts a period later, R + 2 more.
    """
    errors = []
    for fault in (fault for fault in run.faults if fault.kind == "drift"):
        last = fault.event + ALIGNMENT_FRAMES + (1 if fault.value > 0 else 2)
        for event in range(fault.event - 1, min(last + 2, run.events)):
            zeroed = results[event].reasons[fault.link] != "good"
            if zeroed != (fault.event <= event <= last):
                errors.append((fault.link, event, results[event].reasons[fault.link]))
    return errors


def main():
    parser = argparse.ArgumentParser(description="Write the short committed test cases into tests/cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("names", nargs="*", help="scenarios to write, all by default")
    arguments = parser.parse_args()

    missing = set(SCENARIOS) - {name for name, _, _ in CASES}
    if missing:
        print(f"scenarios without a case: {', '.join(sorted(missing))}")
        return 1

    for name, seed, events in CASES:
        if arguments.names and name not in arguments.names:
            continue
        folder = os.path.join(arguments.out, name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        run = make_run(name, seed, events)
        results = write_case(run, folder, ORIGIN)
        errors = drift_errors(run, results)
        if errors:
            print(f"{name}: drifting links zeroed against the rule at (link, event, reason) {errors}")
            return 1
        compared = sum(1 for result in results if result is not None and result.care)
        print(f"{name:18s} {events:4d} events {compared:4d} compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
