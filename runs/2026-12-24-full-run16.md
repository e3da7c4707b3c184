# Sixteenth full-size attempt: why the two-step placement was slow

The fifteenth attempt placed the design with the host in two steps, legally, but nextpnr's estimates after placement were about half the targets, and the cause was not read. This record reads it with `scripts/placed_paths.py` on the written placements, gives the fixes, and the placement and routing that followed.

```
bash flow/synth.sh
bash flow/pnr.sh place N           # first runs, seeds 1 and 2, side by side
bash flow/pnr.sh route N           # later runs, seeds 1 to 3, side by side
python3 scripts/placed_paths.py build/pnr/seedN/placed_full.json --paths 300 --clock '$glbnet$processing_clk'
python3 flow/ff_legalise.py check build/pnr/seedN/placed.json build/pnr/seedN/placement_map.json
```

## Carry feed cells bound to the wrong chains

Run again on commit d65cf28, `bash flow/pnr.sh place 1` gave the fifteenth attempt's figures to the last digit. The worst path of every failing clock ran through a cell named `$nextpnr_CCU2C_N`, far from the chain it belongs to:

```
   21.80 ns  to core.g_side[0].sorter.entry_TRELLIS_FF_Q_168.M
            4.28  $nextpnr_CCU2C_691$CIN  [... at (11, 43)]
            4.38  ...                      [$nextpnr_CCU2C_691$CCU2_COMB0 at (71, 93)]
           10.51  ...                      [... at (10, 44)]
```

nextpnr adds these feed-in and feed-out cells to carry chains while it packs, and numbers them in the order it meets the chains. The uniform copy and the real netlist are packed apart, and the order differs: 1,722 of 1,724 feed cells carry another chain's number. Binding by name put them at other chains' places, and 809 carry links of the written placement ran between cells up to 180 tiles apart. nextpnr's post-placement check passed that placement, so it checks no carry link, and a route of it could not have been legal.

`flow/ff_legalise.py` now names each feed cell by the first named cell along its chain, forwards or backwards, and the steps to it, and maps the first placement onto the real netlist by that key. Its `check` fails on any carry link that does not run from K0 to K1 of a slice, from K1 to K0 of the next slice, or from slice D to slice A of the tile to the right. On the placement above it reports the 809 breaks, and the other 17,914 carry links of that placement follow the rule.

| Clock, seed 1, commit d65cf28 RTL | Before (MHz) | Feed cells matched (MHz) | Target (MHz) |
|---|---|---|---|
| processing | 38.41 | 48.55 | 80.00 |
| left gearing | 79.46 | 79.07 | 120.02 |
| right gearing | 57.74 | 70.72 | 120.02 |
| Ethernet | 76.05 | 92.91 | 125.00 |

Seed 2 gave 52.62, 78.68, 61.55 and 84.18 MHz.

## Block RAMs spread by the placer

With the chains right, the worst processing paths (16.5 ns estimated against 12.5) ended at the address pins of the energy sums' coefficient RAMs, and the next ones in the overlap units and at the framer's rank tables. The placer had spread the block RAMs that the floorplan did not bind over whole rows: the 24 coefficient RAMs over row 82 from x = 10 to 105 in no lane order, their multipliers over row 58 from x = 4 to 115, the rank tables from x = 4 to 102, and the transmit buffer at X24/Y46, on the left side, so that the transmitter's logic followed it there (median x = 29, against bank 3 at x = 126). `flow/floorplan.py` now binds the energy sums' 48 multipliers lane by lane on the DSP row at y = 34, leaving the four sites nearest the centre to the tower store, each lane's two coefficient RAMs on the block RAM row above, the rank tables between the overlap units and bank 3, the transmit buffer beside bank 3, the two request buffers beside the PHY, and the spy RAMs near the Ethernet logic. With the bindings, the first placement of seed 2 improved from 46.8 to 49.4 MHz (processing), 82.3 to 91.6 (left gearing), 90.2 to 102.9 (right gearing) and 94.3 to 103.3 (Ethernet).

