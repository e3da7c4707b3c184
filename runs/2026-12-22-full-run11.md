# Eleventh full-size run: every clock met on one seed or another, none on all

The tenth run failed two clocks on one path each: a deskew buffer's block RAM read through six LUT levels of the tower store's clamp (processing clock, 13.19 ns), and link 32's receiver from its state through the confirm count and skip decision to its bias register (right gearing clock, 8.63 ns). Commit 4293d8b took both out at their cause without a cycle of latency:

- The tower store registers the clamp of the last deskew entry before the OR over all links, so its flags are valid at s = 7 instead of 6, which the framer reads at s = 28.
- The receiver's bias register takes skip, or the match at lock_start, instead of skip_next, so the adder leaves the confirm and skip decision.

That commit was synthesized and placed and routed on seeds 1 to 4 side by side with the committed flow (static placer, router1):

```
bash flow/synth.sh
bash flow/pnr.sh route 4        # and 1, 2, 3 in parallel
ecppack --compress build/pnr/seed4/salado_jf_top.config salado_jf_top.bit
python3 scripts/plot_placement.py build/pnr/seed4/placed.json runs/2026-12-22-full-run11-placement.png
```

## Result, seed 4

Seed 4 routed first, in 12,777 s (3.5 hours) for placement and routing, and its configuration packs into a bitstream with ecppack (not committed).

| Clock | Tenth run, seed 3 | Eleventh run, seed 4 | Needed |
|---|---|---|---|
| processing | 75.80 MHz | 74.88 MHz | 80.00 |
| right gearing | 115.92 MHz | 128.77 MHz | 120.02 |
| left gearing | 129.35 MHz | 132.61 MHz | 120.02 |
| oscillator | 208.38 MHz | 216.59 MHz | 25.00 |
| Ethernet | 820.34 MHz | 957.85 MHz | 125.00 |
| bunch | 745.71 MHz | 701.26 MHz | 40.00 |

| Item | Figure |
|---|---|
| Logic cells | 68,067 of 83,640 (81%) |
| Flip-flops | 45,648 |
| Block RAM, multipliers | 140, 57 |
| Router1 | 289,192 arcs; 124,425 left after 1,236 s, 21,858 after 7,640 s, none after 11,847 s (3.3 hours) |
| Hold | no hold line in the log; the summary reports 0 violations (see the run record of the hold probe for what this does not cover) |

```
Info: Max frequency for clock             '$glbnet$left_sclk': 132.61 MHz (PASS at 120.02 MHz)
ERROR: Max frequency for clock        '$glbnet$processing_clk': 74.88 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$right_sclk': 128.77 MHz (PASS at 120.02 MHz)
```

Both gearing clocks now pass. The right gearing clock's worst path runs from the grid's cycle counter to its frame-due register (2.34 ns logic, 5.43 ns routing), and the left one's inside link 11's receiver from its run record to the eye choice's sum (2.19 ns logic, 5.35 ns routing).

## Result, seed 3

Seed 3 finished 53 minutes later (15,957 s, routing 14,998 s) and also packs with ecppack. It meets the processing clock and misses the left gearing clock.

| Clock | Seed 3 | Seed 4 | Needed |
|---|---|---|---|
| processing | 85.38 MHz | 74.88 MHz | 80.00 |
| right gearing | 131.03 MHz | 128.77 MHz | 120.02 |
| left gearing | 115.50 MHz | 132.61 MHz | 120.02 |
| oscillator | 198.06 MHz | 216.59 MHz | 25.00 |
| Ethernet | 794.91 MHz | 957.85 MHz | 125.00 |
| bunch | 591.72 MHz | 701.26 MHz | 40.00 |

```
ERROR: Max frequency for clock             '$glbnet$left_sclk': 115.50 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock        '$glbnet$processing_clk': 85.38 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$right_sclk': 131.03 MHz (PASS at 120.02 MHz)
```

On seed 3 the left gearing clock fails in the left grid follower: from its cycle counter at (24, 87) to logic at (24, 32) and back to the counter's reset at (27, 86), 1.40 ns of logic and 7.26 ns of routing. The follower is only held to the whole left half of the die (floorplan region `left`), so its cells were split between the two left banks. Its processing path is the same sorter path as seed 4's, at 11.71 ns (8.63 ns routing), which passes.

The follower is now held to a region between the two left banks, X 1 to 24 and Y 38 to 56 (flow/floorplan.py). With that region the design of commit 43f1232 placed on seed 3 without stalling the legaliser (80 cells in the region, wirelength 788,486 after legalisation). Its placement estimate for the left gearing clock is 104.07 MHz, against 89.80 MHz for seed 3 of this run without the region, on a design that also differs by commit 43f1232; estimates run below the routed figures. It was not routed.

## Processing path, seed 4

```
Info:   clk-to-q  0.40  0.40 Source core.lanes.seed_ring_TRELLIS_FF_Q.Q
Info:    routing  2.74  7.74 Net core.g_side[0].sorter.sorted_LUT4_Z_10_D[0] (47,32) -> (11,41)
Info:    routing  1.26 13.35 Net core.g_side[0].sorter.sorted[3] (10,51) -> (3,56)
Info: 3.02 ns logic, 10.33 ns routing
```

The processing clock now fails inside the minus side's sorter: from the lanes' ring number through the compaction and the insertion compare to the sorter's lane register, 13.35 ns, of which 10.33 ns is routing. The sorter's cells are spread from X = 53 to X = 3, most of the width of the die's left half, although the same sorter reaches 117 to 122 MHz alone. The placement estimate ranked the same path second on seed 1, and showed that both sorters shared their position lookup through the single ring-number register, so that one sorter's paths ran through the other's logic. Commit 43f1232 gives each sorter its own ring number and each bank of links its own copy of the tower store's expected index, the path that the estimate ranked first. The next step is to keep each sorter's cells together (a floorplan region per sorter, or registering the compaction, which needs a cycle the latency budget does not have).

![placement of the eleventh run, seed 4](2026-12-22-full-run11-placement.png)

## Not finished in this record

Seeds 1 and 2 of this commit and seeds 1 and 3 of commit 43f1232 (per-side ring number, per-bank expected index, the smaller receiver) were still routing when this record was written. The overlap unit's reduction (commit 7be6955) and the host units are not in either design. The summary also fails on `rgmii_rxc`, which is not timed because the network layer is not yet in the top level.
