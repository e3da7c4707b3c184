# Fifteenth full-size attempt: what stops the static placer's legalisation

The run record of the fourteenth attempt left open whether the flip-flop count or a change in the core stops nextpnr-ecp5's static placer in its strict legalisation. This record gives the probes that answer it, two ways around it that were tried, and what was kept.

Every probe ran nextpnr-ecp5 0.11.1 on seed 1 with the static placer and `--no-route`, 3 or 4 threads, with the packing and constraints of `flow/pnr.sh`, on a machine shared by up to five probes. "Floorplan" is `flow/floorplan.py` as committed (bank regions for the receivers, the grid and the transmitters, the left grid region, and the block RAM bindings of the deskew buffers and tower tables). The netlists are `flow/synth.sh` of commit 17ef14f (the same RTL as d61f2e8: 68,855 logic cells, 62,544 flip-flops) and of commit a76c6ec (the control that placed, 45,763 flip-flops), some changed by a script outside the repository as the table says; those marked "not functional" only measure the placer.

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --placer static --threads 4 \
  [--pre-place flow/floorplan.py] --lpf constraints/salado_jf.lpf --json NETLIST --no-route
```

nextpnr writes nothing during strict legalisation, so its start is the time of the log's last line; a probe "not done" was stopped by hand at the time given.

## Probes

| Netlist (17ef14f unless named) | Floorplan | Outcome |
|---|---|---|
| every clock enable tied high and every LSR tied low, seven clocks left (not functional) | yes | not done after 9 minutes of legalisation |
| every flip-flop on the processing clock, no clock enable, no LSR (not functional) | yes | not done after 15 minutes of legalisation |
| the same | none | placed, 13 minutes in all |
| clock enables and LSRs tied as in the first row, seven clocks (not functional) | none | placed, 12 minutes in all |
| unchanged | none | not done after 41 minutes of legalisation |
| a76c6ec with 8,000 flip-flops added on the processing clock, no enable or LSR (64% of the flip-flops, not functional) | yes | not done after 42 minutes of legalisation |
| a76c6ec with 16,000 added (74%, not functional) | yes | not done after 41 minutes of legalisation |
| unchanged, heap placer | none | no progress line in 2.0 hours after `Running main analytical placer`, stopped |
| unchanged, simulated-annealing placer | yes | its random initial placement stopped at 94,500 of 131,524 cells for 30 minutes, stopped |

## What the probes show

Two things stop the legalisation, each on its own.

- **The logic regions.** With the floorplan, even the copy with one clock and no enable or LSR, which is legal wherever a flip-flop lands, does not legalise, and the same copy without the floorplan places in 13 minutes. The static placer spreads the cells without regard to regions (`placer_static.cc` says so: "dark node insertion when we have obstructions or non-rectangular placement regions" is still to do), so a receiver's cells are spread beside the bank's other logic and must then find free places inside their region, which the core's cells have already taken.
- **The flip-flop control groups.** Without the floorplan, the copy whose flip-flops differ only by clock places in 12 minutes and the real netlist does not legalise in 41. An ECP5 logic tile takes flip-flops of one clock and one LSR net, and a slice flip-flops of one clock enable (nextpnr-ecp5, `Arch::slices_compatible`). The placer spreads the flip-flops at 75% over almost every tile, so a group whose flip-flops come late finds no tile of its own with room and no empty tile. The legaliser places one cell at a time, rips up only while the search radius is small, and after one pass over the cells only at random, for about one bel in 2,000 it looks at, so such a flip-flop is searched for without end. The control, with 45,763 flip-flops, places; the same control with 8,000 flip-flops more, all of one group that already exists, does not, so the flip-flop density decides it, not a change in the core. The netlist's 1,624 clock and LSR groups need at least 9,016 of the 10,455 logic tiles even if each were packed perfectly (counted from the packed netlist by the tile and slice rule, with a script outside the repository).

## Fewer reset groups

`flow/small_resets.py` makes a synchronous reset shared by fewer than eight flip-flops of one clock into logic before yosys maps the flip-flops (`dffunmap -srst-only` on the listed cells, between `synth_ecp5 -run begin:map_ffs` and `-run map_ffs:`, in one yosys session). On commit 17ef14f it listed 1,432 flip-flops in 646 of 1,612 reset groups; the packed design then has 984 clock and LSR groups instead of 1,624, needs at least 8,553 logic tiles instead of 9,016, and takes 69,303 logic cells (82.9%) instead of 68,855. With every LSR group of fewer than 64 flip-flops made logic the bound would still be 8,002 tiles (76.5%), because the 62,544 flip-flops fill 7,818 tiles at eight a tile, against 6,595 for the control that placed.

The static placer alone still did not legalise that netlist (not done after 21 minutes of strict legalisation, with the block RAM bindings and no logic regions, stopped), but the two-step placement below needs it: without it the flip-flop step runs out of tiles.

## A placement in two steps

The probes without regions show that the static placer places this netlist when its flip-flops differ by clock only. `flow/pnr.sh place|route` now uses that in three steps:

1. `flow/uniform_controls.py` writes a copy of the netlist with constant enables and no LSR, and the static placer places it with the block RAM bindings of the floorplan and no logic regions (`FLOORPLAN_REGIONS=none`, new in `flow/floorplan.py`).
2. `flow/ff_legalise.py` keeps every logic cell where that placement put it and moves flip-flops until each tile holds one clock and LSR group and each slice one clock enable. A flip-flop packed with its LUT moves with it, and one fed by a carry cell stays in that cell's slice. Each tile keeps the group with the most flip-flops in it; the others go, pairs first and small groups first, to the nearest tile of their group with room, or take over the nearest tile whose flip-flops cost least to move, each tile at most once.
3. `flow/bind_placement.py` binds the real netlist to the result with weak strength, so the static placer legalises nothing and its annealing refinement still moves cells; nextpnr then checks every tile and stops on an illegal one.

How the step came to be:

- A first version moved the carry cells that feed flip-flops along with them. nextpnr accepted the bound placement and refined it, then failed its own check (`post-placement validity check failed for Bel 'X3/Y2/SLICEA.K0'`) on the chain it had broken.
- With those flip-flops held in their carry cells' slices (on commit 17ef14f: 12,323 flip-flops packed with a LUT, 7,082 fed by a carry cell) and tiles that could be taken over again and again, the step moved tiles from group to group without end (50,000 placed and 5,645 waiting after 9,258 takeovers, stopped). Limited to one takeover a tile, it ran out of tiles on 17ef14f's netlist (`no tile can take core.lanes.lane[18].finder.slot_TRELLIS_FF_Q_18` after 50,000 of 62,544), and with the small resets made logic it finished.

## The placed design

Commit 4cef53b, with `build/synth` taken from a synthesis by the same `flow/synth.sh` of the same RTL:

```
bash flow/pnr.sh place 1
```

The design with the host places for the first time: 69,303 of 83,640 logic cells (82.9%), 62,544 flip-flops (74.8%), 167 block RAMs and 57 multipliers, in 27.6 minutes (first placement 17.6 minutes, flip-flop step 1.9 minutes with packing, bound placement and refinement 8.1 minutes). The flip-flop step moved 33,109 flip-flops, a mean of 6.34 tiles (99th percentile 21, largest 34), and took 4,166 tiles over; `ff_legalise.py check` on nextpnr's written placement found no tile, slice or pair rule broken, and nextpnr's own post-placement check passed. A separate run of the same steps by hand on the same netlist gave the same figures.

| Clock | Estimate after placement (MHz) | Target (MHz) |
|---|---|---|
| processing | 38.41 | 80.00 |
| left gearing (left_sclk) | 79.46 | 120.02 |
| right gearing (right_sclk) | 57.74 | 120.02 |
| Ethernet | 76.05 | 125.00 |
| RGMII receive | 223.76 | 125.00 |
| oscillator | 128.11 | 25.00 |
| bunch | 758.15 | 40.00 |

![placement](2026-12-23-placement-two-step-placement.png)

The picture (`scripts/plot_placement.py` on the written placement) shows the right-gearing flip-flops in the upper and lower right corners and the left-gearing and Ethernet flip-flops spread over the upper left quarter, with nothing holding them at their banks now that the logic regions are gone.

## What follows

The placement is legal but far too slow, and the cause is not yet read: nextpnr prints no path before routing. The likely ones are the flip-flop moves (a mean of 6.3 tiles, up to 34), the first placement's timing analysis on a copy whose enables and resets are constants, and the refinement, which moves cells by at most three tiles. Fewer flip-flops would help both the placer and the legalisation. The largest flip-flop users are the tower store (16,395), the receivers (15,485, of which 5,184 are the serial error counters that the host reads), the energy sums (9,667, of which 4,080 are the early-captured towers) and the overlap units (8,848); the receivers' counters could live in one block RAM per side, read from the Ethernet domain through its second port.

## Not run

No route, no routed timing, no bitstream, no hold analysis and no path report of the placed design; the figures above are nextpnr's estimates after placement. Seeds 2 to 4 were not placed. The probes were stopped by hand at the times given. The tile bounds were computed by a script outside the repository from nextpnr's packed netlist.