## Hard cells moved by the refinement

The first route of the bound placement stopped before routing any signal:

```
ERROR: Unable to route edge clock source 'right_eclk' to pin 'right_eclk$eclk3_1$buffer.ECLKI' using dedicated routing.
```

`flow/bind_placement.py` bound every cell with weak strength, so the refinement was free to move any of them. Compared with the map, 177 cells other than logic cells had moved: the ECLKSYNCB of the two sides had swapped bels, the edge clock buffers and CLKDIVF had moved, and so had block RAMs and even I/O cells to other pins of the same tile, which would have broken the frozen pin plan. Only logic cells are now bound weakly, and every other cell with user strength. `ff_legalise.py check` takes the map as a second argument and fails on any such cell away from its mapped bel, and `flow/pnr.sh` runs it after placement in both modes; `flow/dump_placement.py` writes the cells' parameters so that the check can run on the placement written before routing. The three placements of that run are not used for any figure below.

## Path causes in the RTL

The estimates of the first placements also named paths that no placement would fix, and these went into the RTL before the next run:

- The host writes into the energy sums' coefficient RAMs ran from the shared write registers through a division by 36, the compare with the rows being read and the held-write select, 21 logic levels. Each table unit now takes the host write into registers of its own and decodes it there (specification, Host port of the core).
- The Ethernet domain's request check, address decode, fault-counter select and spy read ran up to 9.5 ns against 8 ns. They are pipelined, and the whole Ethernet domain alone now reaches 184.8 and 189.3 MHz out of context against 122.2 and 122.7 before (specification, Network layer and Spy buffer).
- A link realign crossed to the gearing domains as a toggle whose output register was placed beside its source, 100 tiles from the receivers; each link now registers its own decoded realign.
- The tower store carried each deskew entry to its subtractors in three stages of 1,080 flip-flops. It now reads the entries a second time from the deskew buffers, which saves 2,157 flip-flops (specification, Tower store).

## Placement of commit 38e499d

Commit 38e499d holds the RTL changes above with the flow of commit 920faaf. `bash flow/synth.sh` gives 49,783 LUT4, 8,994 carry cells and 60,928 flip-flops, and `bash flow/pnr.sh route N` placed seeds 1 to 3 side by side (first placement 14 to 16.5 minutes, flip-flop step 1.5 to 2 minutes, then the bound placement and refinement). The flip-flop step moved 33,799, 34,373 and 33,961 flip-flops, a mean of about 6.4 tiles (largest 48). Every placement passes `ff_legalise.py check` with the map, carry links and hard cells included: 69,514 logic cells (83%), 60,928 flip-flops (72%), 167 block RAMs and 57 multipliers.

| Clock (MHz) | First placement, seeds 1 / 2 / 3 | After the flip-flop step and refinement, seeds 1 / 2 / 3 | Target |
|---|---|---|---|
| processing | 48.30 / 46.56 / 47.37 | 50.58 / 45.90 / 48.60 | 80.00 |
| left gearing | 91.55 / 87.57 / 87.10 | 87.10 / 81.92 / 87.57 | 120.02 |
| right gearing | 129.25 / 122.38 / 117.77 | 61.59 / 54.70 / 63.24 | 120.02 |
| Ethernet | 116.78 / 105.59 / 111.42 | 116.81 / 105.59 / 111.42 | 125.00 |
| RGMII receive | 281.14 / 326.69 / 340.48 | 298.24 / 303.86 / 296.65 | 125.00 |
| oscillator | 194.82 / 221.88 / 212.81 | 156.74 / 145.43 / 161.45 | 25.00 |

![placement of seed 1, commit 38e499d](2026-12-24-full-run16-placement.png)

