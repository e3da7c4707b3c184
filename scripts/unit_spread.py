#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def main():
    parser = argparse.ArgumentParser(description="Where the cells of each named unit of a placed nextpnr-ecp5 "
                                                 "design lie: count, median tile, and the 10th to 90th "
                                                 "percentile box.")
    parser.add_argument("placed")
    parser.add_argument("prefixes", nargs="+", help="cell name prefix of a unit, for example core.g_side[0].sorter.")
    parser.add_argument("--top", default="top")
    arguments = parser.parse_args()

    with open(arguments.placed) as handle:
        module = json.load(handle)["modules"].get(arguments.top)
    if module is None:
        sys.exit(f"unit_spread: no module {arguments.top}")

    print(f"{'unit':40s} {'cells':>6s} {'median X,Y':>11s} {'X 10-90%':>9s} {'Y 10-90%':>9s}")
    missing = []
    for prefix in arguments.prefixes:
        xs, ys = [], []
        for name, cell in module["cells"].items():
            if not name.startswith(prefix):
                continue
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            found = BEL.match(bel)
            if found:
                xs.append(int(found.group(1)))
                ys.append(int(found.group(2)))
        if not xs:
            missing.append(prefix)
            continue
        xs.sort()
        ys.sort()
        tenth, ninetieth = len(xs) // 10, len(xs) * 9 // 10
        print(f"{prefix:40s} {len(xs):6d} {int(statistics.median(xs)):5d},{int(statistics.median(ys)):<5d}"
              f" {xs[tenth]:4d}-{xs[min(ninetieth, len(xs) - 1)]:<4d} {ys[tenth]:4d}-{ys[min(ninetieth, len(ys) - 1)]:<4d}")
    if missing:
        sys.exit(f"unit_spread: no placed cell under {', '.join(missing)}")


if __name__ == "__main__":
    main()
