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

It needs yosys with read_slang, nextpnr-ecp5 with ecppack and the Trellis database, Verilator 5.046, Icarus Verilog, and Python 3.11 with pytest and NumPy. `.ci/run` installs what is missing and then calls `make test`. The build output goes to `build/`, which we keep as a link to a folder under /var/cache so that it survives a new checkout.

`make test` runs four chains side by side. The first runs Verilator lint of the whole top, the model tests, the default-table check, the pin check, its self-test and the flow tests, the primitive models' tests, the unit testbenches and the core testbench. The second runs the link testbench, the network layer, spy buffer and request engine benches and the planted faults. The third runs the short top-level runs (host runs at the RGMII pins among them), and the fourth synthesizes the whole design and packs it for the device.

| Target | What it does |
|---|---|
| `make lint` | Verilator -Wall on the RTL of the top level |
| `make synth` | yosys synth_ecp5 of the whole design |
| `make pack` | nextpnr-ecp5 --pack-only with the pin plan |
| `make pnr SEED=n` | place and route with one seed (`bash flow/pnr.sh place n` stops after placement) |
| `make skeleton` | the routed I/O skeleton that proved the pin plan |
| `make ooc` | every unit alone, out of context, at a third above its clock |
| `make link-sweep` | the left re-acquisition sweep, after `make link` |
| `make top-sweep` | restarts at the pins over moves, grid bits and link phases, with the stored offsets kept and cleared |
| `make four-state` | the Icarus four-state run of the top level, about 5 minutes |
| `make full` | the release runs: four seeds, bitstream, every unit alone, the skeleton, long simulations, the four-state run |

In `make full` the four seeds are routed side by side by `flow/route_seeds.sh`. A seed meets every clock only when its `flow/pnr.sh` exits with 0, its summary is complete and holds no FAIL line, and its configuration is written. `flow/pnr.sh` clears its seed's folder before it starts, so no result of an earlier run can stand in. The tests of `tests/flow` run the stage with a stub `flow/pnr.sh` and with the real one on a one-flip-flop netlist whose placement is stopped by a time limit of 1 s, and `make full` runs them before the seeds.

## Status

Every figure names the commit it comes from. The run records in runs/ give the commands. The figures below are from commit 51a06d7 unless they name another.

Met:

