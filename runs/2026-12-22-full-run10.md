# Tenth full-size run: the first finished route, with router1

Every router2 run of the whole design has diverged (fourth to ninth full-size run records). This run placed the committed design and flow of commit a2002f5 (RTL of 50e6660, floorplan of 3f2357b) on seed 3, as run H of the ninth record, and routed it with router1 instead. The route finished.

```
bash flow/synth.sh
PLACEMENT_JSON=placed.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 3 --placer static \
  --router router1 --threads 4 --pre-place flow/floorplan.py --pre-route flow/dump_placement.py \
  --lpf constraints/salado_jf.lpf --json build/synth/salado_jf_top.json --report report.json ...
python3 scripts/plot_placement.py placed.json runs/2026-12-22-full-run10-placement.png
```

The run did not pass `--textcfg` or `--write`, so it made no bitstream configuration and no routed netlist; the figures below come from its log and its JSON report. flow/pnr.sh now uses router1 and writes both.

## Result

| Item | Figure |
|---|---|
| Placement (static placer and refinement) | wirelength 671,291 tiles, as run H seed 3 |
| Router1 | 288,403 arcs, routing complete after 13,232 s (3.7 hours) |
| Logic cells | 67,961 of 83,640 (81%) |
| Flip-flops | 45,648 |
| Block RAM | 140 of 208 |
| Multipliers | 57 of 156 |
| I/O | 60 of 365, 40 IOLOGIC, 2 PLLs, 5 DCCA |

Remaining arcs in router1's queue: 260,275 after 115 s, 118,176 after 2,378 s, 24,894 after 9,480 s, none after 13,232 s; it fell at every 50,000th iteration sampled.

## Routed timing

```
Info: Max frequency for clock '$glbnet$osc_clk$TRELLIS_IO_IN': 208.38 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock             '$glbnet$left_sclk': 129.35 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock          '$glbnet$ethernet_clk': 820.34 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock        '$glbnet$processing_clk': 75.80 MHz (FAIL at 80.00 MHz)
ERROR: Max frequency for clock            '$glbnet$right_sclk': 115.92 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock       'bunch_clk$TRELLIS_IO_IN': 745.71 MHz (PASS at 40.00 MHz)
```

Routed, the processing clock reaches 75.8 MHz against the estimate of 59.4 MHz after placement, and the right gearing clock 115.9 MHz against 91.4 MHz. Two clocks fail:

- **Processing clock, 13.19 ns (12.5 needed).** From the read port of link 12's deskew buffer (block RAM clock-to-output 4.26 ns, output register not used) through the tower store's clamp, six LUT levels, to `tower_clamped`, 5.34 ns of logic and 7.85 ns of routing. Registering the buffer's read data (the block RAM's output register) takes the 4.26 ns out of this path at the cost of one processing cycle.
- **Right gearing clock, 8.63 ns (8.33 needed).** Inside link 32's receiver, from `state` through the confirm counter compare and the skip decision to `bias`, eight LUT levels, 2.02 ns of logic and 6.61 ns of routing. The same receiver alone reaches 185 to 200 MHz out of context, so the path is spread by placement in the full device.

Hold was not analysed: nextpnr-ecp5 has no hold analysis, so the hold check cannot run and counts as failed.

![placement of the tenth run, seed 3](2026-12-22-full-run10-placement.png)

## Router2 on the ring sums reverted

The per-bank ring sums of commit 56838ca were reverted to sums of pairs in a work copy (not committed) and placed and routed with router2 on seeds 1 and 3: wirelength 656,785 and 667,533 tiles (run H: 681,612 and 671,291), fewest overused wires 24,921 at iteration 8 and 27,505 at iteration 8 (run H seed 3: 32,266), then rising in every iteration to 105,898 and 107,413 at iteration 30, when they were stopped. Reverting improves the placement a little, but router2 still diverges, so the change was not committed.

## Not run

Other seeds with router1, the bitstream, hold, and a route of the reverted ring sums with router1.