The picture shows the gearing logic along the left and right edges beside its banks and the Ethernet logic in the upper left, where the fifteenth attempt had them in the die's corners.

## What the placements show

- **Control pins are invisible to the first placement.** The right gearing clock's estimate halves after the flip-flop step on every seed, while the Ethernet clock's does not move. Of the 300 worst right-gearing paths of seed 1 after refinement (`scripts/placed_paths.py`), 189 end at a clock enable and 27 at an LSR, led by 13.5 ns into `grid.marker_toggle`'s enable through the event grid's restart arithmetic. The copy that the first step places has constant enables and no LSR, so these paths do not exist there and their logic is placed without them. A second placement of seed 1 from the same netlist, with the first placement kept (`flow/pnr.sh` now keeps it), gives the same flip-flop step to the last figure, and its first placement holds none of those paths among the worst.
- **Processing.** After refinement the worst processing paths of seed 1 end at the rank tables' address pins (17.2 ns estimated), which commit 30376ca takes off by registering the lookup addresses, and at flip-flops' direct data inputs in the overlap units and sorters. The kept first placement of seed 1 already has the rank lookup paths at 17.2 ns, so this clock is limited before the flip-flop step.
- **Left gearing** is limited in the first placement too, by paths inside the receivers into their bias register (9.61 ns estimated on the kept first placement of seed 1) and in the left grid follower's cycle counters (8.6 ns).

## Enables kept in the first step

Since a slice takes one clock enable and the static placer does legalise that, a probe placed a copy of commit 38e499d's netlist that ties off only the LSR inputs and keeps the enables, with the same floorplan, seed 1 (`UNIFORM_KEEP_ENABLES=1`, a change to `flow/uniform_controls.py` made for the probe, then the flip-flop step and the bound refinement by hand as `flow/pnr.sh` runs them). The first placement legalised in about 17 minutes, the flip-flop step then had only the LSR groups to separate and moved 28,351 flip-flops instead of 33,799 (mean 6.60 tiles, largest 39), and `ff_legalise.py check` with the map passed.

| Clock, seed 1 (MHz) | Enables tied off, after refinement | Enables kept, first placement | Enables kept, after refinement |
|---|---|---|---|
| processing | 50.58 | 46.62 | 47.15 |
| left gearing | 87.10 | 92.07 | 97.06 |
| right gearing | 61.59 | 90.02 | 84.98 |
| Ethernet | 116.81 | 107.70 | 107.70 |

The gearing clocks gain 10 and 23 MHz, and processing and Ethernet lose 3 and 9 MHz, on one seed. `flow/uniform_controls.py` now keeps the enables in every run, since the gearing clocks had fallen furthest; the other seeds were not placed this way.

## Routing

The three routes of commit 38e499d (router1, one thread each, on a machine shared with syntheses, simulations and the CI run) had about 235,000 to 241,000 arcs left after 55 minutes and 221,000 to 232,000 after about two hours (router1's own progress lines, 466,000 to 583,000 iterations), with 340 to 460 wires overused, and were still running when this record was written. At that rate they would not finish in a working day, so this placement is not one to route. No routed figure of the design with the host exists yet.

## What follows

The first step now sees the enables but still not the LSR inputs, whose groups are what stall the placer. Their paths have to come back another way, for example by placing the drivers of each LSR net near its loads in the flip-flop step. Fewer flip-flops would shorten the flip-flop step's moves; the receivers' serial error counters and the energy sums' early-captured towers are the largest remaining users.

## Not run

The figures above are nextpnr's estimates after placement and those of `scripts/placed_paths.py`, which ranks paths by a fitted delay model and signs nothing off. No route finished, so there is no routed timing, hold analysis or bitstream of any placement in this record. Seed 4 was not placed. Commits 7a1b1ee and 30376ca came after these placements and were not placed. The placements of the first route attempt, whose hard cells had moved, were stopped before routing by nextpnr's error and are not used.
