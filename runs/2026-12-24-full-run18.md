# Eighteenth full-size attempt: where the wire goes, router2 again, and the next paths

The seventeenth attempt left the design with the host placing legally but no route finished, and its routes slowed to under 1,000 arcs a minute after about 40 minutes. This record measures where the placement's wire and router2's congestion lie, tries two changes to the placement flow that the measurements suggested, gives the RTL changes for the paths named last time, and follows four router1 routes.

```
bash flow/synth.sh
bash flow/pnr.sh route N                      # commits e4ac30a and 229260e, seeds 1 and 2, side by side
ROUTER=router2 bash flow/pnr.sh route 3       # commit e4ac30a (RTL of 524ddc5)
python3 scripts/placed_paths.py build/pnr/seedN/placed.json --paths 300 --clock '$glbnet$processing_clk'
python3 scripts/plot_placement.py build/pnr/seed1/placed.json runs/2026-12-24-full-run18-placement.png --scale 4
```

Each run was made in a clean clone of its commit with its own build folder.

## Wire of the placement, by unit

The placement of commit 524ddc5, seed 1 (seventeenth attempt, `placed_full.json` after refinement), was measured net by net on the real packed netlist with a rectilinear spanning tree over each net's cells, clock nets left out. This estimate is not committed; it was read once.

| Driving unit | Wire, tiles |
|---|---|
| tower store | 207,227 |
| overlap units | 187,749 |
| energy sums | 135,794 |
| link receivers | 110,459 |
| seed lanes | 103,756 |
| spy buffer | 72,379 |
| all others | 106,767 |
| total | 924,131 |

Nets of two or three pins carry 559,603 tiles of it and nets of 64 pins or more only 28,186, and the LSR and clock-enable nets 31,521 and 24,290, so the wire is spread over many short data nets rather than a few long ones. The half-perimeter of the same placement is 826,688 tiles, as nextpnr's 826,714. Measured the same way, the first placement (the copy without LSR, with the real netlist's nets) has 783,342 tiles, and the flip-flop step takes it to 866,360 before refinement brings it back to 826,688.

## Router2 on the two-step placement

Router2 had diverged on every placement up to the tenth run, all of them made in one step. The two-step placement, the smaller flip-flop count and the counters in block RAM were reasons to try it once more, so `flow/pnr.sh` takes `ROUTER=router2` (commit e4ac30a) and writes router2's congestion maps. Seed 3 of commit e4ac30a:

```
Info:     iter=1 wires=1410664 overused=133057 overuse=162291 archfail=NA
Info:     iter=5 wires=1551115 overused=74728 overuse=78456 archfail=NA
Info:     iter=7 wires=1589126 overused=81244 overuse=84972 archfail=NA
Info:     iter=8 wires=1612600 overused=88742 overuse=92925 archfail=NA
```

The overuse rose from the sixth iteration on, as on every earlier run, and the route was stopped after the eighth. Its fewest overused wires, 74,728, are three times the 24,921 to 32,266 of the tenth run's placements without the host. At that fifth iteration the overuse by net falls to the seed sorters (18.3%), the tower store (15.6%), the energy sums (13.1%), the overlap units (12.4%), the seed lanes (8.2%), the receivers (5.7%), the spy buffer (5.5%) and the deskew read buses (3.7%). The hottest area is X = 96 to 119, Y = 16 to 39, whose 6,771 placed cells are 3,183 of the plus side's sorter, 1,399 of the tower store, 1,059 of the energy sums and 647 of the receivers, and a second one lies at X = 32 to 55 (tower store, energy sums, overlap unit, minus sorter).

## Two probes of the placement flow

- **A wire-driven flip-flop step.** `flow/ff_legalise.py` places each moved flip-flop at the nearest tile of its group with room. A version that compared up to 32 places within four tiles of the nearest and took the one with the least added half-perimeter of the flip-flop's and its LUT's nets was run on the first placement of seed 1 of commit 524ddc5: 857,538 tiles after the step instead of 866,360, and 821,326 instead of 826,714 after refinement, with estimates of 61.1, 98.5, 95.4 and 114.3 MHz against 60.9, 105.6, 94.9 and 111.7 (processing, left gearing, right gearing, Ethernet). The gain is under 1% of the wire and the clocks moved both ways, so the change was not kept.
- **One-step static placement at 55,000 flip-flops.** The two-step flow was made for 61,696 flip-flops and 1,624 clock and LSR groups. With the counters in block RAM the design has 55,473 flip-flops in 967 groups, so the static placer was run once more on the real netlist with the block RAM bindings and no regions (commit 229260e, seed 1). It reached `Strict legalising 84556 cells...` after about ten minutes and wrote nothing more until it was stopped at 50 minutes; the copy's own strict legalisation takes about a minute. The two-step flow stays.

## Paths and RTL changes

| Clock | Path, estimated by `scripts/placed_paths.py` | Cause | Change |
|---|---|---|---|
| processing | processing_reads' address decode into the one-hot `status_wanted` registers, 13.88 ns (524ddc5, seed 1) | the one-hot registers were placed at their selects across the die, so the shared decode reached them from there | the request is held as an index near the decode and each select compares it (commit 229260e) |
| processing | parameter register `link_mask` into the tower store's eligibility LSR, 11.66 ns | parameter registers in the upper left, eligibility at the links | a local copy of the mask, written only while the card is stopped (commit 229260e) |
| processing | overlap units' first pair, position tables and window decode, 12.3 to 12.7 ns (seventeenth attempt) | an 8-bit position split by tables in the first pair's cycle | the sorters give column and ring, and the overlap units use them (commit aab75cd) |

