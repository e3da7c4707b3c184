#!/usr/bin/env python3
"""Open the carry ends of ECP5 carry chains that do not need them, in a yosys JSON netlist.

nextpnr-ecp5 adds a feed-in carry cell (two logic cells) before every chain
whose carry input is connected, a constant included, and a feed-out carry
cell after every chain whose last carry output is connected, whether or not
anything reads it. yosys ties the carry input of every chain to a constant
and connects every carry output, so each inferred chain costs four logic
cells more than its CCU2C cells. This pass removes the two that the logic
does not need, and changes no output of the netlist:

* Open carry output. A CCU2C whose COUT nothing reads (no cell input and no
  module output) gets COUT unconnected, so nextpnr adds no feed-out.

* Open carry input. A chain head whose carry input is a constant and whose
  first sum S0 nothing reads gets the constant folded into its first half:
  the half's LUT4 gives 0 and its LUT2 gives the carry out of the half, so
  the half ignores its carry input, and CIN is left unconnected. C0 and D0
  are tied high, which nextpnr leaves open, so the LUT4 reads INIT0 bits 15
  to 12. nextpnr's own feed-in cell works the same way.

A half of a CCU2C computes S = LUT4 ^ CIN and COUT = LUT4 ? CIN : LUT2 with
INJECT1 = "NO", and S = LUT4, COUT = LUT4 & CIN with INJECT1 = "YES" (the
LUT2 being INIT bits 3 to 0 on B A). Every rewritten head is checked here on
all four values of A0 and B0 and both values of the carry input: the new
carry out of the first half must equal the old one, and any difference
stops the pass. The second half and the rest of the chain are unchanged, so
every output that is read keeps its value.

usage: open_carry.py IN.json OUT.json [--top NAME]
       open_carry.py --self-test
"""
import argparse
import collections
import json
import sys


def lut4(init, a, b, c, d):
    return (init >> (d * 8 + c * 4 + b * 2 + a)) & 1


def lut2(init, a, b):
    return (init >> (b * 2 + a)) & 1


def half_carry(init, inject, cin, a, b, c, d):
    """Carry out of one CCU2C half."""
    select = lut4(init, a, b, c, d)
    if inject == "YES":
        return select & cin
    return cin if select else lut2(init, a, b)


def parse_init(value):
    if isinstance(value, int):
        return value
    text = str(value)
    if set(text) <= {"0", "1"}:
        return int(text, 2)
    raise ValueError("unparsed INIT value %r" % (value,))


def constant(bit):
    """0 or 1 for a constant netlist bit, None for a net or an undefined bit."""
    if bit in ("0", "1"):
        return int(bit)
    return None


def folded_head(init, inject, cin, c0, d0):
    """INIT0 of a first half that ignores its carry input, with C0 = D0 = 1.

    The new LUT2 gives the old carry out of the half for each A0 and B0, and
    the new LUT4 gives 0, so the new carry out is the LUT2 whatever CIN is.
    """
    new = 0
    for a in (0, 1):
        for b in (0, 1):
            if half_carry(init, inject, cin, a, b, c0, d0):
                new |= 1 << (b * 2 + a)
    return new


def check_head(old_init, old_inject, cin, c0, d0, new_init):
    """Raise if the rewritten half's carry out differs from the old one anywhere."""
    for a in (0, 1):
        for b in (0, 1):
            old = half_carry(old_init, old_inject, cin, a, b, c0, d0)
            for any_cin in (0, 1):
                new = half_carry(new_init, "NO", any_cin, a, b, 1, 1)
                if new != old:
                    raise AssertionError(
                        "rewritten head differs at A=%d B=%d CIN=%d: INIT0 %04x -> %04x"
                        % (a, b, any_cin, old_init, new_init))


