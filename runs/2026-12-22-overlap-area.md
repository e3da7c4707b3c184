# Overlap unit area

Out of context each overlap unit took 5,381 logic cells at commit 50e6660, against the customer's estimate of 3,600 for both, and the overlap units lead the router's congestion right of the die's centre (ninth full-size run record). We credited every LUT4 and carry cell of one unit to the registers, block RAM pins or ports it drives (split evenly where a cell drives several functions), derived what each part needs, and changed the RTL where a part exceeded its need. The change is commit 7be6955.

```
bash flow/ooc.sh overlap_unit 107 nowidelut 1 2
bash tb/unit/run.sh
bash tb/core/run.sh
JOBS=4 bash tb/top/run.sh short
```

## Breakdown, one unit

COMB is LUT4 plus twice CCU2C, after synthesis.

| Part | Derivation | Before COMB / FF | After COMB / FF |
|---|---|---|---|
| Table write selection | 360 bits x one of 6 = 1,080 | 1,479 / 0 | 1,080 / 0 |
| Port A address and write enable | 108 address bits x one of 2 = 108 | 138 / 0 | 108 / 0 |
| Claim bits (block RAM resets) | 36 x 10 + 6 x 4 = 384 | 483 / 0 | 384 / 0 |
| Claim map | 216 bits | 217 / 216 | 218 / 216 |
| Pair select, tables, window and address decode | about 610 | 949 / 192 | 765 / 208 |
| Claimed sums | 35 two-operand adders per jet, 864 | 1,032 / 612 | 864 / 612 |
| Correction and coefficient | 164 | 196 / 62 | 167 / 66 |
| Schedule, pair selects, write control | counters | 68 / 36 | 69 / 202 |
| Tower delay line | 1,260 FF | 0 / 1,260 | 0 / 1,260 |
| Multiplier, clamp, pair order | 2 multipliers, 77 | 77 / 100 | 77 / 100 |
| Final sort, collection, outputs | 12 comparators, merge | 453 / 561 | 452 / 561 |
| Pipeline registers | FF only | 0 / 252 | 0 / 246 |
| Total | | 5,091 / 3,291 | 4,184 / 3,475 |

## Changes

| Change | COMB after | Saved |
|---|---|---|
| Write select as a chain of three LUT4 per bit; ring 0 of each bank counts its own writes and ring r repeats them a cycle later, so the bank step counters and their decode go (156 FF more) | 4,678 | 413 |
| Each sum of three on two carry chains with the low bit added apart, which stops synthesis from turning the two additions into carry-save logic in LUTs | 4,506 | 172 |
| Pair select as registered one-hot codes, the position picked once a cycle ahead and shared by the tables and the pipeline, the sum gate moved into the flip-flop reset | 4,342 | 164 |
| Port B claim factored through a per-bank shared-column term | 4,256 | 86 |
| Later rings' write enables cleared through the flip-flop reset | 4,225 | 31 |
| Calibration coefficient picked with the same chain code | 4,195 | 30 |
| tower_first also clears the later rings' writes, for exact equivalence | 4,184 | 11 |

One table per jet after the select saved 133 more but fell to 123.2 and 119.0 MHz (ten LUT levels from first_pair to read_address_b) and was dropped.

## Results

| Seed | Before | After |
|---|---|---|
| 1 | 135.3 MHz, 5,381 cells | 137.0 MHz, 4,538 cells |
| 2 | 127.0 MHz, 5,381 cells | 143.9 MHz, 4,538 cells |

The unit benches (87 runs, every planted check caught), the core bench and all short top-level runs pass. A differential bench outside the repository drove the old and the new unit with the same random stimulus for 300,000 to 400,000 cycles per mode and seed and found every output equal whenever the jets are held from s = 28 to the last pair, as the sorter holds them. With jets changing in the middle of the pairs, which the interface rules out, final_position differs, because the position is now picked a cycle ahead. That bench is not committed and is not a check of the project.

## Not checked

No full-size route with this change yet. Zero-gated flip-flop copies for the write select (about 360 LUT4 less for about 1,800 flip-flops more) were not tried.
