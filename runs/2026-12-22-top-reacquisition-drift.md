# Top level: re-acquisition, eye drift, late guard band and recovery at the real waits

Four points of the top-level verification were open: the card acquired one event later than the model after a displacement, hidden by the eight uncompared events; the eye-drift run of design review row D1 and the late-guard-band run of row S5 were not made; and the 50 ms recovery had been run only with shortened counters.

```
JOBS=6 bash tb/top/run.sh short
bash tb/top/run.sh full 2000
bash tb/link/run.sh
python3 -m pytest -q tests/model tests/docs
```

## Re-acquisition

The card was wrong and the model right. The grid set a pending flag at the decision and acted only at the next one, then moved on the chosen link's next header, which could come after the following event's status read. Its window count also used link levels taken around cycle 56, which often already held the next event's headers, so a -60-bit jump counted one event early and hid the lag. Now the levels are sampled once per interval at cycle 31, the event that completes the four acquires at once, and the move is computed from the chosen link's measured position and offset and applied so that the new grid starts at cycle 33 of the next event. Every short run gives the same header offsets as before. The grid alone reaches 167.4 and 162.2 MHz at 160 MHz out of context (170.8 and 168.1 before), 1,073 LUT4 instead of 1,027.

| Run | Original grid | New grid |
|---|---|---|
| common_shift, compared from the acquisition event | fails on event 53, one event late (966 ps outside the window) | passes, 83 events compared instead of 75 |
| upstream_jump | fails on event 54's contents | passes |
| check_late_reacquisition (event 53 expected at the old reference) | | fails with exactly 3 late frames, as it must |

When the reference moves earlier by part of a gearing cycle (-1 and -6 bits), the last frame at the old reference leaves with its last idle word broken (0x172 instead of 0x176), because the transmitter's rejoin lowers its bit shift inside that frame's idle words. The short run common_shift_earlier and the full-length common_shift are listed as known misses; the fix belongs in the output transmitter.

## Eye drift and late guard band

eye_drift moves a bank 6 and a bank 2 link by a whole bit at the pins, later and then earlier, over words 2 to 11 of one frame. The model's new drift fault acts on the received stream as a repeated or lost bit: drifting later zeroes 20 frames, earlier 21, and the card matches in the short run and at 2,000 events. check_drift_late applies every move one frame late and fails with 114 mismatched words.

late_guard_band places right-side links at +24 (accepted) and +25 (rejected), judged to the bit, a bank 7 link at +28 (accepted before the first clock loss, rejected after both relocks) and a bank 6 link at +32 (always rejected), through two relocks. A receiver window limit moved to +25 in a copy fails it on every stretch (409, 367 and 588 mismatched words).

## Recovery at the real waits

recovery_real_waits (full list) builds the top level with its default counters and a 15 ms PLL lock, the specification's assumed data-sheet figure. The first output frame at the fixed latency left 15,174.7 us after the bunch clock returned, against the 50 ms limit, and all 84 events compared afterwards match. The simulation took 95 s. The same run with a 2 ms lock and a 2,000 us limit fails as it must (2,175.5 us).

## Results

The short list has 64 runs, all passing apart from the listed common_shift_earlier. The full list at 2,000 events (58 runs, 17.5 minutes) passes apart from the listed common_shift. The link bench (32 checks) and the model and document tests (269) pass.

## Not checked

The Icarus four-state run and synthesis of the whole design were not run with the new grid. The left grid copy's resynchronization at a restart, which would remove the left-side exception, is not built.
