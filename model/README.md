# salado-jf reference model

The model is a bit-exact Python description of the card, from the serial input streams to the three output frames. It is the reference for the RTL testbenches and for the efficiency and rate studies. It is pure Python 3.11 with integer arithmetic and the standard library only.

We split it into a jet path that works on one event at a time and a link layer that turns injected bit streams into the gated towers of each event. The link layer applies the receiver, window, grid and vote rules from the fault schedule alone, and never reads a flag of the design.

## Running

The package lives in `model/salado` and is imported as `salado` with `model/` on `sys.path`.

```
cd model
python3 -m salado --help
python3 -m salado list
python3 -m salado case dead_link --events 200 --seed 4 --out ../build/model/dead_link
python3 -m salado links common_shift --events 120
python3 -m salado bench typical --events 10000
python3 ../scripts/gen_tables.py            # rewrite rtl/tables
python3 ../scripts/gen_tables.py --check    # fail if rtl/tables is stale
python3 ../scripts/gen_cases.py             # rewrite tests/cases
```

`links` prints one line per event with the reference bit, the voted number, the flags and one letter per link (`.` good, `C` CRC, `S` Search, `A` Alignment, `W` window, `D` disagreement, `M` masked, `N` no majority). On a loaded build machine, 10,000 typical events take about 15 s to generate and 25 to 35 s to simulate.

## Modules

| Module | Contents |
|---|---|
| `frames` | `IDLE_WORDS`, `crc12`, `input_frame`, `output_frames`, `decode_output_frames` |
| `params` | `Params` (`default()`, `random(rng)`), default tables, `write_default_tables`, `write_params`, `read_params` |
| `algorithm` | one function per stage, `LinkFlags`, `EventResult`, `process_event` |
| `links` | `Fault`, `link_stream`, `Receiver`, `LinkLayer`, `EventInputs` |
| `generator` | `Run`, `SCENARIOS`, `make_run(name, seed, events)`, `link_inputs`, `simulate`, `guard_band_headers` |
| `streams` | `write_link_streams`, `write_expected`, `read_expected` |
| `vectors` | `write_sorter_vectors`, `write_overlap_vectors` |
| `case` | `write_case(run, folder)`, which writes every file of a test case |

Arrays of towers are indexed `[side][ring][column]`, and a position within a side is `p = 6 * column + ring`. `process_event(raw, event_number, link_flags, params)` takes `link_flags` as a `LinkFlags`, a dict with the same keys (`tower_clamped`, `disagreement`, `no_majority`, `zeroed`) or `None`. It saturates `raw` again, which changes nothing for gated towers. With `no_majority` set it sends header 0x000.

`EventResult` holds every stage and a few additions: `window_sums[2][6][36]` (every tower, seed or not), `jet_clamped_side[2]`, and, when it comes from `simulate`, `event`, `care`, `output_start_bit` and the per-link `reasons`. `ht()` accepts the 32 values flat or as two lists.

`Run` holds `event_numbers[link][event]`, `towers[link][event][side][ring]` (12-bit words), `delays[link]` in bits, `faults` and `params`. `LinkLayer(params).run(sent_events, faults, delays)` takes `sent_events[link][event] = (event_number, towers_of_column)`, which is `run.sent_events()`.

## Faults

| Kind | Fields | Effect on the sent stream |
|---|---|---|
| `crc` | `word` (1 to 13), `bit` | one bit of a tower or CRC word flipped after the CRC is formed |
| `header` | `bit` | one header bit flipped, so the CRC fails |
| `idle` | `word` (14 or 15), `bit` | one idle bit flipped, CRC good |
| `number` | `value` | the frame carries another event number with a correct CRC |
| `slip` | `word`, `bit` | that bit is sent twice, so the stream from the next bit on is one bit later |
| `dead` | `length`, `value` | the line is held at `value` (0 or 1) for `length` frames |
| `delay` | `value` | the link delay becomes `value` bits from this event on |
| `mask` | `length` | the link is masked by the host for `length` events |
| `offset` | | none. The host clears the stored offset of the bank 3 link, which is not valid from this event on |
| `drift` | `word`, `bit`, `value` | none at the pins, where the testbench moves the phase by one bit (`moves.txt`). The receiver sees the bit repeated (`value` 1) or lost (`value` -1) |

Bit numbers count from the LSB of the word (11 is sent first). A later delay inserts zero fillers before the frame, and an earlier one drops the tail of the previous frame. Slips add to the delay.

## Link rules at frame level

