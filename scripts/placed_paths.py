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
                                                 "design by an estimated delay, per clock, from launches on the "
                                                 "clock of the endpoint only.")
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

    def clock_of(cell, port, output=False):
        # A block RAM has a clock per port, so each pin, input or output, takes the clock of its own side.
        if cell["type"] == "DP16KD":
            pins = ["CLKB" if (port.startswith("DOB") if output else PORT_B.match(port)) else "CLKA"]
        elif cell["type"] == "PDPW16KD":
            pins = ["CLKR" if output or READ_PORT.match(port) else "CLKW"]
        else:
            pins = sorted(CLOCK_PINS)
        for pin in pins:
            bits = cell["connections"].get(pin)
            if bits and isinstance(bits[0], int):
                return net_name.get(bits[0], "?")
        return None

    # ENDPOINT CLOCKS
    captured = defaultdict(list)
    for bit, users in sinks.items():
        if bit not in driver or bit in constants:
            continue
        for name, port in users:
            cell = cells[name]
            if cell["type"] not in SEQUENTIAL or port in CLOCK_PINS:
                continue
            clock = clock_of(cell, port)
            if clock is not None:
                captured[clock].append((bit, name, port))

    inputs_of = defaultdict(list)
    for bit, users in sinks.items():
        for name, port in users:
            if cells[name]["type"] not in SEQUENTIAL:
                inputs_of[name].append((bit, port))

    # Paths are timed from a launch to a capture on the same clock, as nextpnr
    # does; a path that starts on another clock is a crossing and is left out.
    def analyse(clock):
        arrival = {}   # output bit -> (time, previous bit or None)
        foreign = set()
        for bit, (name, port) in driver.items():
            cell = cells[name]
            if cell["type"] in SEQUENTIAL:
                if clock_of(cell, port, output=True) == clock:
                    arrival[bit] = (HARD_START.get(cell["type"], CLOCK_TO_Q), None)
                else:
                    foreign.add(bit)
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

        for bit in list(arrival) + list(foreign):
            settle(bit)
        index = 0
        while index < len(ready):
            name = ready[index]
            index += 1
            best = None
            for bit, port in inputs_of[name]:
                if bit in driver and bit in arrival and bit not in constants:
                    source, source_port = driver[bit]
                    time = arrival[bit][0] + net_delay(bit, source, name, port, source_port)
                    if best is None or time > best[0]:
                        best = (time, bit, port)
            for port, bits in cells[name]["connections"].items():
                if cells[name]["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            if best is not None:
                                through = CARRY_STEP if best[2] == "FCI" else LUT
                                arrival[bit] = (best[0] + through, best[1])
                            settle(bit)
        if pending:
            print(f"placed_paths: {len(pending)} combinational cells on loops were left out", file=sys.stderr)

        ranked = []
        for bit, name, port in captured.get(clock, []):
            if bit in arrival:
                source, source_port = driver[bit]
                time = arrival[bit][0] + net_delay(bit, source, name, port, source_port) + SETUP
                ranked.append((time, bit, name, port))
        return arrival, sorted(ranked, reverse=True)

    clocks = arguments.clock or sorted(captured)
    for clock in clocks:
        arrival, ranked = analyse(clock)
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
