# Re-acquisition: headers of e + 2 that arrive before the restart

The specification said that every header of `e + 2` but a left-side one is judged against the new reference. After a later move of 68 to 77 bits of bank 3 and the left links, with bank 2 left where it was, bank 2 headers that start 66 to 76 bits before the new reference gave their towers in `e + 2`, judged on the old grid. Read from the RTL, a right-side header is placed against the grid cycle `ceil(b / 4)` of its new-timing bit `b`, and the grid and its copies load cycle 33 in the restart cycle, so a header is placed on the old grid when it starts `64 + g` bit times or more before the new reference, `g` being the new grid bit. Commit 91c8e4a states that in the specification (Event grid) and the model, which judges such a header against the old reference from 67 bits early and refuses one of 64 to 66 bits whose two decisions differ.

We checked the figure at the pins on commit 91c8e4a with the top-level testbench, a case writer and a trace of the restarts, status writes and `link_good` that were kept outside the repository and are not committed. The cases restart bank 3 and the left links 68 to 77 bits later while bank 2 keeps its timing, with the reference link at bits 40 to 43 so that the four new grid bits all occur.

```
V39_RUNS=runs.txt JOBS=4 tb/top/run.sh sweep        # 28 runs, 4 min 36 s
V39_RUNS=runs_p3g.txt JOBS=4 tb/top/run.sh sweep    # 12 runs, 51 s
```

| Check | Runs | Result |
|---|---|---|
| bank 2 at 60 to 63 and 67 to 77 bits early, expectation of the model at 91c8e4a | 8 | 8 pass, 216 headers, the 156 at 67 bits or more give towers in `e + 2` |
| the same inputs, expectation of the model at 61d269b | 8 | 8 fail, every mismatch in `e + 2` of a re-acquisition |
| bank 2 at 63 to 67 bits early, band refusal off, expectation "old from 64 + g" | 12 | 12 pass, 432 headers |

The RTL's decision for each bank 2 header of `e + 2` (headers traced, old/new):

| Bits early | g = 0 | g = 1 | g = 2 | g = 3 |
|---|---|---|---|---|
| 63 | new (0/18) | new (0/19) | new (0/19) | new (0/16) |
| 64 | old (24/0) | new (0/24) | new (0/24) | new (0/24) |
| 65 | old (24/0) | old (24/0) | new (0/24) | new (0/24) |
| 66 | old (24/0) | old (24/0) | old (24/0) | new (0/24) |
| 67 | old (18/0) | old (17/0) | old (17/0) | old (20/0) |

The model tests of commit 0532d46 cover the rule with bank 2 and one bank 3 link kept still, and all eight fail on the model of 61d269b. The first kind of case is now in `make top-sweep` as 8 runs (bank2_kept_*, four references and two seeds, three restarts a case). They pass on the RTL of 91c8e4a in 3 min 15 s at 4 jobs, and all 8 fail, with 71 to 81 words wrong in `e + 2`, when the model of 61d269b writes their expectation.

```
ONLY="bank2_kept_at_40_seed_301 ... bank2_kept_at_43_seed_308" JOBS=4 bash tb/top/run.sh sweep
```

## Left open

Only bank 2 headers were placed early at the pins. A bank 3 header of `e + 2` that starts 64 bits or more early is covered by one model test, not at the pins. A header placed in the first cycle after the restart reports its position with the old grid bit (a header 63 bits early with the bit going from 3 to 0 reads -66), which changed no window decision here. The model's refusal compares window decisions only, so a bank 3 header in the band whose displacement differs between the two references is not refused. The trace and the band runs are not in the repository, so the table cannot be made again from it.
