#!/usr/bin/env python3
"""Write a copy of a yosys netlist in which no flip-flop has a set or reset, for
the first placement of flow/pnr.sh.

nextpnr-ecp5's static placer legalises one cell at a time, and a logic tile
takes flip-flops of one clock and one LSR net only. With the flip-flops spread
over nearly every tile, a flip-flop whose group has no free place left is
searched for without end (run record of the fifteenth attempt). The clock
enables are kept: a slice takes one enable only, which the placer does
legalise, and without them the paths into the enables were neither timed nor
placed for in the first placement (run record of the sixteenth attempt). A
flip-flop with a synchronous LSR and no enable gets its LSR net on its enable
pin instead, so that the path into it is timed and placed for under the same
slice rule; one with both keeps its enable, and its LSR path stays unseen. An
asynchronous LSR is tied off and not moved, since no path into it is timed.
The copy keeps every cell, net and clock, so the placement it gets holds every
logic cell where the real netlist can use it; flow/ff_legalise.py then moves
the flip-flops that share a tile with another LSR group. The copy is never
routed or used as a design.

usage: uniform_controls.py NETLIST.json OUT.json
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    design = json.load(open(source))
    tied = 0
    moved = 0
    flip_flops = 0
    for module in design["modules"].values():
        for name, cell in module["cells"].items():
            if cell["type"] != "TRELLIS_FF":
                continue
            flip_flops += 1
            connections = cell["connections"]
            parameters = cell["parameters"]
            lsr = connections.get("LSR", ["0"])
            asynchronous = parameters.get("SRMODE") == "ASYNC"
            if asynchronous:
                parameters["SRMODE"] = "LSR_OVER_CE"
            if lsr[0] in ("0", "1", "x"):
                continue
            if len(lsr) != 1 or not isinstance(lsr[0], int):
                sys.exit(f"uniform_controls: unexpected LSR connection {lsr} on {name}")
            enable = connections.get("CE", ["1"])[0]
            if not asynchronous and enable in ("0", "1", "x") \
                    and str(parameters.get("CEMUX", "1")).strip() == "1":
                connections["CE"] = lsr
                cell.setdefault("port_directions", {})["CE"] = "input"
                parameters["CEMUX"] = "CE"
                moved += 1
            connections["LSR"] = ["0"]
            tied += 1
    if flip_flops == 0:
        sys.exit("uniform_controls: no TRELLIS_FF in the netlist")
    json.dump(design, open(target, "w"))
    print(f"uniform_controls: {flip_flops} flip-flops, {tied} LSR inputs tied off, "
          f"{moved} of them moved onto an unused enable pin, clock enables kept")


if __name__ == "__main__":
    main()
