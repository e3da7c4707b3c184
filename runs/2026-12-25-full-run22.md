# Twenty-second full-size attempt: router1 on three seeds of commit a8fe368

This attempt places and routes the RTL of commit a8fe368 (the re-acquisition mends, the transmitter rejoin, the receiver hand-over, the spy buffer's reset crossing and the Ethernet resets), which no earlier attempt had placed, on three seeds with router1.

```
bash flow/synth.sh
PNR_TIME_LIMIT=36000 bash flow/pnr.sh route N            # seeds 1 to 3, router1, side by side
python3 scripts/placed_paths.py build/pnr/seedN/placed.json --paths 40      # seeds 1 and 3
python3 scripts/plot_placement.py build/pnr/seed1/placed.json runs/2026-12-25-full-run22-placement.png --scale 4
```

The runs were made in a clean clone with its own build folder, beside the simulations of this session's other work (load average 7 to 14 on 15 cores).

## Synthesis and placement

`flow/synth.sh` took 14 minutes and gives 48,043 LUT4, 9,771 carry cells, 50,642 flip-flops, 189 block RAMs and 81 multipliers, 441 LUT4 and 61 flip-flops more than commit 4b99837. The first placements took 16 to 22 minutes (947 to 1,342 s).

| `flow/pnr.sh route N`, placement | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| Wirelength after refinement | 748,086 | 740,115 | 742,223 |
| nextpnr: processing, MHz (80.00) | 65.81 | 65.16 | 67.46 |
| left / right gearing (120.02) | 104.26 / 106.76 | 111.17 / 98.24 | 113.60 / 97.93 |
| Ethernet (125.00) | 116.44 | 113.17 | 111.61 |

`scripts/placed_paths.py`, which times the placed netlist with its own delay model, gives these worst paths:

| Clock (period) | seed 1 | seed 3 | Worst path |
|---|---|---|---|
| Processing (12.50 ns) | 11.84 ns | 11.59 ns | deskew buffer read data of links 18 and 19 into the tower store's eligibility reset, 3.50 ns of it the block RAM's output |
| Left gearing (8.33 ns) | 8.06 ns | 7.86 ns | a left receiver's match through the confirm count to its skip enable |
| Right gearing (8.33 ns) | 8.14 ns | 8.36 ns | seed 1: the grid's restart register to the receivers' cycle copies, 5.8 ns of wire from (89, 93) to (111, 11); seed 3: a receiver's state through the confirm count |
| Ethernet (8.00 ns) | 7.37 ns | 7.57 ns | the request engine's spy window decode to the spy buffer's address |

The grid's restart now fans out to all 18 cycle copies of the right side from one register, and on seed 1 its wire is the longest part of the worst right gearing path. The copies were made so that each receiver has its own, but their load from `restart` was not duplicated.

![placement of commit a8fe368, seed 1](2026-12-25-full-run22-placement.png)

## Router1

Router1 on seeds 1 to 3, one thread each, arcs left of about 303,000 by nextpnr's own time column:

| Minutes of routing | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| 30 | 178,677 | 180,269 | 173,401 |
| 60 | 141,794 | 137,937 | 158,739 |
| 120 | 98,216 | 112,817 | 113,361 |
| 180 | 76,628 | 85,327 | 93,995 |

At 180 minutes the routes of commit 4b99837 had 103,974 to 108,722 arcs left, those of commit 1377991 81,761 to 106,317 and those of commit f899ec8 41,820 to 83,211, each under a different load, so the figures compare only roughly. Between 150 and 180 minutes they cleared 290 to 400 arcs a minute, so the last 77,000 to 94,000 would take several more hours at best, and router1 slows as it nears the end. The routing-time aim stays unmet, and no clock of the design with the host is shown met after routing. The routes were still running when this record was written.

## Not run

No route finished, so there is no routed timing, hold report or bitstream. The event grid and receiver changes made after commit a8fe368 (the reduced displacement and the per-event link levels) were not placed.