- The host interface is complete as doc/interface.rst defines it: network layer on the RGMII pins, request engine, register bus into the processing and oscillator domains, every register of the map, table reads while running (commit 370c2c4), the disagreement counters, stored-offset load and the spy buffer. The top-level host runs at the pins (`bash tb/top/run.sh short`, commit b73cc14) cover design review rows R9, D4 and S2: table loads and read-back with the outputs matched against the model loaded alike, repeated, late and reordered one-shot requests, two hosts on one one-shot register in both orders, an Ethernet reset right after a new soft-reset tag, disagreement counts against the model, a read in the first cycle after a soft reset ends, a bunch-clock loss, an Ethernet reset and an RXC loss in mid request, and stored offsets with the earliest bank 3 link dead at power-up, after a clock loss and after a soft reset. Each host check fails on a planted expectation. The Murphi models of the host protocol pass, also with reads of up to 48 cycles (`make model`), and again at commit 7a1b1ee with the processing registers' added stage (register_bus 2,141,748 states).
- At commit 4e761a5, whose RTL is that of commit f83c2ab, the whole top level matches the model at the pins on 94 of the 95 short runs (`JOBS=4 bash tb/top/run.sh short`, 14.6 minutes beside the sweep and three routes), the other being the known miss cleared_left_band_relock, and on all 348 runs of `make top-sweep` (`JOBS=4 bash tb/top/run.sh sweep`, 28.3 minutes on the same loaded machine). Over the passing short runs the output header leaves 1,636 to 3,654 ps after the reference header plus 576 bit times. The model of commit 91c8e4a writes every case of the short, sweep and full lists of commit f83c2ab unchanged, and the 8 sweep runs added at commit 5d2c5ca (bank2_kept_*, bank 2 kept still through later restarts so that its headers of `e + 2` start 60 to 63 or 67 to 77 bits before the new reference) all fail on the expectation of the model before it (run record of the headers of `e + 2` before the restart). At commit f83c2ab the whole top level matches the model at the pins on all 94 short runs (`JOBS=4 bash tb/top/run.sh short`), among them restarts of 76 to 96 bits earlier at the four grid bits, later restarts of 84 to 95 bits that carry bank 3 headers past +95 bits, later restarts with the stored offsets cleared by the host, left headers exactly 16 bits after a moved reference, moves that raise the transmitter's bit shift, a failed Alignment confirmation and spy reads across a clock loss, and on all 340 runs of `make top-sweep` (`JOBS=4 bash tb/top/run.sh sweep`, 22.3 minutes). Over every short run the output header leaves 1,636 to 3,654 ps after the reference header plus 576 bit times, that is 576.79 to 577.75 bit times, inside the window of 576.756 to 577.756 bit times that the specification's Output section derives from the tap rules. At commit ca2288f the 88 short runs of that time passed. Before that, the whole top level matched the model on all 79 short runs (commit 29a2aee, in the CI run below, and again at commits 229260e, aab75cd, f45fd68, 45ea792, 997b952, 1377991, eb32109 and ed4c3c5 with `bash tb/top/run.sh short`, and at 86f175e and ed4c3c5 in the CI runs) and on all 59 runs of the full list at 2,000 events a case (commit 51a06d7, `bash tb/top/run.sh full`, 19.6 minutes with 8 jobs), among them host_load_full over 18,048 events, two links held constant for 10,000 events, late_reference_link, and the recovery at the real wait lengths, whose first output frame left 15,174.7 us after the bunch clock returned, against 50 ms. After a move of the output grid the bench now accepts only idle words or one whole frame with a good CRC in the slot that follows, and check_cut_frame, with a planted cut frame, must fail (commit 7fd8eb8).
- Every trigger-path clock is met at full size on three seeds of commit a76c6ec, which has no host interface (twelfth full-size run record): processing 87.47, 87.80 and 87.51 MHz against 80, right gearing 132.43, 129.65 and 133.37 and left gearing 141.36, 137.25 and 135.69 MHz against 120.02, at 79% of the logic cells.
- Out of context at commit ada136f the counter reads with their four block RAM event counters reach 197.0 and 197.1 MHz on seeds 1 and 2 against 125 (`flow/ooc.sh ethernet_reads 125 nowidelut 1 2` with the two files in `OOC_EXTRA_SOURCES`), and a link receiver without its counters 172.1 and 200.6 MHz against 160 (`flow/ooc.sh link_receiver 160 nowidelut 1 2`, 354 LUT4, 273 flip-flops).
- Out of context at commit 38e499d the Ethernet domain as a whole (request engine, reads, decoder, both bus masters and the network layer) reaches 184.8 and 189.3 MHz on seeds 1 and 2 against 125 (122.2 and 122.7 before its pipelining), and at commit 7a1b1ee the processing registers with the slave and reads 190.4 and 190.9 MHz against 107; at commit 30376ca the output framer reaches 119.1 and 117.5 MHz (specification, Unit sizes).
- Out of context, nowidelut: the energy sums reach 123.6, 117.1, 123.9 and 123.7 MHz on seeds 1 to 4 at commit ef5c2bf (107 needed), the processing registers 176.3 and 166.2, the output framer 120.5 and 111.2 and the disagreement counters 305.7 and 260.1 MHz at commit 370c2c4 (seeds 1 and 2). The seed lanes, sorters and overlap units pass at commit 50e6660, the tower store at 97063c9, the transmitter at e8c537d and the receiver at 6c493a9 (run record of every unit alone and the specification's unit sizes).
- Through a re-acquisition every left-link status entry that the processing side reads is as the specification's Event grid rules give, for moves of -48 to 150 bits with the left links following and at 64 and 72 bits with them on the old timing (`bash tb/link/run.sh`, 60 of 60 cases at commit ed4c3c5 and 88 of 88 at commit ca2288f, planted failures among them), and in a sweep of 2,688 runs of moves from 94 bits earlier to 170 later, 960 of them with every left header 16 bits after the new reference (`make link-sweep`, design review, rows V3 and W2).
- All eleven planted faults are caught (`python3 scripts/run_faults.py`, 167 s in the CI run at commit b73cc14, 789 s in the CI run at commit 91096e8 on a loaded machine). F9 and F10 are caught since commit 4c21192 by the link benches: the event-grid bench moves the reference earlier within the grid's cycle, and the receiver bench checks every locked tap against the eye-choice rule.
- The Icarus four-state run (`make four-state`, 4.5 to 5.1 minutes) shows no unknown sample on any output pin after reset, with host traffic, since the Ethernet domain's resets were mended on top of commit afa4bfc, and again at commit 3d6f0b0. It checks `link_out` at every edge and bunch clock edge after the outputs first move, `phy_reset_n`, `phy_mdc` and `phy_mdio` at every oscillator edge after the power-on cycles (725 samples), and `rgmii_txd` and `rgmii_tx_ctl` 2 ns after every edge of `rgmii_txc` from its first rising edge on (6,608 samples), and fails a group that was never sampled. Its one host request reads the ethernet, oscillator and processing registers and makes a refused write, and every field of the reply is checked. 21 events are compared with no mismatch. On the RTL of commit afa4bfc the same run fails with 7,788 unknown transmit samples and no reply, and a pin driven unknown on purpose (`ICARUS_PLUSARGS=+PLANT_UNKNOWN=<pin>`) fails it for each of the five PHY output pins tried.
- `.ci/run` from a clean clone with an empty HOME passed in 20.2 minutes at commit 58ab62e with three routes beside it (11 of 11 planted faults caught in 796 s, link bench 123 of 123, the short list's known miss listed), in 23.9 minutes at commit 4e761a5 with three routes beside it (11 of 11 planted faults caught in 924 s, the short list's known miss listed), in 24.2 minutes at commit 36781e3 with three routes beside it (11 of 11 planted faults caught in 947 s), in 28.9 minutes at commit 3289a5c, which runs four chains of `make test` side by side, with three routes beside it (planted faults 1,171 s, the longest chain, so the 20-minute aim is not shown on a loaded machine), in 44.7 minutes at commit 91096e8, with three routes and this session's simulations beside it (load average 12 to 30 on 15 cores), in 42.0 minutes at commit 053a4ea (11 of 11 planted faults caught, on a machine shared with eight routes, which took the planted faults from 167 s to 726 s), in 42.9 minutes at commit ed4c3c5 with six routes and two placements beside it, in 21.7 minutes at commit 86f175e (11 of 11 planted faults caught, on a machine shared with three routes), in 18.5 minutes at commit ee9f003 (11 of 11 planted faults caught, on a machine shared with two routes), in 14.4 minutes at commit 9a60369 and in 17.1 minutes at commit 29a2aee, with every planted fault caught (11 of 11), on a machine shared with five routes of the full design, and at 29a2aee two placements besides.
- Carry chains: `flow/open_carry.py` runs after yosys in the full flow and out of context and opens the carry ends that nextpnr would otherwise feed with two logic cells each, and `rtl/core/carry_compare.sv` places comparisons on one chain with no feed cell. At commit d61f2e8 the design packs into 68,855 logic cells instead of 72,707 at ef5c2bf, and the seed lanes alone into 13,119 at 159.1 and 138.5 MHz on seeds 1 and 2 (`flow/ooc.sh seed_lanes 107 nowidelut 1 2`). The chain is proved equal to the comparison it stands for with yosys's SAT solver on yosys's carry-cell model and on the simulation model (`tests/flow`), and the seed lane and core benches and the 79 short top-level runs pass at d61f2e8.
- The pin plan is frozen and proved by a routed I/O skeleton (`make skeleton`), and `scripts/check_pinout.py` fails on any change of a pin, standard or input clock. The bit-exact model passes its 346 tests (commit 0532d46). `make lint` is clean.

Open:

- The design with the host places legally, but no route of it has finished, its estimates after placement stay below the clocks, and so no clock of it is shown met at full size and no bitstream of it exists. At commit 1377991 it takes 47,558 LUT4, 9,760 carry cells, 50,558 flip-flops (60%), 189 block RAMs and 81 multipliers (`bash flow/synth.sh`) and packs into 82% of the logic cells. Its placements (`bash flow/pnr.sh route N`, seeds 1 to 3, run record of the twentieth attempt) have 747,456 to 753,394 tiles of wire after refinement. nextpnr's estimates after refinement are 64.12 to 68.61 MHz for the processing clock (80), 97.23 to 106.89 MHz for the left gearing clock and 80.37 to 100.13 MHz for the right (120.02), and 94.17 to 102.49 MHz for Ethernet (125), while the worst paths by `scripts/placed_paths.py` are 11.59 to 11.81 ns for the processing clock (12.50), 8.05 to 8.40 ns for the left gearing clock and 10.01 to 11.76 ns for the right (8.33), and 7.75 to 8.88 ns for Ethernet (8.00). RGMII receive, oscillator and bunch pass. The right gearing paths were led by the grid's reset register, which commit eb32109 splits, and the left by the follower's index compare, which commit ed4c3c5 registers. Placed at commit ed4c3c5 on seeds 1 and 2, the worst paths are 12.04 and 11.89 ns for the processing clock, 7.81 and 7.47 ns for the left gearing clock, 8.98 and 8.04 ns for the right and 7.88 and 8.31 ns for Ethernet, and nextpnr's estimate of the left gearing clock passes on seed 1 (126.82 MHz). Router1 on the placements of commit f899ec8 (`bash flow/pnr.sh route N`, seeds 1 to 3) had 21,798, 57,697 and 20,752 of about 296,300 arcs left after 266 minutes and had not finished when these figures were taken, those of commit 1377991 80,231, 102,763 and 91,858 of about 300,600 after 183 minutes, and router2 diverged again (fewest overused wires 47,333). The routes of commit 4b99837, whose RTL is that of ed4c3c5, had 85,777, 95,001 and 90,363 of 300,694 arcs left after 223 to 226 minutes, still running at landing (`bash flow/pnr.sh route N`, seeds 1 to 3, run record of the twenty-first attempt). At commit a8fe368 (run record of the twenty-second attempt) the design takes 48,043 LUT4, 9,771 carry cells, 50,642 flip-flops, 189 block RAMs and 81 multipliers. nextpnr's estimates after refinement are 65.16 to 67.46 MHz for the processing clock, 104.26 to 113.60 MHz for the left gearing clock, 97.93 to 106.76 MHz for the right and 111.61 to 116.44 MHz for Ethernet, and the worst placed paths of seeds 1 and 3 are 11.84 and 11.59 ns (processing), 8.06 and 7.86 ns (left), 8.14 and 8.36 ns (right) and 7.37 and 7.57 ns (Ethernet). Its routes had 76,628, 85,327 and 93,995 of about 303,000 arcs left after 180 minutes (`PNR_TIME_LIMIT=36000 bash flow/pnr.sh route N`, seeds 1 to 3), against 41,820 to 83,211 for commit f899ec8 and 103,974 to 108,722 for commit 4b99837, and were still running at landing. At commit 61d269b, whose RTL is that of the current commit (run record of the twenty-third attempt), the design takes 48,461 LUT4, 9,764 carry cells, 50,940 flip-flops, 189 block RAMs and 81 multipliers. nextpnr's estimates after refinement are 65.54 to 66.08 MHz for the processing clock, 103.34 to 106.76 MHz for the left gearing clock, 85.71 to 94.28 MHz for the right and 95.23 to 102.49 MHz for Ethernet, the worst placed paths of seeds 1 to 3 are 11.74 to 12.19 ns (processing), 8.09 to 9.16 ns (left), 9.29 to 9.36 ns (right) and 8.18 to 8.79 ns (Ethernet), and its routes had 89,124, 118,090 and 100,069 of about 303,000 arcs left after 180 minutes, still running at landing.
- Release runs are not made: four routed seeds with every clock met, the crossing report in routed delays, 90% line coverage and the netlist smoke test.
- A left-side header that starts 92 to 95 bits late may be counted with the next event, so a re-acquisition that such headers decide comes one event late and loses the moved links' towers of `e + 2` (design review, row W13). The top-level run cleared_left_band_relock shows it and is a known miss of the short list. The design cannot remove the band, as the known issues below explain.

## Known issues

- **Placement and size.** nextpnr-ecp5's static placer does not legalise this design on its own (run records of the thirteenth to fifteenth attempts): its logic regions stall it, and without them it stalls on the flip-flop control groups, because an ECP5 tile takes one clock and LSR net and a slice one clock enable. The flow therefore makes synchronous resets of fewer than eight flip-flops logic (`flow/small_resets.py`), places a copy whose LSR inputs are tied off, moves flip-flops until every tile and slice is legal (`flow/ff_legalise.py`), and binds and refines the real netlist; `ff_legalise.py check` runs after every placement and fails on a broken carry link or a moved hard cell (run record of the sixteenth attempt). Since commit bd0507b the copy carries the LSR net of a flip-flop without an enable on its enable pin, so that those paths are timed in the first placement; 17,000 LSR inputs of flip-flops that have an enable as well stay unseen there. Making every synchronous reset logic instead would take the design from 49,866 to 75,889 LUT4 (run record of the seventeenth attempt). At commit ada136f the flip-flop step moved about 22,700 flip-flops by a mean of 5.5 tiles (up to 39), and at commit 4ff5397 it moves 12,152 to 12,466 by a mean of 4.9 (up to 32), and placed paths show registers moved away from their logic, for example a receiver's state register 15 to 22 tiles from the logic it feeds. Out of context at commit 7d7d2ef the tower store takes 7,305 logic cells and the energy sums 5,495 against customer estimates of 4,200 and 3,000, the host interface about 5,700 LUT4 against about 4,500, the receivers 36 x 354 logic cells against 7,900 for all and the overlap units 2 x 4,538 against 3,600 for both; the specification derives each (Unit sizes). `make pnr` stops a run after `PNR_TIME_LIMIT` seconds (8 hours by default) and then fails.
- **Routing time and router2.** Router1 took 3.3 to 4.4 hours on the tenth to twelfth runs, without the host, about twice the aim of two hours. With the host it does not finish in a working day: the routes of commit 229260e cleared 60% of their 308,914 arcs in 4.5 hours and had slowed to 50 to 140 arcs a minute (run record of the eighteenth attempt). Router2 diverges on every placement tried, the two-step placements included (`ROUTER=router2`, fewest overused wires 74,728 against 24,921 to 32,266 on the tenth run's placements). At its fewest overuse the congestion falls to the seed sorters (18.3%), the tower store (15.6%), the energy sums (13.1%), the overlap units (12.4%) and the seed lanes (8.2%), hottest where the plus side's sorter, the tower store and the energy sums meet in the upper right. The routing-time aim stays unmet after the ninth to nineteenth attempts, and its cause is the placement's wire demand in those units (824,000 to 834,000 tiles of half-perimeter after refinement, against 671,291 on the tenth run). Since commit 7d7d2ef the store no longer holds the raw towers for the sums, and the wirelength after refinement is 735,057 to 737,560 tiles at commit 4ff5397 (run record of the nineteenth attempt). Router2's fewest overused wires fell to 48,730 and it still diverges. The congestion then falls to the energy sums (14.8%, mostly the products on their way to the adder trees), the tower store (12.9%), the minus side's sorter (11.0%), the lanes (10.2%), the minus side's overlap unit (10.0%) and the plus side's sorter (8.0%), and the hottest areas hold the two sorters, which the placer puts beside the lanes at the die's sides rather than at the centre as the plan has them. Router1 cleared 79 to 81% of the arcs of commit 4ff5397 in about 99 minutes, against 60% in 4.5 hours at commit 229260e, but those routes were cut off unfinished. The routes of commit f899ec8 had 21,798, 57,697 and 20,752 arcs left after 266 minutes on a machine loaded with other runs (run record of the twentieth attempt), so the routing-time aim stays unmet. At router2's fewest overuse on that commit the energy sums lead (15.6%, the products, the coefficients and the first tree levels beside the two DSP rows), and moving their lanes to the die's centre (`FLOORPLAN_SUMS=centre`) changed the fewest overused wires by 4%, so the option stays off. With `--router2-alt-weights` on seed 4 of commit 4b99837 router2 reached 42,967 overused wires at iteration 19 and then rose and fell by about 1% an iteration, with the two sides' sorters and overlap units (33.5%), the energy sums (13.3%) and the tower store (12.5%) leading, so the flow keeps router1 (run record of the twenty-first attempt).
- **Timing at full size.** At commits f899ec8 and 1377991 (run record of the twentieth attempt) the worst placed processing paths are the tower store's eligibility from a deskew buffer's read data into an LSR net, the host's status sample, whose partial ORs sit at the four corners of the die, and the energy sums' coefficient hold, 10.96 to 11.84 ns against 12.5, with less than the third of margin that a route usually takes back. The worst Ethernet path of seed 1 runs from the synchronizer of a right-side receiver's fault-count toggle, which the placer puts beside the receiver, across the die into the counter logic, 8.88 ns against 8.0, and nothing in the flow holds such a synchronizer near its reader. nextpnr's own estimates disagree with these paths by 25% or more on the processing clock, and nextpnr prints no path after placement, so which paths set its estimate is not known. With the right reset split (commit eb32109) the worst right gearing path falls to 8.10 and 7.77 ns, and with the follower's boundary registered (commit ed4c3c5) the worst left gearing path to 7.81 and 7.47 ns, where the right gearing clock is led on seed 1 by a receiver whose cells the placer spread over 16 rows (8.98 ns) and the processing clock by the store's eligibility (12.04 ns). At commit 4ff5397 the 300 worst processing paths of seeds 1 to 3 end 284 to 289 times in the minus side's sorter, worst 13.69, 13.29 and 13.69 ns. With its inputs registered after the group compaction (commit 45ea792) its worst path falls to 10.89 and 11.08 ns on seeds 1 and 2, and the worst become the realign link number's priority chain (12.96 and 12.61 ns, an OR since commit 997b952, not placed), the store's eligibility from a deskew read (12.24 and 11.74 ns) and the plus side's sorter (11.39 ns), which has no spare cycle for an input register. nextpnr's estimate of the processing clock stays at 63 to 66 MHz through these changes. At commit aab75cd the 300 worst processing paths of the placements of seeds 1 and 2 lie almost all inside the seed sorters (up to 12.24 ns estimated against 12.5), from the minus side's input registers, which the placer put beside the lanes, through the compaction and order network and the insertion (`scripts/placed_paths.py`, run record of the eighteenth attempt). The link-status selects (13.9 ns at commit 524ddc5), the link mask into the eligibility check (11.7 ns) and the overlap units' first pair (12.3 to 12.7 ns) were changed in commits 229260e and aab75cd and are no longer among them. The gearing clocks' estimates are 86 to 105 MHz against 120.02, while `scripts/placed_paths.py` puts the worst right gearing path of commit 524ddc5 at 8.26 ns against 8.33; nextpnr writes no path report after placement, so which paths its estimate means is not known. The spec's latency reserve is zero, so a further cycle in the jet path would come out of the transmit buffer's margin. The RTL changes between commits 4b99837 and a8fe368 (the event grid's Gray index behind its next-index adder and the collect's hold registers, the receivers' Alignment hand-over, the transmitter's shifted nibble at a rejoin, the spy buffer's reset synchronizer and the Ethernet-domain resets) were placed in the twenty-second attempt. There the worst right gearing path of seed 1 runs from the grid's restart register to the receivers' cycle copies, 8.14 ns with 5.8 ns of wire, because one register drives all 18 copies across the side. The event grid and receiver changes after commit a8fe368 (the reduced displacement, and the per-event link levels with their synchronizers and sample) were placed in the twenty-third attempt (commit 61d269b), where the right gearing clock lost about 1 ns. Its worst placed paths there, 9.29 to 9.36 ns against 8.33, run from receivers' state registers placed apart from their logic, from the grid's collect decode to the enables of the per-event sample registers, from the restart step to the 18 index copies and from the grid bit to the receivers' bias, and none of them was worked on.
- **Block RAMs.** The rank tables take 18 block RAMs and the transmit buffer one more, against the estimate of 12 for the rank tables, framer and transmitters, and the energy sums' 36 coefficient RAMs take 12 more than the 24 streams before commit 7d7d2ef did; the design takes 189 of 208. Each host access through the processing registers takes one cycle more than before commit 7a1b1ee, Ethernet replies leave a cycle later and spy reads take 7 cycles instead of 6.
- **Checks that are weaker than they look.** The register bus model checks that a one-shot tag acts at most once, not at least once: a copy that stores a spy-arm tag in a reset without its pulse passes. The energy sums bench accepts either landing delay for a write into an unread word of a row being read, so the whole-row hold of the RTL is not pinned. The core bench checks the spy tap against the unit's own `link_good` rather than the model's. The unit bench of the framer issues no host rank reads; the top-level runs do. `flow/pnr.sh` ignores nextpnr's exit status in its route step and relies on the summary's checks, `flow/route_seeds.sh` knows a complete summary by its hold line, and only the early-stop case of `tests/flow/test_route_seeds.py` runs the real `flow/pnr.sh`.
- **Hold.** nextpnr-ecp5 0.11.1 checks hold on data paths and reports a planted late capture clock in general routing, so the flow summary fails on any hold line (`bash flow/hold_probe/run.sh`, run record of the hold probe). It gives every sink of a global clock 0 ns, ignores PLL phase and has no timing for the edge clock, so the ECLK-to-SCLK transfer in the DDR cells and the skew of the global trees are not checked by any tool here. Hold stays a listed check that cannot run in full.
- **Host interface.** The card makes no PHY management access (MDC held low, MDIO released), so the PHY must come up from its straps in RGMII-ID. A soft reset restarts the edge clocks, so the outputs go low for its length, as after a clock loss. An offset write in the cycle in which the grid stores measured offsets is lost after status 0 (interface, Requests that meet). Out of context the spy buffer's ethernet side reached 174.2 and 160.7 MHz on seeds 1 and 2 against its 167 MHz target at commit f45fd68, and 171.6 and 187.2 MHz at commit 1377991, both times from a block RAM's output to a first-rank flip-flop placed rows away, so its margin is the placement's (design review, row U3). If the spy buffer unfreezes in the one Ethernet cycle between the engine's status check and the read, the host gets status 0 with zero data. A spy read that starts less than four ethernet cycles after the processing reset is asserted may still be answered from the frozen buffer (specification, Spy buffer). While the processing clock is stopped, the processing register bus's busy and acknowledge levels keep their values, and only the bus masters' check of the oscillator domain's reset keeps them from being used. A table read takes up to 22 processing cycles, longer than the 16 of the register bus model's link_status read, so the model was run again with 48. The processing and oscillator domains cannot be reset alone, so their resets are tested only with the bunch domains and at power-up. No first-cycle access is run after a clock-loss recovery or after an Ethernet reset. The host runs at the pins bound each disagreement count between the events that may fall on either side of a read, not to one value.
- **Event counters.** The fault and disagreement counts are kept in block RAM in the Ethernet domain (specification, Event counters). The scan bound has one cycle to spare: the unit's own bench passes with toggle changes 39 cycles apart and fails at 38, so the 40-cycle spacing of the sources is essential, and metastability itself is not simulated. The forwarding of a host read that meets the write of its own count cannot be shown by the benches, because the simulated array returns the old count, which is also a legal answer, so a copy without the forwarding passes them. `tb/unit/run_event_counters.sh` catches a declared lag of 40 cycles but not 43 against the real 44. The Ethernet side takes 26 block RAMs against the estimate of 24 for Ethernet, register bus and spy buffer.
- **Pileup-density word.** The overlap stages run to cycle 43 of an event, while the next event's pileup estimates form in cycles 40 to 43, so the later density word must hold a copy of the estimates per event (design review, row L6).
- **Eye tracking.** The delay tap is held while a link is Locked (design-review row D1), so a drift across a bit edge costs 20 or 21 zero frames and a realignment, which the model predicts and the eye_drift run shows.
- **Re-acquisition.** The left-side grid copy takes new timing only at the boundary of the second event, so left-side headers starting less than 6 bits after a moved reference are judged against the old one, and between 6 and 16 bits the outcome is undefined (specification, Event grid). In a bench copy outside the repository the band where a left header can go either way was 6 to 12 bits at commit 228c247, so the 6-bit side has no margin. In the follower's load cycle a left header is placed with the new cycle and the old grid bit, which moves its reported position by the bit change but changed no window decision in the benches. When a provisional reference is replaced, the card locks the earliest link one frame after the model on late_reference_link's seed and sends the model's first event at the new reference whole at the old one, which the specification allows and the bench accepts only in that case (commit e17a8da). The link bench (`bash tb/link/run.sh`, 123 cases with planted failures) passes at commit 04b0ef6 (122 at commit f83c2ab), and `make link-sweep` (2,688 runs) at commit df74e6d. With left links kept on the old timing the left bench still checks only moves of less than 76 bits, a limit that the specification no longer has. At the pins `make top-sweep` restarts every sender three times in 120 runs, over moves of 6 to 96 bits earlier, the four grid bits and link phases; at commit 43799fb it failed 4 runs, each at a third move of 95 or 96 bits where a header of the next event was taken by the collect, which commit a141610 mends, and at commit ca2288f all 120 pass (`JOBS=8 bash tb/top/run.sh sweep`, run record of the re-acquisition mends). It failed 111 of the 120 on the RTL of commit 4b99837. The sweep keeps the short list's phase margin, and an earlier version with phases over the whole bit zeroed a link before any restart on one seed, which was not followed up. Later moves of 89 to 91 bits, where the grid bit decides whether `e + 1` or `e + 2` is the first event at the new reference, are refused by the model's case writer. Later moves of 72 to 88 and 92 to 95 bits that carry five or more bank 3 headers past +95 bits of the old reference are run at the pins in three short runs (restart_later_*) and in 108 further runs of `make top-sweep`, at the four grid bits and three seeds a case. All of them fail on the RTL of commit a8fe368, which takes such a move as one of 97 to 120 bits earlier. In the sweep every such re-acquisition of 84 bits or more went wrong on that RTL, and none of 72 to 80 bits. Merged with the event grid mend of commit d910aa0, the three short runs and all 228 sweep runs pass (544 s at 4 jobs). A later move of 93 bits is run at the pins with the stored offsets kept (common_shift_late). The host clears them before each restart in three short runs, with later moves of 86, 88 and 92 to 95 bits, and in 112 runs of `make top-sweep`, which cover every move of 82 to 88 and 92 to 95 bits later and 76 to 96 bits earlier. At commit f83c2ab all 340 runs of `make top-sweep` pass (22.3 minutes at 4 jobs). The 112 runs with the offsets cleared fail on the RTL of commit a8fe368, and their three short runs also on that of commit d910aa0. Every such sweep case holds a later move of 92 to 95 bits, so its earlier moves never failed on the old RTL and serve only as regression runs. The host's clear starts 60 events ahead of each restart, and that its exact event does not change the outcome is argued from the rules, not tested. No later move is run with the real recovery waits. The first condition's counts come from each receiver's levels for the event's own index parity (specification, Event grid). On the left side a header that starts 92 to 95 bits late may be counted with the next event, because the left grid's lag is known only to within one gearing cycle. With the stored offsets cleared, a later move that puts every left header there and leaves too few right links outside is decided one event late, and the moved links' towers of `e + 2` are lost. The short run cleared_left_band_relock makes seven such restarts, one after power-up and one after each of six clock losses, and on the RTL of commit f83c2ab the rounds after the first, third and fifth loss fail, all with left headers at +95 bits, while the others pass on its seed. It is listed in `tb/top/known_misses.txt`, and whether a round fails depends on the phase that the bench's CLKDIVF models draw at each lock, so a change of that draw could make it pass without a fix. The band cannot be removed in this design (design review, row W13). The left receivers and the grid run on two gearing clocks of one frequency whose phase is set at each start of the edge clocks, every flip-flop transfer of timing between them resolves one gearing cycle, and no element of the device measures their phase more finely, so any rule for a left header's event leaves a 4-bit band at one boundary of the interval. A threshold of 96 instead of 92 would move the band to left headers that start 93 to 96 bits early, which would end some four one event early instead. The lag of 0 to 4 bits comes from the simulation models of the I/O cells. By reasoning, on a board the two dividers usually start on the same edge-clock edge, so the Gray index reaches the left side near coincident edges, and since the follower loads its counters at every boundary, its timing might differ by a cycle from one event to the next. The models never do that, so the statement that a left guard-band decision holds until the next clock loss rests on them. By reading the RTL, a left header of `e + 2` that is read on the old timing after a later move of more than about 84 bits might be counted as `e + 3`, which no run has tried. A bank 2 or 3 header of `e + 2` that starts `64 + g` bits or more before the new reference (`g` the new grid bit) arrives before the restart and is judged against the old one. The model does not know the grid bit, so its case writer refuses a header of 64 to 66 bits whose two window decisions differ, and it compares window decisions only, so a bank 3 header in that band whose displacement differs between the references is not refused. The edge at `64 + g` was found at the pins over the four grid bits with a trace that is not in the repository (run record of the headers of `e + 2` before the restart), and only the runs outside the band are in `make top-sweep`. A right header placed in the first cycle after the restart reports its position with the old grid bit, which changed no window decision there. Absurd host-loaded offsets can put the restart cycle outside the interval, and the grid then never restarts. common_shift_within_cycle reaches the marker-clear state that F9 changes only because its seeds put the grid bit at 1, and nothing checks that it still does.
- **Four-state run.** Icarus 13 cannot read the RTL (variable indices into packed arrays of more than one dimension), so `bash tb/top/run.sh icarus` runs a yosys elaboration of the top with its hierarchy kept, on the typical case only. Icarus cannot build the host sequences of the top-level bench either, so the run sends one request of its own (`tb/top/host_smoke.sv`) instead of them, and no soft reset, clock loss or Ethernet reset after power-up is simulated in four states. The bench starts RXC at power-up, so a PHY that gives no RXC until it leaves reset is not simulated, and there the receive FIFO's acknowledge, which has no value before the first RXC edge, would make its flush request unknown in four states (run record of the four-state run).
- **Primitive models.** The IDDRX2F and ODDRX2F bit order, their latency, and the DELAYF step direction and size come from the project's reading of the Lattice documents, which could not be retrieved here, so the absolute output instant has been checked only against these models. The specification rounds a centre between two taps down, as the RTL does, and since commit 04b0ef6 the receiver bench accepts only that, with a planted expectation of rounding up that must fail.
- **Tests not made.** Full-length runs longer than 2,000 events a case, apart from the stuck-link run and host_load_full. The recovery at the real wait lengths (`recovery_real_waits`) assumes a 15 ms PLL lock, the specification's assumed data-sheet figure.
- **Packing check.** `make pack` fails on a design that does not fit, unless the miss is listed in flow/known_misses.txt with its reason. The list is empty since the design packs.
- **Design-review rows with part of their test missing** are listed in doc/design_review.rst.
