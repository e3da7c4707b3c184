# Host protocol model check

We model-checked the host request and reply protocol, with its register-bus and soft-reset crossings, in Murphi before their RTL is written. Two models are in formal/host_protocol. `messages.m` holds the datagrams between two hosts and the card, the card's engine, the spy-arm and soft-reset tags, a fault counter, clock loss and the Ethernet reset. `register_bus.m` holds the Ethernet bus master, the processing-domain slave with its two stages, and the oscillator-domain soft-reset tag, edge by edge with their synchronizers. Both pass with the three changes to the protocol described below. The tree was commit 032ad6c with the models added, not yet committed.

```
MODEL_BUILD=<scratch folder> bash formal/host_protocol/run.sh
```

The script uses rumur v2025.02.02 (Debian package) and compiles each verifier with cc 12.4 and `-std=c11 -O2 -mcx16 -lpthread`. The verifiers ran with four threads on a shared machine at a load of about 11. The whole script took 2 min 27 s.

| Model | Size | State | States | Rules fired | Time |
|---|---|---|---|---|---|
| messages | 2 hosts sending 2 and 1 requests, 2 datagrams in flight, 1 copy, 1 clock loss or Ethernet reset, counter 0 to 1 | 219 bits | 4,970,497 | 30,854,719 | 83 s |
| register_bus | one request of 3 operations and one repeat, 2 clock losses, 1 Ethernet reset, 1 or 2 Ethernet edges per processing edge | 100 bits | 1,834,400 | 5,662,266 | 19 s |

A first version of the message model, with three datagrams and a repeat allowed for every request, was stopped after 30 minutes and 389 million states. Host repeats and network duplicates now share one copy per run, and one disturbance (a clock loss or an Ethernet reset) is allowed per run.

## Findings

**Tag rule.** With a tag that acts whenever it differs from the last, as the interface specification had it, a late copy of an earlier request acts again. Two hosts: A writes spy_arm tag 1, B writes tag 2, and a repeat of A's request then arms the buffer a second time. One host: tag 1 is sent twice, the first copy is carried out, tag 2 follows, and the second copy of tag 1 arms again. The tag must now be 1 to 127 ahead of the last one, modulo 256, and an older tag is answered with the new status 7.

**Quiet time of the bus master.** After an Ethernet reset the master raised its request again while the slave was still finishing the aborted access, and took that access's late acknowledge as done (`stale acknowledge taken as done`, `acknowledge without a write`). A quiet time of 6 or 7 Ethernet cycles with request and acknowledge low fails, 8 passes at up to two Ethernet edges per processing edge. With no quiet time, a short bunch-domain reset during an access lets the slave take the next operation's address and data for the request it had already seen (`slave takes data of another request`). We set it to 16 Ethernet cycles (128 ns) for the RTL. At the real clock ratio of 1.56 the slave needs 3 processing cycles and the master's synchronizer 2 Ethernet cycles, 53.5 ns in all.

**Soft reset in a request.** A spy arm after a newly taken soft-reset tag in the same request acted, was reported done, and was undone by the reset that follows the reply. Such operations now get status 3. A soft reset left pending by an Ethernet reset acted after the reply of the next request, so it now acts at once when the Ethernet domain is reset. Without these two rules the model breaks `soft reset undoes a spy arm of its own request` and `a pending soft reset belongs to the request in hand`, in variants that we ran by hand and that the script does not repeat.

The models also hold with the following decisions. A planted bug breaks each of the first four.

- The tag registers are cleared by power-on only, because a slave that is reset just after its write and still sees the request writes again after the release.
- A one-shot write stores its tag and starts its action in the same stage, never the action at the compare.
- A write refused with status 3 or 4 leaves the tag unchanged.
- The reply leaves before the soft reset acts.
- The engine takes no request until a soft reset that it took has been asserted.
- Status 3 or 4 after a reset or clock loss that began during an access means that the write may have been done once (a cover shows such a write).
- After a time-out the master goes on with the next operation. That is safe because a stopped processing clock restarts only through the bunch-domain reset, which the monitor asserts asynchronously.
- The bus address, data, toggle and synchronizer flops of the Ethernet domain have no reset.

## Planted bugs and failure checks

The script also runs every variant below and passes only if each one breaks the named property. These runs use one thread, so that the trace is the shortest one and the broken property is the same on every run.

