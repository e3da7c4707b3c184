salado-jf interface
===================

The card has three interfaces: the 36 input links and the bunch clock from the calorimeter, the three output links to the global trigger, and Gigabit Ethernet to the host. The link frames, the jet algorithm and the timing are defined in the specification. This document gives what is seen at the ports and the registers, fully enough to verify from.

Ports
-----

Balls and banks are listed in the pin and bank plan, which is frozen. Every port below has a ball and an I/O standard there.

==================  =====  ===========  ===========  ===========================================================
Port                Dir    Standard     Clock        Function
==================  =====  ===========  ===========  ===========================================================
link_in[35:0]       in     LVDS         bunch, DDR   input link of phi column n, 480 Mb/s
link_out[2:0]       out    LVDS         bunch, DDR   output links: 0 minus side jets, 1 plus side jets, 2 energy
bunch_clk           in     LVDS         40 MHz       bunch clock, PLL reference
osc_clk             in     LVCMOS25     25 MHz       free-running oscillator
rgmii_rxc           in     LVCMOS25     125 MHz      PHY receive clock
rgmii_rxd[3:0]      in     LVCMOS25     rgmii_rxc    receive data, DDR
rgmii_rx_ctl        in     LVCMOS25     rgmii_rxc    receive control, DDR
rgmii_txc           out    LVCMOS25     125 MHz      transmit clock, from ODDRX1F
rgmii_txd[3:0]      out    LVCMOS25     rgmii_txc    transmit data, DDR
rgmii_tx_ctl        out    LVCMOS25     rgmii_txc    transmit control, DDR
phy_mdc             out    LVCMOS25     static       management clock, held low
phy_mdio            inout  LVCMOS25     static       management data, released
phy_reset_n         out    LVCMOS25     oscillator   PHY reset, low for 10 ms after power-on
slot_id[3:0]        in     LVCMOS25     static       crate slot strap, pulled up, sets the card's MAC and IP address
==================  =====  ===========  ===========  ===========================================================

The card makes no PHY management access, so the PHY must come up from its straps in RGMII-ID at 1000 Mb/s, as the RGMII timing budget assumes.

Input links
~~~~~~~~~~~

Every input link must carry frames at 480 Mb/s derived from the same bunch clock as ``bunch_clk``. A link's header may start anywhere within its window, from one crossing before to two crossings after the reference header, and the sender's skew may change only by restarting the link (the card then realigns it). The card needs the idle words in every frame to keep the link Locked.

Output links
~~~~~~~~~~~~

Each output frame's header leaves 48 crossings (576 bit times) after its reference header, for every event. The output frames carry the same CRC as the input frames (specification, CRC), with the initial value 0xFFF. A frame of zero words would need the CRC 0xC00, so a stretch of low pins never passes as a frame, and a receiver must take only frames whose CRC holds.

=================================================  ============================================
Card state                                         Output line
=================================================  ============================================
edge clocks stopped, at power-up or a clock loss   low
bunch domains in reset, grid not yet acquired      idle words at the transmitter's own cadence
grid acquired, no frame due                        idle words on the output grid
grid acquired, frame due                           the frame, header on the output grid
=================================================  ============================================

The idle pattern is broken once on each link when the grid first acquires after a reset, because the idle words then move onto the output grid, and once at a re-acquisition that moves the reference (specification, Output). After a re-acquisition the idle pair returns within 24 bit times of the break, or, when the reference moved later by fewer than 24 bit times, right behind the frame of the first event at the new reference, which starts within those 24 bit times. A receiver hunts the idle words again after each break.

RGMII timing budget
~~~~~~~~~~~~~~~~~~~

The PHY is assumed to add the 2 ns clock delays in both directions (RGMII-ID), so the card samples and launches edge-aligned to its own clock edges.

===============================================  =============  ============
Quantity                                         Value          Source
===============================================  =============  ============
RXC period                                       8.0 ns
PHY receive skew, data to RXC, with its delay    1.2 to 2.8 ns  assumed, PHY data sheet class
Card setup and hold at IDDRX1F                   not measured   no routed run with the Ethernet unit yet
Transmit skew, TXD to TXC at the pins            under 0.5 ns   assumed, matched ODDRX1F paths
PHY transmit delay applied to TXC                2.0 ns         assumed, RGMII-ID
===============================================  =============  ============

