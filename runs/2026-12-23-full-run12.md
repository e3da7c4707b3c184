# Twelfth full-size run: every trigger-path clock met on one seed

The eleventh run failed the processing clock on seed 4 in the minus side's sorter, on a path from the lanes' ring number through the position lookup and compaction to the lane register. Commit 510c2ab takes the positions of the compaction at the last ring of each half (ring 2 or ring 5) from a register beside the feed, so the ring number no longer reaches that path. The design of that commit (with 43f1232, 7be6955 and bcab716, none routed before) was synthesized and placed on seeds 1 to 4 side by side with the committed flow.

```
bash flow/synth.sh
bash flow/pnr.sh route N          # N = 1 to 4, in parallel
python3 scripts/placed_paths.py build/pnr/seedN/placed.json --clock '$glbnet$right_sclk' --paths 1
python3 scripts/unit_spread.py build/pnr/seed1/placed.json 'core.g_side[0].sorter.' ...
```

## Placement of commit 510c2ab

The placement estimates put the right gearing clock far below its target on every seed:

| Seed | processing | right gearing | left gearing |
|---|---|---|---|
| 1 | 64.99 MHz | 74.43 MHz | 126.02 MHz |
| 2 | 65.52 | 73.75 | 118.61 |
| 3 | 65.59 | 86.39 | 103.40 |
| 4 | 68.03 | 76.55 | 108.99 |

The tenth run's estimates were 59.4 and 91.4 MHz for the same two clocks, and it routed at 75.8 and 115.9 MHz, so these would not have met 120 MHz. The worst right gearing path ran from the grid's cycle counter through logic of four receivers in both right banks:

```
   11.66 ns  to g_link[33].receiver.seen_TRELLIS_FF_Q_2.DI
            0.40  grid_cycle[0]  [grid.grid_cycle_TRELLIS_FF_Q at (104, 75)]
            5.14  g_link[31].receiver.in_window_TRELLIS_FF_Q_DI[1]  [g_link[31].receiver.wrap_LUT4_Z at (102, 20)]
            7.40  g_link[18].receiver.missing_pending_LUT4_B_Z_LUT4_Z_C[2]  [... at (102, 40)]
            9.03  g_link[18].receiver.in_window_LUT4_D_Z_LUT4_C_Z_LUT4_Z_1_C[3]  [g_link[23].receiver... at (101, 59)]
           11.11  g_link[33].receiver.in_window_LUT4_C_Z_LUT4_C_Z[2]  [g_link[33].receiver... at (101, 30)]
```

Every right receiver decodes its window and wrap from the one grid cycle register, so synthesis shared parts of that decode between receivers of banks 2 and 3, and a path from bank 2 ran through logic placed in bank 3 and back. The left follower's cycle did the same between banks 7 and 6 (link 3's path through logic at (23, 59)). Commit a76c6ec gives each bank its own copy of the cycle register, with the same reset, restart and count, in the event grid and in the follower. The event grid bench checks on every cycle that both copies equal the grid cycle, and a planted difference fails it. Routing of commit 510c2ab was stopped after placement on all four seeds.

## Placement of commit a76c6ec

| Seed | processing | right gearing | left gearing |
|---|---|---|---|
| 1 | 67.18 MHz | 119.75 MHz | 137.04 MHz |
| 2 | 74.27 | 107.03 | 139.41 |
| 3 | 69.20 | 121.46 | 132.54 |
| 4 | 68.03 | 109.95 | 124.27 |

The right gearing estimate rose by 32 to 45 MHz and the left by 6 to 29 MHz. The estimator of scripts/placed_paths.py now ranks first, on seed 2, a processing path inside the minus side's sorter from lane 0's seed flag through the compaction and the order network to a lane register (11.71 ns estimated), and on the right gearing clock the oscillator-domain reset of the output cells, which is not a path of that clock (it changes only while the edge clocks are stopped).

The sorters' cells still spread widely:

