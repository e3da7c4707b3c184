# Fourth full-size run: the side-serial design places at 83%, timing far off, router congested

With the side-serial seed lanes the whole design packs into 83% of the logic cells, and every static-placer seed places it in about 28 minutes. The estimate after placement misses the processing clock by a third and the right-side gearing clock by half. Neither router finished: router1 was stopped with 93% of its arcs unrouted, and router2 with over 110,000 overused wires, no longer falling.

```
bash flow/synth.sh                                                    # RTL of commit 297a7ac
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed N --placer static --router router1|router2 \
  --threads 2 --lpf constraints/salado_jf.lpf --json build/synth/salado_jf_top.json \
  --textcfg ... --report ... --write ... --placed-svg ... --log ...  # seeds 1 and 2, each router
nextpnr-ecp5 ... --seed 3 --placer static --threads 4 --no-route --write placed.json ...
nextpnr-ecp5 ... --seed 1 --placer heap --router router2 --threads 4 ...
python3 scripts/plot_placement.py placed.json placement.png           # seed 3
python3 scripts/long_nets.py placed.json --depth 2                    # seed 3
```

The arguments are those of `flow/pnr.sh route`, with the router, thread count and picture added. nextpnr-ecp5 is version 0.11.1, yosys 0.69+post.

## Utilisation

| Resource | Used | Device | Third run (98.5%) |
|---|---|---|---|
| yosys LUT4, CCU2C | 45,351, 8,856 | | 49,725, 11,980 |
| TRELLIS_COMB after packing | 69,460 | 83,640 (83%) | 82,374 |
| TRELLIS_FF | 44,016 | 83,640 (52%) | 53,264 |
| DP16KD | 140 | 208 (67%) | 140 |
| MULT18X18D | 57 | 156 (36%) | 57 |

Synthesis took 8 minutes.

## Placement

| Seed, placer | HPWL after legalisation, after refinement | Processing (80 MHz) | Left gearing (120) | Right gearing (120) |
|---|---|---|---|---|
| 1, static | 1,178,360, 681,011 | 43.68 | 88.24 | 60.98 |
| 2, static | 1,248,469, 715,982 | 53.35 | 101.50 | 58.78 |
| 3, static, no route | 1,122,872, 685,232 | 49.99 | 112.17 | 60.95 |

Figures are nextpnr's estimate after placement, in MHz. The oscillator (25 MHz), Ethernet (125 MHz) and bunch (40 MHz) clocks pass on every seed. Placement of seed 3 took 1,688 s with four threads. The heap placer on seed 1 was still spreading after 20 minutes (legal HPWL 1,179,915 at its sixth iteration) and is not in the table.

![placement of seed 3](2026-12-21-full-run4-placement.png)

## Routing

| Router | Seed | State when stopped or recorded |
|---|---|---|
| router1 | 1 | 284,409 arcs, 264,121 still unrouted after 79,000 iterations (374 s of routing) |
| router1 | 2 | 263,380 still unrouted after 126,000 iterations (856 s) |
| router2 | 1 | overused wires 136,699, 119,178, 113,384 and 115,713 in iterations 1 to 4, about 12 minutes each, then stopped |
| router2 | 2 | overused wires 141,183, 125,879, 123,553 in iterations 1 to 3, then stopped |

Router1 was stopped, because its rate would have needed many hours. Router2 was stopped on seed 2 after three iterations to free the machine, and on seed 1 when its overuse rose again in the fourth iteration.

## Cause

nextpnr prints its critical paths only after routing, and the report of the placement-only run holds none, so we measured the placement instead. `scripts/long_nets.py` lists every net whose farthest sink lies 40 tiles or more (Manhattan) from its driver on seed 3:

```
long_nets: 126810 driven nets, 0 cells without a BEL, 7075 nets reach 40 tiles or more
  nets farthest  group
  1990      140  core.store
  1132      126  core.sums
   833      114  core.lanes
   796      123  core.g_side[0]
   668      115  core.g_side[1]
 tiles fanout  net
   198   2913  right_reset
   169    226  deskew_read_address[2]
   143   1190  core.framer.step[8]
   139      3  g_link[29].move
```

- **One enable for all raw towers.** `core.framer.step[5]` drove 4,378 loads over 132 tiles. The four units' identical schedule registers had been merged into it, but most of its loads are the tower store's own 4,320 raw-tower flip-flops, which all load in one cycle. Keeping each unit's register apart (next run) therefore changed little.
- **The tower store spans the die.** It reads all 36 deskew buffers, which sit at the four banks, and feeds the lanes, the overlap tables and the energy sums. Its read address (fanout 226) runs 169 tiles. 1,990 of the long nets are the store's.
- **Overlap units spread with their block RAM.** Each unit's 36 tower-table EBRs are placed over several EBR rows, and its logic follows them, up to 123 tiles apart.
- **Right gearing clock.** Logic of bank 2 and 3 receivers lies far from its pins (for example `g_link[29].move`, 139 tiles), and the right-side reset reaches 2,913 loads over 198 tiles.

The placement picture shows the processing domain over the whole die and right-side gearing logic in its upper left corner, far from banks 2 and 3. The floorplan of the plan, receivers at their banks and the lanes in a folded ring, is not applied yet. nextpnr-ecp5 reads no region constraint from the LPF, and regions can only be set by a Python script before placement, which the heap placer honours. We have not written that script.

## Not run

Routed timing, hold (nextpnr-ecp5 does not analyse it), the bitstream and the critical-path report of any clock. Seed 4 was not run.
