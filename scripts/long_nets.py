#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def hierarchy(name, depth):
    parts = [part for part in re.split(r"[./]", name.lstrip("\\")) if part]
    return ".".join(parts[:depth]) if parts else name


def main():
    parser = argparse.ArgumentParser(description="List the nets of a placed nextpnr-ecp5 JSON whose sinks lie "
                                                 "farthest from their driver, grouped by the driver's hierarchy.")
    parser.add_argument("placed")
    parser.add_argument("--top", default="top", help="module name in the JSON, top in nextpnr output")
    parser.add_argument("--distance", type=int, default=40, help="tiles, Manhattan, to count a net as long")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels of the group name")
    parser.add_argument("--most", type=int, default=25)
    arguments = parser.parse_args()

    with open(arguments.placed) as handle:
        design = json.load(handle)
    module = design["modules"].get(arguments.top)
    if module is None:
        sys.exit(f"long_nets: no module {arguments.top} in {arguments.placed}")

    # PLACED CELLS
    position = {}
    drivers = {}
    sinks = defaultdict(list)
    unplaced = 0
    for name, cell in module["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            unplaced += 1
            continue
        position[name] = (int(match.group(1)), int(match.group(2)))
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = name
                else:
                    sinks[bit].append(name)
    if not position:
        sys.exit("long_nets: no placed cell, the JSON must come from a placed run")

    net_name = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in net_name or len(name) < len(net_name[bit])):
                net_name[bit] = name

    # DISTANCES
    rows = []
    for bit, driver in drivers.items():
        if driver not in position or not sinks.get(bit):
            continue
        x0, y0 = position[driver]
        far = max(abs(position[s][0] - x0) + abs(position[s][1] - y0) for s in sinks[bit] if s in position)
        rows.append((far, len(sinks[bit]), net_name.get(bit, f"bit {bit}"), driver))

    groups = defaultdict(lambda: [0, 0])
    for far, fanout, name, driver in rows:
        if far >= arguments.distance:
            group = groups[hierarchy(name, arguments.depth)]
            group[0] += 1
            group[1] = max(group[1], far)

    print(f"long_nets: {len(rows)} driven nets, {unplaced} cells without a BEL, "
          f"{sum(g[0] for g in groups.values())} nets reach {arguments.distance} tiles or more")
    print(f"{'nets':>6} {'farthest':>8}  group")
    for name, (count, far) in sorted(groups.items(), key=lambda item: -item[1][0])[:arguments.most]:
        print(f"{count:6d} {far:8d}  {name}")
    print(f"\n{'tiles':>6} {'fanout':>6}  net")
    for far, fanout, name, driver in sorted(rows, reverse=True)[:arguments.most]:
        print(f"{far:6d} {fanout:6d}  {name}")


if __name__ == "__main__":
    main()
