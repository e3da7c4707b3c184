# Thirteenth full-size run: the design with the host does not place

The twelfth run placed and routed commit a76c6ec, which had no host interface, at 79% of the logic cells. This run took the committed top level of commit 2249dc4, with the host interface, the transmitter's rejoin fix and the smaller tower store and energy sums, through the committed flow on four seeds side by side:

```
bash flow/synth.sh
bash flow/pnr.sh route N          # N = 1 to 4, in parallel, from 04:53
```

No seed finished placement, so nothing was routed and there is no placement picture.

## Size

| Figure | Twelfth run (a76c6ec) | This run (2249dc4) | Commit ef5c2bf (not placed) |
|---|---|---|---|
| LUT4, CCU2C after synthesis | | 48,407, 8,794 | 49,132, 8,943 |
| Logic cells after packing | 66,048 (79%) | 71,636 (85.6%) | 72,707 (86.9%) |
| Flip-flops | 45,763 (55%) | 60,229 (72.0%) | 62,544 (74.8%) |
| Block RAM, multipliers | 140, 57 | 167, 57 | 167, 57 |

The flip-flops rose by 14,466 since the twelfth run: 4,081 in the energy sums' early-captured groups (commit 5a23f48) and 3,572 in the host interface. The other 6,813 came with the commits between a76c6ec and 2249dc4 and were not traced unit by unit. Commit ef5c2bf, which came later in this session, adds the table reads, the disagreement counters (1,776 flip-flops) and the energy sums' second CORDIC pass and tower copy.

## Placement

| Attempt | Placer | Logic regions | Outcome |
|---|---|---|---|
| seeds 1 to 4, the committed flow | static | banks and left grid | global placement ended at 10% COMB overlap after about 40 minutes, then `Strict legalising 91139 cells...` ran without finishing: seeds 3 and 4 were stopped after about 1.7 hours of it, seeds 1 and 2 after about 2.7 hours (3.4 hours from the start) |
| seeds 1 and 2 | HeAP | banks and left grid | failed in the first legalisation, within 20 minutes |
| seed 1, `--no-route` | static | none, block RAM bindings kept | reached strict legalisation after 8 minutes, stopped after 2.0 hours of it |
| seed 1, `--no-route` | HeAP | none, block RAM bindings kept | no error, and no placement after 2.8 hours, stopped |

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_912$CCU2_COMB0' of type 'TRELLIS_COMB' after 37749348 attempts, check constraints and utilisation.
```

The twelfth run's static placement, with the same floorplan, took about 15 minutes in all. The named cell is one of the feed cells that nextpnr adds to each carry chain, so it does not name a unit.

## Cause

To tell which change stopped the placement, three variants of commit 2249dc4 and the twelfth run's design as a control were synthesized and placed with the committed flow on seed 1 (`PNR_TIME_LIMIT=3600 bash flow/pnr.sh route 1` in a copy of each tree), on a machine otherwise nearly idle. The time limit stopped the first variant and failed its summary; the other two were stopped by hand at the same time.

| Design | Logic cells | Flip-flops | Strict legalisation |
|---|---|---|---|
| a76c6ec, the twelfth run's design (control) | 66,048 (79%) | 45,763 (55%) | done, placement written 8.3 minutes after synthesis |
| e4e66d6, host added, tower store and energy sums as before | 73,847 (88%) | 56,082 (67%) | not done after 60 minutes, stopped |
| 2249dc4 with the tower store of e4e66d6 | 72,430 (86%) | 60,163 (71%) | not done after 60 minutes, stopped |
| 2249dc4 with the energy sums of 97063c9 | 73,055 (87%) | 56,148 (67%) | not done after 60 minutes, stopped |

Every variant at 86% of the logic cells or more stalls, whether its flip-flops fill 67% or 71% of the device, and the control at 78% places in minutes. No single commit is the cause. The host interface, about 5,700 LUT4, took the design past the density at which this placer's strict legaliser still finds legal slots, and the energy sums' early capture and the tower store's carry chains moved it by only a point either way.

The packed design also holds 3,556 flip-flop control sets (clock, set or reset, clock enable), 1,351 of them with a single flip-flop. The receivers hold 1,671 of them and 720 of the single ones, the overlap units 637 and 504. These cost slices too, but the variant at 67% of the flip-flops stalls as well.

One suspected cause was ruled out. 107 carry cells of the tower store drive two flip-flops with different reset and enable signals, which would give a slice that can never be legal if nextpnr kept both flip-flops with the carry cell. The tower store alone has 82 such cells and places and routes out of context, and the variant with the older tower store stalls too.

## What follows

The control at 79% of the logic cells places and no variant at 86% or more does, so the design must come back close to 79% before the static placer can place it, which means about 6,000 logic cells out of 72,707 at commit ef5c2bf. Where between 79% and 86% the limit lies was not measured. The largest units are the seed lanes (6,932 LUT4 and 3,132 carry cells), the overlap units (about 6,850 LUT4 and 1,194 carry cells each), the receivers (36 x 373 LUT4), the tower store and the energy sums, each above its customer estimate (specification, Unit sizes). Logic cells now cost more than flip-flops, so trades like the energy sums' early capture, which saved 1,434 logic cells for 4,081 flip-flops, are the direction to look, and the serial counters, which spend flip-flops to save logic, stay.

## Not run

No route, no timing figure of the design with the host, no bitstream, no placement picture. Seeds 3 and 4 were stopped at 07:16 to free cores for the attempts without regions, seeds 1 and 2 at 08:16. The variants were not routed, and the control was stopped after its placement.
