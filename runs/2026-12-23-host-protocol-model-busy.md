# Host protocol model with the busy level and the cut access

We brought the Murphi models of the host protocol up to the register bus as it is now built. The bus master waits for the slave's busy level as well as for its quiet time, the oscillator master waits 36 Ethernet cycles and the processing master 16, and an Ethernet reset that cuts an oscillator access raises access_cut, which makes the oscillator registers release a soft-reset tag that the access took. The earlier register bus model had none of these and carried the soft-reset tag over its own toggle handshake. The models ran on a tree of commit b6da6c0 with these model files and the host integration of commit e4e66d6 in place, from which the link_status read timing of processing_reads (3 to 14 cycles) is taken. If that timing changes, the model's read_settle and read_last must change with it.

```
MODEL_BUILD=<scratch folder> MODEL_THREADS=2 bash formal/host_protocol/run.sh
```

## What changed

The register bus is now split in two models, because a single model with both masters and two clock losses had explored 173 million states after 10 minutes and was stopped.

- `register_bus.m` holds the processing master, its synchronizers and the processing slave cycle by cycle. An access goes through access_valid, stage_valid, result_valid and access_done to the acknowledge. A link_status read instead waits 3 to 14 cycles for two samples that agree. The request is a spy_arm write, a parameter write and a link_status read, and it is repeated once. Each run has at most two disturbances (clock losses, or resets from the oscillator domain at any time) and one Ethernet reset.
- `soft_reset.m` holds the oscillator master and slave, the soft-reset tag, access_cut, the reply toggle, the clock monitor's restart and the engine's wait for the bunch reset. The request is a clock register read and a soft_reset write, and it is repeated once. Each run has at most one clock loss and one Ethernet reset, and four to six Ethernet edges fall between two oscillator edges.

Both models let the first flop of the request, busy and acknowledge synchronizers (and access_cut in the soft-reset model) resolve one edge late. The next operation starts in the cycle after bus_done. After an Ethernet reset the host sends at once either the whole request or its last operations, so the quiet time is tested harder than a real request can test it. The message model is unchanged apart from a comment on the cut soft-reset write.

The models keep the earlier checks, among them that the master never takes another access's acknowledge and that no soft reset acts before its reply. One check is new. A soft-reset tag taken by a cut access must be released before the next oscillator access starts.

## Results

All three models pass, and each of the ten planted bugs and five finding variants breaks the property it names. The verifiers ran with two threads on a shared machine at a load of about 11. The whole script took 3 min 59 s, against 2 min 44 s for the earlier models on the same machine.

| Model | Before | After |
|---|---|---|
| messages | 4,970,497 states, 107 s | 4,970,497 states, 105 s |
| register_bus | 1,834,400 states, 21 s (both sides, no busy level) | 2,121,479 states, 45 s |
| soft_reset | part of register_bus | 179,764 states, 9 s |

```
PASS messages: 4970497 states, 30854719 rules fired in 105s
PASS register_bus: 2121479 states, 5898820 rules fired in 45s
PASS soft_reset: 179764 states, 353464 rules fired in 9s
PASS register_bus_no_busy: breaks "stale acknowledge taken as done" (1290720 states, 3138191 rules fired in 8s)
PASS soft_reset_no_access_cut: breaks "a cut soft reset waits for a later access" (57161 states, 109728 rules fired in 1s)
PASS host protocol models
```

## Findings

**Quiet time.** We lowered each master's quiet time until the model failed. Every failure starts the same way. An Ethernet reset drops the request after the slave's first synchronizer flop has seen it, the slave captures the cut access late, and the master issues the next access before busy reaches it (or, when it ignores busy, before the slave has finished). The master then takes the late acknowledge as its own (`stale acknowledge taken as done`, `acknowledge without a write`), or the slave takes the next access's address for the cut request (`slave takes data of another request`).

| Master | Busy level | Fails at | Passes at | Built |
|---|---|---|---|---|
| processing | used | 7 | 8 | 16 |
| processing | ignored | 40 | 44 | |
| oscillator | used | 15 | 16 | 36 |
| oscillator | ignored | 27 | 28 | |

