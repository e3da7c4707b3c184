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
| rtl/host | Ethernet network layer, request engine, register bus, host registers and reads, spy buffer |
| rtl/tables | default tables, written by scripts/gen_tables.py |
| sim/ecp5 | behavioural models of the ECP5 primitives, for simulation only |
| model | the bit-exact reference model in Python |
| tb | unit, core, link, host, spy buffer and top-level testbenches |
| tests | model tests, pin check tests, planted faults, short cases written by scripts/gen_cases.py |
| flow, scripts | synthesis, place and route, checks and report scripts |

## Build and test

The test command, which CI runs, is:

```
make test
```

It needs yosys with read_slang, nextpnr-ecp5 with ecppack and the Trellis database, Verilator 5.046, Icarus Verilog, and Python 3.11 with pytest. `.ci/run` installs what is missing and then calls `make test`. The build output goes to `build/`, which we keep as a link to a folder under /var/cache so that it survives a new checkout.

`make test` runs, in this order: Verilator lint of the whole top, the model tests, the default-table check, the pin check and its self-test, the primitive models' tests, the unit testbenches, the core testbench, the link testbench, the network layer, spy buffer and request engine benches, the short top-level runs (host runs at the RGMII pins among them) and the planted faults. Synthesis of the whole design and packing for the device run beside them.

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

