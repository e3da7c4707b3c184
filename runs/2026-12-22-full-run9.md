# Ninth full-size run: the tower distribution changed, router2 still diverges

The eighth run showed that the tower distribution, not one net, kept the design from routing. This run record follows the changes made for it, each placed and routed on the committed flow (static placer, router2, four threads) with router2's congestion maps, and each stopped once its overuse had risen for several iterations. No route finished.

```
bash flow/synth.sh
PLACEMENT_JSON=placed.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed N --placer static \
  --router router2 --threads 4 --pre-place flow/floorplan.py --pre-route flow/dump_placement.py \
  --router2-heatmap heat --lpf constraints/salado_jf.lpf --json salado_jf_top.json ...
python3 scripts/long_nets.py placed.json --depth 3 --wirelength
```

## Runs

Wirelength is the bounding-box sum after placement on seed 1, in tiles. Overuse is router2's overused wires per iteration.

| Run | Design | Floorplan | Wirelength | Overused wires, iterations 1 to 4, fewest | Processing MHz after placement |
|---|---|---|---|---|---|
| eighth run | cdadd3a | banks | 961,920 | 132,466, 105,734, 96,453, 95,342, fewest 95,342 | 48.1 |
| A | one energy stream per column (not committed) | banks | 1,221,725 | not routed | |
| B | RTL of 888f0d2 (overlap tables from the lanes, streams on neighbouring columns, smaller receiver) | banks | 779,220 | 118,230, 85,012, 67,116, 59,463, fewest 56,530 (iteration 6) | 48.7 |
| C | as B | buffers bound (661d0d1) | 701,556 | 111,774, 77,567, 58,036, 46,769, fewest 40,644 (iteration 6) | 50.2 |
| D | as B | C and a half of the centre per overlap unit | 761,285 | 113,972, 82,063, stopped | 43.5 |
| E | as B | C, heap placer, beta 0.8 | 744,910 | 119,221, stopped | |
| F | as B | C and the tower-table RAMs bound (3f2357b) | 630,929 | 107,341, 70,838, 49,340, 36,198, fewest 22,939 (iteration 9) | 59.2 |
| G | 612c02c | as F | 631,049 | 106,750, 70,745, 49,615, 36,554, fewest 22,800 (iteration 9), seed 2 23,034 | 65.4, seed 2 62.6 |
| H | 50e6660, the committed flow of 3f2357b | as F | 681,612, seeds 2 and 3 683,005 and 671,291 | seed 3: 110,327, 75,438, 54,121, 42,541, fewest 32,266 (iteration 7), 82,040 at iteration 21 | 63.9, 59.7, 59.4 |
| I | H without the per-side valid bits | as F | 685,035 | 111,559, 77,628, 58,067, 46,990, fewest 40,127 (iteration 7) | |

After its fewest, every run's overuse rises in every iteration, as in the eighth run, so router2 does not end. Run H is the committed flow at commit 3f2357b: 67,961 of 83,640 logic cells (81%), 45,648 flip-flops, 140 of 208 block RAMs and 57 of 156 multipliers after packing, and seed 3 was stopped after 21 router2 iterations, about two hours of routing.

```
Info: Max frequency for clock             '$glbnet$left_sclk': 106.83 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock        '$glbnet$processing_clk': 59.40 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$right_sclk': 91.37 MHz (FAIL at 120.02 MHz)
```

![placement of run H, seed 3](2026-12-22-full-run9-placement.png)

## What each change did

- **One energy stream per column (A)** needed 72 multipliers and 36 coefficient RAMs (152 block RAMs), and the placer could not keep them near their columns: the streams ran 103 tiles on average and the wirelength rose by 27%. It was dropped for streams on neighbouring columns, which keep 48 multipliers and 24 RAMs (design review, row T1).
- **Overlap tables from the lanes (B)** cut the corrected-tower bus from 24.9 to 6.9 tiles on average and the lanes' neighbour rows from 61.8 to 19.0 (run C against the eighth run), because each column's store, lane and tower now sit together.
- **Deskew buffers bound in column order (C)** brought the columns out of the banks in order.
- **Tower-table RAMs bound by bank (F)** ended the largest single spread: before, the six ring RAMs of one overlap bank lay anywhere across the die (side 1, bank 3 from X = 13 to X = 111).
- **Regions for the overlap units (D)** and **the heap placer (E)** placed worse and were stopped.
- **Per-bank sums and per-side valid bits (H, I)** shortened the store's gated bus (27.5 to 16.5 tiles, runs G and H) and removed a path shared by both sorters, the first-ranked processing path at 13.5 ns, but the wirelength rose from 631,000 to between 671,000 and 685,000 on every seed and the fewest overuse from 23,000 to between 32,000 and 40,000. Run I shows that the per-side valid bits are not the cause. Reverting the per-bank ring sums was synthesized but not placed before this record landed.

## Where the congestion is

At the fewest overuse of run G, the overlap units hold 16% of router2's congestion and the sorters 15%, the receivers 8%, the deskew read buses 5%. The hottest tiles lie right of the centre in the upper half (X = 64 to 95, Y = 16 to 47), where lanes, sorters, the overlap unit of the plus side and the sums' coefficient RAMs meet. The first-ranked processing paths after placement run inside one sorter, from the lanes' ring number through the compaction and the insertion compare to the sorter's lane registers, 13.7 ns on run H, with cells from X = 14 to 43; out of context the same sorter reaches 117 to 122 MHz.

## Not run

Routed timing, hold and the bitstream, since no route finished. Run H on seed 1 and run I were stopped early to free cores. The reverted ring sums were not placed.
