# Seventeenth full-size attempt: LSR nets in the first placement, and the paths it then named

The sixteenth attempt left the LSR inputs invisible to the first placement and its right gearing estimate halved after the flip-flop step. This record gives the change to the first placement's copy, the placements of three netlists on seeds 1 to 3, the paths they named and the RTL changes made for them, a probe of making every synchronous reset logic, and the routes.

```
bash flow/synth.sh
bash flow/pnr.sh place N           # seeds 1 to 3 side by side
bash flow/pnr.sh route 3           # in a clean clone of commit bd0507b with the same netlist
python3 scripts/placed_paths.py build/pnr/seedN/first_placed.json --paths 300 --clock '$glbnet$processing_clk'
python3 scripts/placed_paths.py build/pnr/seedN/placed_full.json --paths 300 --clock '$glbnet$right_sclk'
```

## LSR nets on the enable pin of the first placement's copy

`flow/uniform_controls.py` ties the LSR inputs off in the copy that the static placer places first, because the placer does not legalise the LSR groups (fifteenth attempt), and so the paths into the LSR pins were neither timed nor placed for. A slice takes one clock enable and the placer does legalise that, so the copy now carries the synchronous LSR net of a flip-flop without an enable on its enable pin (commit bd0507b). On the netlist of commit bbe9393 that moves 10,488 of the 27,505 LSR inputs; the other 17,017 belong to flip-flops that have an enable as well, which keep it. The first placement still legalised, in 14.5 to 19.5 minutes.

| Clock, MHz, nextpnr's estimate | 38e499d, LSR tied off, after refinement, seeds 1 / 2 / 3 | bbe9393 RTL, LSR on the enable, first placement, seeds 2 / 3 | the same after the flip-flop step and refinement, seeds 2 / 3 | Target |
|---|---|---|---|---|
| processing | 50.58 / 45.90 / 48.60 | 63.50 / 67.49 | 61.80 / 68.61 | 80.00 |
| left gearing | 87.10 / 81.92 / 87.57 | 103.94 / 105.30 | 90.16 / 101.97 | 120.02 |
| right gearing | 61.59 / 54.70 / 63.24 | 88.05 / 87.10 | 89.61 / 87.10 | 120.02 |
| Ethernet | 116.81 / 105.59 / 111.42 | 114.59 / 118.50 | 114.86 / 120.26 | 125.00 |