The assumed figures are marked as such. They must be replaced by the PHY's data sheet figures when the PHY is chosen.

Host protocol
-------------

The card answers ARP and one UDP request and reply protocol on port 50000, and sends each reply to the MAC address, IP address and UDP port that its request came from. Its own MAC address is 02:5A:1A:00:00:(0x10 + slot) and its IPv4 address 10.74.1.(16 + slot), where slot is the value of the slot straps, so the sixteen cards of a crate differ. It answers ARP for its own address only, sends no ARP requests and no ICMP, and takes IPv4 without options or fragments. A frame with IPv4 options, a fragment or a bad IPv4 header checksum counts as an ignored frame. Every operation is idempotent, so a host may repeat any request after a lost reply. Reads have no side effects, nothing auto-increments, and fault counters are never cleared: the host takes differences modulo 65,536 and reads them at least once per 65,536 faults. The card keeps no record of past requests.

Request and reply
~~~~~~~~~~~~~~~~~

All fields are big-endian.

=======  ======  ==================================================================
Offset   Bytes   Request field
=======  ======  ==================================================================
0        2       magic 0x5A1A
2        2       sequence number, chosen by the host
4        2       operation count n, 1 to 64
6        2       zero
8        8 x n   operations: opcode (4 bits), address (28 bits), data (32 bits)
=======  ======  ==================================================================

Opcode 1 reads and opcode 2 writes, and any other opcode gets status 1 with no access. The reply has the same header, with the request's sequence number, and one 8-byte result per operation: a status byte, three zero bytes and the read data (zero for a write).

======  ===========================================================================
Status  Meaning
======  ===========================================================================
0       done
1       no register at this address
2       refused: table or parameter write while the trigger runs
3       refused: the domain behind the register is in reset
4       time-out: the domain behind the register has no clock
5       refused: the spy buffer is not frozen
6       refused: write to a read-only register
7       refused: the tag is not ahead of the register's last tag, no action
======  ===========================================================================

Operations are carried out in order. A request whose magic number, operation count or length is wrong is dropped with no reply. It counts only as a frame received. The card handles one request at a time, from its arrival until its reply has been sent and, when the request took a new soft-reset tag, until the bunch domains are held in reset. A request arriving in that time is dropped with no reply, and the host repeats it.

Status 3 and 4 are given at once, with no effect, when the oscillator domain already holds the processing domain in reset: 4 while the bunch clock is absent and 3 otherwise. A reset or clock loss that begins during an access also ends it with status 3 or 4, and the write may then have been done once. The 2 us time-out gives status 4 with the same meaning. Because every write is idempotent, the host repeats such an operation, with the same tag for a one-shot action, once the clock register shows the bunch domains running.

One-shot actions
~~~~~~~~~~~~~~~~

A soft reset, a link realign and a spy arm are each a write of a host-chosen 8-bit tag. The card compares the tag with the last tag taken by that register and acts only when the new tag is ahead of it, that is when ``(tag - last) mod 256`` lies between 1 and 127. Only then does the register take the write, the realign register its link field included.

=======================================  ======  ========================================
Tag written                              Status  Effect
=======================================  ======  ========================================
1 to 127 ahead of the last tag           0       the register takes the write and acts
equal to the last tag                    0       none, as for a repeated request
128 to 255 ahead, that is older          7       none, as for a late copy of an old request
=======================================  ======  ========================================

The tag registers hold 0 after power-on, and no reset other than power-on changes them. The comparison is made where the write is stored, in the oscillator domain for the soft reset and in the processing domain for realign and spy arm. A rule that acted on any tag different from the last would let a late copy of an earlier request act a second time after a later tag, which the model check showed for one host and for two (run record of the host protocol model check).

Host rules
~~~~~~~~~~

Since the card keeps no record of requests, the hosts must follow these rules:

- A host gives every new request a new sequence number and repeats a request unchanged, sequence number included. It takes the first reply that carries the sequence number of its outstanding request and discards every other reply, which can be a late reply to an earlier request or a second reply to a repeat.
- A host sends its next request only after the reply to the previous one, or after giving up on it.
- Each one-shot register has one owning host at a time. The owner reads the register and writes the tag one above it. Two hosts writing one register can lose an action without an error, because with equal tags the second write does nothing, and a realign of another link is then not made.
- A bunch-domain reset disarms the spy buffer and keeps the spy_arm tag. A host that finds the buffer neither armed nor frozen arms it again with a new tag.
- A soft reset goes last in its request. Processing-domain operations after a newly taken soft-reset tag in the same request are refused with status 3 and have no effect, since the reset follows the reply.

Registers
---------

Addresses are of 32-bit words. Bits outside a register's fields read as zero. Writable tables, parameters and offsets accept writes only while the run bit is clear. All of them keep their contents through bunch-domain resets and clock loss, and power-on loads the defaults of the specification.

=================  ===========  ======  ============  =================================================================  ==============================
Address            Name         Access  Domain        Content                                                            Reset
=================  ===========  ======  ============  =================================================================  ==============================
0x00000            identity     R       ethernet      0x5A1AD0F1                                                         constant
0x00001            build        R       ethernet      the top level's BUILD parameter, 0 unless synthesis sets it        constant
0x00002            clock        R       oscillator    0 bunch clock present, 1 PLL locked, 2 bunch domains running,      power-on
                                                      31:16 clock losses since power-on
0x00003            soft_reset   RW      oscillator    7:0 tag. A new tag resets the bunch domains, after the reply       power-on: 0
0x00004            net_frames   R       ethernet      31:16 frames received, 15:0 frames transmitted                     power-on: 0
0x00005            net_errors   R       ethernet      31:16 FCS errors, 15:0 runt frames                                 power-on: 0
0x00006            net_sizes    R       ethernet      31:16 oversize frames, 15:0 receive errors                         power-on: 0
0x00007            net_drops    R       ethernet      31:16 ignored frames, 15:0 requests dropped                        power-on: 0
0x00010            run          RW      processing    0 run. Tables and parameters are writable only while it is 0       kept, power-on: 1
0x00011            seed_thr     RW      processing    9:0 seed_threshold                                                 kept, power-on: 1
0x00012            ht_thr       RW      processing    9:0 ht_threshold                                                   kept, power-on: 10
0x00013            mask_low     RW      processing    link_mask bits 31:0                                                kept, power-on: 0
0x00014            mask_high    RW      processing    link_mask bits 35:32                                               kept, power-on: 0
0x00020-0x0002B    pileup       RW      processing    15:0 pileup_coefficient, address 0x20 + 6 side + ring              kept, power-on: 1820
0x00030-0x0003B    calib        RW      processing    15:0 calibration, address 0x30 + 6 side + ring                     kept, power-on: 4096
0x00040            grid         R       processing    0 acquired, 1 provisional, 31:16 acquisitions since power-on       bunch reset: bits 0, 1
0x00048-0x00050    offset       RW      processing    31 valid, 8:0 signed offset in bits, links 18 to 26                kept, power-on: not valid
0x00060            realign      RW      processing    13:8 link, 7:0 tag. A new tag realigns that link. A link field     power-on: 0
                                                      above 35 realigns no link
0x00061            spy_arm      RW      processing    7:0 tag. A new tag arms the spy buffer                             power-on: 0
0x00062            spy_status   R       processing    0 armed, 1 frozen, 27:16 event number of the first captured event  bunch reset: 0
0x00100-0x00123    link_status  R       processing    per link: 1:0 state (0 Search, 1 Alignment, 2 Locked),             bunch reset: Search
                                                      2 in window, 9:3 delay tap, 13:10 bit offset, 23:16 event index
0x00200-0x0028F    counters     R       ethernet      per link at 0x200 + 4 link: CRC failures, realignments,            power-on: 0
                                                      window errors, disagreements, each 16 bits, wrapping
0x01000-0x011AF    cosine       RW      processing    17:0 cosine, address 0x1000 + 216 side + 36 ring + column          kept, power-on: default
0x01200-0x013AF    sine         RW      processing    17:0 sine, same order                                              kept, power-on: default
0x04000-0x06FFF    rank         RW      processing    5:0 rank, address 0x4000 + 1024 (6 side + ring) + jet Et           kept, power-on: Et >> 4
0x10000-0x13FFF    spy          R       ethernet      64 events of 256 words, below                                      not cleared
=================  ===========  ======  ============  =================================================================  ==============================