- Every clock of the trigger path is met at full size on three seeds. Commit a76c6ec, seeds 1, 2 and 4, routed with router1 in 4.1 to 4.4 hours: processing 87.47, 87.80 and 87.51 MHz (80 needed), right gearing 132.43, 129.65 and 133.37 and left gearing 141.36, 137.25 and 135.69 MHz (120.02 needed), oscillator, Ethernet and bunch clocks pass, no hold line, 66,048 of 83,640 logic cells (79%), and each configuration packs with ecppack (twelfth full-size run record, `bash flow/pnr.sh route 1`). That design has no host interface, so `rgmii_rxc` is not timed and the route summary fails on it.
- The host interface is in the top level (commit e4e66d6): network layer on the RGMII pins, request engine, register bus into the processing and oscillator domains, host registers, stored-offset load, link status and counter reads, and the spy buffer. The top-level host runs at the pins (commit e3bc7d5, `bash tb/top/run.sh short`) cover design review rows R9, D4 and S2: table loads over Ethernet with the outputs matched against the model loaded alike, repeated, late and reordered one-shot requests, two slot addresses and ARP, 864 spy words against the model, a bunch-clock loss, an Ethernet reset and an RXC loss in mid request, and a stored-offset load with the earliest bank 3 link dead at power-up. Each host check fails on a planted expectation. The engine bench (`bash tb/host_engine/run.sh`) and the spy buffer bench (`bash tb/spy/run.sh`) pass and run in `make host`.
- The pin plan is frozen: 40 LVDS pairs on banks 2, 3, 6 and 7 at 2.5 V, the PHY group and the oscillator in bank 7, and four slot straps. A routed I/O skeleton with the real PLL, edge clock and DDR cells placed, routed and packed with every clock met (run record of the I/O skeleton, `make skeleton`). `scripts/check_pinout.py` fails on any change of a pin, I/O standard or input clock frequency.
- The bit-exact model passes 264 tests written from the specification, with an independent tower-ownership reference for the overlap rule (`python3 -m pytest tests/model`).
- The seed lanes take the minus side and then the plus side through one comparator set (design review, row D7 and rows L1 to L6), at commit 297a7ac. The unit benches, with a sorter bench for each side and side-boundary records for the lanes, and the core bench on 14 scenarios match the model (`make unit core`, run record of the side-serial lanes).
- At the pins, the whole top level matches the model on all 58 short runs (commit 3f2357b, `make test` from a clean clone), among them the latest link of every bank through two relocks (`latest_link_relock`, design review row S5) and a link of every bank dying right after a good frame at four header phases (`dying_links`, row S4). They cover every scenario class, two links held constant, power-ups with random PLL and CLKDIVF phases, link splits of 16/20 and 18/18, twelve link phases over a full bit, bunch-clock losses with recovery, two steps of the clock tree skew sweep, a drifting oscillator, and a re-acquisition after an upstream jump (`bash tb/top/run.sh short`). Every output header leaves within one bit-wide window of 576 bit times after its reference header and never moves within a run.
- Full-length runs (commit cdd6681): all 55 runs of `tb/top/run.sh full` then listed pass at 2,000 events a case, and the 56th added since (`late_reference_link`, a provisional reference replaced when the earliest bank 3 link locks, design review row S2) passes at commit 78d2474, with no frame missing or late, including two links held constant for 10,000 events, relocks with eight clock losses, six power-ups per link split, and the clock tree skew sweep of review row R5 from 0 to 8.33 ns with both CLKDIVF start phases and 20 relocks each, where all 18 runs give one header offset (2959 to 2960 ps) (run record of the skew sweep and full-length runs).
- Out of context, with a third of margin over the clock on both seeds (`flow/ooc.sh`, nowidelut, seeds 1 and 2, RTL of commit 50e6660): seed lanes 144.9 and 128.3, seed sorter 117.4 and 121.8, overlap unit 135.3 and 127.0 (107 needed each). At commits 97063c9 and 5a23f48 the tower store reaches 120.5 and 124.3 MHz and the energy sums 116.0 and 109.4, and at commit e8c537d the output transmitter 166.6 and 181.7 MHz (160 needed, seeds 3 and 4 also pass). The link receiver reaches 199.9, 185.6 and 191.9 MHz on seeds 1 to 3 at commit 6c493a9, and the event grid and framer passed at commits 297a7ac and 4bf47ef (`make ooc`, run record of every unit alone).
- The Icarus four-state run (`bash tb/top/run.sh icarus`, yosys elaboration of the top, typical case) passed with the transmitter fix of commit e8c537d and a one-line bench change that Icarus 13 needs (a string in a conditional expression): no mismatch, no unknown output sample, no off-grid frame and only the idle breaks that the specification allows, in 21 minutes. With the host in the top level it passed on a scratch copy of the bench only; it was not run on the committed bench of commit e3bc7d5.
- `make lint` is clean and the documents parse cleanly. Eleven planted faults are drawn by `scripts/draw_faults.py` from fixed operator lists (`tests/faults/faults.csv`): three in the framer and CRC, one in the pin plan, one in each hard unit (overlap unit, seed sorter, seed lane, tower store, event grid, link receiver) and one in the flow settings, checked by the unit, core and top-level benches and by `tests/flow/test_flow_settings.py`. Nine are caught; F9 and F10 survive their checks and are listed as known misses (`python3 scripts/run_faults.py`, 419 s at commit 660304e with the table added, on a loaded machine).
- `.ci/run` (`make test`) from a clean clone with an empty HOME passed in 38.1 minutes at commit 767083c, with the host runs at the pins (one listed miss) and the planted faults in 316 s. `make test` passed on the tree of commit e4e66d6 in 16.6 minutes (a work tree, not a clean clone) and in 54.2 minutes with the host runs on a work tree equal to commit 5a23f48 apart from the no-host build of the fault subsets, which that commit added afterwards (the 13-run subset then builds and runs in 76 s instead of about 21 minutes). From a clean clone with an empty HOME it passed in 14.8 minutes at commit 418ad90 on a machine loaded by routes (64 short top-level runs, one listed miss), and in 15.5 minutes at commit 2bfe7de (all 59 short top-level runs, among them `check_restart_frame`, which must fail; the unit, core, link and network-layer benches; eleven planted faults, nine caught and two listed), and in 8.3 minutes at commit 3f2357b before the host units and the new faults.

Open:

