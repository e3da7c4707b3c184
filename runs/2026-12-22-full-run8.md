# Eighth full-size run: router2 left to run, where the wire goes, and column bands

The seventh run stopped router2 after three iterations. This run lets it go on, on the unchanged design (RTL of commit cdadd3a, netlist of the CI synthesis of that commit), to see whether the overuse keeps falling. It does not. We then measured where the placement spends its wire and tried to bring each seed lane and its tower-store column into one band of the die.

```
PLACEMENT_JSON=placed.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed N --placer static \
  --router router2 --threads 6 --pre-place flow/floorplan.py --pre-route flow/dump_placement.py \
  --lpf constraints/salado_jf.lpf --json salado_jf_top.json ...          # seeds 1 and 2
python3 scripts/long_nets.py placed.json --depth 2 --wirelength
```

## Router2 without a stop

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| Overused wires, seed 1 | 132,466 | 105,734 | 96,453 | 95,342 | 99,922 | 105,770 | 113,375 | 120,636 |
| Wires in use, seed 1 | 1,324,929 | 1,403,688 | 1,439,271 | 1,471,035 | 1,496,512 | 1,518,103 | 1,539,231 | 1,556,191 |
| Overused wires, seed 2 | 136,832 | 113,703 | 105,934 | 106,496 | 110,535 | 115,582 | 123,641 | |

The run was made twice with the same result, since the tools are deterministic for a seed: first for six iterations, then again with seven threads per seed, when placement took 14.5 minutes and routing ran for 2 hours 39 minutes until it was stopped. The estimates after placement are those of the seventh run (processing 48.11 and 52.65 MHz). From the fourth iteration on, the overuse of seed 1 rises in every iteration while the routes grow longer, although router2 doubles the weight of present congestion every iteration, and seed 2 rises from its third. Router2 has no iteration limit and stops only when no wire is overused, so on this trend it does not end. The placement needs more wire than the device has where it needs it.

The congestion by wire type that the seventh run wrote for the same placement (`--router2-heatmap`, third iteration) shows where. Of the length-2 wires, 21,600 vertical and 11,500 horizontal ones carry two or more nets, and of the length-6 wires 15,600 horizontal and 8,100 vertical ones. By the same counts, 64% to 72% of all length-2 and length-6 wires of the device carry at least one net.

## Where the wire goes

`scripts/long_nets.py --wirelength` now sums each net's bounding box (HPWL) by the unit that drives it and by bus. On seed 1:

```
wirelength: 961920 tiles of bounding box (HPWL) over all nets
   tiles  share  driver unit
  320111  33.3%  core.store
  190012  19.8%  core.lanes
  108241  11.3%  core.sums
   96000  10.0%  core.g_side[0]
   72587   7.5%  core.g_side[1]

   tiles   nets   mean  bus
  107609   4320   24.9  core.corrected_tower[]
   69975   1296   54.0  deskew_read_data[]
   66731   1080   61.8  core.lanes.rows[]
   53598   1080   49.6  core.store.gated[]
   52941   1080   49.0  core.store.difference[]
   35842    648   55.3  core.lanes.lane[].finder.slot[]
   20992    720   29.2  core.g_side[].overlap.write_data[]
   17479    240   72.8  core.sums.tower[]
```

The link receivers drive 9% of the wire between them, so a smaller receiver would free logic cells but little routing. Two kinds of bus take most of it:

- **Lane neighbours.** `rows` and `slot` connect each lane with the lanes two columns either side, and their mean length is 55 to 62 tiles, so neighbouring lanes lie far apart. Lane 3's window flip-flops, for example, lie between Y = 31 and Y = 59 at the left edge, while the lanes were planned as a ring in column order.
  The medians and spreads (10th to 90th percentile) of some lanes' cells, of the corrected-tower registers of their column and the position of their deskew buffer, on seed 1:

  ```
  column  lane median, spread X, Y   corrected median, spread   buffer
       2  (45, 27)      63, 36       (78, 47)      34, 43       (33, 22)
       8  (35, 39)      79, 22       (74, 52)      25, 42       (35, 22)
      19  (43, 32)      52, 42       (65, 42)      81, 59       (98, 70)
      28  (66, 56)      55, 52       (24, 68)       7, 26       (100, 22)
  ```

- **Tower-store pipeline.** Each column's towers pass through the store's stages and end in four sets of corrected-tower registers that feed the lane of the column and both overlap units, and in raw-tower registers that feed the energy sums. The stages of one column are pulled apart between the deskew buffer at the bank and these consumers, so `gated` and `difference` average about 50 tiles.

## Clocks after placement

nextpnr's estimates are those of the seventh run: processing 48.11 and 52.65 MHz (80 needed), left gearing 103.47 and 96.13, right gearing 88.72 and 93.34 MHz (120 needed) on seeds 1 and 2. `scripts/placed_paths.py` on seed 1, with its rough delay model, ranks these paths first:

```
== $glbnet$processing_clk: worst 16.75 ns estimated
            0.40  core.no_majority   [core.store.no_majority_TRELLIS_FF_Q at (108, 36)]
            4.63  core.store.no_majority_LUT4_D_2_Z[3]   [at (59, 13)]        limit of the subtraction
            7.57  core.store.difference_CCU2C_S1_248 ... [at (80, 13)]        ten carry steps
   16.75 ns  to core.store.corrected_tower_TRELLIS_FF_Q_1120.LSR             floor at zero
== $glbnet$left_sclk: worst 9.08 ns, inside receiver 0 (frame timing to the confirmation and bias logic)
== $glbnet$right_sclk: 9.81 ns from grid_cycle[0] (94, 48) to g_link[25].receiver.missing_pending CE
```

The processing path crosses the die twice: the no-majority flag sits at X = 108, the subtraction limit at X = 59 and the subtractors of one column at X = 80, because the store's per-column cells are spread (above). The script used to give each block RAM pin the clock of whichever RAM clock pin it found first, so some read-port pins were counted in the gearing domain. It now takes the clock of the pin's own port (for example CEB with CLKB), and the first-ranked left path of this run changed from a deskew read enable to the receiver path above. Paths from the oscillator-domain I/O reset into the I/O cells' resets rank higher on the right clock (10.4 ns), but they cross clock domains, which the script does not tell apart, and are left out here.

## Column bands

We tried to give each column a band of the die, as the floorplan of the plan intends. Each band is one eighteenth of the die height, columns 0 to 17 downwards on the left and 35 to 18 downwards on the right (`FLOORPLAN_COLUMNS` in `flow/floorplan.py`). The store's cells are given the column of the tower-indexed nets they connect to.

| Attempt | Placer, seed | Result |
|---|---|---|
| Lane bands in the middle (X 38 to 62 and 64 to 88) | static, 1 | strict legaliser still running after 25 minutes, stopped |
| Lane and store bands in the middle | static, 1 | strict legaliser still running after 15 minutes, stopped |
| Twelve window flip-flops of each lane bound in its band, no regions | static, 1 | HPWL at refinement 1,172,418 against 1,075,720 without, then nextpnr aborted in refinement (`Assertion failure: slot == nullptr`) |
| The same with corrected-tower flip-flops bound as well | static, 1 | HPWL 1,257,543, the same abort |
| Lane bands from the die edge (X 1 to 45 and 81 to 125) | static, 1 | strict legaliser still running after 15 minutes, stopped |
| The same with the store's column cells in the bands | static, 1 | analytic phase past 1,000 iterations, then the same legaliser stall |

The static placer spreads the cells without regard to regions, and its strict legaliser then searches random locations around each cell's spread position, widening the radius slowly, until it finds one inside the cell's region (nextpnr source, `placer_static.cc`). A band of five rows far from where the spreading put a lane takes most of that search, which is why the bank regions (where the I/O pads already pull the receivers) legalise in minutes and the column bands do not. The heap placer keeps regions while it spreads, but it did not place the bands either:

| Attempt | Placer, seed | Result |
|---|---|---|
| Lane bands from the die edge | heap, 1 | `Unable to find legal placement for cell 'core.lanes.lane[0].lane_feed_TRELLIS_FF_Q_5_DI_LUT4_Z_1'` after 34,758,877 attempts, in the band of column 0 (rows 2 to 5, 1,408 logic cells for a lane of about 260) |
| Lane and store bands from the die edge | heap, 1 and 2 | the same error |
| Lane bands widened by five rows either way, overlapping their neighbours, `--placer-heap-cell-placement-timeout 0` | heap, 1 | no progress past the first iteration of the main analytical placer in 65 minutes, stopped |
| A 25 by 25 tile box per lane around the median of its cells in the unconstrained placement of seed 1 | static, 1 | strict legaliser still running after 15 minutes, stopped |
| No bands, the store's cells of each column in the region of its link's bank | static, 1 | HPWL after block RAM legalisation 950,534 against 725,810, then the strict legaliser still running after 15 minutes, stopped |
| Each deskew buffer bound to a block RAM site in column order (rows 22, 46, 70 and 82 at X 24 to 35 and 91 to 102), no bands | static, 1 | HPWL 942,541, lane rows still 58.3 tiles on average, router2 131,807 and 107,431 overused wires in iterations 1 and 2, stopped |

Binding block RAM, which no chain or legaliser moves, is safe, but the lanes do not follow their buffers into column order, because each lane's towers also feed both overlap units and the energy sums, whose block RAM and multipliers lie elsewhere.

## What follows

The measurements point at the tower distribution rather than at any single net or at the receivers. Each event moves 4,320 corrected and 4,320 raw tower bits from the store's registers to the 36 lanes, to both overlap units' block RAM and to the energy sums, and the placer spreads every column's stages to meet all of them. A floorplan alone has not changed that with either placer. The next change must carry fewer bits across the die per event and keep each column's stages and lane in one place by their connections, and it changes the architecture, so it needs its own design review before the RTL.

## Not run

Routed timing, hold and the bitstream, since no route finished. The heap placer without column bands was not run again (the fifth run stopped it after an hour).
