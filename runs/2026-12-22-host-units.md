# Host network layer and spy buffer

The Ethernet network layer (RGMII receive and transmit, MAC, ARP, IPv4 and UDP) and the spy buffer were written from the interface specification and tested alone. The network layer's testbench in tb/host was written from the same text by its own author, independently of the RTL, with an RGMII host model that later top-level tests reuse. Neither unit is in the top level yet.

```
bash tb/host/run.sh
OOC_EXTRA_SOURCES="<rtl/host network files> rtl/top/reset_synchronizer.sv" bash flow/ooc.sh network_core 167 nowidelut 1 2
OOC_EXTRA_SOURCES=rtl/host/spy_buffer.sv bash flow/ooc.sh spy_buffer 167 nowidelut 1 2
```

## Network layer testbench

Six clean runs (two cards with different slot straps each, RXC at random offsets within 100 ppm and pinned at +100 and -100 ppm, data skews of 1.2 to 2.8 ns) and 18 runs that each make one expectation wrong on purpose and must fail on their named check. The clean runs cover ARP answered and ignored, requests of 1, 2 and 64 operations, bad FCS, RX_ER, runts, oversize frames, sixteen kinds of frame that the rules drop, back-to-back frames at the 12-byte gap, a request while the engine is busy, ARP during a UDP reply, two slot values (design review row D4), and Ethernet and receive resets in mid frame, with every counter checked.

| RTL | Result |
|---|---|
| first version | 19 passed, 6 failed |
| after the fixes below | 25 passed, 0 failed, 28 s |

The first version failed on two faults. A counter could read 1 after the power-on reset, because the counter updates were not gated by the reset while an event register still held its start value; TX_EN could also be high for one byte time during the reset. And after a receive reset alone the next good frame was lost, because the reset zeroed the write pointer only. Now neither reset alone moves a pointer, the cut frame is ended with an error mark and counted once, and the pointers are cleared only by a flush handshake at configuration and on loss of RXC, which a new monitor detects after 4.1 us.

## Out of context

| Unit | LUT4 | FF | EBR | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| network layer without I/O cells, ethernet clock | 1,616 | 1,141 | 1 | 177.9 MHz | 186.8 MHz |
| network layer, rgmii_rxc | | | | 288.4 MHz | 276.5 MHz |
| spy buffer, processing side | 1,362 | 1,251 | 20 | 209.2 MHz | 210.6 MHz |
| spy buffer, ethernet side | | | | 170.0 MHz | 174.6 MHz |

Every clock is above the 167 MHz that a third of margin over 125 MHz needs. The network layer cannot be placed out of context with its IDDRX1F and ODDRX1F cells (nextpnr requires their pads to be top-level ports), so it was timed without them.

## Not checked

The spy buffer has only its author's development bench, outside the repository (255,993 checks, nine planted faults caught); its committed testbench is not written. Icarus 13 aborts while elaborating mac_transmit.sv (packed two-dimensional header tables), so the four-state run cannot include the network layer as written. No hold figure, no full-size route and no hardware. RXC loss was checked only by a scratch bench outside the repository.