The sent bit stream of every link is built exactly, and the receiver is run on it frame by frame. A Locked frame is checked on the actual bits at the receiver timing, so the CRC and idle results are exact and no outcome is assumed.

- Locked frame: good if its CRC passes. Its idle words decide whether the next frame is spent in Search. Four CRC failures within the last 16 Locked frames also send the receiver to Search, and the history is cleared.
- Search takes one frame period at the old timing, `[B, B + 192)`. A clean idle pattern belongs to the period in which its last bit arrives. When one is found, the new frame boundary `X` is the bit after it, with `B < X <= B + 192`.
- Alignment starts with the first frame of the new timing that begins at or after `B + 192`, which is `X` itself only when `X = B + 192`. It takes 18 frames and succeeds when at least one of the first 16 and both of the last 2 carry correct idle words. The receiver is Locked from the following frame, or returns to Search.
- The run starts in Search with `B` at the link's first frame, so every link is Locked from event 19.

This gives the counts of the specification for a slip (the frame fails, then exactly 19 zero frames) and for a dead period from `a` to `b` (zeros up to `b + 19`). A timing change moves the new boundary away from the old one, and the frame counts that follow are listed below for a change at frame `e`.

| Change | Frames that contribute zeros | Locked again at |
|---|---|---|
| slip in words 0 to 13, except the last CRC bit | `e` to `e + 19` | `e + 20` |
| slip at the last CRC bit | `e + 1` to `e + 19`, frame `e` keeps its CRC | `e + 20` |
| slip in the idle words | `e + 1` to `e + 20`, because the next pattern ends one bit after the Search period | `e + 21` |
| delay `+d`, `0 < d < 96` | `e` to `e + 19` | `e + 20` |
| delay `-d`, `0 < d <= 24` | `e` to `e + 19`, frame `e - 1` keeps its CRC and loses its idle | `e + 20` |
| delay `-d`, `24 < d < 96` | `e - 1` (its CRC word is cut) to `e + 19` | `e + 20` |

Frames are judged on the bits received, so a cut idle or CRC word still passes when the new bits happen to match the dropped ones. A cut of 3 bits into the idle words, for example, passes whenever the header starts with the same 3 bits, and the realignment then begins a frame later. Shifts of about half a frame are ambiguous, so the generator's scenarios keep every shift below 80 bits.

The grid acquires at the first event at which every unmasked bank 3 link is Locked. The reference is the earliest of their headers and the offsets of those links are stored. Before that, event `n` is taken as bit interval `n` of the stream file. After it, a link's frame for event `n` is the one whose header lies within 96 bits of the reference. It is good when the link is unmasked, Locked, its header lies from -12 to +24 bits of the reference (both ends included) and its CRC passes. The vote follows the specification. Re-acquisition counts consecutive events on which more than half of the unmasked Locked links are outside their windows, or more than half of the Locked bank 3 links with valid offsets show the same nonzero displacement. The displacement (`header - reference - offset`) and the new reference (`header - offset`) are taken modulo the interval, from 96 bits before to 95 after the reference, as the header is, so a later move that carries some bank 3 headers past +95 bits is still counted and taken as later. With zero Locked links neither condition holds. The fourth such event is still judged against the old reference, and the new one sets the output from the next event, `e + 1`. The earliest header is judged around the interval, so that one 95 bits after the old reference comes before one at 97 bits, which is found as -95 bits of the next event. The headers of `e + 1` are judged against the old reference. After a move of 92 bits or more later, `e + 1` is also sent at the old reference and `e + 2` is the first event at the new one, as the specification gives for every grid bit. From 89 to 91 bits that depends on the design's grid bit, so `write_case` refuses such a move. In `e + 2` a left-side header (links 0 to 17) that starts less than 6 bits after the new reference is judged against the old one, and so is a bank 2 or 3 header that starts 67 bits or more before it. `write_case` refuses a run with a left-side header from 6 to 15 bits after the new reference, or a bank 2 or 3 header from 64 to 66 bits before it, whose two decisions differ (`switch_band`), because the design's grid bit decides the right-side band. The event after an acquisition does not count towards the next one. Provisional acquisition after 256 events and the later acquisition by rule 3 are modelled but no committed case reaches them.

`care` is 0 from the acquisition event to seven events after it, and 1 from the eighth. After a re-acquisition the top-level testbench compares from the acquisition event on, as the specification requires, and finds it where `output_start_bit` moves.

## File formats

Every committed file begins with a `//` or `#` line that names its generator.

