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
    parser.add_argument("--wirelength", action="store_true",
                        help="also sum each net's bounding box (HPWL) by unit and by bus, indices left out")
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
    by_unit = defaultdict(int)
    by_bus = defaultdict(lambda: [0, 0])
    for bit, driver in drivers.items():
        if driver not in position or not sinks.get(bit):
            continue
        x0, y0 = position[driver]
        placed = [position[s] for s in sinks[bit] if s in position]
        if not placed:
            continue
        far = max(abs(x - x0) + abs(y - y0) for x, y in placed)
        name = net_name.get(bit, f"bit {bit}")
        rows.append((far, len(sinks[bit]), name, driver))
        xs = [x0] + [x for x, _ in placed]
        ys = [y0] + [y for _, y in placed]
        box = max(xs) - min(xs) + max(ys) - min(ys)
        by_unit[hierarchy(driver, 2)] += box
        bus = by_bus[re.sub(r"_(TRELLIS|LUT4|CCU2C|DP16KD|MULT18).*", "", re.sub(r"\[\d+\]", "[]", name))]
        bus[0] += box
        bus[1] += 1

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

    if arguments.wirelength:
        total = sum(by_unit.values())
        print(f"\nwirelength: {total} tiles of bounding box (HPWL) over all nets")
        print(f"{'tiles':>8} {'share':>6}  driver unit")
        for name, box in sorted(by_unit.items(), key=lambda item: -item[1])[:arguments.most]:
            print(f"{box:8d} {100 * box / total:5.1f}%  {name}")
        print(f"\n{'tiles':>8} {'nets':>6} {'mean':>6}  bus")
        for name, (box, count) in sorted(by_bus.items(), key=lambda item: -item[1][0])[:arguments.most]:
            print(f"{box:8d} {count:6d} {box / count:6.1f}  {name}")


if __name__ == "__main__":
    main()
