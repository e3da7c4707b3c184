# Fourteenth full-size attempt: fewer logic cells, and where the placement stalls

The thirteenth run record concluded that the design with the host does not place because of its logic-cell count, and that about 6,000 logic cells had to go. This record gives the logic cells removed at commit d61f2e8 and a series of placement probes that test that conclusion. Every probe ran the committed placement command of `flow/pnr.sh` on seed 1 (static placer, floorplan of `flow/floorplan.py`, 4 threads) with `--no-route`, on netlists written by `flow/synth.sh`, some of them changed as the table says. The d61f2e8 netlist was written from the tree just before that commit, whose last edit to `rtl/core/carry_compare.sv` gives the same netlist after the pass. Probes marked "not functional" changed the netlist only to measure the placer and are not designs.

```
bash flow/synth.sh                                  # in a copy of the tree, with the change named
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --placer static --threads 4 \
  --pre-place flow/floorplan.py --lpf constraints/salado_jf.lpf --json NETLIST --no-route
```

## Logic cells removed

nextpnr adds a feed-in carry cell before every chain whose carry input is connected and a feed-out carry cell after every chain whose last carry output has a net, and yosys connects both on every chain. `flow/open_carry.py` opens the ends that no output needs, and `rtl/core/carry_compare.sv` puts the seed lanes' thirteen comparisons per lane on two chains (specification, Unit sizes, Carry chains).

| Netlist | Logic cells | Flip-flops |
|---|---|---|
| commit ef5c2bf, as in the thirteenth run record | 72,707 (86.9%) | 62,544 (74.8%) |
| commit e3c7437 with the pass (`bash flow/pnr.sh pack`) | 69,701 (83.3%) | 62,544 (74.8%) |
| commit d61f2e8, pass and lane chains | 68,855 (82.3%) | 62,544 (74.8%) |

## Placement probes

Each probe reached `Strict legalising` after 4 to 10 minutes of global placement. The control of the thirteenth run record, commit a76c6ec without the host, was placed 8.3 minutes after synthesis.

| Probe | Logic cells | Flip-flops | Strict legalisation |
|---|---|---|---|
| a76c6ec, control (thirteenth run record) | 66,048 (79%) | 45,763 (55%) | done |
| d61f2e8 | 68,855 (82.3%) | 62,544 (74.8%) | not done after 90 minutes |
| e3c7437 with the pass, every synchronous LSR disconnected (not functional) | 69,701 (83.3%) | 62,544 (74.8%) | not done after 90 minutes |
| d61f2e8, 9,739 flip-flops fed by a flip-flop bypassed (not functional) | 68,855 (82.3%) | 52,805 (63%) | not done after 40 minutes |
| d61f2e8, 4,500 of them bypassed (not functional) | 68,855 (82.3%) | 58,044 (69%) | not done after 40 minutes |
| e3c7437, counter reads tied to zero (not functional) | 69,719 (83%) | 54,796 (65%) | not done after 75 minutes |
| the same without the spy buffer (not functional) | 68,533 (81%) | 53,470 (63%) | not done after 75 minutes |
| the two above with the pass | 66,713 (79.8%), 65,531 (78.3%) | 54,796 (65%), 53,470 (63%) | neither done after 45 minutes |
| d61f2e8 with `synth_ecp5 -nolutram` (no distributed RAM, 168 block RAMs) | 68,854 (82.3%) | 62,534 (74.8%) | not done after 30 minutes |
| d61f2e8 with every host cell deleted (not functional) | 62,544 (74.8%) | 58,926 (70%) | not done after 50 minutes |
| the same with the energy sums' 4,080 early-capture flip-flops bypassed (not functional) | 62,544 (74.8%) | 54,846 (65%) | not done after 35 minutes |

## What the probes show

The logic-cell count is not the limit on its own: the design with the host deleted stalls at 74.8% of the logic cells, and the probes with the host at 78.3% and 79.8% stall too, while the control at 79% placed. Neither the host, nor its distributed RAM, nor the energy sums' early capture with its per-lane clears is the cause, and disconnecting every synchronous LSR, which leaves 24 clock and reset groups instead of 1,624, does not help either. Every stalled probe holds at least 52,805 flip-flops, and the control 45,763, so the flip-flop count or something else that came into the core between commits a76c6ec and e3c7437 is still possible, but bypassing 9,739 flip-flops at 82.3% of the logic cells did not help.

nextpnr-ecp5 accepts the flip-flops of one logic tile only if all eight share their clock and LSR net, and the two of one slice only if they share their clock enable. Packed that way, commit e3c7437 with the pass needs at least 9,016 of the 10,455 logic tiles for its flip-flops (86.2%), of which 9,584 flip-flop places are lost to 1,624 clock and LSR groups, 404 of them with a single flip-flop. The strict legaliser places one cell at a time, rips up only unclustered cells one at a time, and retries without limit, so a flip-flop that finds no tile of its group with a free place and no empty tile can keep it searching without end. This is a reading of nextpnr's placer source; no probe shows which cell it was searching for, because the installed binary has no symbols and its placer debug output prints nothing during strict legalisation.

## What follows

A bisection between commits a76c6ec and e3c7437 with the control's flip-flop count, and a probe of the control with flip-flops added, would tell the flip-flop count apart from a change in the core. The eight single-flip-flop LSR groups of each receiver are the largest remaining loss of flip-flop places. None of these was run.

## Not run

No route and no timing of commit d61f2e8, no bitstream, no placement picture. The probes were stopped by hand at the times given. The flip-flop tile count was computed from the yosys netlist with a script outside the repository, by the rule above, and not from a placement.
