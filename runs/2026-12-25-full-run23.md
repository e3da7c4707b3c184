# Twenty-third full-size attempt: router1 on three seeds of commit 61d269b

This attempt places and routes the RTL of commit 61d269b, which is that of commit f83c2ab and of every later commit of this record's landing. It is the first placement of the event grid's reduced displacement and of the per-event link levels with their synchronizers and sample.

```
bash flow/synth.sh
PNR_TIME_LIMIT=36000 bash flow/pnr.sh route N            # seeds 1 to 3, router1, side by side
python3 scripts/placed_paths.py build/pnr/seedN/placed.json --paths 40      # seeds 1 to 3
python3 scripts/plot_placement.py build/pnr/seed1/placed.json runs/2026-12-25-full-run23-placement.png --scale 4
```

The runs were made in a clean clone with its own build folder, beside the top-level sweeps and CI runs of this session (load average 4 to 9 on 15 cores).

## Synthesis and placement

`flow/synth.sh` took 12 minutes and gives 48,461 LUT4, 9,764 carry cells, 50,940 flip-flops, 189 block RAMs and 81 multipliers, 418 LUT4 and 298 flip-flops more than commit a8fe368. The first placements took 1,182 to 1,430 s, and the flip-flop step moved about 13,600 flip-flops by a mean of 5.1 tiles on seed 1.

| `flow/pnr.sh route N`, placement | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| Wirelength after refinement | 755,322 | 754,840 | 753,433 |
| nextpnr: processing, MHz (80.00) | 65.54 | 65.54 | 66.08 |
| left / right gearing (120.02) | 104.00 / 89.71 | 103.34 / 85.71 | 106.76 / 94.28 |
| Ethernet (125.00) | 95.23 | 102.49 | 98.78 |

`scripts/placed_paths.py` gives these worst paths:

| Clock (period) | seed 1 | seed 2 | seed 3 | Worst paths |
|---|---|---|---|---|
| Processing (12.50 ns) | 12.19 ns | 11.74 ns | 12.14 ns | deskew buffer read data of link 18 into the tower store's eligibility reset, as in attempt 22 |
| Left gearing (8.33 ns) | 8.09 ns | 9.16 ns | 8.24 ns | the follower's boundary into a cycle copy's load (seed 1), a receiver's state register 18 tiles from its Alignment logic (seed 2) |
| Right gearing (8.33 ns) | 9.33 ns | 9.29 ns | 9.36 ns | receivers' state registers apart from their logic (seeds 1 and 3), the grid's collect decode to the enables of the per-event sample registers, 3.3 ns of wire (seed 2), the restart step to the 18 index copies, the grid bit to the receivers' bias |
| Ethernet (8.00 ns) | 8.68 ns | 8.18 ns | 8.79 ns | a right receiver's fault-toggle synchronizer at (116, 86) to the counter logic at (25, 35), and the request engine's spy window decode |

Against attempt 22 the right gearing clock lost about 1 ns. The per-event sample registers take their enable from one collect decode at the grid, and their 36 link levels come from both sides, so the registers spread and the enable runs far. The restart and grid bit still fan out from one register each to all right receivers. The wirelength after refinement rose by about 1%.

![placement of commit 61d269b, seed 1](2026-12-25-full-run23-placement.png)

## Router1

Router1 on seeds 1 to 3, one thread each, arcs left of about 303,000 by nextpnr's own time column:

| Minutes of routing | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| 30 | 191,908 | 199,773 | 303,556 |
| 60 | 162,087 | 175,475 | 192,649 |
| 90 | 144,274 | 162,600 | 167,154 |
| 120 | 124,483 | 150,190 | 146,337 |
| 150 | 104,987 | 133,185 | 121,335 |
| 180 | 89,124 | 118,090 | 100,069 |

At 180 minutes the routes of commit a8fe368 had 76,628 to 93,995 arcs left and those of commit f899ec8 41,820 to 83,211, each under a different load, so the figures compare only roughly. Between 150 and 180 minutes they cleared 500 to 710 arcs a minute, so the last 89,000 to 118,000 would take several more hours at best, and router1 slows as it nears the end. The routing-time aim stays unmet, and no clock of the design with the host is shown met after routing. The routes were still running when this record was written.

## Not run

No route finished, so there is no routed timing, hold report or bitstream. The right gearing paths above were not worked on.
