# nextpnr-ecp5 --pre-route script: writes the placement before routing starts, in the
# shape of nextpnr's own JSON (cells with NEXTPNR_BEL, parameters, connections and netnames), so that
# scripts/plot_placement.py and scripts/long_nets.py can read a run that never finishes.
# The file name comes from the environment variable PLACEMENT_JSON.
import json
import os


def pairs(mapping):
    # The map iterators of the bindings have no __iter__ of their own.
    iterator = iter(mapping)
    while True:
        try:
            pair = next(iterator)
        except StopIteration:
            return
        yield str(pair.first), pair.second


net_index = {}
netnames = {}
for name, net in pairs(ctx.nets):
    net_index[name] = len(net_index) + 2
    netnames[name] = {"bits": [net_index[name]]}

cells = {}
for name, cell in pairs(ctx.cells):
    connections = {}
    directions = {}
    for port_name, port in pairs(cell.ports):
        if port.net is None:
            continue
        connections[port_name] = [net_index[str(port.net.name)]]
        directions[port_name] = {0: "input", 1: "output"}.get(int(port.type), "inout")
    bel = cell.bel or ""
    # The parameters are written as text, which is enough for the tile and
    # slice checks of flow/ff_legalise.py (CLKMUX, LSRMUX, SRMODE, CEMUX, GSR, MODE).
    parameters = {str(key): str(value) for key, value in pairs(cell.params)}
    cells[name] = {"type": str(cell.type), "attributes": {"NEXTPNR_BEL": str(bel)}, "parameters": parameters,
                   "connections": connections, "port_directions": directions}

path = os.environ["PLACEMENT_JSON"]
with open(path, "w") as handle:
    json.dump({"modules": {"top": {"cells": cells, "netnames": netnames}}}, handle)
print(f"dump_placement: {len(cells)} cells and {len(netnames)} nets written to {path}")