def open_carries(netlist, top):
    module = netlist["modules"][top]
    cells = module["cells"]

    # Every bit read by a cell input or a module output.
    readers = collections.Counter()
    for cell in cells.values():
        directions = cell.get("port_directions")
        if directions is None:
            raise ValueError("cell without port directions; write the JSON with yosys write_json")
        for port, bits in cell["connections"].items():
            if directions[port] != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit] += 1
    for port in module["ports"].values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    readers[bit] += 1

    carry_outputs = set()
    for cell in cells.values():
        if cell["type"] == "CCU2C":
            bit = cell["connections"]["COUT"][0]
            if isinstance(bit, int):
                carry_outputs.add(bit)

    counts = collections.Counter()
    for name, cell in cells.items():
        if cell["type"] != "CCU2C":
            continue
        counts["carry cells"] += 1
        ports = cell["connections"]
        params = cell["parameters"]

        # OPEN CARRY OUTPUT
        cout = ports["COUT"][0]
        if isinstance(cout, int) and readers[cout] == 0:
            ports["COUT"] = ["x"]
            counts["carry outputs opened"] += 1

        # OPEN CARRY INPUT
        cin_bit = ports["CIN"][0]
        if cin_bit in carry_outputs:
            continue
        counts["chain heads"] += 1
        cin = constant(cin_bit)
        c0 = constant(ports["C0"][0])
        d0 = constant(ports["D0"][0])
        s0 = ports["S0"][0]
        s0_read = isinstance(s0, int) and readers[s0] > 0
        if cin is None or c0 is None or d0 is None or s0_read:
            counts["chain heads kept"] += 1
            continue
        inject = params.get("INJECT1_0", "YES")
        if inject not in ("YES", "NO"):
            raise ValueError("%s: unparsed INJECT1_0 %r" % (name, inject))
        old_init = parse_init(params.get("INIT0", "0"))
        new_init = folded_head(old_init, inject, cin, c0, d0)
        check_head(old_init, inject, cin, c0, d0, new_init)
        params["INIT0"] = format(new_init, "016b")
        params["INJECT1_0"] = "NO"
        ports["C0"] = ["1"]
        ports["D0"] = ["1"]
        ports["CIN"] = ["x"]
        if isinstance(s0, int):
            ports["S0"] = ["x"]
        counts["carry inputs opened"] += 1
    return counts


def self_test():
    """The check must refuse a wrong rewrite, and accept the right one."""
    # yosys's comparison head: INIT 1001011010101010, C0 = BI = 1, D0 = 1, CIN = 1
    init = 0b1001011010101010
    good = folded_head(init, "NO", 1, 1, 1)
    check_head(init, "NO", 1, 1, 1, good)
    if good != 0b1011:
        raise AssertionError("a >= b at bit 0 should give LUT2 1011, got %s" % format(good, "04b"))
    # a planted rewrite with the carry input taken as 0 must be refused
    bad = folded_head(init, "NO", 0, 1, 1)
    try:
        check_head(init, "NO", 1, 1, 1, bad)
    except AssertionError:
        pass
    else:
        raise AssertionError("a wrong rewrite was accepted")
    # a rewrite that keeps the LUT4 must be refused, since the carry input then matters
    try:
        check_head(init, "NO", 1, 1, 1, good | 0xF000)
    except AssertionError:
        pass
    else:
        raise AssertionError("a rewrite that still reads the carry input was accepted")
    # an adder head (BI = 0, C0 = 0, CIN = 0) reads S0, so a netlist test keeps it
    netlist = {"modules": {"t": {"ports": {"y": {"direction": "output", "bits": [5, 6]}}, "cells": {
        "adder": {"type": "CCU2C", "port_directions": {p: ("output" if p in ("S0", "S1", "COUT") else "input")
                                                       for p in ("CIN", "A0", "B0", "C0", "D0", "A1", "B1",
                                                                 "C1", "D1", "S0", "S1", "COUT")},
                  "parameters": {"INIT0": "1001011010101010", "INIT1": "1001011010101010",
                                 "INJECT1_0": "NO", "INJECT1_1": "NO"},
                  "connections": {"CIN": ["0"], "A0": [1], "B0": [2], "C0": ["0"], "D0": ["1"], "A1": [3],
                                  "B1": [4], "C1": ["0"], "D1": ["1"], "S0": [5], "S1": [6], "COUT": [7]}}}}}}
    counts = open_carries(netlist, "t")
    cell = netlist["modules"]["t"]["cells"]["adder"]
    if counts["carry inputs opened"] != 0 or cell["connections"]["CIN"] != ["0"]:
        raise AssertionError("the carry input of an adder whose S0 is read was opened")
    if counts["carry outputs opened"] != 1 or cell["connections"]["COUT"] != ["x"]:
        raise AssertionError("an unread carry output was kept")
    print("open_carry.py self-test: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input", nargs="?")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--top", default="salado_jf_top")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return 0
    if not args.input or not args.output:
        parser.error("IN.json and OUT.json are needed")
    with open(args.input) as handle:
        netlist = json.load(handle)
    counts = open_carries(netlist, args.top)
    if counts["carry cells"] == 0:
        print("open_carry.py: no carry cells in %s" % args.input, file=sys.stderr)
    with open(args.output, "w") as handle:
        json.dump(netlist, handle)
    print("open_carry.py: %d carry cells, %d chain heads, %d carry inputs opened, %d kept, %d carry outputs opened"
          % (counts["carry cells"], counts["chain heads"], counts["carry inputs opened"],
             counts["chain heads kept"], counts["carry outputs opened"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