In link_status the bit offset is the gearbox offset within the four-bit gearing word (0 to 3), and the event index is the grid index of the link's last Locked header. A link_status or offset read returns the first of two consecutive samples that agree, so its fields come from one instant. A source changes at most once in two gearing cycles, so such a pair is found within the bound of 16 processing cycles.

The spy buffer captures 64 consecutive events, starting with the first event whose tower read begins after the arm. Each event takes 256 words: words 0 to 215 hold the raw towers two per word (tower ``2k`` in bits 9:0 and ``2k + 1`` in bits 25:16, tower index 216 side + 36 ring + column), words 216 and 217 the good-link mask (the links that contributed their towers to the event, none without a majority), word 218 the event number and flags, and words 224 to 247 the three output frames, two 12-bit words per register word. The other words of an event read as zero. The buffer then freezes until it is armed again.

Requests that meet
------------------

======================================================  ==================================================================================================
Case                                                    Outcome
======================================================  ==================================================================================================
table or parameter write while running                  refused with status 2, no effect
read of a table while running                           done, returns the value in use
table read after a write of the same entry              done, returns the written value, also as the next operation of the same request
write of the run bit while running                      done, the next event after the write uses the stopped state (no effect on the datapath)
access to a processing register while it is in reset    status 3 at once, no effect
access while the bunch clock is absent                  status 4 within 2 us, no effect
reset or clock loss beginning during an access          status 3 or 4, and the write may have been done once
last tag written again (a repeated request)             status 0, nothing happens
older tag written (a late copy of an earlier request)   status 7, nothing happens
realign with the last tag and another link              status 0, nothing happens, and the register keeps its link
one one-shot register written by two hosts              each write is judged alone, in arrival order. Tag 5 from host A and then 6 from host B both act, and a repeat of A's 5 then gets status 7. If B's 6 arrives first, A's 5 gets status 7 and does not act
realign of a link already realigning                    with a new tag, the link restarts Search at its next frame
spy read while armed or capturing                       status 5, data zero
spy read during a bunch-domain reset or clock loss      status 5, data zero (specification, Spy buffer)
spy arm while capturing                                 with a new tag, the capture restarts with the next event, and the partial capture is lost
spy arm followed by a bunch-domain reset                the buffer is disarmed and keeps the tag, so only a new tag arms it again
soft reset                                              the reply is sent first, then the bunch domains reset while the Ethernet keeps running. The next request is taken once the bunch domains are held in reset
operation after a new soft-reset tag in its request     status 3 and no effect for a processing register
Ethernet reset after a new soft-reset tag               the request is dropped without a reply, and the soft reset acts at once, before the next access to an oscillator register
offset write                                            used at the next acquisition. A valid offset also enters the displacement rule at once (specification, Event grid), so offsets that differ from the measured ones by one nonzero amount, taken modulo 192 bit times, on more than half of the links start an acquisition after four events
offset write as the grid stores measured offsets        the measured offsets are kept and the write is lost, although it was answered with status 0
request arriving while another is handled               dropped, no reply
two requests from two hosts                             the first to arrive is carried out. The other is dropped when it arrives before the first reply has been sent. The order between hosts is free
late copy of a request already answered                 carried out again: reads return current values, writes store the same values, one-shot tags do nothing, and the host discards the reply
counter read while it increments                        a value from before or after the increment, never a mix
======================================================  ==================================================================================================

Reset of each domain
--------------------

The behaviour of each domain's reset is in the specification. Seen from the host, a bunch-domain reset stops the outputs (idle words only), leaves every register marked "kept" unchanged, and sets the link states to Search. The outputs return at the same latency from the stored offsets. The three tag registers keep their tags, although realign and spy_arm lie in the processing domain, because a cleared tag would let a repeated request act again. The reset disarms the spy buffer and ends every realignment in progress, since every link restarts in Search.

While the processing domain is held in reset, its registers answer status 3 or 4 (Host protocol). An access that arrives in the first cycle after the release is carried out normally.

An Ethernet reset drops the request being handled, without a reply, and leaves the trigger path untouched. A soft reset whose tag that request had already taken, also by a write that the reset cut, acts at once, so that it never waits for the reply of a later request. When the host repeats the request, its soft-reset tag does nothing.
