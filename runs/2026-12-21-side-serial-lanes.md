# Side-serial seed lanes: benches and out-of-context timing

At 98.5% of the logic cells the design placed but did not route (third full-size run). The seed lanes took a third of the device, so they now take the minus side and then the plus side through one set of comparisons and window sums, at the processing clock. The three cycles come from the latency reserve (specification, Latency budget), and the change went through its own review first (design review, rows L1 to L6). The lanes lose 44% of their logic cells and 61% of their flip-flops, and the tower store loses its chain of finished entries.

```
bash tb/unit/run.sh; bash tb/unit/run_store_lanes.sh; bash tb/unit/run_sums_framer.sh
bash tb/core/run.sh; bash tb/link/run.sh; bash tb/top/run.sh short
OOC_BUILD=build/ooc_ss flow/ooc.sh MODULE 107 nowidelut 1 2       # tower_store, seed_lanes, seed_sorter, overlap_unit
OOC_BUILD=build/ooc_ss OOC_EXTRA_SOURCES=rtl/link/MODULE.sv flow/ooc.sh MODULE 160 nowidelut 1 2   # output_transmitter, event_grid
```

The RTL is that of commit 297a7ac. The out-of-context runs used a copy of the work tree taken just before it, with the same RTL.

## Benches

| Bench | Result |
|---|---|
| tb/unit/run.sh: sorter built for each side (ring 0 at s = 12 and s = 18), overlap unit | every case passes, with resets before the first ring, after the last ring and around the output load; each planted checker fault is caught |
| tb/unit/run_store_lanes.sh | 300 store and 300 lane events pass (1,119 corrected and 3,535 ring checks); a leak across the side boundary gives 562 mismatches, all in rings 0, 1, 4 and 5; every planted fault is caught |
| tb/unit/run_sums_framer.sh | 8 passed, 0 failed |
| tb/core/run.sh | every case as expected |
| tb/link/run.sh | 28 passed, including the framer delayed by 2 cycles at four phases (pass) and by 4 (fail) |
| tb/top/run.sh short | all 52 runs pass, header offsets 1636 to 3654 ps as before |

## Out-of-context timing

| Module | Target (MHz) | Fmax seed 1, 2 (MHz) | COMB | FF | Before: COMB, FF |
|---|---|---|---|---|---|
| seed_lanes (36) | 107 | 142.4, 137.7 | 15,133 | 3,890 | 27,231, 9,898 |
| tower_store | 107 | 110.2, 108.9 | 7,154 | 16,727 | 7,190, 19,967 |
| seed_sorter | 107 | 117.4, 121.8 | 5,164 | 1,576 | 5,167, 1,576 |
| overlap_unit | 107 | 113.4, **102.4** | 4,918 | 1,988 | 4,918, 1,988 |
| event_grid | 160 | 170.8, 168.1 | 1,827 | 809 | 1,821, 809 |
| output_transmitter | 160 | 164.1, **156.6** | 740 | 103 | 721, 103 |

"Before" is the run record of every unit alone (commit 4bf47ef), where every unit passed on both seeds. Two units now miss on seed 2, shown in bold:

- The overlap unit changed only in its schedule constants. Its worst path on seed 2 runs from the pair counter through the jet select, the column table and the window decode to the reset of a tower-table read address, 9.77 ns with 7.28 ns of routing (seed 1 and both earlier seeds met 107 MHz). It meets 80 MHz with 2.7 ns to spare, but not the third of margin.
- In the transmitter the worst path of seed 2 is in the gearing domain (`tx` to `read_word`), which the change did not touch, at 6.39 ns with 4.73 ns of routing. The write side, which now selects the header slot in the frame_ready cycle, is not the worst path.

Both are placement spread on one seed rather than a new logic level, but a unit that misses its out-of-context target on any seed is listed as open. The tower store keeps only 2 to 3 MHz over 107 MHz, as before.

## Not run

The whole-design figures are in the fourth full-size run record. Line coverage was not measured.
