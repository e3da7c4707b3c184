#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 log and fail on a missed clock, a hold violation or a missing section."""
import argparse
import json
import re
import sys

EXPECTED_CLOCKS = ["processing_clk", "left_sclk", "right_sclk", "ethernet_clk", "rgmii_rxc", "osc_clk"]
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC",
             "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA"]
# A clock that fails after routing is printed as an error, so every prefix is taken and the last line wins.
FREQUENCY = re.compile(r"(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz "
                       r"\((PASS|FAIL) at ([0-9.]+) MHz\)")
# nextpnr prints the count only when it is not zero, so a clean log has neither line.
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (?:clock|path) (.*?):?$")
ERROR = re.compile(r"ERROR: (.*)$")
USAGE = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def utilisation(lines):
    start = next((i for i, line in enumerate(lines) if "Device utilisation:" in line), None)
    if start is None:
        sys.exit("summarize_pnr: no device utilisation section in the log")
    usage = {}
    for line in lines[start + 1:]:
        match = USAGE.match(line.strip("\n"))
        if not match:
            break
        usage[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for name in RESOURCES:
        if name not in usage:
            sys.exit(f"summarize_pnr: resource {name} missing from the utilisation section")
    return usage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--pack", action="store_true")
    mode.add_argument("--route", action="store_true")
    mode.add_argument("--place", action="store_true", help="a --no-route run: the clocks are the placer's estimate")
    parser.add_argument("--report")
    parser.add_argument("--expect", nargs="*", default=EXPECTED_CLOCKS)
    args = parser.parse_args()

    lines = open(args.log).read().splitlines()
    usage = utilisation(lines)
    print("resource      used  available")
    for name in RESOURCES:
        used, available = usage[name]
        print(f"{name:<13}{used:>6}  {available:>9}")
    if args.pack:
        over = [name for name, (used, available) in usage.items() if used > available]
        for name in over:
            print(f"FAIL: {name} uses {usage[name][0]} of {usage[name][1]}")
        return 1 if over else 0

    failed = []
    if not any("Program finished normally" in line for line in lines):
        failed.append("nextpnr did not finish normally")
    clocks = {}
    for line in lines:
        match = FREQUENCY.search(line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    if not clocks:
        failed.append("no clock frequency lines in the log")
    if args.place:
        print("clock frequencies are nextpnr's estimate after placement, not routed figures")
    print("clock                                  fmax MHz  target MHz  result")
    for name, (fmax, result, target) in sorted(clocks.items()):
        print(f"{name:<38}{fmax:>9.2f}  {target:>10.2f}  {result}")
        if result != "PASS":
            failed.append(f"clock {name} at {fmax:.2f} MHz misses {target:.2f} MHz")
    for expected in args.expect:
        if not any(expected in name for name in clocks):
            failed.append(f"expected clock {expected} is not timed")

    # hold and other errors
    hold_count = 0
    hold_paths = set()
    errors = set()
    for line in lines:
        count = HOLD_COUNT.search(line)
        path = HOLD_PATH.search(line)
        error = ERROR.search(line)
        if count:
            hold_count = max(hold_count, int(count.group(1)))
        if path:
            hold_paths.add(path.group(1))
        elif error and not FREQUENCY.search(line):
            errors.add(error.group(1).strip())
    print(f"hold violations reported: {hold_count}")
    if hold_count or hold_paths:
        failed.append(f"hold violations reported by nextpnr: {max(hold_count, len(hold_paths))}")
    for path in sorted(hold_paths):
        failed.append(f"hold violation for {path}")
    for message in sorted(errors):
        failed.append(f"nextpnr error: {message}")

    if args.report:
        try:
            json.load(open(args.report))
        except (OSError, ValueError) as error:
            failed.append(f"report {args.report} unreadable: {error}")
    for reason in failed:
        print(f"FAIL: {reason}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
