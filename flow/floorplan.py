# nextpnr-ecp5 --pre-place script: receivers and deskew buffers at their banks,
# each deskew buffer on a block RAM in its column's order along the edge, and
# the overlap units' tower tables bank by bank on the middle block RAM rows.
# Tile coordinates of the LFE5U-85F: X 0 to 126 from the left, Y 0 to 94 from the top.
#
# FLOORPLAN_COLUMNS=lanes adds one band per phi column for its seed lane, and
# FLOORPLAN_COLUMNS=store puts the tower store's cells of that column into the
# same band. Only the heap placer honours regions while it spreads, and the
# static placer's strict legaliser stalls on the bands.
#
# FLOORPLAN_REGIONS=none leaves out the bank and left-grid regions and keeps
# only the block RAM bindings: the static placer spreads cells without regard
# to regions, and with them it does not legalise even a netlist whose
# flip-flops all share one clock (run record of the fifteenth attempt).
import os
import re
from collections import Counter

BANK_REGIONS = [
    ("bank7", 1, 1, 36, 47, range(0, 9)),      # left, upper
    ("bank6", 1, 47, 36, 93, range(9, 18)),    # left, lower
    ("bank3", 90, 47, 125, 93, range(18, 27)), # right, lower, with the grid and transmitters
    ("bank2", 90, 1, 125, 47, range(27, 36)),  # right, upper
]
EXTRA = {"bank3": ("grid.", "transmitter.")}

# The left grid follower serves both left banks, and its synchronizers were
# placed beside the right grid. It is held between the two banks, because held
# only to the left half its counter and reset logic split between the banks
# and failed the left gearing clock (eleventh full-size run, seed 3).
UNIT_REGIONS = [
    ("left", 1, 38, 24, 56, ("left_grid.",)),
]

# Columns 0 to 17 run down the left side and 35 to 18 down the right side,
# as the links do, and each band reaches from the die edge to near the middle.
COLUMN_X = {"left": (1, 45), "right": (81, 125)}
COLUMN_ROWS = (1, 93)