The right gearing clock no longer falls after the flip-flop step. The processing gain comes mostly from commits 7a1b1ee and 30376ca (processing registers and the framer's rank lookup), which these were the first placements of. The flip-flop step moved 26,398 and 27,112 flip-flops (mean 6.3 and 6.4 tiles, largest 36 and 35), against about 34,000 with the enables tied off. The results of seed 1 were removed before they were read.

`scripts/placed_paths.py` counted paths from any launching cell, so crossings led its lists: the oscillator-domain `io_reset` into the I/O cells of the right gearing clock, gearing-domain link status into the processing domain's sampling, the spy buffer's dual-clock reads in the Ethernet domain. It now times a path only from a launch on the endpoint's clock, as nextpnr does (commit bd0507b).

## Every synchronous reset made logic

A probe synthesized the RTL of commit bbe9393 with `RESET_GROUP_LIMIT=100000000`, so that `flow/small_resets.py` makes every synchronous reset logic and the design has no synchronous LSR group left for the placer to legalise. The netlist grew from 49,866 to 75,889 LUT4 (same 61,124 flip-flops), because most of these resets are clamps and clears that yosys took from the RTL's data paths, such as the tower store's 432 ten-bit groups that zero a corrected tower below its pileup limit. That would not fit, so the two-step placement stays.

## Paths named by the placements

Read on the first placements and refinements of seeds 2 and 3 of the netlist of commit bbe9393:

| Clock | Path, estimated | Cause | Change |
|---|---|---|---|
| processing | seed threshold into every lane's compare chain, 12.0 ns | one register for all 36 lanes | a threshold copy per lane (b10be74) |
| processing | energy sums' group counter into each lane's `read_clear`, 12.1 to 12.4 ns | shared decode of the group, fanned out to 24 lanes | per-lane shift (b10be74), bit 1 from the schedule (ada136f) |
| processing | link status select into the single sampling register, 12.7 to 12.9 ns | one AND-OR over 36 links | registered partial ORs of nine links (b10be74), then the select itself a cycle after its decode (ada136f) |
| right gearing | a receiver's event register into its fault counter, 9.3 to 10.0 ns | the counters placed near the host's readers, across the die | two registers on the way (b10be74), then the counters moved out of the receivers (ada136f) |
| right gearing | grid cycle through the marker compares into the marker enables, 9.1 to 9.6 ns | adder and compare of counts in front of the enables | compares registered a cycle ahead (b10be74) |
| right gearing | restart compare into the acquisition count and the bank cycle copies, 10.1 to 10.8 ns | the restart is a compare of the grid cycle, used across the side | the restart registered a cycle ahead (ada136f) |
| left gearing | grid bit into every left receiver's bias, 8.3 ns | one synchronizer in mid-die | a synchronizer per left bank (b10be74) |
| processing | the minus side's sorter's input compaction and order network, 11.5 to 12.4 ns, about 200 of the 300 worst | lanes across the die feed the sorter | an input register for the minus side (008a765) |
| processing | overlap unit's first pair, position table and window decode, 12.3 to 12.6 ns | the pair taken straight from the sorter | none yet |

Commit b10be74 was placed on seeds 1 to 3:

| Clock, MHz | First placement, seeds 1 / 2 / 3 | After refinement, seeds 1 / 2 / 3 | Target |
|---|---|---|---|
| processing | 60.91 / 59.78 / 55.99 | 66.19 / 64.50 / 58.42 | 80.00 |
| left gearing | 114.98 / 116.65 / 110.27 | 97.82 / 102.81 / 107.68 | 120.02 |
| right gearing | 87.67 / 82.68 / 79.03 | 78.68 / 81.84 / 76.45 | 120.02 |
| Ethernet | 112.70 / 113.49 / 118.50 | 99.30 / 112.98 / 119.37 | 125.00 |

The left gearing clock gained and the right lost: the registered partial ORs put the status selects beside their links, so the address decode now reached them across the die (14.4 ns estimated on seed 2), and the right side's worst paths became the restart compare above, which the marker change had left in front. Both were changed in commit ada136f.

## Counters in block RAM

The receivers' serial fault counters, 144 flip-flops each, were placed near the host's readers in the upper left, so that the counters of right links such as 18 to 24 lay on the far left of the die: of link 20's 807 cells, 51 `next_gray`, 51 `next_binary`, 48 `gray` and 26 more counter cells stood at x < 60, against x = 100 to 113 for its other logic (seed 3 of commit bd0507b, `placed_full.json`). Commit ada136f moves all 144 fault and disagreement counts into four block RAMs in the Ethernet domain, with one toggle flip-flop per link and kind in the source domains (specification, Event counters). The netlist drops from 61,696 to 54,825 flip-flops and from 50,091 to 47,793 LUT4, and takes 177 block RAMs.

Commit ada136f (with the floorplan of commit 23e028e, which binds the four new block RAMs) was placed and routed on seeds 1 to 3 side by side, `bash flow/pnr.sh route N`:

| Clock, MHz | First placement, seeds 1 / 2 / 3 | After refinement, seeds 1 / 2 / 3 | Target |
|---|---|---|---|
| processing | 65.60 / 60.89 / 65.89 | 63.55 / 60.68 / 68.65 | 80.00 |
| left gearing | 111.87 / 107.68 / 104.20 | 109.66 / 105.43 / 84.98 | 120.02 |
| right gearing | 96.85 / 93.78 / 98.03 | 101.10 / 100.94 / 98.63 | 120.02 |
| Ethernet | 92.23 / 87.24 / 90.16 | 90.16 / 94.38 / 89.17 | 125.00 |

The first placement took 11.8 to 12.9 minutes instead of 14.5 to 19.5, and the flip-flop step moved 22,666 to 22,754 flip-flops by a mean of 5.5 tiles (largest 36 to 39), against about 27,000 by 6.3 to 6.4. The right gearing estimate rose to 98.6 to 101.1 MHz. The Ethernet estimate fell to 89 to 94 MHz: on seed 1 171 of its 200 worst paths ran from the request engine's `bus_start` through each counter unit's read start into its scanner (9.3 ns estimated), so the read start is now registered inside the unit (commit 29a2aee), and a counter read takes one cycle more.

## Minus side's sorter with an input register

Of the 300 worst processing paths of commit b10be74, 175 to 229 ran into the minus side's sorter from the lanes' seed flags across the die (11.5 to 12.4 ns estimated), and only one or two into the plus side's. That sorter has six cycles to spare before JETS_READY, so commit 008a765 registers its inputs once more, with no output moving. On seed 2 of that commit 103 of the 300 worst paths still ran into it, at 11.9 ns, because the placer put the new input registers beside the lanes, at (75, 38), and the long hop moved inside the sorter. After refinement seeds 1 and 2 gave 64.83 and 60.02 MHz for processing, 98.96 and 94.33 for left gearing, 79.97 and 95.44 for right gearing, and 85.39 and 93.29 for Ethernet; their routes were stopped after about 18 minutes to free the machine.

## Commit 29a2aee

Commit 29a2aee registers the counters' read start and the right links' levels before the grid's counts. Seeds 1 and 2, `bash flow/pnr.sh route N` in a clean clone:

| Clock, MHz | First placement, seeds 1 / 2 | After refinement, seed 2 | Target |
|---|---|---|---|
| processing | 50.90 / 63.60 | 63.30 | 80.00 |
| left gearing | 114.32 / 118.53 | 107.54 | 120.02 |
| right gearing | 93.73 / 96.02 | 94.33 | 120.02 |
| Ethernet | 111.02 / 115.94 | 115.73 | 125.00 |

The Ethernet estimate is back above 110 MHz. Seed 1's processing estimate of 50.9 MHz comes from `processing_reads`: its address decode, which synthesis shared with the processing registers' decode, ran through LUTs beside the processing registers at (67, 38) and back to the selects (15.1 ns estimated; 14.1 ns on seed 2 of commit 008a765). The register bus slave now gives `processing_reads` a copy of the access address and write registers of its own (commits 6a0d899 and 524ddc5: in the first, synthesis merged the kept copy back into the access registers, 28 of 28 address bits, as its netlist showed, so the copy is now cleared by the reset and the access registers are not).

![placement of commit 29a2aee, seed 2](2026-12-24-full-run17-placement.png)

The picture (`scripts/plot_placement.py` on the placement written before routing) shows the gearing logic along the left and right edges, the Ethernet logic in the upper left, and the block RAM and multiplier rows with the bound tables.

## Routes

Router1, one thread each, on a machine shared with the other placements, the simulations and a CI run:

| Netlist, seed | Arcs | Left after 12 min | Left after 40 min | Last reading |
|---|---|---|---|---|
| bd0507b (RTL of bbe9393), 3 | 324,638 | 253,310 | 220,263 | 191,391 after 154 min, stopped |
| ada136f, 1 | 308,436 | 203,088 | 157,561 | 133,830 after 80 min, running at landing |
| ada136f, 2 | 308,427 | 198,844 | 145,558 | 115,156 after 80 min, running at landing |
| ada136f, 3 | 308,420 | 204,642 | 156,451 | 126,621 after 80 min, running at landing |
| 29a2aee, 1 | 309,107 | 192,004 | 142,433 | 142,305 after 40 min, running at landing |
| 29a2aee, 2 | 309,093 | 202,477 | 159,119 | 150,139 after 46 min, running at landing |

The netlists without the receivers' counters reach in about 12 minutes what the route of bd0507b reached in 2.6 hours, but they too slow down as they go: between 40 and 80 minutes the routes of ada136f cleared only 24,000 to 30,000 arcs. The sixteenth attempt's routes of commit 38e499d had 221,000 to 232,000 arcs left after two hours.

## Commit 524ddc5

With the access copy that synthesis keeps apart, seed 1 (`bash flow/pnr.sh place 1` in a clean clone) gives 61.85 MHz for processing after the first placement instead of 50.90 at commit 29a2aee, and after refinement 60.91, 105.56, 94.88 and 111.72 MHz for processing, left gearing, right gearing and Ethernet. The flip-flop step moved 22,987 flip-flops, mean 5.4 tiles, and `ff_legalise.py check` passed. The worst processing path still ends at a link-status select register, now 13.88 ns estimated: the select registers are pulled towards their partial ORs across the die, and the decode LUTs that several of them share are pulled with them. Next come the minus side's sorter (217 of the 300 worst, 11.7 ns), the plus side's overlap unit (11.6 ns) and the tower store's eligibility check (11.7 ns).

## What follows

- No route of the design with the host has finished, so every figure here is an estimate. The routes of commit ada136f went from 308,436 arcs to about 150,000 in 40 minutes and then slowed to under 1,000 arcs a minute; whether they finish in a working day is not known.
- The flip-flop step still moves about 22,700 flip-flops, and placed paths show registers 15 to 22 tiles from their logic inside the receivers (right gearing, 8 to 9.5 ns estimated). The 17,000 LSR inputs of flip-flops that also have an enable are still unseen by the first placement.
- The processing reset reaches the seed lanes' enables across the die from one register (13.7 ns estimated on seed 2 of commit 008a765). A copy per unit would move every processing-domain unit's reset by the same cycle.
- The overlap units' first pair goes from the sorter's positions through the column table and the window decode in one cycle (12.3 to 12.7 ns); a position held as column and ring would take the table out.
- A register added to cut a long hop can land at either end of it: the minus side's sorter's input registers were placed beside the lanes.

## Not run

Seed 4 was not placed. The placements of seed 1 of the netlist of commit bbe9393 were removed before they were read. No route finished, so there is no routed timing, no hold figure and no bitstream of any netlist in this record. The routes of commit 008a765 and of commit bd0507b were stopped to free the machine. The figures are nextpnr's estimates after placement and those of `scripts/placed_paths.py`, which ranks paths by a fitted delay model and signs nothing off.
