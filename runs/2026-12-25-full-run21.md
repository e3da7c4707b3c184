# Twenty-first full-size attempt: router1 on three seeds of commit 4b99837 and router2's alternate weights

The routes of the twentieth attempt were lost unfinished. This attempt routes the RTL of commit ed4c3c5 again, at commit 4b99837, on three seeds with router1 for the whole working day, and tries router2 once more with its alternate weights, which no earlier attempt had used.

```
bash flow/synth.sh
bash flow/pnr.sh route N                                  # seeds 1 to 3, router1, side by side
ROUTER=router2 bash flow/pnr.sh route 4                   # with --router2-alt-weights added to the route options
python3 scripts/plot_placement.py build/pnr/seed3/placed.json runs/2026-12-25-full-run21-placement.png --scale 4
```

The runs were made in a clean clone with its own build folder, with the simulations of this session's other work beside them, which held the load average between 10 and 30 on 15 cores. The router2 run used a copy of `flow/pnr.sh` with the one option added, outside the repository.

## Synthesis and placement

`flow/synth.sh` gives 47,602 LUT4, 9,758 carry cells, 50,581 flip-flops, 189 block RAMs and 81 multipliers, the figures of commit ed4c3c5. The first placements took 32 to 38 minutes under this load, against 11 to 14 minutes in the nineteenth attempt.

| `flow/pnr.sh route N`, placement | seed 1 | seed 2 | seed 3 | seed 4 (router2) |
|---|---|---|---|---|
| Wirelength after refinement | 748,680 | 751,000 | 746,602 | 749,975 |
| nextpnr: processing, MHz (80.00) | 67.18 | 67.75 | 68.61 | 68.03 |
| left / right gearing (120.02) | 126.82 / 94.44 | 111.17 / 104.68 | 138.95 / 106.30 | 109.87 / 89.57 |
| Ethernet (125.00) | 106.62 | 107.03 | 108.60 | 110.84 |

Seeds 1 and 2 give exactly the figures of commit ed4c3c5 in the twentieth attempt, as they should, since the netlist is the same.

![placement of commit 4b99837, seed 3](2026-12-25-full-run21-placement.png)

## Router2 with the alternate weights

| Iteration | 1 | 4 | 8 | 12 | 16 | 19 | 21 | 24 |
|---|---|---|---|---|---|---|---|---|
| Overused wires | 79,393 | 56,598 | 49,198 | 45,393 | 44,130 | 42,967 | 43,979 | 43,619 |

The fewest overused wires, 42,967 at iteration 19, are 9% below the fewest of the twentieth attempt (47,333 on commit f899ec8 with the default weights), but from there the count rose and fell by about 1% an iteration without a trend, so the run was stopped after iteration 24. At iteration 19 the overuse by net falls to the two sides' sorters and overlap units (33.5%), the energy sums (13.3%), the tower store (12.5%), the lanes (9.5%), the receivers (6.0%) and the spy buffer (4.6%). The weights do not change the verdict of the earlier attempts, so the flow keeps router1 and the option is not added.

## Router1

Router1 on seeds 1 to 3, one thread each, arcs left of 300,694 by nextpnr's own time column:

| Minutes of routing | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| 30 | 201,614 | 205,221 | 251,039 |
| 60 | 169,941 | 168,813 | 188,025 |
| 120 | 131,480 | 139,397 | 139,246 |
| 180 | 103,974 | 108,644 | 108,722 |
| last reading, at 224, 223 and 226 min | 85,777 | 95,001 | 90,363 |

The routes clear arcs at about 250 a minute after three hours, no faster than those of commit 1377991 in the twentieth attempt (81,761 to 106,317 left after 180 minutes), and they were still running when this record was written. At that rate the last 100,000 arcs would take most of another working day, and router1 slows as it nears the end, so the routing-time aim stays unmet and no clock of the design with the host is shown met after routing.

## Not run

No route finished, so there is no routed timing, hold report or bitstream. `scripts/placed_paths.py` was not run on these placements, which repeat those of the twentieth attempt for seeds 1 and 2. The RTL changes made after commit 4b99837 in this session (event grid, receivers, transmitter, spy buffer, Ethernet resets) were not placed.