| File | Line format |
|---|---|
| `links.txt` | one line per 192-bit interval of the common bit base, 36 fields of 48 hex digits, link 0 first, MSB first on the wire. It holds one interval more than the run has events, and the testbench drives zeros after it |
| `expected.txt` | `event care output_start_bit` in decimal, then 48 words of 3 hex digits (output links 0, 1 and 2). Only events after the first acquisition have a line. `output_start_bit` is the reference header bit plus 576 |
| `sorter.txt` | `E event side`, six `S ring x0..x35` with `x = valid << 15 \| window_sum`, `J y0..y15` with `y = valid << 23 \| position << 15 \| window_sum`, `O overflow` |
| `overlap.txt` | `E event side`, `C c0..c5`, `T t0..t215` (corrected towers, index `6c + r`), `J y0..y15`, then the expected `K` (corrected sums), `L` (`valid << 10 \| jet_et`), `F` (`valid << 18 \| position << 10 \| jet_et`, rank order) and `X` (jet clamped on the side) |
| `params.txt` | `seed_threshold=` and `ht_threshold=` in decimal, `link_mask=` in hex |
| `*.mem` | one hex entry per line, `$readmemh` format |
| `run.txt` | scenario, seed, delays and fault list, for reading only |
| `moves.txt` | for each drift, `link first_bit bits ps`: the link's phase at the pins moves by `ps` over `bits` bits from `first_bit`, words 2 to 11 of the frame |

All numbers in the vector files are hex. In the `S` lines the window sum is given for every tower, so an unused entry still carries a value.

| Table | Entries | Address | Width |
|---|---|---|---|
| `rank_table.mem` | 12,288 | `1024 * (6 * side + ring) + jet_et` | 6 |
| `cosine.mem`, `sine.mem` | 432 | `36 * (6 * side + ring) + column` | 18, two's complement |
| `pileup_coefficient.mem`, `calibration.mem` | 12 | `6 * side + ring` | 16 |

`rtl/tables` holds the three default tables, written by `scripts/gen_tables.py` from the same functions that give the model its defaults.

## Scenarios

Every scenario is seeded from its name and seed, so a case is reproducible. Fault scenarios repeat their pattern every 80 events (60 for the two shift scenarios), so long runs keep the same mix. The generator changes a tower word wherever the data would copy the idle pattern, and `write_case` refuses a run that puts a left-side Locked header in a window guard band, unless `Run.guard_decisions` gives the decision taken there for that link. The right-side links are judged exactly, guard bands included. Accepted headers are placed from -10 to +22 bits and rejected ones at -23 or earlier, or at +35 or later.

| Scenario | Content |
|---|---|
| `typical` | low noise and up to five jets per side |
| `dense_pileup` | every tower occupied, with ring-dependent levels |
| `overlapping_jets` | jet clusters three or four columns or rings apart |
| `tied_jets` | equal neighbours, equal towers across the wrap and in one column, identical clusters |
| `saturated` | tower words up to 0xFFF and calibration up to 0xFFFF |
| `wrap_seeds` | jets in columns 34 to 1 |
| `max_occupancy` | 24 seeds on each side |
| `empty` | all towers zero |
| `random_params` | dense events with `Params.random` |
| `crc_only`, `header_flip`, `idle_loss` | single-frame errors |
| `persistent_crc` | 4 CRC failures in 16 frames, 3 in 16, and 4 spread over 17 |
| `bit_slip` | slips in words 0, 2, 7, 13 and 15, undone by a delay change in the next block |
| `dead_link` | dead periods of 1, 2, 3 and 10 frames (one on bank 3) and a masked link |
| `outside_window` | links fixed late and early, and links that leave their window and return |
| `number_disagree` | 1 to 3 wrong numbers, an 18 to 18 split and a 17 to 19 split |
| `step_1_wrap`, `step_16_wrap` | event numbers stepping 1 or 16 across 4095 |
| `upstream_jump` | every link moves 45 to 70 bits and the numbers jump, with no left-side link 6 to 15 bits after the reference |
| `common_shift` | every link moves by the same few bits |
| `masked_links` | three links and one bank 3 link masked from the start |
| `stuck_link` | a bank 6 link and the bank 3 link that sets the reference held at opposite values from events 28 and 29, and released so that both are good in the last 8 events (52 from 400 events on), which gives 10,000 held frames in 10,100 events |
| `eye_drift` | a bank 6 link drifts one bit later and a bank 2 link one bit earlier, and both drift back 38 events later, once per 80 events |