After commit 229260e the worst processing paths of seed 1 are all inside the minus side's sorter (`lane`, `lane_copy`, 258 of the 300 worst, 11.81 ns estimated, from its input registers at (76, 40) through the compaction and order network), followed by the tower store's eligibility from a deskew buffer's read data (11.54 ns) and the plus side's overlap stage B (11.15 ns). The status selects are no longer among them.

| Clock, MHz, nextpnr's estimate after refinement | e4ac30a (RTL of 524ddc5), seeds 1 / 2 | 229260e, seeds 1 / 2 | Target |
|---|---|---|---|
| processing | 60.91 / 57.24 | 67.74 / 63.23 | 80.00 |
| left gearing | 105.56 / 105.70 | 104.20 / 96.02 | 120.02 |
| right gearing | 94.88 / 88.24 | 98.53 / 88.14 | 120.02 |
| Ethernet | 111.72 / 101.27 | 98.13 / 111.79 | 125.00 |

Wirelength after refinement was 826,714 and 827,085 tiles at e4ac30a and 834,397 and 828,594 at 229260e, and the flip-flop step moved 22,953 to 22,987 flip-flops by a mean of 5.4 to 5.5 tiles on all four.

![placement of commit 229260e, seed 1](2026-12-24-full-run18-placement.png)

## Routes

Router1, one thread each, on a machine shared with the other runs and the benches:

| Netlist, seed | Arcs | Left after about 12 min | 40 min | 80 min | Last reading |
|---|---|---|---|---|---|
| e4ac30a, 1 | 309,121 | 205,976 | 167,153 | 146,500 | 133,150 after 116 min, stopped |
| e4ac30a, 2 | 309,158 | 203,273 | 163,551 | 140,844 | 129,979 after 115 min, stopped |
| 229260e, 1 | 308,914 | 209,851 | 181,675 (37 min) | 155,204 (87 min) | 116,868 after 4.5 hours, running at landing |
| 229260e, 2 | 308,925 | 204,342 | 161,519 (37 min) | 136,077 (87 min) | 123,102 after 4.5 hours, running at landing |

The readings of commit 229260e after the first 12 minutes are wall-clock times of a monitor that read the logs every ten minutes, because router1's own time column ran ahead of the wall clock after about 90 minutes (16,172 s reported after 4.5 hours). The routes of commit e4ac30a were stopped to free the machine for the placements of commit aab75cd. Between 87 minutes and 4.5 hours the routes of 229260e cleared 38,000 and 13,000 arcs, some 140 and 50 a minute at the end, so at that rate they would need more than a working day.

## Commit aab75cd

With the sorters' column and ring (commit aab75cd, `bash flow/pnr.sh place N` in a clean clone), the netlist takes 47,543 LUT4, 9,057 carry cells and 55,511 flip-flops, and seeds 1 and 2 give estimates after refinement of 69.79 and 65.54 MHz for processing, 97.76 and 101.27 for left gearing, 86.30 and 88.72 for right gearing, and 106.62 and 109.45 for Ethernet, with wirelength 831,993 and 831,997 tiles. `ff_legalise.py check` passed on both. The overlap units' first pair is no longer among the 300 worst processing paths of either seed. Those paths are now almost all inside the sorters (`entry`, `lane`, `lane_copy`, up to 12.24 ns on seed 1 and 11.94 ns on seed 2), with the processing side of the right realign crossing (12.01 ns on seed 2, a chain of LUTs behind the realign pulse) and the tower store's eligibility (11.74 ns) next.

| Clock, MHz, estimate after refinement, seeds 1 / 2 | e4ac30a | 229260e | aab75cd | Target |
|---|---|---|---|---|
| processing | 60.91 / 57.24 | 67.74 / 63.23 | 69.79 / 65.54 | 80.00 |
| left gearing | 105.56 / 105.70 | 104.20 / 96.02 | 97.76 / 101.27 | 120.02 |
| right gearing | 94.88 / 88.24 | 98.53 / 88.14 | 86.30 / 88.72 | 120.02 |
| Ethernet | 111.72 / 101.27 | 98.13 / 111.79 | 106.62 / 109.45 | 125.00 |

On the design without the host (twelfth run record, seed 1) the routed figures came out 30% above the processing estimate, 10% above the right gearing one and 3% above the left, which would put these placements near 80 MHz for processing but short of 120 MHz for both gearing clocks. `scripts/placed_paths.py` puts the worst right gearing path of seed 1 of commit 524ddc5 at 8.26 ns, under the 8.33 ns needed, so its delay model and nextpnr's estimate disagree on these clocks, and nextpnr writes no path report after placement to show which paths it means.

## What follows

- Router1 does not finish this design in a working day, and router2 diverges on it, so no clock of the design with the host can be shown met until the placement needs less wire where the sorters, the tower store and the energy sums meet. The sorters lead router2's congestion (18.3%) and the placed paths. Their insertion of three seeds a cycle into the sixteen entries (48 comparisons of 24 bits and a seven-way merge per entry bit) is the densest logic of the design.
- A change that puts the minus side's sorter's group compaction in front of its input register was under way at landing and is not in this record.
- The gearing clocks' estimates after placement are 86 to 105 MHz, and the path that nextpnr times is not known. A run that routes even one netlist would settle which of the two delay models to trust.
- The flip-flop step still adds about 40,000 tiles of wire after refinement, and a wire-driven choice of places recovers little of it. Fewer and larger LSR groups would need fewer moves: each of the tower store's 432 ten-bit clamp groups holds the tiles of its carry chain and more for itself.

## Not run

No route finished, so there is no routed timing, hold figure or bitstream in this record. The router2 route was stopped at its eighth iteration. The wire-driven flip-flop step was run on one seed only. Commit aab75cd was placed on seeds 1 and 2 and not routed.
