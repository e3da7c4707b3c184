# Twentieth full-size attempt: placed paths of every clock, merged synchronizers and shared grid decode

The nineteenth attempt cut the wire demand of the tower streams, but its routes were lost unfinished and nextpnr's estimates after placement stayed at 63 to 66 MHz for the processing clock. This attempt places and routes the commit after it, reads the worst placed paths of every clock rather than only the processing clock, and fixes the structural causes found there.

```
bash flow/synth.sh
bash flow/pnr.sh route N                                  # seeds 1 to 3, router1, side by side
ROUTER=router2 bash flow/pnr.sh route 1                   # commit f899ec8
FLOORPLAN_SUMS=centre ROUTER=router2 bash flow/pnr.sh route 1
python3 scripts/placed_paths.py build/pnr/seedN/placed.json --paths 40
python3 scripts/plot_placement.py build/pnr/seed1/placed.json runs/2026-12-24-full-run20-placement.png --scale 4
```

Each commit was run in a clean clone with its own build folder, on one machine with the other runs beside it.

## Commit f899ec8

Its RTL is that of commit af2261c. `flow/synth.sh` gives 46,877 LUT4, 9,455 carry cells, 49,991 flip-flops, 189 block RAMs and 81 multipliers, 80% of the logic cells after packing.

| `flow/pnr.sh route N`, placement | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| Half-perimeter of the first placement | 726,389 | 732,730 | 728,668 |
| Flip-flops the flip-flop step moves | 12,227 | 12,533 | 12,212 |
| Half-perimeter after the step | 746,770 | 752,998 | 749,521 |
| Wirelength after refinement | 725,915 | 731,379 | 730,230 |
| nextpnr: processing, MHz (80.00) | 67.21 | 65.33 | 66.62 |
| left / right gearing (120.02) | 94.99 / 85.10 | 95.56 / 77.51 | 100.13 / 86.01 |
| Ethernet (125.00) | 113.97 | 95.23 | 101.84 |
| `placed_paths.py`: processing, ns (12.50) | 11.59 | 11.84 | 11.69 |
| left / right gearing (8.33) | 9.13 / 9.12 | 9.08 / 12.06 | 8.18 / 9.66 |
| Ethernet (8.00) | 8.14 | 8.30 | 7.94 |

![placement of commit f899ec8, seed 1](2026-12-24-full-run20-placement.png)

The two estimates disagree by 25% or more on the processing clock, and nextpnr prints no path after placement, so only the placed paths can be read for causes. They gave three:

- **Merged reset synchronizers.** The worst right gearing path of seed 2 started at `right_reset`, whose register sat at (119, 13) under the name of link 18's synchronizer, and ran 7 ns of wire to the transmitter at (70, 93). Yosys had merged every receiver's reset synchronizer with the side's own, because they have the same clock and input, so each side had one reset register again where the top level gives each receiver its own. A two-instance test shows the merge (2 flip-flops for two synchronizers) and its absence with `keep` (4).
- **Shared grid decode.** The window and watchdog decode of a receiver depends on the grid cycle, of which each bank had one copy. Synthesis shared the part that depends on the cycle alone between the nine receivers of a bank, so on seed 1 a path ran from the copy at (22, 35) to link 12's decode at (22, 75) and back to link 9's watchdog at (27, 55), 9.13 ns. On the right side, link 32's watchdog index decode was shared with the grid's own at (79, 86), 9.12 ns.
- **Spy read decode.** The worst Ethernet paths ran from the spy buffer's request address through seven LUT levels of the word decode and a 30-tile wire to the read-port controls beside its block RAMs, 8.14 ns.

The worst processing paths are the tower store's eligibility from a deskew buffer's read data into an LSR net (11.59 to 11.84 ns), the host's status sample, whose partial ORs sit at the four corners (11.31 ns), and the energy sums' coefficient hold (10.96 ns). All three are below 12.5 ns and were left.

