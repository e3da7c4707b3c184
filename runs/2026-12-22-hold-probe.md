# Hold analysis of nextpnr-ecp5

nextpnr-ecp5 0.11.1 does analyse hold. After routing it runs a min-delay check on every register pair of one clock, or of two clocks it takes as related, and it reports failures only. We planted late clocks in five small designs on the real device (LFE5U-85F, CABGA756, grade 8, bunch clock pin C5 at 40 MHz) to see what the check sees. A capture clock delayed in general routing is reported. A delay on a global clock, a delay ahead of the last clock net and the phase between two PLL outputs are not seen, and a related late clock is counted with the wrong sign. The flow summary now fails on every reported violation, and `flow/hold_probe/run.sh` fails unless the planted case is reported.

```
bash flow/hold_probe/run.sh
python3 -m pytest -q tests/flow
```

| Tool | Version |
|---|---|
| Yosys (read_slang, synth_ecp5) | 0.69+post (git sha1 v0.69) |
| nextpnr-ecp5 | 0.11.1, seed 1 (far clock and clock chain also seeds 2 to 4) |
| Python, pytest | 3.11.7, 9.2.0 |

The whole probe takes 14 s.

## Messages

The installed binary holds these strings, and the timing analyser of the nextpnr source prints them:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge bunch_clk$TRELLIS_IO_IN' -> 'posedge late_clk':
ERROR: Hold/min time violation for clock 'posedge <clock>':
```

- The count line and the path lines appear only when the count is not zero. A clean log has no hold line and no worst hold slack, so a passing run gives no hold margin to quote.
- With `--timing-allow-fail` the path lines begin with `Warning:` and nextpnr exits with status 0 (checked on the far clock).
- Without it nextpnr exits with status 1 and still writes `Program finished normally`. `flow/pnr.sh` ignores the status, so only the summary can catch a violation.
- The errors are repeated at the end, the first one joined to the closing count (`0 warnings, 1 errorERROR: Hold/min time violation for path ...`).
- The JSON report holds `utilization`, `fmax` and `critical_paths` only (and `detailed_net_timings` with `--detailed-timing-report`). It has no hold field, so the summary reads the log.
- The help text lists no option that switches the check on or off.

## Constructions

All five are in `flow/hold_probe/hold_probe.sv`, with an empty `LUT4` so that synthesis keeps the delay buffers. `flow/hold_probe/route_delays.py` writes the routed delay of every net to each sink after routing. The slack from routed delays below adds those delays along the whole clock path, with the minimum clock-to-Q (0.33 ns) and the hold time of the flip-flop M input (0.23 ns) as nextpnr prints them. nextpnr gives every global clock net 0 ns to every sink, so for clocks on globals the two trees are taken as equal.

| Construction | Capture clock lag, routed | Data, min | Hold slack, routed delays | nextpnr |
|---|---|---|---|---|
| far clock, LUT at X120/Y80, both clocks in general routing | 14.60 ns | 0.84 ns | -13.98 ns | reported, -5.81 ns |
| far clock on globals, same LUT | 7.76 ns | 0.70 ns | -7.29 ns | not reported |
| clock chain of 8 LUTs on globals, early to late clock | 6.27 ns | 0.87 ns | -5.63 ns | not reported |
| clock chain, late to early clock | -6.27 ns | 0.71 ns | +6.75 ns | reported, -0.96 ns, 8 paths |
| PLL CLKOS one VCO period (2.08 ns) behind CLKOP | 2.08 ns | 0.71 ns | -1.60 ns if taken as one clock | no check |
| gearing, the top level's PLL, ECLKSYNCB, CLKDIVF, IDDRX2F and ODDRX2F | not modelled | 0.62 ns routing out of the IDDRX2F | none | no check across clocks |

**Far clock.** The capture clock runs 7.812 ns from the pin to the LUT, 0.18 ns through it and 7.390 ns back to the capture register, and the launch clock 0.785 ns. nextpnr reports it but finds 8.17 ns less than the routed delays give, because the net ahead of the LUT is dropped and the LUT delay is added instead of taken away:

```
ERROR: Hold/min time violation for path 'posedge bunch_clk$TRELLIS_IO_IN' -> 'posedge late_clk':
Info: clk-to-clk  0.18  0.18 Net  (2,23) -> (2,24)
Info:   clk-skew -6.61 -6.43 Net  (2,23) -> (2,24)
Info:   clk-to-q  0.33 -6.10 Source launch_TRELLIS_FF_Q.Q
Info:    routing  0.51 -5.58 Net launch (2,23) -> (2,24)
Info:       hold -0.23 -5.81 Source capture_TRELLIS_FF_Q.M
```

Seeds 2 to 4 report it too (-5.43, -5.51 and -5.32 ns).

**Far clock on globals.** With eight capture registers both clocks are promoted. The pin reaches the launch clock's DCCA in 2.143 ns, and the far LUT's output reaches its DCCA in 2.163 ns after 7.557 + 0.18 ns. Both global nets show 0.000 ns to all 16 registers. nextpnr keeps only the LUT's 0.18 ns, with the wrong sign, and reports nothing.

**Clock chain.** The late clock passes 8 LUTs (1.44 ns) and 3.089 ns of routing between them, after 2.614 ns from the pin and before 1.271 ns to its DCCA. nextpnr prints `Clock to clock delay ... -> posedge $glbnet$chain[8] : 1.44 ns`, the LUT delays alone. The real hold risk (early to late) is not reported, and the safe direction is:

```
ERROR: Hold/min time violation for path 'posedge $glbnet$chain[8]' -> 'posedge $glbnet$bunch_clk$TRELLIS_IO_IN':
Info: clk-to-clk -1.44 -1.44 Net  (3,9) -> (4,9)
Info:   clk-to-q  0.33 -1.11 Source launch_late_TRELLIS_FF_Q.Q
Info:    routing  0.38 -0.73 Net launch_late[6] (3,9) -> (4,9)
Info:       hold -0.23 -0.96 Source capture_early_TRELLIS_FF_Q_3.M
```

The setup figure between the two clocks is mirrored the same way (`Max frequency for posedge $glbnet$chain[8] -> posedge $glbnet$bunch_clk$TRELLIS_IO_IN: -694.44 MHz (FAIL at 12.00 MHz)`), and the late clock gets the default 12 MHz target. The same result held on seeds 2 to 4. The sign is fixed upstream by the nextpnr pull request "timing: Fix sign of related clock-to-clock delay", which the installed version does not contain. An earlier scratch run with four LUTs and both clocks in general routing gave the same pair of results.

**PLL phase.** Both outputs run at 80 MHz and each reaches its DCCA in 0.150 ns. nextpnr derives the two frequencies but no phase, takes the outputs as unrelated and prints only `Max delay posedge $glbnet$early_clk -> posedge $glbnet$late_clk : 0.97 ns`. Whether the 2.08 ns is meant as skew or as a setup window, neither is checked.

**Gearing.** The edge clock reaches the ECLKSYNCB in 0.150 ns and both IOLOGIC ECLK pins and the CLKDIVF in 0.100 + 0.000 ns. The gearing clock reaches its DCCA in 0.150 ns and then every sink, both IOLOGIC CLK pins included, in 0.000 ns. The ODDRX2F inputs are timed as paths of the gearing clock (`setup  0.10  1.92 Source probe_out$tr_io$IOL.TXDATA0`), and so were the IDDRX2F outputs in the run made before the ODDRX2F was added (`clk-to-q  0.50  0.50 Source link_in$tr_io$IOL.RXDATA3`). The edge clock has no timing domain, and the crossings to the processing clock get `Max delay` lines only (0.92 and 0.94 ns).

## What the analysis models

- Register pairs on one clock, and on two clocks whose clock nets lead back through LUTs and DCCAs to exactly one common net. PLL outputs, CLKDIVF outputs and separate pins are never related.
- The routed delay of the last clock net into each register, with the right sign. In general routing this is the real routed delay.
- Minimum clock-to-Q, data routing, LUT delays and the hold time of the grade 8 database. Routing has one delay per arc, so the min check uses the same routing delays as setup.

## What it leaves out

- Global clock networks. Every sink of a DCCA-driven net gets 0 ns, so the insertion delay of the global tree and the skew between its sinks never enter. Between two registers on globals the check reduces to clock-to-Q plus data less hold.
- Every clock net ahead of the last one (pin to DCCA, pin to LUT, LUT to LUT, LUT to DCCA).
- Between related clocks, only the cell delays on the clock paths enter, and in 0.11.1 with the wrong sign. A late capture clock adds margin and a late launch clock removes it.
- PLL phase settings, and every relation between PLL outputs. Crossings between unrelated clocks get no setup and no hold check.
- The edge clock. IOLOGIC ECLK pins carry no timing, so the ECLK-to-SCLK transfer inside IDDRX2F and ODDRX2F, the CLKDIVF insertion delay and the edge clock skew across a bank are outside the analysis, as is the capture at the pad.
- Corners and margins. There is one delay set, with no derate, no clock uncertainty and no removal of common clock path pessimism.

By the clock structure of the top level, every clock of the full design with five or more clock pins is on a global and no two clocks lead back to one common net, so the related-clock sign error cannot arise there. Apart from the small divider on the bunch clock, which stays in general routing, every hold check of the full design is then clock-to-Q plus data less hold, with no clock term at all.

## Edge and gearing clock crossings

The crossings below are those of the specification (Clocks, Clock crossings) and of the I/O cells in rtl/io and rtl/link.

| Crossing | Hold figure needed | nextpnr 0.11.1 |
|---|---|---|
| edge to gearing inside IDDRX2F and ODDRX2F | yes, the device's ECLK-to-SCLK skew for the gearing mode | not analysed |
| IDDRX2F outputs into the receivers, gearing clock | yes, same clock between I/O tile and fabric | checked, with 0 ns clock tree at both ends |
| transmit registers into ODDRX2F, right gearing clock | yes, same clock between fabric and I/O tile | checked, with 0 ns clock tree at both ends (probed on the left side) |
| deskew buffer writes, output buffer reads (block RAM ports on the gearing clock) | yes, at the block RAM port | not probed, by the source a same-clock check with 0 ns clock tree |
| gearing to processing through the deskew block RAM, processing to right gearing through the output block RAM | no, the memory decouples the clocks and the read comes at a fixed grid time | no check |
| marker toggle and index, right gearing to processing | no for the two-flop capture, the index needs a bound on its delay | no check, `Max delay` only |
| Gray index right to left gearing, link states left gearing to the grid | no for the synchronizers, the Gray bus needs a skew bound | no check, the two gearing clocks are unrelated to the tool |
| edge clock start (ECLKSYNCB STOP, CLKDIVF RST) from the oscillator | no, the steps are 8 oscillator cycles apart | by the source, asynchronous endpoints without a check |

The planted far clock shows that the check sees a late capture clock only when the last clock net is in general routing. Every gearing and processing clock of the design is on a global, so nextpnr covers none of the clock skew in these crossings, and its result for the same-clock I/O paths is a data-path minimum only.

## Flow change

`scripts/summarize_pnr.py` now fails on a hold count or a hold path line (as error or warning), on any other `ERROR:` line of the run (a mirrored related-clock figure, for example), and takes the last frequency line of each clock whatever its prefix. Before, it read only `Info:` lines, and nextpnr prints a clock that fails after routing as `ERROR:`. A scratch design (a 16-bit multiplier at 400 MHz, not kept) showed the difference:

| Log | Before | After |
|---|---|---|
| far clock | PASS, no hold line read | FAIL, `hold violation for 'posedge bunch_clk$TRELLIS_IO_IN' -> 'posedge late_clk'` |
| clock chain | PASS | FAIL, 8 hold violations and the mirrored clock-to-clock error |
| 400 MHz multiplier | 93.82 MHz, the placement estimate | 117.34 MHz, the routed figure |

`flow/hold_probe/run.sh` builds and routes all five constructions, prints the violations each gets, and fails unless the far clock is reported and its summary fails on hold. `tests/flow/test_summarize_pnr.py` checks the new log lines and runs the probe.

## Checks seen to fail

- With the BEL constraint removed from a scratch copy, the LUT was placed next to the registers and `run.sh` stopped with `FAIL: nextpnr reports no hold violation on the planted far clock`. There the routed delays still give -0.055 ns (launch clock 0.346 ns, capture clock 0.533 + 0.18 + 0.307 ns, data 0.849 ns), while the terms nextpnr counts give +0.84 ns.
- With the previous `summarize_pnr.py`, `run.sh` stopped with `FAIL: the summary of the planted far clock passes`, and 7 of the 13 tests in tests/flow failed, among them the probe test and the missed-clock test, whose failing line now carries the `ERROR:` prefix.
- With nextpnr-ecp5 missing from PATH, also over a stale log, `run.sh` stopped with `run.sh: nextpnr did not finish on hold_probe_far_clock`.

With the new files, `run.sh` passes and tests/flow gives `13 passed`.

## Not checked

- The full design was not routed with the new summary, so it has no hold result yet. By the cases above, a clean result would not bound any clock skew.
- No figure exists here for the insertion delay or skew of the global trees, for the ECLK-to-SCLK skew of the gearing cells or for a fast corner. They must come from the device data sheet, which could not be retrieved here.
- The upstream sign fix was not built or run.
- The far-global, PLL and gearing constructions ran on seed 1 only. Nothing was run on hardware.
- `run.sh` is not called by the Makefile. CI reaches it through tests/flow.
