# Fifth full-size run: kept schedule registers, and the receivers floorplanned at their banks

The fourth run placed the right-side receivers, the grid and the transmitters far from banks 2 and 3, and estimated the right gearing clock at 59 to 61 MHz. This run keeps each unit's schedule register apart (commit 6e7dad2) and tries `flow/floorplan.py`, which puts each bank's nine receivers and deskew buffers in a region at the bank, and the grid and transmitters in the bank 3 region. The floorplan lifts the right gearing clock's estimate from 57 to 81 MHz. The processing clock is not helped, and its worst paths now run through the tower store from the deskew buffers.

```
bash flow/synth.sh                                                     # commit 6e7dad2
PLACEMENT_JSON=placed.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed N \
  --placer static|heap --router router2 --threads 4 [--pre-place flow/floorplan.py] \
  --pre-route flow/dump_placement.py --lpf constraints/salado_jf.lpf --json build/synth/salado_jf_top.json ...
python3 scripts/plot_placement.py placed.json placement.png
python3 scripts/long_nets.py placed.json --depth 2
python3 scripts/placed_paths.py placed.json
```

Synthesis gives 45,337 LUT4, 8,858 CCU2C, 44,094 flip-flops (78 more than the fourth run), 140 EBR and 57 multipliers.

## Placement

| Run | Placer, seed | Floorplan | Processing (80 MHz) | Left gearing (120) | Right gearing (120) |
|---|---|---|---|---|---|
| A | static, 1 | none | 43.21 | 85.02 | 57.25 |
| C | static, 2 | banks | 51.62 | 95.34 | 81.14 |
| fourth run | static, 1 to 3 | none | 43.68 to 53.35 | 88.24 to 112.17 | 58.78 to 60.98 |

Figures are nextpnr's estimate after placement, in MHz. The static placer honours the regions, as the picture of run C shows, with the right-side gearing logic (brown) at banks 2 and 3 and the left (pink) at banks 6 and 7. Run B, the heap placer with the floorplan on seed 1, was still spreading after 80 minutes (legal HPWL 1,157,595 at its thirteenth iteration) and was stopped; it is not in the table.

![placement of run C](2026-12-21-full-run5-placement.png)

## Paths

nextpnr prints no path before routing, so `scripts/placed_paths.py` ranks the paths of the dumped placement with a rough delay model (0.45 ns plus 0.05 ns a tile for a net, 0.18 ns a LUT, 3.5 ns for a block RAM output). Its figures rank paths, and nextpnr's estimate above is the one we quote. In run C:

```
== $glbnet$processing_clk: worst 15.60 ns estimated, 65045 endpoints
   15.60 ns  to core.store.number_TRELLIS_FF_Q_363.LSR
            3.50  deskew_read_data[246]  [g_link[6].buffer.memory.0.0 at (46, 22)]
            6.43  core.store.eligible_..._D[3]  [at (91, 21)]
            ...
== $glbnet$right_sclk: worst 10.86 ns estimated, 13432 endpoints
   10.86 ns  to grid.frame_due_TRELLIS_FF_Q_1.DI          grid_cycle through the marker arithmetic, all in the bank 3 region
== $glbnet$left_sclk: worst 9.13 ns estimated, 11595 endpoints
    9.13 ns  to g_link[14].receiver.missing_pending_TRELLIS_FF_Q.CE
            0.40  left_grid_cycle[1]   [left_grid at (9, 43)]
            2.03  g_link[0].receiver.raw_in_window_...   [at (9, 23)]
            7.80  g_link[14].receiver.missing_pending_...   [at (26, 71)]
```

- **Processing clock.** The event-number vote reads every link's status word from deskew buffers at both sides, and its logic lies wherever the placer put the rest of the tower store, here 45 tiles from the buffer that feeds it. Without the floorplan (run A) the worst path ran from the store's majority flag through the 108 subtractors, with cells at x = 17, 94, 64 and 81 on one path.
- **Left gearing clock.** Synthesis shares the window logic that depends only on the grid between receivers, so receiver 14 in bank 6 takes a term from receiver 0 in bank 7, 48 tiles away.
- **Right gearing clock.** With the floorplan the worst paths stay inside the grid and transmitters.

## Routing

Router2 on run C had 140,450 and 123,222 overused wires after its first two iterations, as many as without the floorplan (134,352 after the first in run A). Both routers were stopped to free the machine for the next runs.

## Not run

Routed timing, hold, the bitstream. The heap placer's result.
