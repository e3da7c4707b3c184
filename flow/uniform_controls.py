#!/usr/bin/env python3
"""Write a copy of a yosys netlist in which every flip-flop has a constant clock
enable and no set or reset, for the first placement of flow/pnr.sh.

nextpnr-ecp5's static placer legalises one cell at a time, and a logic tile
takes flip-flops of one clock and one LSR net only, and a slice flip-flops of
one clock enable only. With the flip-flops spread over nearly every tile, a
flip-flop whose group has no free place left is searched for without end
(run record of the fifteenth attempt). The copy keeps every cell, net and
clock, so the placement it gets holds every logic cell where the real netlist
can use it; flow/ff_legalise.py then moves the flip-flops that share a tile or
slice with another group. The copy is never routed or used as a design.

usage: uniform_controls.py NETLIST.json OUT.json
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    design = json.load(open(source))
    tied = {"CE": 0, "LSR": 0}
    flip_flops = 0
    for module in design["modules"].values():
        for cell in module["cells"].values():
            if cell["type"] != "TRELLIS_FF":
                continue
            flip_flops += 1
            connections = cell["connections"]
            for port, constant in (("CE", "1"), ("LSR", "0")):
                if connections.get(port, [constant])[0] != constant:
                    connections[port] = [constant]
                    tied[port] += 1
            if cell["parameters"].get("SRMODE") == "ASYNC":
                cell["parameters"]["SRMODE"] = "LSR_OVER_CE"
    if flip_flops == 0:
        sys.exit("uniform_controls: no TRELLIS_FF in the netlist")
    json.dump(design, open(target, "w"))
    print(f"uniform_controls: {flip_flops} flip-flops, {tied['CE']} clock enables "
          f"and {tied['LSR']} LSR nets tied off")


if __name__ == "__main__":
    main()
