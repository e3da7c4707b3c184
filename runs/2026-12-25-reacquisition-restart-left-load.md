# Re-acquisition: restarts 76 to 96 bits earlier, the collect edges and the left grid load

Two faults were open after commit 4b99837. A move of about 80 to 96 bits earlier sent `e + 1` at the old reference with header 0x000 and lost `e + 2`, and a left header exactly 16 bits after a new reference was rejected in `e + 2`. Commits 814e5b9, 552c013, 228c247 and b3ba261 fix them and two faults found on the way.

```
LINK_TB_JOBS=5 bash tb/link/run.sh
LINK_TB_JOBS=5 bash tb/link/sweep_left_reacquisition.sh
JOBS=5 bash tb/top/run.sh short
JOBS=5 bash tb/top/run.sh sweep        # with the restart sweep of the top-level bench merged
make lint
```

The figures at 4b99837 with the restart tests merged are those recorded with the tests. Two copies of benches outside the repository gave the wider figures below: the event grid bench over moves of 4 to 96 bits earlier, leads 40 to 43 and three phases (1,116 runs), and the left re-acquisition bench with 24 left links from 2 bits before to 21 bits after the reference and a check of every collect (2,224 and 192 runs).

## Restart after a move earlier

The evaluation pass ran the earliest-header check, the vote and the count one after the other and decided at cycle 9, with the restart values settled at cycle 12. A move 80 to 96 bits earlier needs the restart at cycles 8 to 12, so it came an interval late, after the marker of `e + 1`. The earliest check now runs beside the vote, the decision falls in cycle 1 and the values settle in cycle 4. A restart of a move 64 bits later or more, less the old grid bit, falls in cycles 0 to 8 of the interval after that, and `restart_later` keeps it there.

```
FAIL the grid moved after the marker of index 52, decided on index 51
```

## Collect and link counts at 96 bits

A header at -96 bits with skip and grid bit 0 strobed in the collect cycle 26 and was taken as the previous event's, one at 94 or 95 bits with a bias of 5 or 6 strobed in cycle 27 and was missed, and the link counts at cycle 31 already held right-side levels of the next event from -92 bits on. The collect moved to cycle 27 and holds a header with a negative position strobed in cycles 26 and 27 for the next collect, and the counts are taken at cycle 29.

```
FAIL link 19: the collect of index 47 took -96, its header of that index lies at -1000
SNAPFAIL link 18: collect of index 61 took -1000, header at 95, grid bit 2
top_tb: ERROR event 128 was sent on link_out[0], although the re-acquisition moved the reference 96 bits earlier
```

## Left grid load

Since commit ed4c3c5 registered the follower's boundary, the left copies loaded about five left cycles after the right grid's boundary, and a left window decision at frame cycle 0 could fall in the load cycle, on the old timing. The Gray index now changes with `grid_index`, from the next index, and the copies load cycle 3, which restores the earlier load point with the register kept. The latest left header placed on the old timing moved from 16 to 12 bits after the new reference and the earliest on the new timing from 10 to 6 bits, inside the band of 6 to 15 bits that the specification leaves open.

## Idle slot of the dropped event

A rejoin of the transmit cadence that lands inside an odd word of the new cadence sent four to eight bits of 0xE89 where 0x176 belongs, so the slot of `e + 1` carried more than idle words after moves of 16 or 20 bits modulo 24. The idle word now follows the word that holds `tx_grid`.

## Results

| Check | 4b99837 | b3ba261 |
|---|---|---|
| Link bench | 60 of 60 | 84 of 84 |
| its 24 cases of 76 to 96 bits earlier, on the RTL before | 20 fail | pass |
| Event grid bench copy, 1,116 runs: restart after the deciding marker | 222 fail | none |
| the same, runs passing every check (all 288 moves of whole cycles at b3ba261) | 426 | 609 |
| Left bench copy, latest left header on the old timing / earliest on the new, bits | 16 / 10 | 12 / 6 (at 228c247) |
| Left bench copy, collects holding another index's header, 192 runs | 45 (at 228c247) | none |
| Left re-acquisition sweep | 1,728 of 1,728 | 1,728 of 1,728 |
| Top-level short list | not run | 79 of 79 ok |
| With the restart tests merged: link bench | 4 new cases fail | 88 of 88 |
| With the restart tests merged: left sweep | 92 of 2,688 fail | 2,688 of 2,688 |
| With the restart tests merged: short list | 6 new runs fail | 85 of 85 ok |
| With the restart tests merged: restart sweep | 111 of 120 fail | 66 of 120 fail |
| Merged with the transmitter's rejoin mend (commit 8370558): restart sweep | | 4 of 120 fail at 43799fb (before b3ba261), none at ca2288f |
| Merged: short list, link bench, left sweep at ca2288f | | 88 of 88, 88 of 88, 2,688 of 2,688 |

## Left open

The 66 failing runs of the restart sweep, and the 507 failing runs of the event grid bench copy, all came from the transmitter's rejoin at a move that changes the grid bit: the last idle word of `e` was broken (0x177 for 0x176), which cut the frame of `e` at the pins, or a few bits at the junction belonged to neither cadence. The fault is older than this work and lies outside the grid, and commit 8370558 mends it. Merged with it, the restart sweep failed 4 runs before b3ba261, each at a third move of 95 or 96 bits, and none after it. The event grid bench copy was not run again on the merge. No output-frame bench covers later moves of 89 to 95 bits. Synthesis and place-and-route were not run, so the Gray index's new input path (the index's next value) and the restart compare's interval term are not timed.
