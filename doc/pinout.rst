Pin and bank plan
=================

The card uses 60 user pins, all of them in the four side banks. Banks 7 and 6
fill the left edge from top to bottom, banks 2 and 3 the right edge. The top
and bottom banks (0, 1, 4 and 8) carry no user signal, so their supplies are a
board choice.

The plan holds exactly 40 LVDS pairs: the 36 link inputs, the three link
outputs and the bunch clock. A pair appears in the design as one port on its
true ball (PIO A or C) with ``IO_TYPE=LVDS``, and the complement ball (B or D)
is implied. The frozen table is ``constraints/pinout.csv``, and
``scripts/check_pinout.py`` holds the LPF and the top-level ports to it.

Bank supplies
-------------

Banks 2, 3, 6 and 7 run at VCCIO 2.5 V. The true LVDS drivers and the on-die
100 ohm differential termination exist only on the side banks at 2.5 V, and
every LVDS input uses that termination (``DIFFRESISTOR=100``), so the board
needs no termination resistors on the 37 input pairs. The RGMII PHY, its
management pins and the 25 MHz oscillator are LVCMOS25 in bank 7 and share the
same supply.

Column order
------------

Columns run down the left edge and back up the right, so that columns 35 and 0
meet at the top of the die and columns 17 and 18 at the bottom. Within a bank
the pairs follow the edge in column order.

====  =====  ===========  ==========================================
Bank  Side   Columns      Order along the edge
====  =====  ===========  ==========================================
7     left   0 to 8       downwards, PL11C to PL23C
6     left   9 to 17      downwards, PL53A to PL77A
3     right  18 to 26     upwards, PR77A to PR53A
2     right  27 to 35     upwards, PR38A to PR14A
====  =====  ===========  ==========================================

Bank 7 packs its nine links into the C/D pair of PL11 and both pairs of PL14
to PL23, next to the bunch clock on the upper-left PLL input pair (PL11A). The
RGMII group takes the lower half of the bank around the two PCLK inputs, with
the four slot identity straps (PL26) between it and the links. In banks 6, 3 and 2
every link has a PIO group of its own on the A/B pair. The three outputs sit
below the bank 3 links on PR80A, PR83A and PR86A, which are true LVDS driver
sites.

We kept free the PCLK and GR_PCLK pins of banks 6, 3 and 2 and the input pairs
of the other three PLLs (PL92C, PR11A, PR92C), so that later clock inputs
still have a dedicated path. Two VREF balls (V4, V29) serve as N balls of link
pairs, which is allowed because no bank uses a referenced standard.

Edge clocks
-----------

One PLL on the bunch clock serves both sides. Its CLKOP (240 MHz, VCO 480 MHz)
drives the left ECLKSYNCB directly and the right side through the edge clock
bridge. Each side then has one edge clock shared by its two banks and one
CLKDIVF that makes the 120 MHz gearing clock. CLKOS gives the 80 MHz
processing clock.

=====  ========================  ==================  ===========  ============
Side   ECLKSYNCB                 Edge clock          CLKDIVF      Gearing net
=====  ========================  ==================  ===========  ============
left   ECLKSYNC0_BK7             ECLK0, banks 7, 6   CLKDIV0 (L)  left_sclk
right  BRGECLKSYNC1 after        ECLK1, banks 3, 2   CLKDIV1 (R)  right_sclk
       ECLKBRIDGECS1
=====  ========================  ==================  ===========  ============

The upper-left PLL has no dedicated path to the right-side ECLKSYNCB. The
routing graph in the Trellis database offers each bank its own edge clock and
CLKDIVF (ECLK0 with CLKDIV0 for one bank of a side, ECLK1 with CLKDIV1 for the
other), but nextpnr-ecp5 0.11.1 puts the first edge clock of every bank on
ECLK0 and then places both dividers of a side on CLKDIV0, which fails. The
bridge arrangement is the one that routed with a single PLL. The second PLL on
the bunch clock also routed, but its reference reached the upper-right PLL
only through general routing. The arrangements and their errors are recorded
in the run record of the I/O skeleton.

A single STOP and a single divider reset go to both sides from the start-up
sequence in the oscillator domain (``edge_clock_start``). The dividers leave
reset while the edge clocks are stopped, so that every divider and IOLOGIC
block of a side starts on the same edge clock cycle. The event grid and the
transmitters share the right gearing clock.

Pin rules
---------

The check fails when any of these is broken:

- every top-level port bit has exactly one row, one LOCATE and one IOBUF, with
  the frozen site and IO_TYPE
- every LPF statement is one the check understands (LOCATE, IOBUF with the
  keys nextpnr applies, FREQUENCY, BLOCK), because nextpnr ignores others
  without a word
- the table's bank for each ball agrees with the Trellis database
- exactly 40 LVDS ports, each on the true ball of a bonded pair in bank 2, 3,
  6 or 7, with the complement ball left to the pair
- LVDS outputs only on A/B pairs (nextpnr accepts an LVDS output on a C pin,
  but ecppack then refuses it)
- one supply per bank, 2.5 V wherever LVDS is used

Link inputs
-----------

Every link input is LVDS with the 100 ohm on-die termination, sampled by
DELAYF and IDDRX2F on the edge clock of its side.

