# salado-jf

salado-jf is the firmware of a forward-calorimeter jet-finder card for a Level-1 trigger, written in SystemVerilog for an LFE5U-85F, speed grade 8, in the CABGA756 package. Sixteen cards share the events round-robin. Each card takes one whole event every 16 bunch crossings on 36 LVDS links at 480 Mb/s and sends the six highest jets of each side, Et, missing Et and Ht on three LVDS links exactly 48 crossings after the input header.

| Document | Content |
|---|---|
| doc/specification.rst | frame formats, jet algorithm, link and grid rules, latency budget, clocks, resets, unit interfaces |
| doc/interface.rst | ports, registers, host protocol, and the outcome where requests meet |
| doc/pinout.rst | the frozen pin and bank plan |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| model/README.md | the bit-exact reference model and its file formats |
| runs/ | records of the runs that decided something |

## Layout

| Folder | Content |
|---|---|
| rtl/core | processing domain: tower store, seed lanes, seed sorters, overlap units, energy sums, framer, register slave |
| rtl/link | link receivers, deskew buffers, event grid, output transmitters |
| rtl/io, rtl/top | PLLs, edge clocks, DDR cells, clock monitor, top level |
| rtl/tables | default tables, written by scripts/gen_tables.py |
| sim/ecp5 | behavioural models of the ECP5 primitives, for simulation only |
| model | the bit-exact reference model in Python |
| tb | unit, core, link and top-level testbenches |
| tests | model tests, pin check tests, planted faults, short cases written by scripts/gen_cases.py |
| flow, scripts | synthesis, place and route, checks and report scripts |

## Build and test

The test command, which CI runs, is:

```
make test
```

It needs yosys with read_slang, nextpnr-ecp5 with ecppack and the Trellis database, Verilator 5.046, Icarus Verilog, and Python 3.11 with pytest. `.ci/run` installs what is missing and then calls `make test`. The build output goes to `build/`, which we keep as a link to a folder under /var/cache so that it survives a new checkout.

`make test` runs, in this order: Verilator lint of the whole top, the model tests, the default-table check, the pin check and its self-test, the primitive models' tests, the unit testbenches, the core testbench, the link testbench, the short top-level runs and the planted faults. Synthesis of the whole design and packing for the device run beside them.

| Target | What it does |
|---|---|
| `make lint` | Verilator -Wall on the RTL of the top level |
| `make synth` | yosys synth_ecp5 of the whole design |
| `make pack` | nextpnr-ecp5 --pack-only with the pin plan |
| `make pnr SEED=n` | place and route with one seed |
| `make skeleton` | the routed I/O skeleton that proved the pin plan |
| `make ooc` | every unit alone, out of context, at a third above its clock |
| `make full` | the release runs: four seeds, bitstream, every unit alone, the skeleton, long simulations |

## Status

Every figure names the commit it comes from. The run records in runs/ give the commands.

Met:

