# Top-level bench: clock tree skew sweep and full-length runs

We swept the processing clock's tree skew at the pins of the whole card, and ran the full-length list at 2,000 events a case, on the side-serial RTL. Every run passes after one fix to the bench.

```
bash tb/top/run.sh short                                      # 56 runs, CI
JOBS=8 TOP_TB_BUILD=build/top_tb_full bash tb/top/run.sh full  # 55 runs, 2,000 events a case
```

The RTL is that of commit 297a7ac. The full list ran twice on it: first on the bench of commit bd7d2a4, then on that of the fix (commit 09e9ddf). It ran a third time at commit cdd6681, after the schedule registers were kept apart and each receiver got its own reset synchronizer, and all 55 runs passed again with the same header offsets.

## Clock tree skew

The PLL model takes `+EHXPLLL_CLKOS_SKEW_NS`, which delays CLKOS (the processing clock) alone, as a longer clock tree behind it would. The primitive tests show that a delay of 1 ns breaks the CLKOS to CLKOP relation check, so the delay reaches the clock. The full list sweeps the skew from 0 to 8.333 ns, one gearing period, in nine steps, each with both CLKDIVF start phases forced and 20 bunch-clock losses of 3 us, 80 events apart, on one case and seed (1,700 events each). The power-up group check holds every output header of the 18 runs to one offset from its reference header plus 576 bit times.

| Runs | Losses each | Compared events each | Header offset over all 18 runs |
|---|---|---|---|
| skew_0 to skew_8, divider 0 and 1 | 20 | 613 | 2959 to 2960 ps |

Each run took 84 to 135 s. Four of these runs, at 2.083 and 6.250 ns with two losses each, are in the short list and give 2279 to 2280 ps on their own case.

## Full-length runs

| Group | Runs | Events compared each | Result |
|---|---|---|---|
| every scenario class but stuck_link | 22 | 1,973 (1,709 for common_shift and upstream_jump) | pass, no frame missing or late |
| stuck_link_10000 | 1 | 10,073 | pass |
| split_16_20 and split_18_18, relock, 8 losses each | 2 | 1,556 and 1,549 | pass after the fix below |
| split_16_20 and split_18_18, six power-ups each | 12 | 1,973 | pass, offsets 2910 to 2912 ps in each group |
| skew sweep | 18 | 613 | pass |

The whole list took 16.5 minutes with eight jobs on a machine shared with three placers.

## Fault found and fixed

On the first full pass, split_16_20_relock failed with 111 missing frames and 131 mismatched words. After the sixth and eighth of its eight clock losses, the first "frame" the bench found came 4.6 us after the clock returned instead of 14.7 us, with header 0x000 and a good CRC, 83 ns off the output grid. The pins stay low while the transmitters are held, and the low stretch before their first idle words decodes as a frame of zero words, whose CRC is zero. The bench took it as the start of the recovery, began comparing ten events too early, and counted the real frames of those events as missing. Only a frame inside the header window of an event now starts the recovery count, and the others are counted as restart patterns (six in that run). The card's behaviour is unchanged and is listed as a known issue, since a receiver that hunts the idle words the same way would take such a frame.

## Not run

The 50 ms recovery with the real wait lengths, the latest-link latency check at the pins, and line coverage.