A run that ignores busy can never hit the cover `busy alone holds off an access`, so "passes" in those rows means that no property breaks. Without the late flop, the thresholds with busy drop to 6 and 7 for the processing master and to 14 and 15 for the oscillator master. The built values leave 8 and 20 Ethernet cycles of margin. Without busy the processing master fails at its built 16 cycles, because a link_status read holds the slave for up to 16 processing cycles. The busy level is therefore required there. The oscillator master also holds at 36 without busy.

**Cut soft-reset write.** Without access_cut the model fails with `a cut soft reset waits for a later access`. In the trace the master raises the soft_reset write and the Ethernet reset follows within one oscillator cycle. The slave captures the write after the reset, takes tag 1 and answers a master that has already let go. Nothing releases the tag before the repeated request starts. This is how the soft reset was lost in the engine testbench. With access_cut the tag is released while access_cut is high, also when the cut synchronizer resolves an edge late and races the next request.

**Length of the bunch reset.** The engine takes no request until it has seen the bunch reset through its synchronizer. If that reset could end before it was seen, the request would never complete (planted, `liveness property "the request always completes" violated`). A restart holds the reset for at least 2**15 oscillator cycles, so this cannot happen in the design.

We planted a processing quiet time of 0 in `register_bus.m` by hand, ran it with one thread and restored the file (its checksum matched afterwards). The verifier stopped after 2,588 states at `slave takes data of another request`. In the trace the master raises spy_arm and the Ethernet reset follows one processing edge later. The repeat starts at the parameter write and raises it at once, and the slave, which had already seen the spy_arm request, captures the parameter write's address for it.

## Failure checks

| Variant | Property broken | States |
|---|---|---|
| tag acts when it differs (messages) | each spy-arm tag acts at most once | 77,749 |
| processing quiet time 7 | acknowledge without a write | 267,009 |
| processing master ignores busy, quiet time 16 | stale acknowledge taken as done | 1,290,720 |
| oscillator quiet time 15 | stale acknowledge taken as done | 20,034 |
| oscillator master ignores busy, quiet time 27 | acknowledge without a write | 37,191 |
| new tag not stored (messages) | each spy-arm tag acts at most once | 3,120 |
| refused write stores its tag (messages) | each spy-arm tag acts at most once | 440,796 |
| soft reset at the tag write (messages) | reply sent after the soft reset it came before | 225 |
| processing quiet time 0 | slave takes data of another request | 2,588 |
| tag cleared by the bunch reset | the spy-arm tag acts at most once | 509,340 |
| spy arm fires with access_valid | the spy-arm tag acts at most once | 422,538 |
| oscillator quiet time 0 | slave takes data of another request | 1,994 |
| no access_cut | a cut soft reset waits for a later access | 57,161 |
| tag released at the oscillator's tag write | soft reset acts before the reply | 17,366 |
| bunch reset shorter than the engine's synchronizer | the request always completes (liveness) | 216,361 |

The script fails when a check cannot run. Without `soft_reset.m` it printed `FAIL missing .../soft_reset.m`, and without rumur on the PATH it printed `FAIL tool rumur not found`. With `MODEL_TIME_LIMIT=5` the three models and three variants failed with `time-out after 5 s`. With the oscillator master ignoring busy at 36 cycles, the soft_reset run failed because the cover `busy alone holds off an access` was not hit. Each of these runs exited with 1.

## What the models leave out

- The two masters run in separate models. They share only the engine's order of operations and the bunch reset, which the register bus model takes as a reset at any time. Status 3 for processing operations after a taken soft-reset tag is in the message model only.
- The register bus model has one spy_arm tag, one parameter write and one link_status read. The soft-reset model has one clock read and one soft_reset tag. Each request is repeated once.
- The register bus model has two disturbances and one Ethernet reset. The soft-reset model has one clock loss and one Ethernet reset.
- The time-out may expire at any time while the processing clock is stopped. The models have one or two Ethernet edges per processing edge and four to six per oscillator edge.
- Only one edge of metastability is modelled, and only on the request, busy, acknowledge and access_cut synchronizers. The reset, reply-toggle and soft_reset_active synchronizers take the new value at once.
- The choice between status 3 and 4, status 7, read data, the realign register and the reply's transmission are not modelled.
