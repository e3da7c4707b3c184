# Sixth full-size run: per-link resets, then the tower store and left grid in regions

The fifth run's floorplan brought the right-side receivers home. This run gives every receiver its own reset synchronizer (commit e1f63e0), which removes the side's 2,913-load reset net, and then adds two regions to the floorplan: the tower store between the banks and the left grid follower on the left side. The estimates after placement stay at 42 to 50 MHz on the processing clock, and router2 is as congested as before.

```
bash flow/synth.sh                                                    # commit e1f63e0
PLACEMENT_JSON=placed.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed N --placer static \
  --router router2 --threads 4 --pre-place flow/floorplan.py --pre-route flow/dump_placement.py ...
python3 scripts/placed_paths.py placed.json
```

Synthesis gives 45,305 LUT4, 8,856 CCU2C, 44,094 flip-flops, 140 EBR and 57 multipliers.

## Placement

| Step | Seed | Processing (80 MHz) | Left gearing (120) | Right gearing (120) |
|---|---|---|---|---|
| per-link resets, bank regions | 1 | 49.88 | 91.55 | 92.42 |
| per-link resets, bank regions | 2 | 47.37 | 80.00 | 108.75 |
| fifth run, bank regions | 2 | 51.62 | 95.34 | 81.14 |

Figures are nextpnr's estimates after placement, in MHz.

The right gearing clock now reaches 92 to 109 MHz. Its reset no longer crosses the die, and the worst right-side paths left are short ones inside the grid.

## Paths

From `scripts/placed_paths.py` on the dumped placements (rough delays, for ranking only):

```
== $glbnet$processing_clk: worst 17.80 ns estimated          seed 2
            0.40  core.store.expected ...      [at (86, 53)]
            6.28  core.store.eligible ...      [at (9, 25)]
== $glbnet$left_sclk: worst 10.82 ns estimated               seed 2
            0.40  left_grid.gray_sync[1]       [left_grid.index_sync at (113, 87)]
            8.18  left_grid.grid_cycle ...     [at (7, 50)]
```

- **Processing clock.** The event-number vote of the tower store still has cells from x = 9 to x = 104 on one path. Nothing keeps the store's logic together.
- **Left gearing clock.** The left grid follower's synchronizer flip-flops are placed beside the right grid that feeds them, 100 tiles from the follower logic on the left. The synchronizer itself is a clock crossing, but its second stage drives left-domain logic, so the distance lands in a left-domain path.

Both units therefore get a region of their own in the next step: the store between the banks, (37, 8) to (89, 86), and the left follower on the left side, (1, 1) to (36, 93).

With the store region (22,846 cells in 4,187 tiles) the static placer on both seeds ran its analytic phase to iteration 810 and 832, longer than the usual 580, and then stayed in `Strict legalising 73393 cells...` for 38 minutes without a further line, at full use of its core. We stopped both runs. The store region is taken out of `flow/floorplan.py` again, and the left grid region is kept and placed on its own:

| Step | Seed | Processing (80 MHz) | Left gearing (120) | Right gearing (120) |
|---|---|---|---|---|
| bank regions and the left grid region | 1 | 49.59 | 100.94 | 83.31 |
| bank regions and the left grid region | 2 | 42.31 | 87.76 | 102.40 |

The left follower's path is gone: the worst left-side path now runs from window logic that synthesis shares between receivers, from receiver 0 in bank 7 to receiver 17 in bank 6. The seeds differ more than the steps do, so neither region changes the outcome, and the processing clock stays at about 50 MHz with the tower store's vote and subtractors spread over the die (on seed 2 one path has cells at x = 20, 55, 46, 31, 12 and 61). This floorplan is the one `flow/pnr.sh` uses.

![placement of the left grid step, seed 1](2026-12-21-full-run6-placement.png)

## Routing

Router2 had 138,855 and 135,551 overused wires after its first iteration on seeds 1 and 2 with per-link resets, and 138,347 and 133,839 with the left grid region, as in the earlier runs. The first two were stopped for the next step.

## Not run

Routed timing, hold, the bitstream.
