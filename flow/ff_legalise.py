#!/usr/bin/env python3
"""Flip-flop legalisation between the two placements of flow/pnr.sh.

  ff_legalise.py map BASE_PLACED.json REAL_PACKED.json OUT_MAP.json
  ff_legalise.py check PLACED.json [MAP.json]

The first placement is made on a copy of the netlist whose flip-flops have no
clock enable and no LSR (flow/uniform_controls.py), so it is legal for every
logic cell but may hold flip-flops of different LSR or clock-enable nets in one
tile or slice. `map` keeps every logic cell where that placement put it and
moves flip-flops until every ECP5 logic tile holds flip-flops of one clock, one
LSR net and one set of clock and LSR inversions and one reset mode, and every
slice flip-flops of one clock-enable net and GSR setting, as nextpnr-ecp5
checks (Arch::slices_compatible). A flip-flop packed with the LUT that feeds
it moves with that LUT, into a logic cell whose LUT and flip-flop are both
free and whose slice holds no carry. Each tile is kept by the group with the
most flip-flops in it; the others are placed again, those packed with a LUT
first and then the smallest groups first, each at the nearest tile of its
group with room, or else at the nearest tile whose other flip-flops cost
least to move, which then belongs to its group. The result maps every cell
name to a bel, for flow/bind_placement.py.

The two netlists are packed apart, and nextpnr numbers the carry feed cells it
adds ($nextpnr_CCU2C_N) in a different order in each, so those cells are
matched by their place in the chain, never by name.

`check` reads a placement written by nextpnr and fails on any tile or slice
that breaks these rules, on a paired flip-flop away from its LUT, or on a
carry link between logic cells that are not next to each other on the chain.
Given the map, it also fails on any cell other than a logic cell (or a
distributed RAM's write port) that is not where the map put it.

A tile is taken over at most once, so the step ends. On the design without
flow/small_resets.py (1,624 clock and LSR groups) it runs out of tiles; with
it (984 groups) it places every flip-flop (run record of the fifteenth
attempt).
"""
import collections
import heapq
import json
import re
import sys

import numpy as np

BEL = re.compile(r"^X(\d+)/Y(\d+)/SLICE([A-D])\.(FF|K|RAMW)(\d?)$")
PAIR_WEIGHT = 4          # a flip-flop packed with its LUT counts as four in a tile's vote
NEAR_TILES = 400         # tiles searched for a free place before a tile is taken over
TAKEOVER_TILES = 1500    # tiles considered for a takeover
TAKEOVER_WEIGHT = 64     # at most this weight of flip-flops is moved out of a tile taken over
MAX_TAKEOVERS = 200000


def load_cells(path):
    modules = json.load(open(path))["modules"]
    if len(modules) != 1:
        raise SystemExit(f"ff_legalise: {path} holds {len(modules)} modules, expected one")
    return next(iter(modules.values()))["cells"]


def net(cell, port):
    bits = cell["connections"].get(port) or []
    return bits[0] if bits else None


def tile_key(cell):
    """What all flip-flops of one logic tile share."""
    p = cell["parameters"]
    return (net(cell, "CLK"), p.get("CLKMUX", "CLK"), net(cell, "LSR"), p.get("LSRMUX", "LSR"),
            p.get("SRMODE", "LSR_OVER_CE") == "ASYNC")


def slice_key(cell):
    """What the two flip-flops of one slice share besides the tile key."""
    p = cell["parameters"]
    return (net(cell, "CE"), p.get("CEMUX", "CE"), p.get("GSR", "DISABLED"))


FEED_CELL = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB[01]$")