- The pin plan is frozen: 40 LVDS pairs on banks 2, 3, 6 and 7 at 2.5 V, the PHY group and the oscillator in bank 7, and four slot straps. A routed I/O skeleton with the real PLL, edge clock and DDR cells placed, routed and packed with every clock met (run record of the I/O skeleton, `make skeleton`). `scripts/check_pinout.py` fails on any change of a pin, I/O standard or input clock frequency.
- The bit-exact model passes 264 tests written from the specification, with an independent tower-ownership reference for the overlap rule (`python3 -m pytest tests/model`).
- The seed lanes take the minus side and then the plus side through one comparator set (design review, row D7 and rows L1 to L6), at commit 297a7ac. The unit benches, with a sorter bench for each side and side-boundary records for the lanes, and the core bench on 14 scenarios match the model (`make unit core`, run record of the side-serial lanes).
- At the pins, the whole top level matches the model on all 58 short runs (commit 3f2357b, `make test` from a clean clone), among them the latest link of every bank through two relocks (`latest_link_relock`, design review row S5) and a link of every bank dying right after a good frame at four header phases (`dying_links`, row S4). They cover every scenario class, two links held constant, power-ups with random PLL and CLKDIVF phases, link splits of 16/20 and 18/18, twelve link phases over a full bit, bunch-clock losses with recovery, two steps of the clock tree skew sweep, a drifting oscillator, and a re-acquisition after an upstream jump (`bash tb/top/run.sh short`). Every output header leaves within one bit-wide window of 576 bit times after its reference header and never moves within a run.
- Full-length runs (commit cdd6681): all 55 runs of `tb/top/run.sh full` then listed pass at 2,000 events a case, and the 56th added since (`late_reference_link`, a provisional reference replaced when the earliest bank 3 link locks, design review row S2) passes at commit 78d2474, with no frame missing or late, including two links held constant for 10,000 events, relocks with eight clock losses, six power-ups per link split, and the clock tree skew sweep of review row R5 from 0 to 8.33 ns with both CLKDIVF start phases and 20 relocks each, where all 18 runs give one header offset (2959 to 2960 ps) (run record of the skew sweep and full-length runs).
- Out of context, with a third of margin over the clock on both seeds (`flow/ooc.sh`, nowidelut, seeds 1 and 2, RTL of commit 50e6660): tower store 112.7 and 109.9 MHz, seed lanes 144.9 and 128.3, seed sorter 117.4 and 121.8, overlap unit 135.3 and 127.0, energy sums 110.4 and 111.4 (107 needed each), output transmitter 162.2 and 163.5 MHz (160 needed). The link receiver reaches 199.9, 185.6 and 191.9 MHz on seeds 1 to 3 at commit 6c493a9, and the event grid and framer passed at commits 297a7ac and 4bf47ef (`make ooc`, run record of every unit alone).
- The Icarus four-state run (`bash tb/top/run.sh icarus`, yosys elaboration of the top, typical case) passes with the output-link changes of commit bb36713: 99 frames compared with no mismatch, no unknown output sample, no off-grid frame and only the idle breaks that the specification allows.
- `make lint` is clean and the documents parse cleanly. Eleven planted faults are drawn by `scripts/draw_faults.py` from fixed operator lists (`tests/faults/faults.csv`): three in the framer and CRC, one in the pin plan, one in each hard unit (overlap unit, seed sorter, seed lane, tower store, event grid, link receiver) and one in the flow settings, checked by the unit, core and top-level benches and by `tests/flow/test_flow_settings.py`. Nine are caught; F9 and F10 survive their checks and are listed as known misses (`python3 scripts/run_faults.py`, 419 s at commit 660304e with the table added, on a loaded machine).
- `make test` from a clean clone with an empty HOME passed in 14.8 minutes at commit 418ad90 on a machine loaded by routes (64 short top-level runs, one listed miss), and in 15.5 minutes at commit 2bfe7de (all 59 short top-level runs, among them `check_restart_frame`, which must fail; the unit, core, link and network-layer benches; eleven planted faults, nine caught and two listed), and in 8.3 minutes at commit 3f2357b before the host units and the new faults.

Open:

- The whole design routes but no seed meets every clock. Commit 4293d8b routed with router1 on seeds 4 and 3 in 3.5 and 4.4 hours (eleventh full-size run record, `bash flow/pnr.sh route N`). Seed 4 meets both gearing clocks (right 128.77 MHz, left 132.61 MHz, 120 needed) and misses the processing clock (74.88 MHz against 80); seed 3 meets the processing clock (85.38 MHz) and the right gearing clock (131.03 MHz) and misses the left gearing clock (115.50 MHz). Oscillator, Ethernet and bunch clocks pass on both. 68,067 of 83,640 logic cells (81%), 45,648 flip-flops, 140 block RAMs, 57 multipliers. Both configurations pack into a bitstream with ecppack. Seeds 1 and 2 of that commit and two seeds of commit 43f1232 had not finished routing when these figures were written. Router2 diverges on this design (fourth to tenth full-size run records), so `make pnr` uses router1.
- The host interface is built in parts but not yet in the top level. The Ethernet network layer (RGMII, MAC, ARP, IPv4, UDP) passes its independent testbench (`bash tb/host/run.sh`, 6 clean runs and 18 planted expectations, commit a108012), and the spy buffer is written (run record of the host network layer and spy buffer). The host protocol was model-checked in Murphi before the request engine was written (`make model`, run record of the host protocol model check). The request engine, the register bus master and slave and the oscillator and processing register blocks are written from that model's rules; their independent testbench (`bash tb/host_engine/run.sh`, about 40 s, not yet in `make test`) fails its 6 clean runs (19 of 25 runs pass, all 18 planted faults are caught) only on the offset registers, listed under Host register blocks. None of these blocks is in the top level, and the top-level testbench still drives the core's register port directly.
- Release runs are not made: four routed seeds with every clock met, the crossing report in routed delays, 90% line coverage and the netlist smoke test. Two routed seeds of commit 4293d8b pack into bitstreams with ecppack, and their logs carry no hold line, which covers data paths only (run record of the hold probe). The Icarus four-state run passes on the typical case only.

