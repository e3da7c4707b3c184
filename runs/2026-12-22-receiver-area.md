# Link receiver area

The customer's estimate gives 7,900 LUTs for all 36 receivers with word alignment, CRC and deskew logic, about 219 each, while one receiver took 396 logic cells out of context at commit 4293d8b. We synthesized the receiver alone as `flow/ooc.sh` does, counted each LUT4 in the part whose registers it alone feeds (a CCU2C as two LUT4), derived what each part needs, and changed the RTL where a part exceeded its need. The result lands in commit 43f1232.

```
OOC_EXTRA_SOURCES=rtl/link/link_receiver.sv bash flow/ooc.sh link_receiver 160 nowidelut 1 2
bash tb/link/run.sh
JOBS=4 bash tb/top/run.sh short
```

## Breakdown

| Part | Derivation | Derived LUT4 | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|---|---|
| Pattern search | four 24-bit compares with the idle pattern | 32 | 27 | 27 | 31 | 31 |
| Gearbox and CRC | four 4:1 bit selects, CRC-12 step with load, zero test | 28 | 26 | 28 | 66 | 66 |
| CRC failure history | 16-frame history, count of 0 to 4 | 5 | 6 | 5 | 19 | 19 |
| Frame timing and state | cycle and frame counters, decodes, three states | 39 | 47 | 45 | 33 | 30 |
| Delay stepping and tap | tap and step counters, settle table of 32 x 7 bits | 48 | 59 | 60 | 25 | 19 |
| Eye scan record | run record enables, code compare | 15 | 16 | 18 | 28 | 28 |
| Eye choice | nearest run, 5-bit sum, code select, confirmation | 28 | 36 | 39 | 16 | 16 |
| Header position and window | bias, wrap and window tests, subtraction, index increment | 30 | 36 | 31 | 46 | 44 |
| Fault counters | step counter, event decodes, three serial adders | 22 | 26 | 26 | 160 | 160 |
| Deskew writes and watchdog | 36-bit three-way data select, address, seen table | 72 | 74 | 72 | 17 | 17 |
| Shared between parts | | - | 37 | 26 | - | - |
| Total (logic cells after packing) | | 319 | 390 (396) | 377 (383) | 441 | 430 |

Every part lies within about 11 LUT4 of its need. The parts that the estimate covers come to 177 LUT4; the eye scan with its tap control (117), the header position and window test (31) and the fault counters (26) are function that the estimate leaves out. Getting near 219 would mean moving function out of the receiver, for example the counters into the Ethernet domain, which was not done.

## Changes

- The frame-ended flags are one-cycle copies of the frame-count flags, and the ended count shrinks to 3 bits.
- A delay plan writes straight into the step counter, without a plan register.
- The bias takes the chosen code's skip in Alignment, which equals the match's skip at lock_start, and skip otherwise, so lock_start no longer reaches it. Its value differs from the previous one only in Alignment cycles other than lock_start, which nothing reads.
- The in-window bit is taken at Locked cycle 0 and written to the status as the inverse of the window miss, which removes two registers.
- The tower entry is the low bits of the frame cycle (cycles 12, 21, 30 and 39).
- The CRC history is cleared whenever the state is not Locked, the home index is copied during Locked, and the expected pattern-end cycle is decoded a cycle early. lock_start now drives only the state, the frame cycle and skip.

A serial Gray increment without the binary copy saved 42 flip-flops but cost 9 to 10 LUT4 and was dropped, as were a ripple event-index increment and a registered end-of-frame flag.

## Results

| Seed | Before (MHz) | After (MHz) |
|---|---|---|
| 1 | 190.2 | 188.3 |
| 2 | 178.0 | 202.4 |

Both stay above the 160 MHz that a third of margin over the gearing clock needs. The worst paths after the change are six LUT levels (state to the skip enable, match to the run record enable). The link bench passes (32 checks), and all short top-level runs pass. A comparison bench outside the repository ran the old and the new receiver side by side on random frames, faults, eyes, grid jumps, realigns and resets for 78.6 million cycles and found every output equal, and it caught three mutants planted in it. It is not committed, so it is not a check of the project.

## Not checked

The receiver was not placed and routed at full size with this change before this record. `count_confirm` and `confirm_first` can be stale in the first Alignment cycle, so lock_start could in principle fire there; it never did in the comparison runs, and the behaviour is unchanged.
