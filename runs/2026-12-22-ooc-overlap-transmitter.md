# Overlap unit and output transmitter out of context, both misses closed

Two units missed their out-of-context target on one seed (README, known issues): the overlap unit at 102.7 MHz against 107 and the output transmitter at 156.6 MHz against 160. Both paths were long chains of LUTs behind a select, and each fix moves the select out of the chain without changing a cycle of the schedule.

```
bash flow/ooc.sh overlap_unit 107 nowidelut 1 2 3
OOC_EXTRA_SOURCES=rtl/link/output_transmitter.sv bash flow/ooc.sh output_transmitter 160 nowidelut 1 2 3
```

## Overlap unit

The critical path on seed 2 started at `pair_step`, selected the positions of the pair from the sixteen jets, looked them up in the position-to-column and position-to-ring tables and decoded the window and the bank addresses, eleven LUTs in all:

```
clk-to-q 0.40  pair_step_TRELLIS_FF_Q_1.Q
routing  0.85  pair[1]
logic    0.18  ring_a_LUT4_Z_2_D_LUT4_Z_D_..._LUT4_Z.F      (select and table, six LUTs)
...
logic    0.18  ring_a_LUT4_Z_2_D_LUT4_D_1_Z_LUT4_D.F
routing  0.88  column_window_a_LUT4_Z_34_A[2]
...
setup    0.29  read_address_b_TRELLIS_FF_Q_17.LSR      9.74 ns in all
```

The sorter holds every jet from s = 28 on, so only pair 0 has to be decoded in the cycle its jets appear, and its jets are always slots 0 and 1. The unit now looks up pair 0 straight from those two slots, and selects and looks up every later pair one cycle ahead into registers. Stage A gives the same values as before in every cycle.

## Output transmitter

The path ran from `tx` through the comparison `tx == 47` (the rejoin test), the choice of the next cadence value and the phase and word tables to their registers, six LUTs and one carry. The comparison now comes from a register loaded with `tx_next == 47` beside `tx`, so it is one LUT input.

## Results

| Unit | Fmax seeds 1, 2, 3 before (MHz) | After | LUT4 before, after | FF before, after |
|---|---|---|---|---|
| overlap_unit, 107 MHz | 108.6, 102.7, 103.3 | 144.0, 136.5, 137.9 | 5,127, 5,358 | 2,024, 2,043 |
| output_transmitter, 160 MHz | 164.1, 156.6, 155.0 | 162.2, 163.5, 164.7 | 740, 735 | 103, 104 |

The overlap unit needs 231 more LUT4 for the two extra table lookups. The overlap unit bench and every other unit bench pass (`bash tb/unit/run.sh`), and so do the 28 link benches, which include the transmitter in the event-grid bench (`bash tb/link/run.sh`).

Out of context nextpnr does not time paths from the ports, so the jets' paths from the sorter are checked only in the full device.