def carry_links(cells):
    """Carry successor and predecessor of every logic cell on a chain."""
    driver, after, before = {}, {}, {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_COMB" and net(cell, "FCO") is not None:
            driver[net(cell, "FCO")] = name
    for name, cell in cells.items():
        source = driver.get(net(cell, "FCI")) if cell["type"] == "TRELLIS_COMB" else None
        if source is not None:
            after[source] = name
            before[name] = source
    return after, before


def feed_keys(cells):
    """A name-free key for each carry feed cell: the first named cell found along
    its chain, forwards or else backwards, and the number of steps to it."""
    after, before = carry_links(cells)
    keys = {}
    for name in cells:
        if not FEED_CELL.match(name):
            continue
        for direction, links in (("before", after), ("after", before)):
            step, cell = 0, name
            while cell in links and FEED_CELL.match(cell):
                cell, step = links[cell], step + 1
            if not FEED_CELL.match(cell):
                keys[name] = (direction, cell, step)
                break
        else:
            raise SystemExit(f"ff_legalise: carry feed cell {name} is on no chain with a named cell")
    if len(set(keys.values())) != len(keys):
        raise SystemExit("ff_legalise: two carry feed cells share one place in a chain")
    return keys


def feed_names(base, real):
    """Names of the base netlist's carry feed cells in the real netlist."""
    base_keys, real_keys = feed_keys(base), feed_keys(real)
    real_by_key = {key: name for name, key in real_keys.items()}
    if set(base_keys.values()) != set(real_by_key):
        raise SystemExit(f"ff_legalise: the carry feed cells differ, {len(base_keys)} in the first placement "
                         f"and {len(real_keys)} in the real netlist")
    return {name: real_by_key[key] for name, key in base_keys.items()}


def parse_bel(name):
    m = BEL.match(name or "")
    if not m:
        return None
    return int(m[1]), int(m[2]), "ABCD".index(m[3]), m[4], int(m[5] or 0)


def bel_name(site, kind):
    x, y, s, k = site
    return f"X{x}/Y{y}/SLICE{'ABCD'[s]}.{'FF' if kind == 'FF' else 'K'}{k}"


class Fabric:
    """Logic cells and flip-flops of the real netlist at their places."""

    def __init__(self, real, place):
        self.real = real
        self.ff_at, self.comb_at, self.ram_tiles, self.tiles = {}, {}, set(), set()
        for name, cell in real.items():
            parsed = parse_bel(place.get(name))
            if parsed is None:
                continue
            x, y, s, kind, k = parsed
            self.tiles.add((x, y))
            if kind == "FF":
                self.ff_at[(x, y, s, k)] = name
            elif kind == "K":
                self.comb_at[(x, y, s, k)] = name
                if cell["parameters"].get("MODE") in ("DPRAM", "RAMW_BLOCK"):
                    self.ram_tiles.add((x, y))
            else:
                self.ram_tiles.add((x, y))
        for bel in place.values():
            parsed = parse_bel(bel)
            if parsed:
                self.tiles.add(parsed[:2])
        self.flip_flops = [n for n, c in real.items() if c["type"] == "TRELLIS_FF"]
        self.tkey = {n: tile_key(real[n]) for n in self.flip_flops}
        self.skey = {n: slice_key(real[n]) for n in self.flip_flops}
        self.loc = {n: site for site, n in self.ff_at.items()}
        unplaced = [n for n in self.flip_flops if n not in self.loc]
        if unplaced:
            raise SystemExit(f"ff_legalise: {len(unplaced)} flip-flops have no place, e.g. {unplaced[:3]}")
        self.carry = {n: real[n]["parameters"].get("MODE") == "CCU2"
                      for n in real if real[n]["type"] == "TRELLIS_COMB"}
        # flip-flops packed with the LUT that drives their DI
        driver = {}
        for name, cell in real.items():
            if cell["type"] == "TRELLIS_COMB" and net(cell, "F") is not None:
                driver[net(cell, "F")] = name
        self.pair = {}          # flip-flop -> its LUT, moved together
        self.fixed = {}         # flip-flop -> the place of the carry cell that feeds it
        self.split = []
        comb_loc = {n: site for site, n in self.comb_at.items()}
        for n in self.flip_flops:
            di = net(real[n], "DI")
            if di is None:
                continue
            lut = driver.get(di)
            if lut is None:
                raise SystemExit(f"ff_legalise: no LUT drives the DI of {n}")
            if self.carry.get(lut):
                self.fixed[n] = comb_loc[lut]
                continue
            self.pair[n] = lut
            if comb_loc.get(lut) != self.loc[n]:
                self.split.append(n)

    def ffs_in(self, tile):
        x, y = tile
        return [self.ff_at[(x, y, s, k)] for s in range(4) for k in range(2) if (x, y, s, k) in self.ff_at]

    def remove(self, n):
        site = self.loc.pop(n)
        del self.ff_at[site]
        if n in self.pair and self.comb_at.get(site) == self.pair[n]:
            del self.comb_at[site]
        return site

    def remove_lut(self, n, comb_loc):
        del self.comb_at[comb_loc[self.pair[n]]]

    def put(self, n, site):
        self.ff_at[site] = n
        self.loc[n] = site
        if n in self.pair:
            self.comb_at[site] = self.pair[n]

    def free_site(self, n, tile):
        """A place for flip-flop n in tile, ignoring the tile's owner."""
        if tile in self.ram_tiles:
            return None
        x, y = tile
        for s in range(4):
            for k in range(2):
                if (x, y, s, k) in self.ff_at:
                    continue
                other = self.ff_at.get((x, y, s, 1 - k))
                if other is not None and self.skey[other] != self.skey[n]:
                    continue
                if n in self.pair:
                    if (x, y, s, k) in self.comb_at:
                        continue
                    neighbour = self.comb_at.get((x, y, s, 1 - k))
                    if neighbour is not None and self.carry.get(neighbour, False):
                        continue
                return (x, y, s, k)
        return None


def legalise(real, place, log=print):
    fab = Fabric(real, place)
    group_size = collections.Counter(fab.tkey.values())
    owner = {}
    queue, origin = [], {}

    def evict(n):
        origin.setdefault(n, fab.loc[n])
        fab.remove(n)
        heapq.heappush(queue, (n not in fab.pair, group_size[fab.tkey[n]], n))

    weight = lambda n: 1000 if n in fab.fixed else PAIR_WEIGHT if n in fab.pair else 1
    for n, site in fab.fixed.items():           # a flip-flop fed by a carry cell sits in its logic cell
        if fab.loc[n] != site:
            fab.remove(n)
            other = fab.ff_at.get(site)
            if other is not None:
                if other in fab.fixed:
                    raise SystemExit(f"ff_legalise: {n} and {other} both need {bel_name(site, 'FF')}")
                evict(other)
            fab.put(n, site)
    comb_loc = {n: site for site, n in fab.comb_at.items()}
    for n in fab.split:                        # a LUT and its flip-flop apart: both move
        origin[n] = fab.loc[n]
        fab.remove(n)
        fab.remove_lut(n, comb_loc)
        heapq.heappush(queue, (False, group_size[fab.tkey[n]], n))
    by_tile = collections.defaultdict(list)
    for n, (x, y, s, k) in fab.loc.items():
        by_tile[(x, y)].append(n)
    for tile, members in by_tile.items():
        votes = collections.Counter()
        for n in members:
            votes[fab.tkey[n]] += weight(n)
        owner[tile] = max(votes.items(), key=lambda kv: (kv[1], group_size[kv[0]]))[0]
        for n in members:
            if fab.tkey[n] != owner[tile]:
                if n in fab.fixed:
                    raise SystemExit(f"ff_legalise: carry-fed flip-flops of two groups in tile {tile}")
                evict(n)
    for (x, y) in by_tile:
        for s in range(4):
            a, b = fab.ff_at.get((x, y, s, 0)), fab.ff_at.get((x, y, s, 1))
            if a and b and fab.skey[a] != fab.skey[b]:
                if a in fab.fixed and b in fab.fixed:
                    raise SystemExit(f"ff_legalise: carry-fed flip-flops {a} and {b} differ in clock enable")
                evict(b if weight(a) >= weight(b) else a)
    log(f"ff_legalise: {len(fab.flip_flops)} flip-flops, {len(fab.pair)} packed with their LUT, "
        f"{len(queue)} to move ({len(fab.split)} apart from their LUT)")

    tiles = sorted(fab.tiles)
    tile_x = np.array([t[0] for t in tiles])
    tile_y = np.array([t[1] for t in tiles])
    taken_over = set()
    moves, takeovers = [], 0

    def usable(tile, group):
        o = owner.get(tile)
        return o is None or o == group or not fab.ffs_in(tile)

    while queue:
        _, _, n = heapq.heappop(queue)
        x0, y0 = origin[n][:2]
        group = fab.tkey[n]
        order = [tiles[i] for i in np.argsort(np.abs(tile_x - x0) + np.abs(tile_y - y0), kind="stable")]
        site = None
        for tile in order[:NEAR_TILES]:
            if usable(tile, group):
                site = fab.free_site(n, tile)
                if site:
                    break
        if site is None:
            best = None
            for tile in order[:TAKEOVER_TILES]:
                distance = abs(tile[0] - x0) + abs(tile[1] - y0)
                if best is not None and distance > best[0]:
                    break
                if tile in fab.ram_tiles or tile in taken_over:
                    continue
                others = [m for m in fab.ffs_in(tile) if fab.tkey[m] != group]
                if any(m in fab.fixed for m in others) or sum(weight(m) for m in others) > TAKEOVER_WEIGHT:
                    continue
                cost = 4 * sum(weight(m) for m in others) + distance
                if best is not None and cost >= best[0]:
                    continue
                saved = [(fab.loc[m], m, fab.comb_at.get(fab.loc[m])) for m in others]
                for m in others:
                    fab.remove(m)
                fits = fab.free_site(n, tile) is not None
                for where, m, lut in saved:
                    fab.ff_at[where] = m
                    fab.loc[m] = where
                    if lut is not None:
                        fab.comb_at[where] = lut
                if fits:
                    best = (cost, tile, others)
            if best is not None:
                _, tile, others = best
                taken_over.add(tile)
                for m in others:
                    evict(m)
                takeovers += 1
                site = fab.free_site(n, tile)
        if site is None:
            for tile in order[NEAR_TILES:]:
                if usable(tile, group):
                    site = fab.free_site(n, tile)
                    if site:
                        break
        if site is None:
            raise SystemExit(f"ff_legalise: no tile can take {n}")
        if takeovers > MAX_TAKEOVERS:
            raise SystemExit("ff_legalise: too many takeovers")
        owner[site[:2]] = group
        fab.put(n, site)
        moves.append(abs(site[0] - x0) + abs(site[1] - y0))
        if len(moves) % 5000 == 0:
            log(f"ff_legalise: {len(moves)} placed, {len(queue)} waiting, {takeovers} tiles taken over")
    moves.sort()
    if moves:
        log(f"ff_legalise: moved {len(moves)} flip-flops, mean {sum(moves) / len(moves):.2f} tiles, "
            f"99th percentile {moves[int(0.99 * (len(moves) - 1))]}, largest {moves[-1]}; {takeovers} tiles taken over")
    result = {n: b for n, b in place.items() if n in real and b}
    for site, n in fab.ff_at.items():
        result[n] = bel_name(site, "FF")
    for site, n in fab.comb_at.items():
        result[n] = bel_name(site, "K")
    if len(set(result.values())) != len(result):
        raise SystemExit("ff_legalise: two cells on one bel")
    return result


def violations(real, place):
    """Every broken tile, slice or pair rule of a placement, as text."""
    problems = []
    tiles = collections.defaultdict(list)
    comb_site = {}
    for name, cell in real.items():
        parsed = parse_bel(place.get(name))
        if cell["type"] == "TRELLIS_FF":
            if parsed is None or parsed[3] != "FF":
                problems.append(f"{name}: flip-flop not on a flip-flop bel ({place.get(name)})")
                continue
            x, y, s, _, k = parsed
            tiles[(x, y)].append((s, k, name))
        elif cell["type"] == "TRELLIS_COMB" and parsed and parsed[3] == "K":
            x, y, s, _, k = parsed
            comb_site[name] = (x, y, s, k)
    for tile, members in tiles.items():
        groups = {tile_key(real[n]) for _, _, n in members}
        if len(groups) > 1:
            problems.append(f"tile X{tile[0]}/Y{tile[1]}: {len(groups)} clock or LSR groups")
        for s in range(4):
            ces = {slice_key(real[n]) for ss, _, n in members if ss == s}
            if len(ces) > 1:
                problems.append(f"tile X{tile[0]}/Y{tile[1]} slice {'ABCD'[s]}: {len(ces)} clock enables")
    driver = {net(c, "F"): n for n, c in real.items() if c["type"] == "TRELLIS_COMB" and net(c, "F") is not None}
    for name, cell in real.items():
        if cell["type"] == "TRELLIS_FF" and net(cell, "DI") is not None:
            lut = driver.get(net(cell, "DI"))
            parsed = parse_bel(place.get(name))
            if lut is None or parsed is None or comb_site.get(lut) != (parsed[0], parsed[1], parsed[2], parsed[4]):
                problems.append(f"{name}: packed with {lut} but not in its logic cell")
    # A carry link runs from K0 to K1 of a slice, from K1 to K0 of the next
    # slice, and from slice D to slice A of the tile to the right.
    after, _ = carry_links(real)
    for source, sink in after.items():
        if source not in comb_site or sink not in comb_site:
            problems.append(f"{source}: carry link to {sink} without a logic cell place")
            continue
        x, y, s, k = comb_site[source]
        if k == 0:
            expected = (x, y, s, 1)
        elif s < 3:
            expected = (x, y, s + 1, 0)
        else:
            expected = (x + 1, y, 0, 0)
        if comb_site[sink] != expected:
            problems.append(f"{source}: carry link to {sink} at {comb_site[sink]}, not at {expected}")
    return problems


# The write-port cell of a distributed RAM moves with the RAM's logic cells.
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def moved_cells(cells, mapping):
    """Cells other than logic cells that are not on the bel the map gave them."""
    return [f"{name}: at {cell['attributes'].get('NEXTPNR_BEL')}, mapped to {mapping[name]}"
            for name, cell in cells.items()
            if cell["type"] not in LOGIC_TYPES and name in mapping
            and cell["attributes"].get("NEXTPNR_BEL") != mapping[name]]


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "map" and len(sys.argv) == 5:
        base, real_path, out = sys.argv[2:]
        base_cells = load_cells(base)
        real = load_cells(real_path)
        renamed = feed_names(base_cells, real)
        place = {renamed.get(n, n): c["attributes"].get("NEXTPNR_BEL") for n, c in base_cells.items()}
        moved = sum(1 for old, new in renamed.items() if old != new)
        print(f"ff_legalise: {len(renamed)} carry feed cells matched by chain, {moved} under another name")
        missing = [n for n, c in real.items() if c["type"] in ("TRELLIS_FF", "TRELLIS_COMB") and not place.get(n)]
        if missing:
            raise SystemExit(f"ff_legalise: {len(missing)} logic cells have no first placement, e.g. {missing[:3]}")
        result = legalise(real, place)
        problems = violations(real, result)
        if problems:
            raise SystemExit(f"ff_legalise: {len(problems)} rule breaks left, e.g. {problems[:3]}")
        json.dump(result, open(out, "w"))
        print(f"ff_legalise: {len(result)} cells mapped to bels, no rule broken")
    elif len(sys.argv) in (3, 4) and sys.argv[1] == "check":
        cells = load_cells(sys.argv[2])
        place = {n: c["attributes"].get("NEXTPNR_BEL") for n, c in cells.items()}
        if not any(place.values()):
            raise SystemExit("ff_legalise: the netlist holds no placement")
        problems = violations(cells, place)
        if len(sys.argv) == 4:
            problems += moved_cells(cells, json.load(open(sys.argv[3])))
        for p in problems[:20]:
            print(p)
        if problems:
            raise SystemExit(f"ff_legalise: {len(problems)} rule breaks")
        flip_flops = sum(1 for c in cells.values() if c["type"] == "TRELLIS_FF")
        print(f"ff_legalise: {flip_flops} flip-flops placed, no tile, slice or pair rule broken")
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