## Known issues

- **Timing at full size.** The processing clock reaches 74.88 MHz against 80 on seed 4 of commit 4293d8b (eleventh full-size run record). The failing path runs inside the minus side's seed sorter, from the lanes' ring number through the compaction and the insertion compare to the sorter's lane register, 13.35 ns with 10.33 ns of routing, because the sorter's cells spread over most of the left half of the die; the sorter alone reaches 117 to 122 MHz. Commit 43f1232 gives each sorter its own ring number, which removes the logic the two sorters shared, but does not keep a sorter's cells together. Both paths of the tenth run (tower store clamp, receiver bias) no longer fail. On seed 3 the same sorter path passes (11.71 ns) and the left gearing clock fails instead, at 115.50 MHz, in the left grid follower, whose cells the floorplan holds only to the whole left half, so that its cycle counter's reset path ran from the lower to the upper left bank and back (7.26 ns of routing).
- **Routing time and router2.** Router1 took 3.7 hours for 288,403 arcs on the tenth run and 3.3 hours for 289,192 on the eleventh, so a route still costs most of the aim of about two hours twice over. Router2 falls to between 22,800 and 32,266 overused wires and then rises in every iteration on every run tried (fourth to tenth full-size run records), also with the per-bank ring sums reverted (24,921 and 27,505, tenth run record); that revert lowers the wirelength after placement by 2 to 4% and is not committed. The remaining congestion lies in the overlap units (16%) and the sorters (15%) right of the die's centre.
- **Size.** 67,961 of 83,640 logic cells (81%), 45,648 flip-flops, 140 block RAMs and 57 multipliers after packing at commit 3f2357b (ninth run record), 70,708 (84.5%) at commit a92dbd1. Out of context at commit 50e6660 the units take (LUT4 after synthesis): tower store 7,305 (customer estimate 4,200), seed lanes 15,205 (21,600), seed sorters 2 x 5,164 (6,000 for both), energy sums 7,574 (3,000). The link receivers take 36 x 383 logic cells at commit 43f1232 (7,900 for all) and the overlap units 2 x 4,538 at commit 7be6955 (3,600 for both); the specification derives both part by part (Receiver, Unit sizes) and shows that the estimates leave out function the units need (run records of the receiver and overlap unit areas).
- **Hold.** nextpnr-ecp5 0.11.1 checks hold on data paths and reports a planted late capture clock in general routing, so the flow summary now fails on any hold line (`bash flow/hold_probe/run.sh`, run record of the hold probe). It gives every sink of a global clock 0 ns, ignores PLL phase and has no timing for the edge clock, so the ECLK-to-SCLK transfer in the DDR cells and the skew of the global trees are not checked by any tool here. No routed run of the whole design has a hold result yet. Hold therefore stays a listed check that cannot run in full.
- **Packing check.** `make pack` fails on a design that does not fit, unless the miss is listed in flow/known_misses.txt with its reason, and a listed miss that passes fails too. The list is empty since the design packs.
- **Pileup-density word.** The overlap stages now run to cycle 43 of an event, while the next event's pileup estimates form in cycles 40 to 43, so the later density word must hold a copy of the estimates per event (design review, row L6).
- **Host register blocks.** The engine testbench found three mismatches. Two are fixed: a soft reset lost when the Ethernet reset landed 4 to 26 cycles after the soft-reset write's start (the master now signals a cut access, and the oscillator block then releases a taken tag at once), and parameter reads that answered status 1 (the core now exposes its parameters). The offset registers still answer status 1, because host loading of the stored offsets is not built, so the bench's six clean runs fail and the bench is kept out of `make test`. The bench's wiring was extended for the two new ports, its expectations unchanged. The bus master waits for a busy level from the slave as well as for its quiet time, which the Murphi models do not hold.
- **Host interface.** The network layer and the spy buffer are not in the top level, and the spy buffer has no committed testbench. The request engine, register bus, register blocks, host loading of the stored offsets, table reads and the top-level host tests (design review rows R9, D4 at the pins, S2 host load) are not done, so row R9 is untested at the pins. Icarus 13 aborts on the network layer's transmit header tables, so the four-state run cannot include it as written. The receiver's `count_confirm` and `confirm_first` can be stale in the first Alignment cycle, so lock_start could in principle fire there; comparison runs never saw it, and it is not proved impossible.
- **Eye tracking.** The delay tap is held while a link is Locked (design-review row D1), so a drift across a bit edge costs 20 or 21 zero frames and a realignment, which the model predicts and the eye_drift run shows. The card does not track the eye in service.
- **Re-acquisition.** The grid now acquires again at the event that completes the four displaced events, as the specification says, and the bench compares from that event (common_shift, upstream_jump, and check_late_reacquisition, which must fail). Two exceptions remain. When the reference moves earlier by part of a gearing cycle, the last frame at the old reference leaves with its last idle word broken (0x172 instead of 0x176), a fault in the transmitter's rejoin; the short run common_shift_earlier and the full-length common_shift are listed in tb/top/known_misses.txt. The left-side grid copy takes the new timing only at the boundary of the second event, so left-side headers starting less than 6 bits after a moved reference are judged against the old one and between 6 and 16 bits the outcome is undefined (specification, Event grid). late_reference_link keeps the eight-event rule, because the first lock of a link runs on the receiver's free-running Search timing.
- **Four-state run.** Icarus 13 cannot read the RTL (it rejects variable indices into packed arrays of more than one dimension), so `bash tb/top/run.sh icarus` runs a yosys elaboration of the top. It passed at commit b6cea92 once the reset synchronizers start asserted and the transmit data start at zero, as the configuration leaves them (before, the event grid's stored offsets stayed unknown because the power-on pulse ended before the right gearing clock ran). The 6 framing errors it used to report were two idle-word jumps per link, one when the bunch reset ended and one at acquisition; the idle words now keep the transmitter's cadence until the grid acquires, and the bench fails on any break of the idle pattern that the specification does not allow. The 3 unexpected frames were no-majority frames after the case's last event. Only the typical case is run, not the netlist.
- **Primitive models.** The IDDRX2F and ODDRX2F bit order, their latency, and the DELAYF step direction and size come from the project's reading of the Lattice documents, which could not be retrieved here, so the absolute output instant has been checked only against these models.
- **Tests not made.** Full-length runs longer than 2,000 events a case (apart from the 10,000-event stuck-link run). The recovery at the real wait lengths (`recovery_real_waits`, full list) assumes a 15 ms PLL lock, the specification's assumed data-sheet figure, and measured 15,174.7 us from the bunch clock's return to the first output frame at the fixed latency, against 50 ms.
- **Transmitter margin out of context.** After the header moved to s = 30 (commit bb36713) the output transmitter alone reaches 159.9, 164.2, 161.0, 163.1 and 164.1 MHz on seeds 1 to 5 (`flow/ooc.sh output_transmitter 160`), so seed 1 misses the third of margin over 120 MHz by 0.1 MHz, on the block RAM read to the word register in the gearing clock, which the change did not touch.
- **Planted faults that survive.** F9 (event grid, `>` to `>=` in the marker clear) survives its top-level subset, which never reaches a restart where the two differ, and is not shown equivalent. F10 (link receiver, delay plans never loaded) survives because the receivers then lock at another tap whose frames still match and the subset compares frames only; the full short list catches it. Both stay active and are listed in `tests/faults/known_misses.txt`; the benches lack a check of the locked tap and a restart that moves the grid earlier by part of a cycle.
- **Design-review rows with part of their test missing** are listed in doc/design_review.rst.