| Unit (seed 1, a76c6ec) | Cells | Median tile | X, 10 to 90% | Y, 10 to 90% |
|---|---|---|---|---|
| minus side sorter | 6,513 | 14, 47 | 4 to 50 | 35 to 65 |
| plus side sorter | 6,514 | 86, 15 | 54 to 107 | 4 to 28 |
| minus side overlap unit | 6,416 | 47, 68 | 11 to 84 | 47 to 84 |
| plus side overlap unit | 7,673 | 94, 56 | 62 to 117 | 36 to 71 |
| tower store | 23,037 | 59, 45 | 27 to 85 | 12 to 84 |
| energy sums | 11,956 | 103, 36 | 38 to 120 | 23 to 64 |

![placement of the twelfth run, seed 1, commit a76c6ec](2026-12-23-full-run12-placement.png)

## Routing

Seed 1 of commit a76c6ec finished placement and routing in 14,657 s (4.1 hours; router1 13,773 s for all arcs, on a machine shared with three more routes and the simulations) and meets every clock that the design holds:

| Clock | Eleventh run, seed 4 (4293d8b) | Eleventh run, seed 3 | Twelfth run, seed 1 (a76c6ec) | Needed |
|---|---|---|---|---|
| processing | 74.88 MHz | 85.38 MHz | 87.47 MHz | 80.00 |
| right gearing | 128.77 | 131.03 | 132.43 | 120.02 |
| left gearing | 132.61 | 115.50 | 141.36 | 120.02 |
| oscillator | 216.59 | 198.06 | 228.57 | 25.00 |
| Ethernet | 957.85 | 794.91 | 794.91 | 125.00 |
| bunch | 701.26 | 591.72 | 839.63 | 40.00 |

```
Info: Max frequency for clock             '$glbnet$left_sclk': 141.36 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock        '$glbnet$processing_clk': 87.47 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$right_sclk': 132.43 MHz (PASS at 120.02 MHz)
hold violations reported: 0
FAIL: expected clock rgmii_rxc is not timed
```

The summary still fails, on `rgmii_rxc`, which this design does not time because the network layer was not yet in its top level. No hold line is in the log (run record of the hold probe for what that covers). The configuration packs into a bitstream with `ecppack --compress` (not committed). 66,048 of 83,640 logic cells (79%), 45,763 flip-flops, 140 block RAMs, 57 multipliers.

The processing clock's worst path now runs from link 30's deskew buffer output (4.26 ns clock to output) through the tower store's eligibility and status checks to the reset of a stored number, 11.43 ns with 5.45 ns of logic and 5.98 ns of routing, across the right half from (102, 22) to (53, 48). The sorter path of the eleventh run is no longer first. The gearing clocks' worst paths stay inside one receiver each (link 22 and link 14, run record to eye-choice sum), 7.55 and 7.07 ns.

Seeds 4 and 2 finished later (14,636 and 15,802 s) and also meet every clock that the design holds, with no hold line, and both pack with ecppack:

| Clock | Seed 1 | Seed 2 | Seed 4 | Needed |
|---|---|---|---|---|
| processing | 87.47 MHz | 87.80 MHz | 87.51 MHz | 80.00 |
| right gearing | 132.43 | 129.65 | 133.37 | 120.02 |
| left gearing | 141.36 | 137.25 | 135.69 | 120.02 |
| oscillator | 228.57 | 203.83 | 212.18 | 25.00 |
| Ethernet | 794.91 | 771.01 | 1041.67 | 125.00 |
| bunch | 839.63 | 768.64 | 839.63 | 40.00 |

On seed 2 the processing clock's worst path is again a deskew buffer's output into the tower store (11.39 ns, 6.10 ns routing), and on seed 4 the minus side sorter from lane 31's seed flag (11.42 ns, 8.75 ns routing). Seed 3 was still routing when this record was written.

## Not in this run

The host interface (commit e4e66d6), the output transmitter's rejoin fix (commit e8c537d) and the smaller tower store and energy sums came after the design that was routed, so the committed top level has not been placed or routed. With all of them the whole design synthesizes to 48,407 LUT4, 8,794 CCU2C and 60,229 flip-flops and packs into 71,636 of 83,640 logic cells (85%), against 66,048 (79%) for this run (`make test` synthesis and packing on the tree of commit 5a23f48).
