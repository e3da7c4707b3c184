#!/usr/bin/env python3
"""List the flip-flops whose synchronous reset or set net is shared by fewer
than LIMIT flip-flops of the same clock, for `dffunmap -srst-only` before
yosys maps flip-flops to the ECP5 cells.

An ECP5 logic tile holds eight flip-flops that must share clock and LSR net,
so a reset net of one flip-flop takes a whole tile for it. At 75% of the
device's flip-flops nextpnr-ecp5 cannot place the design with 1,624 clock and
LSR groups (run record of the fifteenth attempt); a reset made logic costs at
most a LUT input, often one already free in the LUT that feeds the flip-flop.

usage: small_resets.py TOP.json LIMIT OUT.sel
TOP.json is yosys's write_json of the top module after the coarse and gate
mapping of synth_ecp5 (before map_ffs), with generic $_SDFF*_ cells. OUT.sel
lists the flip-flops as MODULE/CELL lines for yosys's `select -read`.
"""
import collections
import json
import re
import sys

SDFF = re.compile(r"^\$_SDFF(?:CE|E)?_([NP])([NP])([01])([NP])?_$")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    limit = int(sys.argv[2])
    tops = [name for name, m in design["modules"].items() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"small_resets: {len(tops)} top modules in the design")
    module = design["modules"][tops[0]]
    groups = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        m = SDFF.match(cell["type"])
        if not m:
            continue
        connections = cell["connections"]
        key = (connections["C"][0], m[1], connections["R"][0], m[2])   # clock and its edge, reset and its level
        groups[key].append(name)
    if not groups:
        sys.exit("small_resets: no synchronous-reset flip-flop in the design, nothing to check")
    chosen = sorted(name for members in groups.values() if len(members) < limit for name in members)
    small = sum(1 for members in groups.values() if len(members) < limit)
    with open(sys.argv[3], "w") as out:
        for name in chosen:
            out.write(f"{tops[0]}/{name}\n")
    print(f"small_resets: {small} of {len(groups)} reset groups have fewer than {limit} flip-flops; "
          f"{len(chosen)} flip-flops listed")


if __name__ == "__main__":
    main()
