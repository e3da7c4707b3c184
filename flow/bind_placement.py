# nextpnr-ecp5 --pre-place script: binds every cell named in the map that
# flow/ff_legalise.py wrote (file name in PLACEMENT_MAP) to its bel. Logic
# cells and distributed RAM write ports are bound with weak strength, so the
# static placer legalises nothing and its simulated-annealing refinement still
# moves them, legally, to shorten wires and critical paths. Every other cell
# is bound with user strength: with weak strength the refinement swapped the
# edge clock synchronizers and buffers between the banks, and the edge clocks
# could then not be routed on their dedicated wires (run record of the
# sixteenth attempt).
import json
import os


def pairs(mapping):
    # The map iterators of the bindings have no __iter__ of their own.
    iterator = iter(mapping)
    return [(str(pair.first), pair.second) for pair in iter(lambda: next(iterator, None), None)]


placement = json.load(open(os.environ["PLACEMENT_MAP"]))
try:
    weak, user = STRENGTH_WEAK, STRENGTH_USER
except NameError:
    weak, user = PlaceStrength.STRENGTH_WEAK, PlaceStrength.STRENGTH_USER
cells = dict(pairs(ctx.cells))
bound = kept = 0
for name, bel in placement.items():
    cell = cells.get(name)
    if cell is None:
        continue
    if cell.bel is not None and str(cell.bel) != "":
        kept += 1                      # placed by the packer or the constraints file
        continue
    ctx.bindBel(bel, cell, weak if str(cell.type) in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW") else user)
    bound += 1
unbound = [name for name, cell in cells.items() if cell.bel is None or str(cell.bel) == ""]
logic = [name for name in unbound if str(cells[name].type) in ("TRELLIS_COMB", "TRELLIS_FF")]
if logic:
    raise RuntimeError(f"bind_placement: {len(logic)} logic cells not in the map, e.g. {logic[:3]}")
print(f"bind_placement: {bound} cells bound, {kept} already placed, {len(unbound)} left to the placer")
