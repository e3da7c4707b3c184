# Four-state run of every output pin with host traffic

The Icarus four-state run used to check `link_out` only, and its bench left the host sequences out, so the Ethernet pins and the host path were never judged in four states. The bench now samples every output pin after reset and sends one host request at the RGMII pins, and registers in three units of the Ethernet domain got a reset. The run passes on the typical case.

```
bash tb/top/run.sh icarus                                              # make four-state
ICARUS_PLUSARGS=+PLANT_UNKNOWN=rgmii_txd bash tb/top/run.sh icarus     # must fail
ICARUS_PLUSARGS=+HOST_CORRUPT bash tb/top/run.sh icarus                # must fail
```

| Tool | Version |
|---|---|
| Icarus Verilog | 13.0 (stable) |
| Yosys | 0.69+post, read_slang, `proc` only |
| Verilator | 5.046, the smoke request in two states while it was written |

## What the run checks

| Pins | Sampled | Samples |
|---|---|---|
| `link_out[2:0]` | every edge and every bunch clock edge after the outputs first move | as before |
| `phy_reset_n`, `phy_mdc`, `phy_mdio` | every oscillator edge after the four power-on cycles | 725 |
| `rgmii_txd`, `rgmii_tx_ctl` | 2 ns after every `rgmii_txc` edge, as an RGMII-ID PHY takes them, from the first rising edge | 6,608 |
| `rgmii_txc` | every change, from its first rising edge | |

An unknown MDIO output enable shows as an unknown `phy_mdio` through the bench's pull-up. A group with no sample fails the run. Icarus cannot build `tb/top/host_tests.sv` (unpacked structs, classes), so `tb/top/host_smoke.sv` sends one UDP request of seven operations once eight compared events have left: reads of identity, build, clock (0x00000007), ht_thr (10), net_frames (one frame received) and link 18's state (Locked), and a write of ht_thr that must be refused with status 2. Every header field, the FCS and every result of the reply are checked. A host run ends six frames after its sequence, so 21 events are compared instead of 33.

## Causes and fixes

Ethernet reset ends two clock edges after the Ethernet PLL locks, and `rgmii_txc` starts with the first of them.

- **`cdc_fifo` flush request.** The acknowledge synchronizer had no reset and no initial value, so at the first Ethernet edge the next request was computed from an unknown `acknowledge_stable` and from `flush`, whose own reset had not acted yet. The request, and with it the read pointer, `read_valid` and the receive path after the FIFO, stayed unknown. The Ethernet reset now holds the handshake in its state and loads the synchronizer with `releasing`, the level that the handshake waits to see change, so that only a real acknowledge moves it on afterwards.
- **`receive_clock_monitor` toggle samples.** Its three sampling flops had no reset. Two edges of reset do not fill three stages, so `changed` was unknown when the reset ended, and `lost`, which is the FIFO's `flush`, became unknown at 2,768.8 ns. The reset now clears the three flops.
- **`mac_transmit` TXD.** `transmit_data` had no reset and took an unknown `send_fcs` at the first edge, and the output cells sample their data at the first edge too. It now has a reset and, as TX_EN already had, a low value from the configuration.

| RTL | Unknown samples | First | Host reply | Result |
|---|---|---|---|---|
| commit afa4bfc | 7,788 | `rgmii_txd` at 2,754.8 ns | none | FAIL |
| all but the `cdc_fifo` change | 7,784 | `rgmii_txd` at 2,866.8 ns | none | FAIL |
| all but the `receive_clock_monitor` change | 7,776 | `rgmii_txd` at 2,898.8 ns | none | FAIL |
| all but the `mac_transmit` change | 4 | `rgmii_txd` at 2,754.8 ns, last at 2,766.8 ns | checked, no error | FAIL |
| all three | 0 | | checked, no error | PASS |

The bench as it was, checking `link_out` only, passes on the RTL of commit afa4bfc (33 events, no unknown sample). With the new bench the transmit pins of that RTL are unknown from the first samples, carry `0x0x` for a while after the reset ends and are unknown from then on:

```
top_tb: ERROR rgmii_txd is xxxx at 2754.847 ns
top_tb: ERROR rgmii_txd is 0x0x at 2866.847 ns
top_tb: ERROR host sequence: the host sequence did not finish within the case
top_tb: unknown output samples 7788, off-grid edges 0, recovery failures 0, host writes 0 with 0 errors
```

With the three changes the network layer's bench (`bash tb/host/run.sh`) passes 25 of 25, the short top-level runs (`JOBS=5 bash tb/top/run.sh short`, 11.6 minutes) judge 79 of 79 runs as expected, and `make lint` is clean.

## Planted failures

With the final RTL, each planted case fails the run (`vvp` on the built bench with the plusarg, as `ICARUS_PLUSARGS` passes it):

| Plusarg | Result |
|---|---|
| `+PLANT_UNKNOWN=rgmii_txc` | FAIL, 1 unknown sample (`rgmii_txc is x at 10212.500 ns`) |
| `+PLANT_UNKNOWN=rgmii_txd` | FAIL, 25 unknown samples |
| `+PLANT_UNKNOWN=rgmii_tx_ctl` | FAIL, 25 unknown samples |
| `+PLANT_UNKNOWN=phy_reset_n` | FAIL, 3 unknown samples |
| `+PLANT_UNKNOWN=phy_mdc` | FAIL, 3 unknown samples |
| `+HOST_CORRUPT` | FAIL, the planted identity check fired (`expected ... data 5a1ad0f0`), 1 of 1 |

## Run time

The flattened yosys elaboration (414,200 lines in one module) took Icarus 64 to 80 minutes to compile on the loaded machine, and the run itself about 5 minutes. With `read_slang --keep-hierarchy` the compile takes under a minute, and the whole run 4.5 to 5.1 minutes on the loaded machine: 1 min 14 s to 1 min 28 s to build and 3 min 15 s to 3 min 37 s to simulate. For commit afa4bfc both elaborations give the same 7,788 unknown samples from the same first one.

## Not checked

- Soft resets, clock losses, RXC loss and Ethernet resets after power-up are not simulated in four states, since the host sequences that make them do not build in Icarus.
- The bench starts RXC at power-up. A PHY that gives no RXC until it leaves reset is not simulated, and there `acknowledge`, which has no value before the first RXC edge, would make the flush request unknown in four states.
- `phy_mdio` was not planted, because Verilator cannot force the bench's tristate net.
