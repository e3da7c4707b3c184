# Seventh full-size run: router2's congestion map, and the lane enables per lane

Every router2 run so far started with 134,000 to 140,000 overused wires. To see where, we placed the sixth run's design again (commit e1f63e0, seed 1, bank and left grid regions) with `--router2-heatmap` and read the maps of the first iteration. The most congested nets of the whole design are the seed lanes' shared load enables, so each lane now keeps its own copy (commit baf842a), and the design was placed and routed again on seeds 1 and 2 with six threads each.

```
PLACEMENT_JSON=placed.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed N --placer static \
  --router router2 --router2-heatmap heat --pre-place flow/floorplan.py --pre-route flow/dump_placement.py ...
sort -t, -k2 -n -r heat_congestion_by_net_1.csv | head
```

## Congestion after the first iteration, commit e1f63e0

```
core.lanes.at[15],2007
core.lanes.at[9],1940
$PACKER_VCC_NET,1004
core.g_side[1].overlap.step_LUT4_D_3_Z[2],891
core.lanes.lane[0].finder.slot_TRELLIS_FF_Q_18_DI_LUT4_Z_1_D[1],884
core.g_side[0].overlap.step_LUT4_D_2_Z[2],853
...
core.store.at[5],780
core.lanes.at[17],771
```

`core.lanes.at[9]` and `at[15]` are the load enables of the minus and plus sides' rings 0 to 2, and `at[10]` to `at[12]` and `at[16]` to `at[18]` the later rings, each shared by the 36 lanes and some 1,900 flip-flops around the ring. The `overlap.step` terms are the decoded write index of the overlap units' tower tables, which select one of six columns for every bank and ring. The congestion of all 70,985 nets sums to 445,770, so these nets are the worst single ones but not most of the total. By position, the congestion is highest left of the middle of the die, at x = 16 to 80 and y = 16 to 48, where most of the processing units lie:

```
congestion per 16 x 16 tiles, x down, y across
  3178   5233   5894   4536   4233   2861
  3960  11167  11341   7634   6648   3077
  4889  10553  11434   8438   5780   4450
  5792  12397  12493   8456   6143   5146
  6507  12021   9184  10213   8244   5106
  5993   9956   7043   6360   5951   3798
  5485   6980   5229   7335   5566   4091
  3112   3959   2841   4278   4481   4130
```

## Lane enables per lane, commit baf842a

Each lane registers its own load and compare enables from the schedule, so the shared registers drive 36 loads each, at a cost of 324 flip-flops (44,417 in all). The lane bench, the core bench and the 56 short top-level runs pass unchanged.

| Seed | Processing (80 MHz) | Left gearing (120) | Right gearing (120) | Overused wires, router2 iterations 1 to 4 |
|---|---|---|---|---|
| 1 | 46.17 | 84.54 | 85.43 | 132,738, 107,018, 97,804, 98,882 |
| 2 | 41.98 | 96.13 | 72.10 | 131,387, 103,670, 93,550, 92,549 |
| sixth run, left grid step, seed 2 | 42.31 | 87.76 | 102.40 | 133,839, 113,747, 106,731, 108,188 |

Clock figures are nextpnr's estimates after placement, in MHz. With the lane enables per lane the congestion of all nets after the first iteration falls from 445,770 to 417,576 on seed 1, and the overuse after the third iteration is 8 to 12% lower than on seed 2 of the sixth run, but router2 still stalls near 93,000 to 99,000 overused wires. The lanes' enables no longer appear among the most congested nets. The overlap units' write-index decode now leads:

```
$PACKER_VCC_NET,1519
core.g_side[0].overlap.step_LUT4_D_1_Z[2],816
core.g_side[1].overlap.step_LUT4_D_1_Z[3],810
...
core.store.at[5],656
```

The estimates after placement are within the spread of the earlier seeds. Both routers were stopped after their fourth iteration to place the next change, a copy of the overlap units' schedule counter per tower-table bank (commit cdadd3a). The placement picture of seed 1:

![placement of seed 1](2026-12-21-full-run7-placement.png)

## Schedule counter per tower-table bank, commit cdadd3a

| Seed | Processing (80 MHz) | Left gearing (120) | Right gearing (120) | Overused wires, router2 iterations 1 to 3 |
|---|---|---|---|---|
| 1 | 48.11 | 103.47 | 88.72 | 132,466, 105,734, 96,453 |
| 2 | 52.65 | 96.13 | 93.34 | 136,832, 113,703, 105,934 |

The overlap decode leaves the top of the map, and the congestion of all nets after the first iteration falls again, to 402,462 on seed 1. The overuse after three iterations does not fall with it: seed 1 is 1% better than with the lane change alone and seed 2 13% worse, so the seeds differ more than this change. The most congested nets are now the tower store's raw and corrected tower enables and the processing reset, none above 815:

```
$PACKER_VCC_NET,1112
core.store.at[5],815
$PACKER_GND_NET,639
core.store.at[8],638
processing_reset,579
core.sums.group_select[7],542
```

The congestion is now spread over many ordinary nets rather than a few control nets, so further gains must come from the placement of the processing units or from less logic. The routers were stopped after the third iteration, when this record landed.

## Not run

Routed timing, hold, the bitstream.
