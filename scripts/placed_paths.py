#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

BEL = re.compile(r"X(\d+)/Y(\d+)/")

# DELAY MODEL, ns
# Fitted by hand to the routed critical paths of the out-of-context runs: a net costs
# about 0.45 ns plus 0.05 ns a tile of Manhattan distance, a LUT 0.18 ns. Block RAM
# and multiplier outputs start late. It ranks paths, it does not sign them off.
NET_BASE, NET_PER_TILE = 0.45, 0.05
LUT, CLOCK_TO_Q, SETUP = 0.18, 0.40, 0.10
CARRY_STEP = 0.05
HARD_START = {"DP16KD": 3.5, "PDPW16KD": 3.5, "MULT18X18D": 3.0, "ALU54B": 3.0}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B", "TRELLIS_IO", "IOLOGIC",
              "SIOLOGIC", "DCCA", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DELAYF", "ECLKBRIDGECS", "TRELLIS_RAMW"}
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLKW", "CLKR", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK", "ECLK"}
CARRY = {("FCO", "FCI")}
PORT_B = re.compile(r"^(AD|DI|CE|OCE|WE|RST|CS)B")
READ_PORT = re.compile(r"^(ADR|CER|OCER|CSR|RST)")


def main():
    parser = argparse.ArgumentParser(description="Rank the register-to-register paths of a placed nextpnr-ecp5 "
                                                 "design by an estimated delay, per clock of the endpoint.")
    parser.add_argument("placed")
    parser.add_argument("--top", default="top")
    parser.add_argument("--clock", action="append", default=[], help="clock net, repeatable; all when omitted")
    parser.add_argument("--paths", type=int, default=3, help="paths reported per clock")
    arguments = parser.parse_args()

    with open(arguments.placed) as handle:
        module = json.load(handle)["modules"].get(arguments.top)
    if module is None:
        sys.exit(f"placed_paths: no module {arguments.top}")
    net_name = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            net_name.setdefault(bit, name)

    cells = module["cells"]
    position = {}
    for name, cell in cells.items():
        match = BEL.match(cell["attributes"].get("NEXTPNR_BEL", ""))
        if not match:
            sys.exit(f"placed_paths: cell {name} is not placed")
        position[name] = (int(match.group(1)), int(match.group(2)))

    driver = {}
    sinks = defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"].get(port) == "output":
                    driver[bit] = (name, port)
                else:
                    sinks[bit].append((name, port))

    constants = {bit for bit, name in net_name.items() if name in ("$PACKER_GND_NET", "$PACKER_VCC_NET")}

    def net_delay(bit, source, sink_cell, sink_port, source_port):
        if (source_port, sink_port) in CARRY:
            return CARRY_STEP
        (x0, y0), (x1, y1) = position[source], position[sink_cell]
        return NET_BASE + NET_PER_TILE * (abs(x1 - x0) + abs(y1 - y0))

    def clock_of(cell, port):
        # A block RAM has a clock per port, so each pin takes the clock of its own side.
        if cell["type"] == "DP16KD":
            pins = ["CLKB" if PORT_B.match(port) else "CLKA"]
        elif cell["type"] == "PDPW16KD":
            pins = ["CLKR" if READ_PORT.match(port) else "CLKW"]
        else:
            pins = sorted(CLOCK_PINS)
        for pin in pins:
            bits = cell["connections"].get(pin)
            if bits and isinstance(bits[0], int):
                return net_name.get(bits[0], "?")
        return None

    # ARRIVAL TIMES, combinational cells in dependency order
    arrival = {}   # output bit -> (time, previous bit or None)
    for bit, (name, port) in driver.items():
        kind = cells[name]["type"]
        if kind in SEQUENTIAL:
            arrival[bit] = (HARD_START.get(kind, CLOCK_TO_Q), None)

    inputs_of = defaultdict(list)
    for bit, users in sinks.items():
        for name, port in users:
            if cells[name]["type"] not in SEQUENTIAL:
                inputs_of[name].append((bit, port))
    pending = {name: len(inputs_of[name]) for name, cell in cells.items() if cell["type"] not in SEQUENTIAL}
    ready = [name for name, count in pending.items() if count == 0]
    for name in ready:
        pending.pop(name)
    resolved = defaultdict(int)

    def settle(bit):
        for name, port in sinks.get(bit, []):
            if name in pending:
                resolved[name] += 1
                if resolved[name] == pending[name]:
                    pending.pop(name)
                    ready.append(name)

    for bit in list(arrival):
        settle(bit)
    for bit in driver:
        if bit not in arrival and driver[bit][0] not in pending and driver[bit][0] not in ready:
            arrival.setdefault(bit, (0.0, None))
    index = 0
    while index < len(ready):
        name = ready[index]
        index += 1
        best = (0.0, None, None)
        for bit, port in inputs_of[name]:
            if bit in driver and bit in arrival and bit not in constants:
                source, source_port = driver[bit]
                time = arrival[bit][0] + net_delay(bit, source, name, port, source_port)
                if time > best[0]:
                    best = (time, bit, port)
        through = CARRY_STEP if best[2] == "FCI" else LUT
        for port, bits in cells[name]["connections"].items():
            if cells[name]["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        arrival[bit] = (best[0] + through, best[1])
                        settle(bit)
    if pending:
        print(f"placed_paths: {len(pending)} combinational cells on loops were left out", file=sys.stderr)

    # ENDPOINTS, grouped by the clock of the capturing cell
    endpoints = defaultdict(list)
    for bit, users in sinks.items():
        if bit not in driver or bit not in arrival or bit in constants:
            continue
        source, source_port = driver[bit]
        for name, port in users:
            cell = cells[name]
            if cell["type"] not in SEQUENTIAL or port in CLOCK_PINS:
                continue
            clock = clock_of(cell, port)
            if clock is None:
                continue
            time = arrival[bit][0] + net_delay(bit, source, name, port, source_port) + SETUP
            endpoints[clock].append((time, bit, name, port))

    clocks = arguments.clock or sorted(endpoints)
    for clock in clocks:
        ranked = sorted(endpoints.get(clock, []), reverse=True)
        if not ranked:
            print(f"== {clock}: no endpoint")
            continue
        print(f"== {clock}: worst {ranked[0][0]:.2f} ns estimated, {len(ranked)} endpoints")
        for time, bit, name, port in ranked[:arguments.paths]:
            print(f"  {time:6.2f} ns  to {name}.{port}")
            trail = []
            while bit is not None:
                source = driver[bit][0]
                trail.append(f"{arrival[bit][0]:6.2f}  {net_name.get(bit, bit)[:90]}  [{source[:60]} at {position[source]}]")
                bit = arrival[bit][1]
            for line in reversed(trail):
                print(f"          {line}")


if __name__ == "__main__":
    main()
