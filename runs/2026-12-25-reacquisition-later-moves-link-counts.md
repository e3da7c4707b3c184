# Re-acquisition: later moves past +95 bits and the link counts of each event

Two faults were open at commit a8fe368. A later move that carried most bank 3 headers past +95 bits was taken as a move of 97 to 120 bits earlier, and without valid offsets a later move of 88 to 95 bits was decided one event late, so `e + 2` was lost. Commits d910aa0, 6863b57 and df74e6d fix them.

```
make lint
LINK_TB_JOBS=4 bash tb/link/run.sh
make link-sweep                     # LINK_TB_JOBS=3
make unit
python3 -m pytest -q tests/model tests/docs tests/pinout
JOBS=4 bash tb/top/run.sh short
JOBS=4 make top-sweep
make four-state
```

## Displacement past +95 bits

The displacement of each bank 3 link, position less offset, was not reduced like the position. After a move of 88 bits with offsets of 0 to 20 bits, five headers wrapped, the vote took -104, and the restart came as for a move 104 bits earlier, before the marker of `e`. Each displacement is now reduced modulo 192 in its own register, and the restart takes the chosen link's reduced displacement.

```
upstream restart 88 bits later from frame 27, grid bit 0
FAIL the grid moved after the marker of index 49, decided on index 50, so index 50 is the last at the old reference
```

## Link counts of each event

The counts were sampled at cycle 29, which a right header later than about 86 bits reached only after the sample, so the first Locked event after a relock still counted the levels from before it. Each receiver now keeps a Locked and an outside level per index parity, set at its header and cleared at local cycle 3 of the interval before, and the grid samples the levels of its own index at cycle 42.

```
FAIL link counts of index 61: 10 Locked and 3 outside, its headers give 6 and 6
```

The first version broke three restart runs of 94 and 96 bits earlier. Their left links start 96 and 93 bits early after the move, and the left receivers read them at +92 and +95 of the event before, because the left grid lags. A left position read 2 or 4 bits earlier than a right one in the top-level runs tried, and 0 to 2 bits in the left re-acquisition bench. A left header that reads 92 bits late or more now sets the next event's levels.

```
top_tb: ERROR event 128 was sent on link_out[0], although the re-acquisition moved the reference 96 bits earlier
```

## Results

| Check | a8fe368 | d910aa0 | df74e6d |
|---|---|---|---|
| Link bench | 88 of 88 | 121 of 121 | 122 of 122 |
| its later moves of 88 to 95 bits, grid bits 0 and 3 | 6 fail | pass | pass |
| Left bench count check, moves 72, 80, 92 and 95 bits later | | 4 fail | pass |
| Left re-acquisition sweep | | 2,688 of 2,688 | 2,688 of 2,688 |
| Top-level short list | | 12 re-acquisition runs ok | 88 of 88 ok |
| Three restarts of 94 and 96 bits earlier, at 6863b57 | | ok | 3 fail at 6863b57, ok |
| Restart sweep (make top-sweep), 8 min 51 s at 4 jobs | | | 120 of 120 |
| Top-level later restarts past +95 bits, written beside this work: short and sweep | | | 3 of 3, 228 of 228 |
| Top-level restarts with the offsets cleared, written beside this work: short and sweep | | 3 fail | 3 of 3, 232 of 232 |
| Four-state run, 4 min 28 s | | | pass |

## Left open

On the left side a header that starts 92 to 95 bits late may be counted with the next event, since the left grid's lag is known only to within one gearing cycle. No run places a left header there with the stored offsets cleared. The count check of the left bench follows the receivers' read positions, so it does not see that band either. The lag figures come from the simulation models of the I/O cells. Synthesis and place-and-route were not run, so the new levels, their synchronizers and the sample are not timed or counted.
