# Table reads, disagreement counters and energy sums alone

The host reads of the cosine, sine and rank tables and the disagreement counters (commit 370c2c4) changed four processing-domain units. Each was timed alone before and after, at 107 MHz, a third above the 80 MHz processing clock:

```
OOC_BUILD=<folder> flow/ooc.sh processing_registers 107 nowidelut 1 2
OOC_BUILD=<folder> flow/ooc.sh output_framer 107 nowidelut 1 2
OOC_BUILD=<folder> flow/ooc.sh energy_sums 107 nowidelut 1 2 3 4
OOC_BUILD=<folder> flow/ooc.sh disagreement_counters 107 nowidelut 1 2
```

"Before" is the RTL of commit 2249dc4. LUT4 counts a carry cell as two.

| Unit | Commit | LUT4 | Logic cells | FF | EBR | Fmax, seeds 1 and 2 |
|---|---|---|---|---|---|---|
| processing_registers | 2249dc4 | 532 | 538 | 248 | 0 | 168.6, 182.9 MHz |
| processing_registers | 370c2c4 | 586 | 596 | 257 | 0 | 176.3, 166.2 MHz |
| output_framer | 2249dc4 | 1,186 | 1,188 | 668 | 12 | 122.1, 115.3 MHz |
| output_framer | 370c2c4 | 1,201 | 1,203 | 691 | 12 | 120.5, 111.2 MHz |
| disagreement_counters | 370c2c4 | 153 | 154 | 1,776 | 0 | 305.7, 260.1 MHz |
| energy_sums | 2249dc4 | 5,590 | 6,128 | 9,251 | 24 | 116.0, 109.4 MHz |
| energy_sums | 370c2c4 | 5,653 | 6,191 | 9,283 | 24 | 101.9, 103.1 MHz |
| energy_sums | ef5c2bf | 5,874 | 6,460 | 9,668 | 24 | 123.6, 117.1 MHz |

## Energy sums

At commit 370c2c4 the energy sums failed on all four seeds (101.9, 103.1, 103.7 and 105.3 MHz), although no critical path went through the new read port. A control run that only added an output port wired to an existing register gave 109.0 and 104.7 MHz, so the unit had no margin left to lose. The worst paths were:

| Seed | Fmax | Worst path | LUT4 levels | Routing |
|---|---|---|---|---|
| 1 | 101.9 | tower register at (23, 7) through a multiplier at (53, 58) to the sine product | 0, multiplier 3.07 ns | 6.35 ns |
| 2 | 103.1 | the same kind | 0 | 6.24 ns |
| 3 | 103.7 | CORDIC stage, first_select through a 27-bit chain, the four-way shift choice and a second chain | 5 | 6.06 ns |
| 4 | 105.3 | the same kind, from the CORDIC vector | 5 | 5.92 ns |

With four passes through two stages every shift of the CORDIC was a choice of four, two LUT levels in front of each adder. The tower register fed both the tower tree and the multipliers, so the placer left it far from the multiplier rows. Commit ef5c2bf runs the CORDIC in two passes through four stages, with the same 11-cycle schedule, gives the multipliers their own copy of the streams (synthesis merged the copy until each had its own kept reset register), and decodes the rows being read a cycle early for the coefficient write hold, a nine-level path that showed once the CORDIC was shorter. Seeds 1 to 4 then reach 123.6, 117.1, 123.9 and 123.7 MHz. The worst paths left are the multiplier paths, with 2.3 to 2.9 ns of routing from the copy and about 1 ns of slack. The change costs 269 logic cells and 385 flip-flops. `tb/unit/run_sums_framer.sh`, `tb/core/run.sh` and the 79 short top-level runs pass.

Only the single worst path of each seed was read. The address-to-row divide in front of the collision check starts at a port out of context, so it is timed only in the full design, which has not been placed since.

## Register bus model

A table read holds the processing slave for 9 to 27 cycles, and 48 before status 1 with no core, while the register bus model had link_status reads of 3 to 14 cycles. With reads of up to 48 cycles the model passes (`register_bus_table_reads` in `make model`, 2,468,279 states, 32 s), and its cover of a read reaching its last cycle is hit.
