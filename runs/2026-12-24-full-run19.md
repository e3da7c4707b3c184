# Nineteenth full-size attempt: energy-sum streams from the deskew buffers

The eighteenth attempt measured where the placement's wire and router2's congestion lay. The tower store led the wire (207,000 tiles) and the energy sums came third (136,000), and together they took 28.7% of router2's overuse. Both came from one structure. The store held all 432 raw towers in 4,320 flip-flops for a whole event, and the energy sums selected their 24 streams from them through another 4,080 flip-flops and 1,440 LUT4, so 4,320 bits crossed the die from the store to the sums. This record gives the change that removes that structure and its full-size placements and routes.

```
bash flow/synth.sh
bash flow/pnr.sh place N                     # seeds 1 to 3, side by side
bash flow/pnr.sh route N                     # router1, seeds 1 to 3, commit 4ff5397
ROUTER=router2 bash flow/pnr.sh route 1      # commit 4ff5397
python3 scripts/placed_paths.py build/pnr/seedN/placed_full.json --paths 300 --clock '$glbnet$processing_clk'
python3 scripts/plot_placement.py build/pnr/seed1/placed_full.json runs/2026-12-24-full-run19-placement.png --scale 4
```

Each commit was run in a clean clone with its own build folder.

## Change

Each deskew buffer still holds the event's slot after the store's two reads, and its read port is idle from `s = 10`. The store now reads every slot a third time, entry `k` from `s = 10 + 3k` to `s = 12 + 3k`, and gives one stream per column, group `g` being the frame's tower word `g`, through an AND-OR of the three saturated words with a per-link select that carries the agreement gate (commit 7d7d2ef). The energy sums take 36 streams in 12 groups with 72 multipliers and 36 coefficient block RAMs, and the spy buffer stores 36 streams in 12 groups in the same 20 block RAMs (commit f45fd68). The sums end in the same cycle as before, because 12 groups from `s = 13` end where 18 groups from `s = 7` did. `flow/floorplan.py` puts each energy-sum lane on the middle DSP row nearest its columns' deskew buffers (commit 4ff5397).

The same step had been tried once before as one stream per column from the held raw towers (ninth run record, run A), when the multipliers and coefficient RAMs were not bound and the wirelength rose by 27% (design review, row T1). Here the streams start at the deskew buffers and the multipliers are bound beside them.

| `flow/synth.sh` | aab75cd | 4ff5397 |
|---|---|---|
| LUT4, carry cells | 47,543, 9,057 | 46,747, 9,450 |
| LUT4 equivalent | 65,657 | 65,659 |
| Flip-flops | 55,511 | 50,355 |
| Block RAM, multipliers | 177, 57 | 189, 81 |

Out of context (`flow/ooc.sh MODULE 107 nowidelut 1 2`, commit 7d7d2ef) the tower store takes 7,305 logic cells and 10,433 flip-flops (6,493 and 14,242 before) and the energy sums 5,495 and 7,686 (6,009 and 9,723), at 126.8 / 134.1 and 133.0 / 128.9 MHz.

## Placement

| `flow/pnr.sh place N` | aab75cd, seeds 1 / 2 (eighteenth record) | 4ff5397, seeds 1 / 2 / 3 |
|---|---|---|
| Half-perimeter of the first placement | 763,422 / 763,025 | 735,300 / 730,850 / 733,105 |
| Flip-flops the flip-flop step moves | 23,045 / 23,125 | 12,410 / 12,466 / 12,152 |
| Half-perimeter after the step | 869,392 / 872,407 | 760,097 / 761,246 / 755,874 |
| Wirelength after refinement | 829,603 / 831,997 | 736,394 / 737,560 / 735,057 |
| Place time, s | 1,233 / n.a. | 988 / 907 / 998 |
| processing, MHz (80.00) | 69.79 / 65.54 | 65.01 / 65.54 / 66.35 |
| left gearing (120.02) | 97.76 / 101.27 | 102.28 / 113.03 / 95.05 |
| right gearing (120.02) | 86.30 / 88.72 | 89.21 / 102.73 / 108.25 |
| Ethernet (125.00) | 106.62 / 109.45 | 107.87 / 107.26 / 108.92 |

The clock figures are nextpnr's estimates after refinement. The wirelength fell by 11%, and the flip-flop step moves half as many flip-flops, because 4,320 flip-flops with one enable and one reset net per link are gone and the rest share fewer control groups. The device is at 80% of its logic cells and 60% of its flip-flops.

![placement of commit 4ff5397, seed 1](2026-12-24-full-run19-placement.png)