| Variant | Property broken | States |
|---|---|---|
| tag acts when it differs | each spy-arm tag acts at most once | 77,749 |
| quiet time 7 | acknowledge without a write | 46,411 |
| new tag not stored | each spy-arm tag acts at most once | 3,120 |
| refused write stores its tag | each spy-arm tag acts at most once | 440,796 |
| soft reset at the tag write | reply sent after the soft reset it came before | 225 |
| no quiet time | slave takes data of another request | 3,164 |
| tag cleared by the bunch reset | the spy-arm tag acts at most once | 110,538 |
| spy arm fires at the compare | the spy-arm tag acts at most once | 64,365 |
| soft reset at the oscillator's tag write | soft reset acts before the reply | 1,370 |

We checked that the script fails. With the refused-write bug planted in a copy of `messages.m` it printed `FAIL messages: exit 1` and `FAIL host protocol models` and exited with 1, the verifier having stopped at `spy arm reported done but never acted` after 519,526 states. Without rumur on the PATH it printed `FAIL tool rumur not found`, and with `MODEL_TIME_LIMIT=5` it printed `FAIL messages: time-out after 5 s`. A cover that is never hit also fails a run, and every cover of both models was hit.

## What the models leave out

The message model:

- requests carry one operation, or a soft reset followed by a spy arm, and the realign register is left out because its tag takes the spy arm's path (its link field is a decision of the interface specification)
- hosts take new tags from one shared supply, so two hosts never pick the same tag, and only 3 tags are used, so the 1-to-127 window never wraps
- one copy, one disturbance, two datagrams in flight and one counter increment per run
- reads of processing registers, the run bit with status 2, the spy read, malformed requests and ARP

The register-bus model:

- one spy-arm tag, one soft-reset tag and one parameter write, repeated once
- the time-out may expire at any time while the processing clock is stopped, and the oscillator's edges are not bounded against the others
- a synchronizer flop always takes the new value, so the extra cycle that metastability can add is covered only by the margin between 8 and 16 cycles
- the choice between status 3 and 4, the reply's transmission and every read

## Cases for the top-level bench

Every case starts after power-on with the bunch domains running, and every one-shot register at 0.

1. Two hosts, one register. Host A sends spy_arm tag 5 and host B then sends tag 6, and A repeats its request (same sequence number) after both have been carried out. A and B get status 0 and the capture restarts at each. The repeat gets status 7, the capture does not restart, and spy_arm reads 6.
2. Late copy, one host. The host sends spy_arm tag 5 and a copy of that datagram is held back. The first copy is carried out (status 0), then tag 6 (status 0). The held copy then arrives and is answered with status 7 under the first sequence number, the capture does not restart, spy_arm reads 6, and the host discards that reply.
3. Lost reply. The host sends spy_arm tag 5, the reply is dropped, and the host repeats the request. Both replies have status 0 and the buffer is armed exactly once.
4. Refused write. After spy_arm tag 5, the processing domain is held in reset and tag 7 is written (status 3, or 4 with the bunch clock stopped). After the release spy_arm reads 5, and tag 7 then gets status 0 and arms the buffer.
5. Reset during a one-shot write. Spy_arm tag 5 is written, and the bunch clock is stopped at one processing cycle between the request reaching the slave and the acknowledge reaching the master, a run for each cycle (a forced clock stop). After recovery tag 5 is written again. Over both writes the buffer is armed at most once and spy_arm ends at 5. When the first write got status 0, spy_arm already reads 5 before the second.
6. Soft reset, reply first. A request writes soft_reset tag 1. Its reply (status 0) leaves the RGMII pins before clock register bit 2 falls, and a request arriving between the reply and the reset is dropped. The next request gets status 3 for processing registers until bit 2 is set again.
7. Soft reset and spy arm in one request. A request writes soft_reset tag 1 and then spy_arm tag 5. The reply gives status 0 and 3, spy_arm reads 0 after the reset, and a later spy_arm tag 5 gets status 0 and arms the buffer.
8. Ethernet reset with a pending soft reset. A request writes soft_reset tag 1 and the Ethernet domain is reset before the reply leaves. No reply is sent and the bunch domains reset at once. The host repeats the request, which gets status 0 and causes no second reset (the grid's acquisition count rises once).
9. Ethernet reset during an access. A request writes spy_arm tag 5 and then seed_thr, and the Ethernet domain is reset at each Ethernet cycle of the first access. The repeated request gets status 0 for both operations, seed_thr holds its value, and the buffer is armed exactly once.
10. Short processing reset during an access (forced internal reset, or the register-bus unit bench). A request writes spy_arm tag 5 and then seed_thr = 3, and the processing reset is asserted for one processing cycle during the first access. The slave's writes are tag 5 to spy_arm, at most twice, and 3 to seed_thr, never another address or value, and the buffer is armed at most once.