Router2 diverged again. With the sums' lanes at the deskew buffers (the default) and with `FLOORPLAN_SUMS=centre`, both on seed 1:

| Overused wires, iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| default | 117,549 | 82,635 | 63,132 | 52,244 | 48,058 | 47,333 | 49,122 | 52,083 |
| `FLOORPLAN_SUMS=centre` | 118,897 | 82,272 | 61,940 | 51,056 | 47,277 | 45,553 | 46,318 | |

Both were stopped once the count rose. Moving the lanes to the centre changes the fewest overused wires by 4%, so the option stays off. At the sixth iteration of the default the overuse by net falls to the energy sums (15.6%), the tower store (12.3%), the minus side's sorter (10.5%), the lanes (9.9%), the minus side's overlap unit (9.8%), the plus side's sorter (8.1%) and the spy buffer (4.7%). Within the sums, 3,368 of 15,614 are products, 1,869 the coefficients into the multipliers and 2,047 the first levels of the trees, all beside the two DSP rows. The hottest tiles lie at X = 12 to 30, Y = 42 to 71 (the minus side's sorter) and along the right half of DSP row 58.

Router1 on seeds 1 to 3, one thread each, arcs left by nextpnr's own time column:

| Router time, min | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| arcs to route at the start | 296,260 | 296,371 | 296,293 |
| 10 | 197,745 | 212,865 | 201,824 |
| 30 | 145,003 | 165,123 | 144,418 |
| 60 | 107,651 | 136,756 | 106,488 |
| 120 | 69,202 | 101,464 | 63,183 |
| 180 | 48,072 | 83,211 | 41,820 |
| 240 | 29,829 | 65,670 | 23,293 |
| last reading, at 266, 266, 266 min | 21,798 | 57,697 | 20,752 |

The routes were still running at the last reading and did not finish in this record. They clear arcs more slowly than those of commit 4ff5397 in the nineteenth record (87,505 to 99,497 left after 60 minutes), but the machine carried up to nine place-and-route jobs, the CI run and simulations beside them, so router times here are not comparable between runs.

## Commit 1377991

Every receiver now takes its own copy of the grid cycle and index from the event grid or the left grid follower, each copy counting exactly as the grid's own, and every reset synchronizer is kept. The spy buffer decodes the read address ahead of its request registers, which leaves one LUT level in front of the read-port controls. No output bit changes. The link bench checks every copy against the grid on every cycle and fails on a planted copy, and the link, spy, host and top-level short benches pass.

`flow/synth.sh` gives 47,558 LUT4 (+681), 9,760 carry cells (+305), 50,558 flip-flops (+567), and 82% of the logic cells after packing.

| `flow/pnr.sh route N`, placement | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| Flip-flops the flip-flop step moves | 13,388 | 13,407 | 13,707 |
| Wirelength after refinement | 747,456 | 750,044 | 753,394 |
| nextpnr: processing, MHz | 64.12 | 68.61 | 66.93 |
| left / right gearing | 106.89 / 86.21 | 99.02 / 100.13 | 97.23 / 80.37 |
| Ethernet | 94.17 | 102.49 | 101.11 |
| `placed_paths.py`: processing, ns | 11.81 | 11.59 | 11.59 |
| left / right gearing | 8.05 / 11.36 | 8.35 / 10.01 | 8.40 / 11.76 |
| Ethernet | 8.88 | 7.75 | 7.85 |

The wirelength rose by 3%, from the 36 copies' shared load and restart nets. The receivers' decode no longer appears among the worst paths of either gearing clock. The right gearing clock is now led on every seed by the grid's reset register, placed at (98, 11) beside the bank 2 realign requests, into the transmitter at (66, 93), 10.0 to 11.8 ns. Commit eb32109 gives the grid, the transmitter and the realign requests each their own second stage of the right reset synchronizer, fed by one first stage. The left gearing clock is led by the follower's index-change compare, which now drives the 18 copies from (26, 59), up to 8.40 ns. The worst Ethernet path of seed 1 runs from the synchronizer of a right-side receiver's fault-count toggle, placed beside the receiver at (119, 84), into the counter logic at (27, 30), 8.88 ns, one LUT and a wire across the die.