======  ====  ======  ======  =====  =============
Column  Bank  P ball  N ball  Site   Gearing clock
======  ====  ======  ======  =====  =============
0       7     C4      C3      PL11C  left
1       7     D4      E4      PL14A  left
2       7     F4      F5      PL14C  left
3       7     B1      C2      PL17A  left
4       7     D3      D2      PL17C  left
5       7     F3      E3      PL20A  left
6       7     C1      D1      PL20C  left
7       7     F2      E1      PL23A  left
8       7     F1      H1      PL23C  left
9       6     R4      T5      PL53A  left
10      6     U4      V4      PL56A  left
11      6     P2      P3      PL59A  left
12      6     N1      P1      PL62A  left
13      6     R1      T2      PL65A  left
14      6     T1      U1      PL68A  left
15      6     Y7      Y6      PL71A  left
16      6     Y4      W4      PL74A  left
17      6     AB5     AB6     PL77A  left
18      3     AB28    AB27    PR77A  right
19      3     Y29     W29     PR74A  right
20      3     Y26     Y27     PR71A  right
21      3     T32     U32     PR68A  right
22      3     R32     T31     PR65A  right
23      3     N32     P32     PR62A  right
24      3     P31     P30     PR59A  right
25      3     U29     V29     PR56A  right
26      3     R29     T28     PR53A  right
27      2     K27     K26     PR38A  right
28      2     H27     H28     PR35A  right
29      2     L31     L30     PR32A  right
30      2     K31     J32     PR29A  right
31      2     H31     H30     PR26A  right
32      2     F31     E32     PR23A  right
33      2     F30     E30     PR20A  right
34      2     B32     C31     PR17A  right
35      2     D29     E29     PR14A  right
======  ====  ======  ======  =====  =============

Clock, output and PHY pins
--------------------------

============  ====  ======  ====  =====  ========  =========  ==================================
Port          Ball  N ball  Bank  Site   Standard  Direction  Clock
============  ====  ======  ====  =====  ========  =========  ==================================
bunch_clk     C5    D5      7     PL11A  LVDS      in         reference of the upper-left PLL
osc_clk       P6            7     PL44C  LVCMOS25  in         oscillator, Ethernet PLL reference
link_out[0]   AD27  AE27    3     PR80A  LVDS      out        right edge and gearing
link_out[1]   AB30  AB29    3     PR83A  LVDS      out        right edge and gearing
link_out[2]   W31   Y32     3     PR86A  LVDS      out        right edge and gearing
rgmii_rxc     N6            7     PL44A  LVCMOS25  in         RGMII receive
rgmii_rxd[0]  N3            7     PL41A  LVCMOS25  in         RGMII receive
rgmii_rxd[1]  N4            7     PL41B  LVCMOS25  in         RGMII receive
rgmii_rxd[2]  L7            7     PL41C  LVCMOS25  in         RGMII receive
rgmii_rxd[3]  L6            7     PL41D  LVCMOS25  in         RGMII receive
rgmii_rx_ctl  K6            7     PL38A  LVCMOS25  in         RGMII receive
rgmii_txc     H5            7     PL35B  LVCMOS25  out        Ethernet
rgmii_txd[0]  L2            7     PL32A  LVCMOS25  out        Ethernet
rgmii_txd[1]  L3            7     PL32B  LVCMOS25  out        Ethernet
rgmii_txd[2]  J4            7     PL32C  LVCMOS25  out        Ethernet
rgmii_txd[3]  K4            7     PL32D  LVCMOS25  out        Ethernet
rgmii_tx_ctl  H6            7     PL35A  LVCMOS25  out        Ethernet
phy_mdc       K2            7     PL29A  LVCMOS25  out        oscillator
phy_mdio      J1            7     PL29B  LVCMOS25  inout      oscillator
phy_reset_n   K1            7     PL29C  LVCMOS25  out        oscillator
slot_id[0]    H2            7     PL26A  LVCMOS25  in         static strap
slot_id[1]    H3            7     PL26B  LVCMOS25  in         static strap
slot_id[2]    J3            7     PL26C  LVCMOS25  in         static strap
slot_id[3]    K3            7     PL26D  LVCMOS25  in         static strap
============  ====  ======  ====  =====  ========  =========  ==================================

Floorplan
---------

Each bank's nine receivers and their deskew buffers are placed in a region of the die next to the bank, the event grid and the transmitters share the bank 3 region, and the left grid follower lies on the left side, so that the gearing-clock paths stay short. ``flow/floorplan.py`` sets the regions before placement. Tile coordinates count from the upper left corner of the die.

======  =====================  =====================================
Region  Tiles (x, y)           Contents
======  =====================  =====================================
bank7   (1, 1) to (36, 47)     receivers 0 to 8
bank6   (1, 47) to (36, 93)    receivers 9 to 17
bank3   (90, 47) to (125, 93)  receivers 18 to 26, grid, transmitters
bank2   (90, 1) to (125, 47)   receivers 27 to 35
left    (1, 1) to (36, 93)     left grid follower
======  =====================  =====================================

The processing units are not constrained yet. A region for the tower store alone stalled the static placer's legaliser. The intended floorplan puts the tower store just inside the receivers, the seed lanes in a folded ring across the middle of the die, and the sorters and overlap units at the centre.