# Store nets named by tower index, and the column each index belongs to
STORE_NETS = [
    (re.compile(r"^core\.store\.(?:arrived|held|gated|reread|saturated|difference)\[(\d+)\]$"), lambda i: i // 30),
    (re.compile(r"^core\.corrected_tower\[(\d+)\]$"), lambda i: i // 10 % 36),
    (re.compile(r"^core\.tower_stream\[(\d+)\]$"), lambda i: i // 10),
    (re.compile(r"^deskew_read_data\[(\d+)\]$"), lambda i: i // 36),
    (re.compile(r"^core\.store\.number\[(\d+)\]$"), lambda i: i // 12),
]

columns = os.environ.get("FLOORPLAN_COLUMNS", "none")
regions_mode = os.environ.get("FLOORPLAN_REGIONS", "banks")
if regions_mode not in ("banks", "none"):
    raise RuntimeError(f"floorplan: FLOORPLAN_REGIONS must be banks or none, not {regions_mode}")
if columns not in ("none", "lanes", "store"):
    raise RuntimeError(f"floorplan: FLOORPLAN_COLUMNS must be none, lanes or store, not {columns}")


def pairs(mapping):
    # The map iterators of the bindings have no __iter__ of their own.
    iterator = iter(mapping)
    return [(str(pair.first), pair.second) for pair in iter(lambda: next(iterator, None), None)]


def column_band(column):
    half = "left" if column < 18 else "right"
    index = column if column < 18 else 35 - column
    first, last = COLUMN_ROWS
    rows = last - first + 1
    x0, x1 = COLUMN_X[half]
    return x0, first + index * rows // 18, x1, first + (index + 1) * rows // 18 - 1


def store_column(cell):
    votes = Counter()
    for _, port in pairs(cell.ports):
        if port.net is None:
            continue
        net = str(port.net.name)
        for pattern, column_of in STORE_NETS:
            found = pattern.match(net)
            if found:
                votes[column_of(int(found.group(1)))] += 1
                break
    if not votes:
        return None
    column, count = votes.most_common(1)[0]
    return column if 2 * count > sum(votes.values()) else None


cells = dict(pairs(ctx.cells))
names = list(cells)

# BANKS
regions = [(region, x0, y0, x1, y1, tuple(f"g_link[{link}]." for link in links) + EXTRA.get(region, ()))
           for region, x0, y0, x1, y1, links in BANK_REGIONS] + UNIT_REGIONS
for region, x0, y0, x1, y1, prefixes in (regions if regions_mode == "banks" else []):
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    constrained = 0
    for name in names:
        if name.startswith(prefixes):
            ctx.constrainCellToRegion(name, region)
            constrained += 1
    print(f"floorplan: {constrained} cells in {region} ({x0}, {y0}) to ({x1}, {y1})")
    if constrained == 0:
        raise RuntimeError(f"floorplan: no cell matched region {region}")

# DESKEW BUFFERS
# Each buffer is bound to one of the six block RAMs of its bank region nearest
# the centre of the die, on the block RAM row nearest its column's place along
# the edge, so that the columns leave the banks in order. Block RAM is placed
# before the logic and never moved, so this binding does not stall the
# legaliser as regions of logic do.
def bel_rows(bel_type):
    """Sites of one bel type by row, as (x, bel name)."""
    rows = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == bel_type:
            location = ctx.getBelLocation(bel)
            rows.setdefault(location.y, []).append((location.x, str(bel)))
    return rows


BUFFER_SITES = 6
sites = bel_rows("DP16KD")
inner_left = BANK_REGIONS[0][3]
inner_right = BANK_REGIONS[2][1]
used = Counter()
for column in range(36):
    index = column if column < 18 else 35 - column
    first, last = COLUMN_ROWS
    centre = first + (index + 0.5) * (last - first + 1) / 18
    row = min(sites, key=lambda y: (abs(y - centre), y))
    if column < 18:
        row_sites = sorted(site for site in sites[row] if site[0] <= inner_left)[-BUFFER_SITES:]
    else:
        row_sites = sorted(site for site in sites[row] if site[0] >= inner_right)[:BUFFER_SITES][::-1]
    slot = used[(column < 18, row)]
    used[(column < 18, row)] += 1
    if slot >= len(row_sites):
        raise RuntimeError(f"floorplan: no block RAM left on row {row} for the buffer of column {column}")
    name = f"g_link[{column}].buffer.memory.0.0"
    if name not in cells:
        raise RuntimeError(f"floorplan: no cell {name}")
    ctx.bindBel(row_sites[slot][1], cells[name], STRENGTH_USER)
print(f"floorplan: {sum(used.values())} deskew buffers bound to block RAM rows {sorted(set(row for _, row in used))}")

# TOWER TABLES
# The six ring RAMs of each overlap bank are bound side by side, three banks a
# row on the two middle block RAM rows, the minus side's unit left of the die's
# centre and the plus side's right of it, nearest the centre first. Left to
# the placer, one bank's RAMs were scattered over the whole width of the die,
# so that every write and read of the bank crossed it.
TABLE_ROWS = (46, 70)
MIDDLE_X = 66                                   # gap between the block RAM columns
taken = {str(cell.bel) for cell in cells.values() if cell.bel is not None}
for side in range(2):
    for part, row in enumerate(TABLE_ROWS):
        free = [(x, name) for x, name in sites[row] if name not in taken and (x < MIDDLE_X) == (side == 0)]
        row_sites = sorted(free, key=lambda site: abs(site[0] - MIDDLE_X))[:18]
        if len(row_sites) < 18:
            raise RuntimeError(f"floorplan: only {len(row_sites)} free block RAMs on row {row} for overlap unit {side}")
        for slot, (_, site) in enumerate(row_sites):
            name = (f"core.g_side[{side}].overlap.g_bank[{3 * part + slot // 6}].g_ring[{slot % 6}]"
                    ".tower_bank.memory.0.0")
            if name not in cells:
                raise RuntimeError(f"floorplan: no cell {name}")
            ctx.bindBel(site, cells[name], STRENGTH_USER)
            taken.add(site)
print("floorplan: 72 tower-table block RAMs bound on rows", TABLE_ROWS)

# ENERGY SUMS, TABLES AND BUFFERS
# Left to the placer, the energy sums' coefficient RAMs and multipliers and
# the other block RAMs spread over whole rows, away from their logic, and the
# transmit buffer landed on the left side (run record of the sixteenth attempt).
# Energy-sum lane q takes the streams of columns 2q and 2q + 1, which leave the
# tower store beside their links' deskew buffers, so each lane takes four
# neighbouring multipliers on the half of a middle DSP row nearest that bank,
# nearest the buffers' mean column first, and its two coefficient RAMs the
# nearest block RAMs beside that row. Row 34
# keeps the sites nearest the centre for the tower store. The rank tables go
# between the overlap units and bank 3, the transmit buffer beside bank 3, the
# request buffers and the event counters beside the PHY in bank 7, and the spy
# buffer's RAMs between the Ethernet logic and the die's centre.
CENTRE_SITES = 4
SUMS_LANES = 18
LANE_ROWS = [                                   # DSP row, half, lanes, coefficient rows
    (34, "left", range(0, 5), (22, 46)),
    (58, "left", range(5, 9), (70, 82)),
    (58, "right", range(9, 14), (70, 82)),
    (34, "right", range(14, 18), (22, 46)),
]
multiplier_rows = bel_rows("MULT18X18D")
centre = set(sorted(multiplier_rows[34], key=lambda site: abs(site[0] - MIDDLE_X))[:CENTRE_SITES])

product = re.compile(r"^core\.sums\.(cosine|sine)\[(\d+)\]$")
lane_multipliers = {}
for name, cell in cells.items():
    if str(cell.type) != "MULT18X18D" or not name.startswith("core.sums."):
        continue
    found = set()
    for _, port in pairs(cell.ports):
        match = product.match(str(port.net.name)) if port.net is not None else None
        if match:
            found.add((match.group(1), int(match.group(2)) // 18))
    if len(found) != 1:
        continue                                # the CORDIC's multipliers
    component, stream = found.pop()
    lane_multipliers.setdefault(stream // 2, []).append((stream % 2, component, name))
if sorted(lane_multipliers) != list(range(SUMS_LANES)) or any(len(v) != 4 for v in lane_multipliers.values()):
    raise RuntimeError(f"floorplan: energy-sum multipliers not found as {SUMS_LANES} lanes of four")
lane_x = {}
lane_coefficient_rows = {}
buffer_x = {"left": [], "right": []}
for column in range(36):
    location = ctx.getBelLocation(cells[f"g_link[{column}].buffer.memory.0.0"].bel)
    buffer_x["left" if column < 18 else "right"].append(location.x)
# FLOORPLAN_SUMS=centre puts the lanes nearest the die's centre first instead,
# beside the adder trees rather than beside the streams' sources.
sums_anchor = os.environ.get("FLOORPLAN_SUMS", "buffers")
if sums_anchor not in ("buffers", "centre"):
    raise RuntimeError(f"floorplan: FLOORPLAN_SUMS must be buffers or centre, not {sums_anchor}")
for row, half, lanes, coefficient_rows in LANE_ROWS:
    anchor = sum(buffer_x[half]) / len(buffer_x[half]) if sums_anchor == "buffers" else MIDDLE_X
    row_sites = [site for site in multiplier_rows[row] if site not in centre and (site[0] < MIDDLE_X) == (half == "left")]
    row_sites.sort(key=lambda site: abs(site[0] - anchor))
    if len(row_sites) < 4 * len(lanes):
        raise RuntimeError(f"floorplan: {len(row_sites)} multipliers on the {half} of row {row} for {len(lanes)} lanes")
    for index, lane in enumerate(lanes):
        for slot, (_, _, name) in enumerate(sorted(lane_multipliers[lane])):
            ctx.bindBel(row_sites[4 * index + slot][1], cells[name], STRENGTH_USER)
        lane_x[lane] = row_sites[4 * index + 1][0]
        lane_coefficient_rows[lane] = coefficient_rows

taken = {str(cell.bel) for cell in cells.values() if cell.bel is not None}


def bind_near(name, x, rows):
    """Bind a block RAM to the free site of rows nearest to column x of the first row."""
    if name not in cells:
        raise RuntimeError(f"floorplan: no cell {name}")
    free = [(abs(site_x - x) + abs(row - rows[0]), site) for row in rows for site_x, site in sites[row]
            if site not in taken]
    if not free:
        raise RuntimeError(f"floorplan: no free block RAM for {name} on rows {rows}")
    site = min(free)[1]
    ctx.bindBel(site, cells[name], STRENGTH_USER)
    taken.add(site)


for lane in range(SUMS_LANES):
    for component in ("cosine", "sine"):
        bind_near(f"core.sums.coefficients.lane_ram[{lane}].{component}_ram.0.0", lane_x[lane],
                  lane_coefficient_rows[lane])
ranks = sorted(name for name in cells if name.startswith("core.framer.") and str(cells[name].type) == "DP16KD")
for name in ranks:
    bind_near(name, 84, (82, 70))
bind_near("transmitter.buffer.0.0", 112, (82, 70))
for name in ("engine.memory.0.0", "network.core.requests.memory.0.0"):
    bind_near(name, 0, (22, 46))
spy = sorted(name for name in cells if name.startswith("spy.") and str(cells[name].type) == "DP16KD")
for name in spy:
    bind_near(name, 30, (22, 46, 70, 82))
counters = sorted(name for name in cells if name.startswith("local_reads.") and str(cells[name].type) == "DP16KD")
if len(counters) != 4:
    raise RuntimeError(f"floorplan: {len(counters)} event-counter block RAMs, expected 4")
for name in counters:
    bind_near(name, 10, (22, 46, 70, 82))
loose = [name for name, cell in cells.items()
         if str(cell.type) == "DP16KD" and (cell.bel is None or str(cell.bel) == "")]
if loose:
    raise RuntimeError(f"floorplan: block RAMs without a place, e.g. {loose[:3]}")
print(f"floorplan: {4 * SUMS_LANES} energy-sum multipliers on rows 34 and 58, "
      f"{2 * SUMS_LANES + len(ranks) + len(spy) + len(counters) + 3} more block RAMs bound")

# SORTER REGIONS
# FLOORPLAN_SORTERS=centre holds each side's seed sorter in a box beside the
# die's centre, on its overlap unit's side, as the plan places them. Left to
# the placer, the sorters lay beside the lanes and links at the die's sides and
# were the hottest areas of router2's congestion (run record of the
# nineteenth attempt).
SORTER_BOXES = {0: (34, 28, 62, 66), 1: (64, 28, 92, 66)}
sorters = os.environ.get("FLOORPLAN_SORTERS", "none")
if sorters not in ("none", "centre"):
    raise RuntimeError(f"floorplan: FLOORPLAN_SORTERS must be none or centre, not {sorters}")
if sorters == "centre":
    for side, box in SORTER_BOXES.items():
        region = f"sorter{side}"
        ctx.createRectangularRegion(region, *box)
        prefix = f"core.g_side[{side}].sorter."
        members = [name for name in names if name.startswith(prefix)]
        if not members:
            raise RuntimeError(f"floorplan: no cell of {prefix}")
        for name in members:
            ctx.constrainCellToRegion(name, region)
        print(f"floorplan: {len(members)} cells of {prefix} in {box}")

# COLUMN BANDS
if columns != "none":
    lane = re.compile(r"^core\.lanes\.lane\[(\d+)\]\.")
    for column in range(36):
        ctx.createRectangularRegion(f"column{column}", *column_band(column))
    placed = Counter()
    for name in names:
        match = lane.match(name)
        if match:
            column = int(match.group(1))
        elif columns == "store" and name.startswith("core.store."):
            column = store_column(cells[name])
        else:
            column = None
        if column is not None:
            ctx.constrainCellToRegion(name, f"column{column}")
            placed[column] += 1
    if len(placed) != 36:
        raise RuntimeError(f"floorplan: only {len(placed)} of 36 column bands have cells")
    print(f"floorplan: {sum(placed.values())} cells in 36 column bands ({columns}), "
          f"{min(placed.values())} to {max(placed.values())} a band")