Router1 on seeds 1 to 3, started 80 minutes after those of commit f899ec8 on the same machine:

| Router time, min | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| arcs to route at the start | 300,660 | 300,583 | 300,591 |
| 10 | 223,724 | 249,709 | 235,970 |
| 30 | 178,021 | 202,406 | 193,360 |
| 60 | 152,099 | 172,360 | 163,123 |
| 120 | 112,031 | 130,481 | 121,102 |
| 180 | 81,761 | 106,317 | 96,276 |
| last reading, at 183, 186, 185 min | 80,231 | 102,763 | 91,858 |

These routes were also still running at the last reading.

## Commit eb32109

`flow/synth.sh` gives 47,618 LUT4, 9,755 carry cells and 50,560 flip-flops. Placed with `bash flow/pnr.sh place N`:

| | seed 1 | seed 2 |
|---|---|---|
| Wirelength after refinement | 751,952 | 745,040 |
| nextpnr: processing, MHz | 65.81 | 68.06 |
| left / right gearing | 101.51 / 94.88 | 100.25 / 98.95 |
| Ethernet | 104.38 | 117.05 |
| `placed_paths.py`: processing, ns | 11.69 | 11.44 |
| left / right gearing | 8.25 / 8.10 | 8.20 / 7.77 |
| Ethernet | 8.04 | 7.93 |

The right gearing clock's worst placed path falls from 10.0 to 11.8 ns to 8.10 and 7.77 ns, now inside a receiver and from the offset reset, and the transmitter is no longer among the worst. The left gearing clock is still led by the follower's index compare into the copies, which commit ed4c3c5 registers.

## Commit ed4c3c5

This commit adds the re-acquisition fixes of commit 79908d8 (design review, row V3) and the follower's registered boundary. `flow/synth.sh` gives 47,602 LUT4, 9,758 carry cells and 50,581 flip-flops. Placed by `bash flow/pnr.sh route N`, whose routes are still running:

| | seed 1 | seed 2 |
|---|---|---|
| Wirelength after refinement | 748,680 | 751,000 |
| nextpnr: processing, MHz | 67.18 | 67.75 |
| left / right gearing | 126.82 / 94.44 | 111.17 / 104.68 |
| Ethernet | 106.62 | 107.03 |
| `placed_paths.py`: processing, ns | 12.04 | 11.89 |
| left / right gearing | 7.81 / 8.98 | 7.47 / 8.04 |
| Ethernet | 7.88 | 8.31 |

The left gearing clock's worst placed path falls to 7.81 and 7.47 ns, and on seed 1 nextpnr's estimate passes 120.02 MHz for the first time with the host. The right gearing clock's worst path on seed 1 is now inside link 19's receiver, from its state through the confirm and skip decision, whose cells the placer spread over 16 rows (8.98 ns), and the worst Ethernet path of seed 2 is inside the counters' read scan (8.31 ns). The processing clock is led by the tower store's eligibility from the deskew buffer's unregistered read data into an LSR net, 12.04 and 11.89 ns against 12.5.

Router1 on seeds 1 and 2, started two hours after those of commit f899ec8:

| Router time, min | seed 1 | seed 2 |
|---|---|---|
| arcs to route at the start | 300,694 | 300,733 |
| 10 | 240,925 | 240,095 |
| 30 | 193,861 | 194,060 |
| 60 | 158,801 | 161,469 |
| last reading, at 76, 75 min | 145,778 | 152,961 |

These routes were also still running at the last reading.

## Not run

Routed timing of any commit here, hold on a routed design and the bitstream.
