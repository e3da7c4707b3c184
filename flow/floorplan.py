# nextpnr-ecp5 --pre-place script: receivers and deskew buffers at their banks.
# Tile coordinates of the LFE5U-85F: X 0 to 126 from the left, Y 0 to 94 from the top.

BANK_REGIONS = [
    ("bank7", 1, 1, 36, 47, range(0, 9)),      # left, upper
    ("bank6", 1, 47, 36, 93, range(9, 18)),    # left, lower
    ("bank3", 90, 47, 125, 93, range(18, 27)), # right, lower, with the grid and transmitters
    ("bank2", 90, 1, 125, 47, range(27, 36)),  # right, upper
]
EXTRA = {"bank3": ("grid.", "transmitter.")}

# The left grid follower serves both left banks, and its synchronizers were
# placed beside the right grid. A region for the tower store stalled the
# static placer's strict legaliser, so the store has none.
UNIT_REGIONS = [
    ("left", 1, 1, 36, 93, ("left_grid.",)),
]

# The cell map's iterator has no __iter__ of its own, so it is stepped by hand.
names = []
cells = iter(ctx.cells)
while True:
    try:
        names.append(str(next(cells).first))
    except StopIteration:
        break
regions = [(region, x0, y0, x1, y1, tuple(f"g_link[{link}]." for link in links) + EXTRA.get(region, ()))
           for region, x0, y0, x1, y1, links in BANK_REGIONS] + UNIT_REGIONS
for region, x0, y0, x1, y1, prefixes in regions:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    constrained = 0
    for name in names:
        if name.startswith(prefixes):
            ctx.constrainCellToRegion(name, region)
            constrained += 1
    print(f"floorplan: {constrained} cells in {region} ({x0}, {y0}) to ({x1}, {y1})")
    if constrained == 0:
        raise RuntimeError(f"floorplan: no cell matched region {region}")