- The committed top level, with the host interface, the transmitter fix and the smaller tower store and energy sums, has not been placed or routed. It packs into 71,636 of 83,640 logic cells (85%) and 60,229 flip-flops (tree of commit 5a23f48, `make pack`), against 79% for the routed design of the twelfth run. Seed 3 of commit a76c6ec had not finished routing when the record was written. Router2 diverges on this design (fourth to tenth full-size run records), so `make pnr` uses router1.
- Reads of the cosine, sine and rank tables and of the disagreement counters are not built and answer status 1, so the top-level run host_tables fails and is listed in tb/top/known_misses.txt. The interface document requires these reads.
- Release runs are not made: four routed seeds with every clock met, the crossing report in routed delays, 90% line coverage and the netlist smoke test. Two routed seeds of commit 4293d8b pack into bitstreams with ecppack, and their logs carry no hold line, which covers data paths only (run record of the hold probe). The Icarus four-state run passes on the typical case only.

## Known issues

- **Timing at full size.** Seeds 1, 2 and 4 of commit a76c6ec meet every trigger-path clock (twelfth full-size run record). The processing clock's worst path there runs from a deskew buffer's output through the tower store's eligibility check to the reset of a stored number, 11.43 ns with 5.98 ns of routing, and the sorters still spread over up to 46 columns each. The design with the host (85% of the logic cells) has not been routed, so closure of the committed design is not shown.
- **Routing time and router2.** Router1 took 3.7 hours for 288,403 arcs on the tenth run, 3.3 hours for 289,192 on the eleventh and 3.8 hours on the twelfth (seed 1, on a loaded machine), so a route still costs about twice the aim of two hours. Router2 falls to between 22,800 and 32,266 overused wires and then rises in every iteration on every run tried (fourth to tenth full-size run records), also with the per-bank ring sums reverted (24,921 and 27,505, tenth run record); that revert lowers the wirelength after placement by 2 to 4% and is not committed. The remaining congestion lies in the overlap units (16%) and the sorters (15%) right of the die's centre.
- **Size.** 66,048 of 83,640 logic cells (79%) in the routed design of commit a76c6ec (twelfth run record), and 71,636 (85%) with 60,229 flip-flops, 167 block RAMs and 57 multipliers once the host interface is in (tree of commit 5a23f48, `make pack`). Out of context at commit 50e6660 the units take (LUT4 after synthesis): seed lanes 15,205 (21,600), seed sorters 2 x 5,164 (6,000 for both). The tower store now takes 5,788 LUT4 and 6,702 logic cells (customer estimate 4,200 LUT4) and the energy sums 5,590 LUT4 and 6,128 logic cells (3,000), at commits 97063c9 and 5a23f48; the specification derives both (Unit sizes), and neither estimate can be met with the schedule and the stream count. The host interface takes about 5,700 LUT4 and 22 block RAMs against a budget of about 4,500 LUT4 and 24. The link receivers take 36 x 383 logic cells at commit 43f1232 (7,900 for all) and the overlap units 2 x 4,538 at commit 7be6955 (3,600 for both); the specification derives both part by part (Receiver, Unit sizes) and shows that the estimates leave out function the units need (run records of the receiver and overlap unit areas).
- **Hold.** nextpnr-ecp5 0.11.1 checks hold on data paths and reports a planted late capture clock in general routing, so the flow summary now fails on any hold line (`bash flow/hold_probe/run.sh`, run record of the hold probe). It gives every sink of a global clock 0 ns, ignores PLL phase and has no timing for the edge clock, so the ECLK-to-SCLK transfer in the DDR cells and the skew of the global trees are not checked by any tool here. Seed 1 of the twelfth run reports no hold violation, which covers data paths in general routing only. Hold therefore stays a listed check that cannot run in full.
- **Packing check.** `make pack` fails on a design that does not fit, unless the miss is listed in flow/known_misses.txt with its reason, and a listed miss that passes fails too. The list is empty since the design packs.
- **Pileup-density word.** The overlap stages now run to cycle 43 of an event, while the next event's pileup estimates form in cycles 40 to 43, so the later density word must hold a copy of the estimates per event (design review, row L6).
- **Host interface.** Reads of the tables and the disagreement counters are not built (see Open). The card makes no PHY management access (MDC held low, MDIO released), so the PHY must come up from its straps in RGMII-ID. A soft reset restarts the edge clocks, so the outputs go low for its length, as after a clock loss, where the interface's output table names idle words only. An offset write in the cycle in which the grid stores measured offsets is lost after status 0 (interface, Requests that meet). If the spy buffer unfreezes in the one Ethernet cycle between the engine's status check and the read, the host gets status 0 with zero data. Not run at the pins: two hosts writing one one-shot register, an Ethernet reset right after a new soft-reset tag, and the stored-offset case after a bunch-domain reset instead of a power-up. The processing and oscillator domains cannot be reset alone, so their resets are tested only with the bunch domains and at power-up. The Icarus four-state run elaborates the top without the host bench (`TB_NO_HOST`). The receiver's `count_confirm` and `confirm_first` can be stale in the first Alignment cycle, so lock_start could in principle fire there; comparison runs never saw it, and it is not proved impossible.
- **CI time.** With the host in the top level the top-level bench's Verilator build takes about 21 minutes on a loaded machine, most of it one C++ file holding the testbench's host sequences, so `make test` runs longer than the 20-minute aim (38.1 minutes from a clean clone at commit 767083c on a machine shared with one route).
- **Eye tracking.** The delay tap is held while a link is Locked (design-review row D1), so a drift across a bit edge costs 20 or 21 zero frames and a realignment, which the model predicts and the eye_drift run shows. The card does not track the eye in service.
- **Re-acquisition.** The grid now acquires again at the event that completes the four displaced events, as the specification says, and the bench compares from that event (common_shift, upstream_jump, and check_late_reacquisition, which must fail). The transmitter's rejoin no longer breaks the last idle word of the old reference's last frame when the reference moves earlier (commit e8c537d; common_shift_earlier and the full-length common_shift pass). One exception remains. The left-side grid copy takes the new timing only at the boundary of the second event, so left-side headers starting less than 6 bits after a moved reference are judged against the old one and between 6 and 16 bits the outcome is undefined (specification, Event grid). late_reference_link keeps the eight-event rule, because the first lock of a link runs on the receiver's free-running Search timing.
- **Four-state run.** Icarus 13 cannot read the RTL (it rejects variable indices into packed arrays of more than one dimension), so `bash tb/top/run.sh icarus` runs a yosys elaboration of the top. It passed at commit b6cea92 once the reset synchronizers start asserted and the transmit data start at zero, as the configuration leaves them (before, the event grid's stored offsets stayed unknown because the power-on pulse ended before the right gearing clock ran). The 6 framing errors it used to report were two idle-word jumps per link, one when the bunch reset ended and one at acquisition; the idle words now keep the transmitter's cadence until the grid acquires, and the bench fails on any break of the idle pattern that the specification does not allow. The 3 unexpected frames were no-majority frames after the case's last event. Only the typical case is run, not the netlist.
- **Primitive models.** The IDDRX2F and ODDRX2F bit order, their latency, and the DELAYF step direction and size come from the project's reading of the Lattice documents, which could not be retrieved here, so the absolute output instant has been checked only against these models.
- **Tests not made.** Full-length runs longer than 2,000 events a case (apart from the 10,000-event stuck-link run). The recovery at the real wait lengths (`recovery_real_waits`, full list) assumes a 15 ms PLL lock, the specification's assumed data-sheet figure, and measured 15,174.7 us from the bunch clock's return to the first output frame at the fixed latency, against 50 ms.
- **Planted faults that survive.** F9 (event grid, `>` to `>=` in the marker clear) survives its top-level subset, which never reaches a restart where the two differ, and is not shown equivalent. F10 (link receiver, delay plans never loaded) survives because the receivers then lock at another tap whose frames still match and the subset compares frames only; the full short list catches it. Both stay active and are listed in `tests/faults/known_misses.txt`; the benches lack a check of the locked tap and a restart that moves the grid earlier by part of a cycle.
- **Design-review rows with part of their test missing** are listed in doc/design_review.rst.