The 300 worst processing paths of all three seeds end 284 to 289 times in the minus side's sorter, worst 13.69, 13.29 and 13.69 ns by `scripts/placed_paths.py`. They start at the sorter's input registers, which the placer put at (82, 24) beside the lanes, run through the group compaction, cross to (37, 32), pass the order network's carry chain and cross again to the insertion at (25, 48). Commit 45ea792 registers the minus sorter's inputs after the compaction, 216 bits instead of 576:

| `flow/pnr.sh place N`, 45ea792 | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| Wirelength after refinement | 728,702 | 728,851 | 734,403 |
| processing, MHz | 62.98 | 64.75 | 66.35 |
| left / right gearing | 116.05 / 97.99 | 108.99 / 84.62 | 107.54 / 101.00 |
| Ethernet | 102.49 | 119.90 | 88.44 |

The minus side's sorter's worst path falls to 10.89 and 11.08 ns on seeds 1 and 2, and the plus side's sorter now ends 243 and 232 of the 300 worst. The worst processing paths of seeds 1 and 2 are then 12.96 and 12.61 ns, led by the realign link number, whose 36-step priority chain ran from the processing registers at (22, 30) to the right crossing's register at (98, 31). The pulses are one-hot, so commit 997b952 forms each bit as an OR. Next come the store's eligibility from a deskew buffer's read data (12.24 and 11.74 ns) and the plus side's sorter (11.39 ns on seed 1, from the lanes' seed flags through the compaction and the order network, with no spare cycle for an input register). nextpnr's own estimate of the processing clock did not move with these paths, and nextpnr prints no path report after placement, so which paths set its estimate is not known. Commit 997b952 was not placed.

## Routes

Router2 on seed 1 of commit 4ff5397:

```
Info:     iter=1 wires=1327557 overused=118948 overuse=146451 archfail=NA
Info:     iter=4 wires=1438150 overused=53976 overuse=56048 archfail=NA
Info:     iter=6 wires=1472232 overused=48730 overuse=50186 archfail=NA
Info:     iter=9 wires=1514295 overused=57634 overuse=59308 archfail=NA
```

Its fewest overused wires, 48,730 at the sixth iteration against 74,728 on the eighteenth record's placement, then rose again, and it was stopped after the ninth. At the sixth iteration the overuse by net falls to the energy sums (14.8%, most of it the products on their way to the trees), the tower store (12.9%), the minus side's sorter (11.0%), the lanes (10.2%), the minus side's overlap unit (10.0%) and the plus side's sorter (8.0%). The hottest areas hold the sorters: at X = 8 to 31, Y = 40 to 63, 2,916 of 6,035 placed cells are the minus side's sorter, and at X = 96 to 119, Y = 32 to 47, 1,739 of 3,780 the plus side's. The plan puts the sorters at the centre of the die, but the placer puts them beside the lanes and links at the die's sides.

Router2 on seed 1 of commit 45ea792 followed the same course a little lower, 117,515, 81,646, 61,672, 51,073, 46,559 and 45,664 overused wires at iterations 1 to 6 and 47,186 at the seventh, where it was stopped.

Because the plan puts the sorters at the die's centre, `flow/floorplan.py` takes `FLOORPLAN_SORTERS=centre`, which holds each sorter in a 29 by 39 tile box beside the centre on its overlap unit's side during the first placement. The static placer legalised it (first placement 831 s against 645 s) on seed 1 of commit 45ea792, but the wirelength after refinement rose from 728,702 to 759,709 tiles, the estimates moved both ways (processing 67.74 against 62.98 MHz, left gearing 107.61 against 116.05, right gearing 87.37 against 97.99, Ethernet 121.20 against 102.49), and router2 was worse at every iteration (120,711, 84,985, 65,280 and 56,279 at iterations 1 to 4, against 117,515, 81,646, 61,672 and 51,073) and was stopped after the fourth. The option stays off.

Router1 on seeds 1 to 3 of commit 4ff5397, one thread each, arcs left by nextpnr's own time column:

| Router time, min | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| arcs to route at the start | 296,025 | 296,104 | 296,119 |
| 10 | 186,319 | 177,457 | 190,604 |
| 30 | 138,716 | 124,118 | 143,506 |
| 60 | 87,505 | 92,012 | 99,497 |
| about 99 | 56,884 | 60,460 | 69,272 |

At the start of the eighteenth record's routes of commit 229260e, 60% of 308,914 arcs were cleared in 4.5 hours; here 79 to 81% were cleared in about 99 minutes. The routes were still running when the machine they ran on was shut down, so they did not finish, and their logs are lost with it; the figures above were read from the logs while they ran. Routed timing of commit 4ff5397 is therefore not known.

## Not run

Placements of commit 997b952, routed timing, hold on a routed design and the bitstream.
