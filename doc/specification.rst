salado-jf specification
=======================

salado-jf is the firmware of one jet-finder card of the forward calorimeter trigger. Sixteen identical cards share the events round-robin, so each card receives one whole event every 16 bunch crossings on 36 LVDS links, one per phi column, and must answer on three LVDS links exactly 48 crossings after the input header, for every event. The device is an LFE5U-85F, speed grade 8, in the CABGA756 package.

The datapath runs on a static schedule. Every stage from the deskew buffers to the output serializers has a fixed latency in processing-clock cycles and no stage can stall, so the latency never depends on occupancy. Missing or bad input is replaced by zeros and a flag, never waited for.

This document is the reference for the RTL, the bit-exact model and the testbenches. The ports, registers and host protocol are in the interface specification, and the review findings in the design review table.

Numbers
-------

================================  ===========================================================
Quantity                          Value
================================  ===========================================================
Bunch crossing                    25 ns, 40 MHz bunch clock
Bit time on a link                2.083 ns (480 Mb/s), 12 bits per crossing
Processing cycle                  12.5 ns (80 MHz), 2 per crossing, 6 bit times
Gearing cycle                     8.33 ns (120 MHz), 3 per crossing, 4 bit times
Edge cycle                        4.17 ns (240 MHz), 6 per crossing, 2 bit times
Event interval                    16 crossings = 192 bit times = 32 processing cycles
Latency                           48 crossings = 576 bit times = 96 processing cycles
Towers                            36 columns x 6 rings x 2 sides = 432, 10 bits each
================================  ===========================================================

The latency is three whole event intervals, so each output header leaves while the input header of the third following event arrives.

Sides, columns and rings
~~~~~~~~~~~~~~~~~~~~~~~~

Side 0 is the minus side and side 1 the plus side. Column ``c`` runs from 0 to 35 in phi, and link ``c`` carries column ``c``. Ring ``r`` runs from 0 to 5 in eta. Within a side a tower has the position index ``p = 6c + r`` (0 to 215). Phi wraps, so column 35 neighbours column 0. Eta does not wrap.

Link frames
-----------

Every link, input and output, carries one frame of 16 words of 12 bits per event interval. A word is sent most significant bit first, and word 0 is sent first.

====  =========================================  ==============================  ===========================
Word  Input link                                 Output links 0 and 1            Output link 2
====  =========================================  ==============================  ===========================
0     header: event number                       header: event number            header: event number
1-6   minus side, rings 0 to 5                   jets 0 to 2, two words each     energy words 1 to 6
7-12  plus side, rings 0 to 5                    jets 3 to 5, two words each     energy words 7 to 12
13    CRC-12 over words 0 to 12                  CRC-12                          CRC-12
14    idle word 0x E89                           0xE89                           0xE89
15    idle word 0x176                            0x176                           0x176
====  =========================================  ==============================  ===========================

The header is the 12-bit event number as the sender counts it. No step between consecutive events is assumed, and the number wraps at 4096.

An input tower word is an unsigned 12-bit energy. The card saturates it to 10 bits, ``tower = min(word, 0x3FF)``, before any other use. A word above 0x3FF counts as a clamped tower for the status flags.

CRC
~~~

The CRC is CRC-12 with the polynomial x^12 + x^11 + x^3 + x^2 + x + 1 (0x80F), initial value 0xFFF, computed most significant bit first over the 156 bits of words 0 to 12, with no reflection and no final inversion. The initial value makes an all-zero frame fail. Check values:

=====================================================  ======
Words 0 to 12                                          CRC
=====================================================  ======
all 0x000                                              0xC00
0x0A5, then 0x001 to 0x00C                             0x0E7
all 0xFFF                                              0x25B
=====================================================  ======

Idle words
~~~~~~~~~~

The idle words 0xE89 and 0x176 form a 24-bit pattern that has no border, so it cannot match itself at any shift of 1 to 23 bits whatever bits surround it. At every shift with an overlap of 8 bits or more it differs from itself in at least 5 bits. A receiver therefore finds the pattern only at the frame boundary or where data copies it exactly. An output link that has no frame to send repeats the two idle words.

Output jet words
~~~~~~~~~~~~~~~~

Output link 0 carries the minus side and link 1 the plus side. Jet ``k`` (0 to 5, in descending calibrated Et) uses words ``1 + 2k`` and ``2 + 2k``:

======  ======  =====================================================
Word    Bits    Content
======  ======  =====================================================
first   11:6    rank (6 bits)
first   5:0     phi column (0 to 35)
second  11:9    eta ring (0 to 5), or 7 for an empty slot
second  8:0     spare, sent as zero (reserved for a pileup-density word)
======  ======  =====================================================

An empty slot, where the side has fewer than six jets, has rank 0, column 0 and ring 7.

Output energy words
~~~~~~~~~~~~~~~~~~~

Quantities of 24 bits take two words, the upper 12 bits in the first.

======  ========================================================
Word    Content
======  ========================================================
1, 2    Et, unsigned, tower LSB
3, 4    Ht, unsigned, calibrated jet LSB
5, 6    missing Et magnitude, unsigned
7       missing Et direction, unsigned, 1/4096 of a turn
8, 9    Ex, two's complement
10, 11  Ey, two's complement
12      status flags, below
======  ========================================================

======  ==========================================================================
Bit     Flag
======  ==========================================================================
0       tower clamped: an accepted tower word was above 0x3FF
1       jet clamped: a calibrated jet of either side was above 0x3FF before clamping
2       seed overflow: a side had more than 16 seeds
3       event number disagreement: an eligible link carried another number than the majority
4       no majority: no event number was held by more than half of the eligible links
5       reserved, zero
11:6    number of links that contributed zeros to this event (0 to 36), masked links included
======  ==========================================================================

Jet algorithm
-------------

All arithmetic is on unsigned integers unless stated, and every division is a right shift that rounds towards minus infinity. The host-loaded parameters are listed in the interface specification with their defaults.

Parameters
~~~~~~~~~~

=========================  ==================  ===========  =====================================================
Parameter                  Width               Default      Use
=========================  ==================  ===========  =====================================================
seed_threshold             10                  1            seed condition, taken as at least 1
ht_threshold               10                  10           jets counted in Ht
pileup_coefficient[2][6]   16                  1820         ring pileup estimate, 16 fractional bits
calibration[2][6]          16                  4096         jet calibration, 12 fractional bits
rank_table[2][6][1024]     6                   et >> 4      rank lookup
cosine[2][6][36]           18, signed          see below    Ex
sine[2][6][36]             18, signed          see below    Ey
link_mask                  36                  0            a masked link always contributes zeros
=========================  ==================  ===========  =====================================================

The default tables are written by the committed generator of the model, which the RTL and the model both read.

Raw towers
~~~~~~~~~~

The raw tower of a link is its saturated word when the link is good for the event (see the link rules), and zero otherwise. The raw towers feed the ring pileup estimate, the energy sums and the spy buffer.

Ring pileup estimate
~~~~~~~~~~~~~~~~~~~~

For each side ``s`` and ring ``r`` the 36 raw towers are summed. The estimate is ``estimate = (ring_sum * pileup_coefficient[s][r]) >> 16``, with a 16-bit coefficient whose default 1820 gives the ring mean. Each tower is then corrected as ``corrected = max(raw - estimate, 0)``. The ring sum has 16 bits (at most 36 x 1023 = 36,828), and the estimate fits in 16 bits. A coefficient of zero disables the subtraction.

Seeds
~~~~~

A tower at column ``c`` and ring ``r`` is a seed when its corrected energy ``E`` reaches the seed threshold, ``E >= max(seed_threshold, 1)``, and beats every neighbour ``E'`` of its 5x5 window. The neighbour at the wrapped offset ``(dc, dr)``, with ``dc`` and ``dr`` in -2 to +2 and not both zero, lies at column ``(c + dc) mod 36`` and ring ``r + dr``, and neighbours with a ring outside 0 to 5 do not exist. The comparison depends on the offset:

- strict, ``E > E'``, when ``dc > 0``, or ``dc = 0`` and ``dr > 0``
- greater-or-equal, ``E >= E'``, when ``dc < 0``, or ``dc = 0`` and ``dr < 0``

Each pair of towers within each other's window is therefore compared strictly from exactly one side, also across the wrap, and of two equal towers only the one with the higher wrapped column (or, in the same column, the higher ring) can be a seed. For example, equal towers at (35, 2) and (0, 2) see each other at ``dc = +1`` and ``dc = -1``, so (35, 2) loses and (0, 2) can be the seed. An empty event has no seed, because the threshold is at least 1.

The window sum of a seed is the sum of the corrected towers of its window, with rings outside 0 to 5 left out and columns wrapped. It has 15 bits (at most 25 x 1023 = 25,575) and keeps that width through the card.

Two seeds can never lie within each other's window, because each would have to beat the other. Seeds on one side are therefore at least three columns or three rings apart, which allows at most 12 per ring, 2 per column and 24 per side.

Seed sort
~~~~~~~~~

On each side the seeds are sorted by window sum, highest first, with equal sums ordered by the lower position index. The first 16 become the jets of the side, in rank order 0 to 15. A side with more than 16 seeds sets the seed overflow flag, and the seeds beyond the sixteenth are dropped.

Overlap correction
~~~~~~~~~~~~~~~~~~

A tower in the windows of two jets stays with the higher-ranked one. Jet ``j`` keeps its window sum less the corrected towers of its window that lie in the window of any jet ranked above it, each such tower subtracted once however many higher windows contain it:

``corrected_sum[j] = window_sum[j] - sum(corrected(t) for t in window(j) if t in union(window(i) for i < j))``

The result is floored at zero. Because the claimed towers are a subset of the window, the floor never acts. Only the 16 jets of the side take part, and a dropped seed claims nothing. A jet's own seed tower can never be claimed, because two seeds never lie in each other's window.

Calibration and final sort
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each corrected jet is calibrated with the coefficient of its seed's side and ring, a 16-bit unsigned value with 12 fractional bits (default 4096, that is 1.0):

``jet_et = min((corrected_sum * calibration[s][r]) >> 12, 0x3FF)``

A product above 0x3FF after the shift sets the jet clamped flag. The six jets with the highest ``jet_et`` of the 16 are sent, highest first, and equal values keep their rank order from the seed sort.

Rank
~~~~

Each sent jet's ``jet_et`` is converted to a 6-bit rank through the host-loaded table of its side and ring, ``rank = rank_table[s][r][jet_et]``. There are 12 tables of 1024 entries. The default is ``rank = jet_et >> 4``.

Energy sums
~~~~~~~~~~~

All sums use the raw towers of both sides.

- ``Et`` is the plain sum of the 432 raw towers, 19 bits (at most 441,936).
- ``Ex`` and ``Ey`` are ``(sum(raw(t) * cosine[t])) >> 14`` and ``(sum(raw(t) * sine[t])) >> 14``, where each tower has its own signed 18-bit coefficients with 14 fractional bits. The host folds each ring's calibration into them. The default is ``round(16384 * cos(2 pi (c + 0.5) / 36))`` and the same with sine, for every ring and side. The full sums are formed before the shift, and the results fit in 23 bits.
- ``Ht`` is the sum of ``jet_et`` over the 16 jets of both sides (32 in all) whose ``jet_et >= ht_threshold``, 15 bits.

Missing Et
~~~~~~~~~~

The missing Et vector is ``(mx, my) = (-Ex, -Ey)``. Its magnitude and direction come from a 16-step CORDIC in vectoring mode, with signed 27-bit ``x`` and ``y`` and an angle ``z`` in units of 1/65536 of a turn:

1. If ``mx < 0``, start with ``x = -mx``, ``y = -my``, ``z = 32768``. Otherwise start with ``x = mx``, ``y = my``, ``z = 0``.
2. For ``i`` from 0 to 15: if ``y >= 0``, then ``x, y, z = x + (y >> i), y - (x >> i), z + A[i]``, otherwise ``x, y, z = x - (y >> i), y + (x >> i), z - A[i]``. The shifts are arithmetic, and all three updates use the values from before the step.
3. The magnitude is ``(x * 19898) >> 15``, which removes the CORDIC gain, and the direction is ``(z mod 65536) >> 4``.

``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0``, which is ``round(65536 * atan(2^-i) / (2 pi))``. A zero vector gives magnitude 0 and the direction that the steps produce (0x470). Direction 0 points along the edge between columns 35 and 0, and it increases with the column.

Links
-----

Receiver
~~~~~~~~

Each input pair passes through DELAYF and IDDRX2F, which deliver four bits per gearing cycle in the gearing clock of the link's side. A gearbox forms 12-bit words at a selectable bit offset. The receiver keeps its own frame timing of 192 bit times once it has found the idle words, and checks every frame at that timing. A receiver is in one of three states:

- **Locked**: frames are checked and written to the deskew buffer.
- **Search**: the receiver looks for the idle pattern at every bit offset with its current delay tap. A pattern belongs to the frame period in which its last bit arrives.
- **Alignment**: a fixed procedure of ``R = 18`` frame periods, which starts in the frame after the one in which Search found the pattern. Its first 15 frames scan the delay taps from 0 to 126 in steps of 9, one step per frame, and record in which frames the pattern is found and at which bit offset. The scan runs from tap 63 down to 0 and then from 72 up to 126, each half starting with a load of tap 64, because one frame leaves time for only 24 steps. After the fifteenth frame's idle words the tap is loaded to 64 and moved to the centre of the chosen run. That takes at most 41 steps of two gearing cycles each, so it ends in the first confirmation frame at the latest, before its idle words. The last 2 frames must both show the pattern at the expected offset. If they do, the receiver is Locked from the next frame. If not, or if no step found the pattern, it returns to Search.

A run is a sequence of scan steps that found the pattern at one bit offset. The chosen run is the one that contains tap 64, or else the one whose nearest end is closest to tap 64, with the lower run taken on a tie, and its centre, rounded down to a whole tap, is clamped to taps 23 to 105. Choosing the eye nearest a fixed tap, rather than the widest one, keeps the delay from the pin to the sample within one bit time of a fixed value for every link phase, so the output instant does not depend on which of two eyes the scan saw first.

Search uses the tap that the last Alignment set, or tap 64 after a reset. The tap is held while Locked, so a phase drift of about half a bit period moves the sample across a bit edge and the link realigns. From that point the receiver sees one bit repeated (the drift makes the link later) or one bit lost (earlier), and the frame rules below give the outcome. When the crossing falls in words 0 to 13, that frame fails its CRC and its idle words fail. A repeated bit then costs ``R + 1`` further zero frames, as a one-bit slip does. A lost bit costs ``R + 2``, because the next idle pattern ends one bit before the end of the Search period, so Alignment starts one period later. The drift run moves one link's phase by a whole bit over words 2 to 11 of a frame, so that the sample crosses exactly one edge inside that frame and ends at its old place in the bit.

In frame terms, an Alignment succeeds when at least one of its 15 scan frames and both of its last 2 frames carry correct idle words, whatever frame 16 carries. This holds when the eye is open over at least a quarter of the scan, as in every test.

Out of context at commit ada136f (``flow/ooc.sh link_receiver 160 nowidelut 1 2``), one receiver takes 350 LUT4 after synthesis, 354 logic cells after packing and 273 flip-flops, and reaches 172.1 and 200.6 MHz on seeds 1 and 2. The 36 receivers take 12,744 logic cells against the estimate of 7,900 LUTs for receivers, word alignment, CRC and deskew logic. We derived what each part needs, counting each LUT4 in the part whose registers it alone feeds, so the derived figures are lower bounds. The rows other than the fault toggles were measured at commit 43f1232 (run record of the link receiver area), when the receiver still held its fault counters and took 377 LUT4 and 430 flip-flops, and the shared row is the remainder of the new total:

=============================  ===========================================================  =======  =====  ===
Part                           Derivation                                                   Derived  LUT4   FF
=============================  ===========================================================  =======  =====  ===
Pattern search                 four 24-bit compares with the idle pattern                   32       27     31
Gearbox and CRC                four 4:1 bit selects, CRC-12 step with load, zero test       28       28     66
CRC failure history            16-frame history, count of 0 to 4                            5        5      19
Frame timing and state         cycle and frame counters, decodes, three states              39       45     30
Delay stepping and tap         tap and step counters, settle table of 32 x 7 bits           48       60     19
Eye scan record                run record enables, code compare                             15       18     28
Eye choice                     nearest run, 5-bit sum, code select, confirmation            28       39     16
Header position and window     bias, wrap and window tests, subtraction, index increment    30       31     44
Fault toggles                  event decodes, three toggles                                 3        3      3
Deskew writes and watchdog     36-bit three-way data select, address, seen table            72       72     17
Shared between parts                                                                        -        22     -
Total                                                                                       300      350    273
=============================  ===========================================================  =======  =====  ===

The parts that the estimate covers come to 177 LUT4. The eye scan with its tap control (117), the header position and window test (31) and the fault toggles (3) make up the rest, so the estimate leaves out about half of the receiver's function. The receiver counts no faults itself. Each CRC failure, realignment and window error flips one flip-flop of ``count_toggle``, and the counts are kept in block RAM in the Ethernet domain (Event counters). The toggles have no reset, because a cleared toggle would be counted as a fault.

Frame rules
~~~~~~~~~~~

The rules are stated per frame, so that the model applies them from the injected fault schedule alone, never from a flag of the design.

- A Locked frame whose CRC passes and whose header is in its window is eligible for the event vote. It is good, and contributes its towers, unless the vote rejects it.
- A Locked frame whose CRC fails contributes zeros. The receiver stays Locked.
- A Locked receiver that has seen 4 CRC failures within its last 16 frames (the failing frame included) enters Search in the next frame, so that a link whose sampling point has moved is scanned again. Its failure history is cleared.
- The idle words of a frame arrive after its CRC. When they fail in a Locked frame, that frame is still judged by its CRC, and the receiver enters Search in the next frame.
- Every frame period spent in Search or Alignment contributes zeros.

A one-bit slip in the header, tower or CRC words zeroes that frame (its CRC fails), and the link is back after exactly ``R + 1`` further zero frames when its signal stays clean: one frame in Search, then 18 in Alignment. A slip inside the idle pattern, after its first bit, leaves the frame good but breaks its pattern. Search then finds the next frame's pattern, whose last bit arrives one bit into the following period, so the link is back after ``R + 2`` zero frames. A link that is dead from frame ``a`` to frame ``b`` contributes zeros from ``a`` to ``b + R + 1``.

Alignment begins with the first frame, at the timing of the pattern that Search found, that starts after the end of the Search period in which the pattern was found.

Each fault increments a per-link counter and sets a status bit (interface specification, link status).

Event grid
~~~~~~~~~~

The grid counts event intervals in the right-side gearing domain, which clocks banks 2 and 3 and the transmitters, so that the output timing never depends on a synchronizer. Bank 3 holds links 18 to 26, and they are the only links that define the timing.

The reference is a bit time on bank 3's receive stream. Each bank 3 link has a stored offset from the reference, in bits, with a valid bit. The offsets are host-readable and host-loadable, and are kept through bunch-domain resets and clock loss. Power-on clears them.

Acquisition sets the reference:

1. The grid waits until every unmasked bank 3 link is Locked, or until 256 event intervals have passed since the first of them was Locked.
2. With valid offsets, the reference is ``header - offset`` of the Locked links with valid offsets, taking the value held by more than half of them, or else that of the lowest-numbered of them.
3. Without valid offsets, if every unmasked bank 3 link is Locked, the reference is the earliest of their headers, and every link's offset is measured and marked valid. Earliest means that every other header follows within 96 bit times.
4. Without valid offsets, and with a bank 3 link still not Locked after 256 event intervals, the reference is the earliest header of the Locked links. It is provisional, no offset is stored, and a status bit says so. When every unmasked bank 3 link is next Locked, the grid acquires again by rule 3. The output may then move, which is why the host should load the offsets that were measured on the board.

The grid acquires again, keeping the stored offsets, when for four consecutive events:

- more than half of the Locked links have their headers outside their windows, or
- more than half of the Locked bank 3 links with valid offsets have ``header - reference - offset`` equal to one and the same nonzero value.

Step 1 applies to these acquisitions too, with the 256 event intervals counted from the event that completes the four. The second condition catches a restart upstream that moves every header by less than the window, which would otherwise leave the latency wrong by the shift with no flag. Each acquisition increments a counter and sets a status bit.

Each condition is judged on the event's own headers. For the first, a link counts as Locked for an event when it gave a Locked header with that event's index, under which the header's status is also written (Deskew buffer). Each receiver keeps a Locked and an outside level for each index parity. A header sets the pair of its own event, and the pair of the next event is cleared at bit 12 of the local grid, which the left grid passes with every index it takes. The grid samples each event's pair at bit 168 of the event's interval. By then every header of the event from 96 bit times early to 95 late has reached the grid, through the synchronizers on the left side, and the next clear of the pair has not.

The left grid lags the right one by up to one gearing cycle, so a left header's position reads up to 4 bit times early. A left header that reads 92 bit times late or more therefore sets the pair of the next event, which counts a left header that starts 96 to 93 bit times early with its own event. One that starts 92 to 95 bit times late may be counted with the next event. When such headers decide the first event of the first condition's four, the four end one event late. The event that the rules make ``e + 1`` then leaves at the old reference, and the one they make ``e + 2`` is judged against the old reference, so the moved links give zeros in it.

The grid decides once the headers of an event are in, so an acquisition decided on event ``e`` (the event that completes the four, or the one at which the last unmasked bank 3 link is Locked) moves the grid in the next interval, at bit 132 of the new timing of event ``e + 1``. That point lies after every header of ``e + 1``. Hence:

- The headers of ``e + 1`` are judged against the old reference.
- The headers of ``e + 2`` and later are judged against the new reference, apart from two cases. A bank 2 or 3 header of ``e + 2`` that starts ``64 + g`` bit times or more before the new reference, where ``g`` is the new grid bit (0 to 3), arrives before the restart and is judged against the old one. One that starts 67 bit times or more early is therefore always judged against the old reference and one that starts less than 64 early always against the new one, and tests place no header that starts 64 to 66 bit times early where the two references give different decisions. On the left side, the left gearing domain takes the new timing and the new grid bit only at the boundary of ``e + 2``, and a restart that steps the index back is not taken as a boundary there, so a header of a bank 6 or 7 link in ``e + 2`` that starts less than 6 bit times after the new reference is judged against the old one. From 16 bit times on it is judged against the new one. In between the decision can go either way, and tests place no such header where the two references give different decisions.
- Event ``e + 1`` does not count towards a re-acquisition, because it was collected before the grid moved.
- A header position is counted from the nearest boundary of the current grid, from 96 bit times early to 95 late. ``header - reference - offset`` is reduced modulo 192 to the same range, both in the displacement condition and for the new reference of rule 2, so a move is taken between 96 bit times earlier and 95 later, and the restart names the new interval after the old one whose boundary lies nearest, the grid bits included.

Windows
~~~~~~~

A link's header is in its window when it starts between 12 bit times before and 24 bit times after the reference (one crossing before and two after). This bound applies to every link and includes the offset, so no link may be stored or arrive later than two crossings after the reference. The links of banks 6 and 7 on the left side see the grid through a synchronizer in the left gearing clock, so their decision is exact only outside a guard band of 8 bit times at each edge. The right-side links (banks 2 and 3) are judged exactly, guard bands included, so a header at +24 is accepted and one at +25 rejected. On the left side a header between -20 and -12 or between +24 and +32 bit times may be accepted or rejected. A left-side header accepted at up to +32 must still be written to the deskew buffer before its status is read. Tests place a left-side header in a guard band only where they accept either decision for it, the same for every header of that link until the next clock loss, because the left gearing clock restarts with another phase to the grid. A header outside its window is zeroed and counted. Window errors counted before the first acquisition after a reset takes effect are not defined.

Deskew buffer
~~~~~~~~~~~~~

Each link writes its frames into its own dual-clock PDPW16KD. The slot is the low two bits of the grid event index as the link sees it, never the header. Each slot holds four tower entries of three words and one status entry. The status entry holds the event index (8 bits), the event number, CRC good, Locked, in window and the header's bit position. A watchdog in the link's gearing domain writes a status entry marked missing for every event index in which no header arrived in the window, so a stale slot is never read as good.

Each slot occupies eight addresses, ``address = 8 * slot + entry``, and every word is placed most significant first:

=====  ==========================================================================================
Entry  Content (bits 35:0)
=====  ==========================================================================================
0      minus side rings 0, 1, 2 (words 1 to 3) in bits 35:24, 23:12, 11:0
1      minus side rings 3, 4, 5 (words 4 to 6)
2      plus side rings 0, 1, 2 (words 7 to 9)
3      plus side rings 3, 4, 5 (words 10 to 12)
4      status: 35:28 event index, 27:16 event number, 15 CRC good, 14 Locked, 13 in window,
       12 clamped (a tower word above 0x3FF), 11:0 header bit position from the local grid boundary
=====  ==========================================================================================

The tower words are stored as received, and the tower store saturates them. A missing entry has every flag clear.

The processing domain reads every link's slot at a fixed time after the grid's event marker, status first, and a link is eligible for the event vote only when that status entry has the event index it expects, CRC good, Locked and in window. Only that entry gates the event. Levels synchronized from the link domains are used for host status only, so a fault in a later frame can never zero part of an earlier one.

Event number vote
~~~~~~~~~~~~~~~~~

Among the links that are eligible for the event, the event number held by more than half of them is the event's number. An eligible link with another number contributes zeros and sets the disagreement flag. The other eligible links are good and contribute their towers. When no number has such a majority (including when no link is eligible), every link contributes zeros, the output headers carry 0x000 and the no-majority flag is set, while the disagreement flag stays clear. A masked link is never eligible.

Output
~~~~~~

The output header's first bit leaves at the pins 576 bit times after the reference header's first bit, as the reference is seen on bank 3's receive stream. Seen from the pins, the leave time less 576 bit times follows the reference header at the pin by a fixed offset plus a part of one bit time that depends on the link phase and the chosen tap. The fixed offset is set by the I/O cell and delay-line latencies and is the same for every acquisition, relock and CLKDIVF start phase. With the simulation models of the I/O cells (IDDRX2F and ODDRX2F without delay of their own, and a DELAYF tap of 25 ps, a nominal figure rather than a data-sheet one) the sample takes a bit up to the tap at which the bit's leading edge reaches the sampling edge, so the leave time less 576 bit times equals the delay of the highest tap of the chosen eye. The chosen run always holds the scan step at tap 63, since a run that contains tap 64 holds it and otherwise the run that ends at tap 63 is nearer than the one that starts at tap 72. That eye's highest tap therefore lies between tap 63 and one bit time (83.3 taps) above it, and the output header's first bit leaves at the pins between 1.575 and 3.658 ns, that is between 576.756 and 577.756 bit times, after the reference header's first bit. The centres of such runs lie between taps 31 (a run from 0 to 63) and 94 (63 to 126), so the clamp does not act and the leave time rises with the Locked tap. The top-level testbench fails every frame outside that window. For one link phase the output instant therefore never changes, and over all phases it stays within one bit time. While the bunch domains are in reset, before the first acquisition and while no frame is due, the output links repeat the idle words. Until the grid first acquires after a reset, the idle words keep the cadence that the transmitter started with the edge clocks, and the acquisition moves them onto the output grid, which breaks the idle pattern once. While the edge clocks are stopped the output pins are held low. A re-acquisition moves the reference by ``d`` bit times, counted positive when the new reference is later. Every event whose status was read before the grid restarts is sent at the old reference, including frames that have not yet left, and an event keeps its index across the restart. Events whose status is read after the restart follow the new reference. The status of event ``e`` (Event grid) is read before the grid moves and that of ``e + 1`` after it, so ``e`` is the last event sent at the old reference and ``e + 1`` the first at the new one. A later move of 92 bit times or more, less the old grid bit, is the exception, because the restart then comes after the marker of ``e + 1``, so ``e + 1``, whose headers then lie outside their windows, is read and sent at the old reference and ``e + 2`` is the first at the new one. Event ``e + 1`` is sent only if its output slot starts no earlier than the end of the previous frame, which is the case when ``d >= 0``, and it is then preceded by ``d`` bit times of filler, so the idle pattern is broken once. It carries what its headers gave against the old reference. When ``d < 0`` exactly that event is not sent and the links carry idle words in its slot, while the frame of ``e`` leaves whole. A re-acquisition therefore loses at most one event, and none when the new reference is later. Frames match the model from ``e`` on. After a power-up or a clock loss they are guaranteed to match from the eighth event after the acquisition.

Latency budget
--------------

Cycles are processing cycles counted from the first bit of the reference header at the pins. The processing domain follows the grid through a two-flop event marker, so its schedule lies one cycle later on some power-ups than on others. Buffer margins of at least two cycles on both sides of the processing domain absorb that cycle.

=========================================================  ======  =======
Step                                                       Cycles  Ends at
=========================================================  ======  =======
Reference frame on the wire until the end of its CRC word  28      28
Latest accepted link, 24 bit times plus the 8-bit guard    5.3     33.3
IDDRX2F, gearbox, CRC, status write (6 gearing cycles)     4       37.3
Margin before the status read, marker cycle included       2.7     40
Status read and four tower reads                           5       45
Event number vote and link gating                          1       46
Ring sums, pileup estimate and subtraction                 6       52
Seed lanes, minus side then plus side, one ring per cycle  11      63
Seed sort                                                  5       68
Overlap correction, two jets per cycle                     11      79
Calibration and final sort                                 5       84
Rank lookup, framer, word 1 into the transmit buffer       5       89
Reserve                                                    0       89
Margin before the transmit buffer read, marker included    3       92
Transmit gearbox and ODDRX2F to the pin                    4       96
=========================================================  ======  =======

The schedule cycle ``s`` used in the unit interfaces below is ``s = cycle - 40``. Every stage accepts a new event every 32 cycles. The energy sums run beside the jet path and must be complete, Ht included, by cycle 86 (``s = 46``). The framer's complete frames, with their CRC, are ready at ``s = 48``. A stage that overruns its allotment takes the cycles from the reserve and the table is changed with it.

Deskew depth: a slot is written by cycle 37.3 and read from cycle 40 to 45, and its four tower entries are read a second time from cycle 46 to 50 for the subtractors and a third time from cycle 50 to 61 for the energy sums' streams. The next write to the same slot comes four events later, so four slots still give well over two event intervals of margin. The transmit buffer holds two frames per link, one slot per event index parity.

- The header word is the event number (0x000 without a majority), which the framer gives from ``s = 29``. It is written into the event's slot at the end of cycle 70 (``s = 30``) and read from cycle 92. The previous event's words are all written by the end of cycle 68, and the slot's previous frame, two events back, has been read by cycle 56.
- Word 1 is written at the end of cycle 88, together with ``frame_ready``, and words 2 to 13 follow one per cycle. Words 14 and 15 are not written, because the transmitter inserts the idle words itself.
- The header is read from cycle 92 and each later word two cycles after the one before, so word 1 (read from cycle 94) has the least margin, five cycles, of which the marker capture takes up to one.

After a re-acquisition the grid may give an event marker up to three gearing cycles (two processing cycles) late, and such an event takes those cycles from this margin, which leaves word 1 two to three whole cycles and the header at least 18. The event-grid testbench delays the whole processing schedule to check this. At eight clock phases it passes with the schedule up to four cycles late, and at five cycles word 1 is read before it is written on two of the phases. A marker that a restart has jumped by more than two processing cycles is not given, and its event is not sent.

Clocks
------

===========  =========  ===========================================  =====================================================
Clock        Frequency  Source                                       Used by
===========  =========  ===========================================  =====================================================
bunch        40 MHz     LVDS pair on the upper-left PLL input        PLL reference, loss monitor
edge         240 MHz    PLL CLKOP (VCO 480 MHz) through ECLKSYNCB    IDDRX2F and ODDRX2F, one per side
gearing      120 MHz    CLKDIVF divide-by-2 of each side's edge      gearboxes, alignment, CRC, deskew writes, transmit reads
processing   80 MHz     PLL CLKOS                                    tower store to framer, register bus slave
oscillator   25 MHz     LVCMOS input                                 clock monitor, reset sequencer, soft-reset tag, clock register
ethernet     125 MHz    second PLL from the oscillator               MAC transmit, UDP, request engine, register bus masters, spy reads, event counters
rgmii_rx     125 MHz    PHY RXC                                      MAC receive
===========  =========  ===========================================  =====================================================

One PLL serves both sides. Its CLKOP drives the left ECLKSYNCB directly and the right one through ECLKBRIDGECS, and each side has one ECLKSYNCB and one CLKDIVF shared by its two banks, which is the arrangement that routed (pin and bank plan, Edge clocks). A port on a divided clock gets that divided clock, or a phase of it, at the unit boundary, never the clock it was divided from.

Clock crossings
~~~~~~~~~~~~~~~

======================================================  ============================================================
Crossing                                                Method
======================================================  ============================================================
gearing to processing, link data                        one dual-clock PDPW16KD per link, read at a fixed grid time
processing to right gearing, output frames              dual-clock buffer read at a fixed grid time
grid event marker, right gearing to processing          two-flop capture of a toggle, one cycle of uncertainty
grid event index, right to left gearing                 Gray-coded index through two flops
grid bit, right to left gearing                         two flops for each left bank, changes only at acquisition
left event levels, left gearing to the grid             two flops per bit, set by a header and cleared once per two intervals, sampled in between
link status, left and right gearing to processing       one link selected by the held address, through a partial-OR register and two flops, taken when two samples agree
stored offsets, right gearing to processing             one offset selected by the held address, through a partial-OR register and two flops, taken when two samples agree
grid status, right gearing to processing                two flops, the count taken when two samples agree
stored offset write, processing to right gearing        toggle through two flops, link and value held from the toggle
link mask, processing to right gearing                  two flip-flops per bit, written only while the run bit is clear
realign strobe, processing to left and right gearing    toggle through two flops on each side, link number held from the toggle
ethernet and processing or oscillator, registers        request and acknowledge handshake with a time-out
oscillator resets and clock presence to ethernet        two-flop synchronizers in the bus masters and the request engine
reply toggle, ethernet to oscillator                    two flops, releases a taken soft-reset tag
processing to ethernet, spy buffer                      dual-clock DP16KD, read only while frozen
rgmii_rx to ethernet                                    asynchronous FIFO with Gray pointers
ethernet reset to rgmii_rx                              reset synchronizer
FIFO flush request, ethernet to rgmii_rx                reset synchronizer, works without RXC
FIFO flush acknowledge, rgmii_rx to ethernet            two-flop synchronizer
RXC presence, rgmii_rx to ethernet                      divided toggle through two flops, 511-cycle time-out
slot straps to ethernet                                 two-flop synchronizers, read once after each reset
cut bus access, ethernet to oscillator                  two-flop synchronizer, releases a taken soft-reset tag
spy buffer frozen level, processing to ethernet         two-flop synchronizer
processing reset to ethernet, spy buffer                two-flop synchronizer, clears the frozen level's synchronizer
bunch and PLL lock to oscillator                        toggle and level synchronizers
fault toggles, left and right gearing to ethernet       toggle through two flops, one per link and fault, counted in block RAM (Event counters)
disagreement toggles, processing to ethernet            toggle through two flops, one per link, counted in block RAM (Event counters)
======================================================  ============================================================

Inside each IDDRX2F and ODDRX2F the edge clock hands the data to the gearing clock of its side, which the side's CLKDIVF divides from the same edge clock and starts while the ECLKSYNCB holds it stopped, so the two are related by construction. nextpnr-ecp5 gives the edge clock no timing and every sink of a global clock 0 ns (run record of the hold probe), so neither this transfer nor the skew of the gearing and processing trees at the deskew buffers and the transmit buffers is timed by a tool here. Both buffers are dual-clock block RAM read at a fixed grid time, which leaves whole cycles between write and read, and the transfers inside the I/O cells are checked only in simulation against the primitive models.

Where a read selects one of many asynchronous sources, the select comes from the held bus address and is settled before the first synchronizer stage samples it, so only the selected source can change during the read. Status fields can change in several bits, so they are taken once two consecutive samples agree, within 16 processing cycles. A toggle crossing carries a strobe and holds its data from the toggle on, so its strobes must come at least four target cycles apart. Host strobes come from separate bus accesses, which are more than 16 ethernet cycles apart.

Host protocol model
~~~~~~~~~~~~~~~~~~~

The replay and ordering rules of the host protocol, the register bus crossing and the soft-reset crossing are model-checked in Murphi with ``make model``, which runs outside CI (run records of the host protocol model check and of the model with the busy level). Three models are run:

- The message model holds two hosts sending two and one requests, a network that drops, reorders and copies datagrams (two in flight, one copy per run), the engine, the spy-arm and soft-reset tags, a fault counter, and one clock loss or Ethernet reset.
- The register bus model follows the processing master, its synchronizers and the slave edge by edge, with the busy level, every stage of the processing registers including the registered tag compare, and a link_status read that takes 5 to 16 processing cycles. A spy_arm write, a parameter write and a link_status read are repeated once, with at most two clock losses or oscillator-domain resets and one Ethernet reset.
- The soft-reset model holds the oscillator master and slave with the busy level, the soft-reset tag, access_cut, the reply toggle, the clock monitor's restart and the engine's wait for the bunch reset, with four to six Ethernet edges per oscillator edge.

The first flop of each request, busy, acknowledge and access_cut synchronizer may resolve one edge late. The models check that each tag acts at most once, that status 0 means the write was done, that a reply carries its own request's sequence number and results, that counters never decrease as a host sees them, that no reply leaves after its request's soft reset, that the master never takes a stale acknowledge, that the slave never takes a changed address, that writes are at least two processing cycles apart, that a soft-reset tag taken by a cut access is released before the next oscillator access, and that the engine and the bus always return to idle.

The register bus follows these rules:

- The master starts an access only after request, acknowledge and the slave's busy level have all been low for a quiet time: 16 Ethernet cycles towards the processing domain and 36 towards the oscillator domain. With the busy level the models fail at 7 and pass at 8 cycles towards the processing domain, and fail at 15 and pass at 16 towards the oscillator domain, because after an Ethernet reset the cut access's late acknowledge was taken as the answer to the next one. Without the busy level the processing master fails even at 40, because a link_status read holds the slave for up to 18 processing cycles, so the busy level is required there.
- While the synchronized reset from the oscillator domain is asserted, the master answers at once without an access: status 4 when the bunch clock is absent, 3 otherwise.
- After the 2 us time-out the master goes on to the next operation.
- The address, data, toggle and synchronizer flip-flops of the Ethernet side have no reset.
- The slave compares a tag in one stage and registers the result. In the next stage it stores the tag and starts its action together, and does neither in reset. The tag registers have a power-on reset only.
- The soft-reset tag is written over the oscillator register bus and compared there. The reset acts on the reply toggle that the engine gives after the reply's last byte, or at once on an Ethernet reset, and the engine takes no new request until the reset is asserted. An Ethernet reset that cuts an oscillator access raises access_cut until its quiet time has passed, so a tag taken by the cut write is released at once.

The models leave out any meeting of the two masters, which share only the engine and the bunch reset, the realign register's link field, read data, status 3 against 4 and status 7, the run bit, spy reads and malformed requests, hosts choosing equal tags and the wrap of the tag window, more than one copy or disturbance per run in the message model, the length of the time-out, oscillator edges outside four to six Ethernet edges, and metastability of more than one edge or on the reset, reply and soft_reset_active synchronizers.

Resets and recovery
-------------------

Each reset is synchronous to its domain, asserted asynchronously and released through a two-flop synchronizer. No port accepts a transfer while the logic behind it is in reset: a register access to a domain in reset, or whose clock has stopped, is answered with an error code and has no effect.

============================================  ==========================================  ===========================================================  ================================================================
Domain                                        Reset by                                    Clears                                                       Keeps
============================================  ==========================================  ===========================================================  ================================================================
oscillator                                    power-on                                    everything                                                   nothing
bunch domains (edge, gearing, processing)     clock monitor, host soft reset              pipelines, link states, partial event, output frames         tables, parameters, run state, stored offsets, fault counters
one link                                      loss of its idle words, CRC rule, host      that link's alignment, for Search and Alignment              everything else
ethernet                                      power-on, loss of its PLL lock              MAC, UDP, engine, bus masters, counter and spy reads         the trigger path, untouched, and the fault counts
rgmii_rx                                      ethernet reset, loss of RXC                 receive FIFO entries, the cut frame counted once             FIFO pointers, except on loss of RXC
============================================  ==========================================  ===========================================================  ================================================================

During a bunch-domain reset the output links repeat the idle words. The tables, parameters and stored offsets are kept because they live in registers and block RAM that only power-on clears.

On the host side we reset the processing register slave, the processing registers and reads and the spy capture with the bunch domains, and the oscillator slave and registers at power-on only. The one-shot tags, the run bit and the spy memory have no reset but the configuration. A host strobe reaches the gearing domains as a toggle, so a reset of either side alone never shows as a strobe. A realign that arrives while its side is in reset is dropped, since every link restarts in Search anyway. An offset write is kept through a bunch-domain reset, because its crossing is reset by power-on only, and reaches the grid when the right gearing clock runs again.

Clock loss and recovery
~~~~~~~~~~~~~~~~~~~~~~~

The monitor in the oscillator domain watches a divided toggle of the bunch clock and the PLL lock. The bunch clock is declared lost when no toggle is seen for 24 oscillator cycles (0.96 us), or when the lock falls. The bunch domains are then held in reset and the partial event is discarded.

Recovery needs no host action:

================================================================  ==============  ==========
Step                                                              Time            Note
================================================================  ==============  ==========
Stable bunch clock seen for 2**15 oscillator cycles               1.31 ms
PLL lock                                                          15 ms or less   assumed, from the device data sheet
Lock held for 2**12 oscillator cycles                             0.16 ms
ECLKSYNCB stop, CLKDIVF reset, IOLOGIC reset, restart             1 us
Link Search and Alignment (1 + 18 frames, plus one frame slack)   8 us
Grid acquisition, worst case with a link missing                  256 events      102 us
Total                                                             16.6 ms         limit 50 ms
================================================================  ==============  ==========

After recovery the outputs resume at the same 48-crossing latency from the stored offsets.

Unit interfaces
---------------

The processing-domain units share the clock ``clock`` (80 MHz), the synchronous reset ``reset`` and the one-cycle pulse ``event_start`` at ``s = 0``. A unit's outputs are registered and held until the same point of the next event. Multi-dimensional buses are packed, side outermost, then ring, then column.

==================================  =====================================  =========  ===============================================
Signal                              Width                                  Valid at   From, to
==================================  =====================================  =========  ===============================================
tower_stream[36]                    10 each                                s = 12-23  tower store to energy sums, one group per cycle
corrected_tower[2][6][36]           10 each                                s = 9-12   tower store to seed lanes
lane_tower[36]                      10 each, tower_first[2]                s = 10-21  seed lanes to overlap units, one ring per cycle
event_number, event_flags           12, 6 (flags bits 0, 3, 4 and count)   s = 7      tower store to framer
link_disagreement[36]               1 each                                 s = 7      tower store to disagreement counters
seed_valid[2][36], window_sum       1, 15 each, seed_strobe[2], seed_ring  s = 12-23  seed lanes to sorters, one ring per cycle
jet_sum[16], jet_valid[16]          15, 1 each                             s = 28     sorter to overlap unit, per side
jet_column[16], jet_ring[16]        6, 3 each                              s = 28     sorter to overlap unit, per side
final_et[6], final_position[6]      10, 8 each, final_valid[6]             s = 44     overlap unit to framer, per side
calibrated_et[16]                   10 each, calibrated_valid[16]          s = 44     overlap unit to energy sums (Ht), per side
et, ex, ey, met, met_phi, ht        19, 24, 24, 24, 12, 15                 s = 46     energy sums to framer
frame_word[3][16]                   12 each, frame_ready                   s = 48     framer to transmit buffer, word 0 from s = 29
==================================  =====================================  =========  ===============================================

A reset of the processing domain ends every event in flight. A unit drives its valid flags and ready pulses low during the reset and until the first event whose ``event_start`` comes after the reset ends, and that event is processed in full. Parameters and tables change only while the run bit is clear, and a unit may take a new value at any cycle. Host writes must come at least two processing cycles apart, because a coefficient write that meets a read of the same block RAM word is held for one cycle. A write is also held when a reset that starts in the cycle before it reaches the block RAMs cancels such a read, because the reset is kept out of the hold's decode. The register bus leaves at least 23 cycles between two accesses (Host port of the core). Inputs outside their stated valid cycles (for example the seed inputs while ``seed_strobe`` is low) carry no meaning.

The tower store gives the raw towers to the energy sums as 36 streams, one per column, on ``tower_stream``. In cycle ``s = 12 + g``, for ``g`` from 0 to 11, stream ``c`` holds the raw tower of column ``c`` in the frame's tower word ``g``, that is ring ``g mod 6`` of side ``g / 6`` (minus side first). In other cycles ``tower_stream`` carries no meaning. The store reads each link's deskew slot a third time for the streams, entry ``k`` from ``s = 10 + 3k`` to ``s = 12 + 3k``, so the raw towers are not held in flip-flops. The energy sums register the streams once more and put them on ``spy_tower`` with ``spy_group = g`` and ``spy_valid`` at ``s = 13 + g``, for the spy buffer.

The tower store loads its corrected towers one deskew entry at a time, so the minus side's rings 0 to 2 are valid from ``s = 9``, rings 3 to 5 from ``s = 10``, and the plus side's from ``s = 11`` and ``s = 12``. Each group is held until the same cycle of the next event.

The seed lanes take the minus side first and then the plus side through one set of comparisons and window sums, one ring per cycle. Ring ``r`` of the minus side is delivered with ``seed_strobe[0]`` high at ``s = 12 + r``, and ring ``r`` of the plus side with ``seed_strobe[1]`` high at ``s = 18 + r``, with its number on ``seed_ring``, of which each sorter has its own copy. Each sorter takes its side's six rings and holds its jets from five cycles after the last ring, and the overlap units start both sides at ``s = 28``. The minus side's sorter takes its inputs through one more register, because the lanes lie across the die from it and it has six cycles to spare, so its jets hold from ``s = 23``. The register comes after the compaction of each aligned group of three columns, so it holds a valid bit, the window sum and the seed's offset in the group for each of the 12 groups, 216 bits in place of the 576 of the lanes, and the seed's column is formed after it. A group holds at most one seed of a ring, because towers up to two columns apart lie in each other's windows, so the offset is taken straight from the group's two upper seed flags. A jet's seed is given as its column and ring rather than as the position index, so that no table splits the position on the way to the window decode. The plus side's sorter loads its jets at the end of ``s = 27``, so the overlap units take pair 0 straight from the sorters' registers and select each later pair a cycle ahead.

The overlap units take their tower tables from the lanes rather than from the tower store, so that each column sends one tower per cycle towards them instead of twelve. Each lane puts the corrected tower of its column that it is testing on ``lane_tower``: ring ``r`` of the minus side at ``s = 10 + r``, with ``tower_first[0]`` high at ``s = 10`` only, and ring ``r`` of the plus side at ``s = 16 + r``, with ``tower_first[1]`` high at ``s = 16`` only. In other cycles ``lane_tower`` carries no meaning. An overlap unit takes the six rings that start with its side's ``tower_first`` pulse and writes them into its tower table in the eleven cycles after the pulse, so the plus side's table is complete at ``s = 27``, before the first jet pair is read at ``s = 29``. The overlap units, the energy sums and the framer keep the cycles of the latency budget.

Host port of the core
~~~~~~~~~~~~~~~~~~~~~

The processing registers reach the tables and parameters through the host port of ``salado_core``, and the core gives the Ethernet domain one disagreement toggle per link. Addresses are those of the register map.

===================  =====  ======  =================================================================
Signal               Dir    Width   Meaning
===================  =====  ======  =================================================================
host_write_enable    in     1       one cycle, a write of ``host_write_data`` to ``host_write_address``
host_write_address   in     20      register address
host_write_data      in     32      write data
host_write_refused   out    1       one cycle after a table or parameter write while the run bit is set
host_read_enable     in     1       one cycle, a read of the entry at ``host_read_address``
host_read_address    in     15      cosine, sine or rank address only
host_read_done       out    1       one cycle, with the entry in ``host_read_data``
host_read_data       out    32      the entry in its low bits, zero above
disagreement_toggle  out    36      one change per counted disagreement of each link, no reset
===================  =====  ======  =================================================================

Writes are taken only while the run bit is clear and refused otherwise, as above. The core registers the decode of a write once, and each table unit then takes the write into registers of its own next to its block RAMs, so that no path from the shared write registers reaches a block RAM. A write therefore reaches its target a few cycles after ``host_write_enable``, which is high in cycle 0, while the slave's ``acknowledge`` rises in cycle 3:

=================  ========================================
Target             Written at the end of cycle
=================  ========================================
run bit            0
parameters         1
rank tables        2
cosine, sine       4, or 5 when the write is held
=================  ========================================

A write that a table unit has taken completes even if a reset follows, so a write answered with status 0 is never lost. The next access reaches the core no sooner than cycle 23 at the nominal clocks. The master sees ``acknowledge`` through two flip-flops and drops ``request``, and the slave sees that through two more and clears ``busy`` from cycle 7. The master raises ``request`` again only after it has seen ``busy`` low through two flip-flops and waited its quiet time of 16 ethernet cycles, at least 144 ns after ``busy`` falls, so the slave first samples it in cycle 19. Its synchronizer, its capture register and the two stages of the processing registers bring the access to the core four cycles later. A table read issued right after a write's acknowledge, in the same request or the next, therefore returns the new entry.

A table read is taken at any time and returns the entry in use, because it reads the memory that the datapath reads. The read waits in its unit for a cycle in which the datapath leaves the read port free, so no datapath read is moved or changed and no block RAM is added:

- A cosine or sine read uses the read port of lane 0 of the energy sums, since every lane holds both tables. The lanes read their groups from ``s = 11`` to ``s = 22`` and leave the port free in the other 20 cycles of the event. The words of a host read reach the lane's multipliers in such a cycle with a tower of zero and no valid tag, so no sum takes them.
- A rank read uses the second read port of the first of the framer's three copies of the rank tables, each of which holds the tables of both sides. The framer reads its copies at ``s = 45`` and ``s = 46`` and uses each round's ranks in the cycle after it. A rank read still waits out ``s = 44`` to ``s = 46``, which keeps the waits below, and a host read in any other cycle, ``s = 47`` included, leaves the frames unchanged.

The time of a table read from the slave's ``access_valid`` to ``access_done`` is given below in processing cycles, against 4 for an ordinary register read. The processing registers register their address decode before they pass an access on, which adds one cycle to every access.

============  ===========  =======  ========
Table         Port in use  Wait     Total
============  ===========  =======  ========
cosine, sine  12 of 32     0 to 12  10 to 22
rank          3 of 32      0 to 3   9 to 12
============  ===========  =======  ========

The longest read, 22 cycles or 275 ns, stays far below the 2 us time-out of the register bus master. The slave holds its busy level through the whole access, so the master's quiet time does not depend on its length. The register bus model is also run with reads of up to 48 cycles, and passes. A table read that has no answer after 48 cycles gets status 1 from the processing registers. That happens only without a core, as in the request engine's bench.

The tower store gives ``link_disagreement`` at ``s = 7`` and holds it until the next event. Bit ``n`` is set when link ``n`` was eligible for the vote, the event had a majority and the link carried another number, which is the condition of the disagreement flag taken per link. For each such event ``disagreement_counters`` flips bit ``n`` of ``disagreement_toggle`` at ``s = 7``, except during a reset, and the Ethernet domain counts the changes in 16 bits per link (Event counters). The toggles have no reset, as the receivers' fault toggles, so the counts wrap, only the configuration clears them, and they keep through bunch-domain resets. Event markers come at least 30 processing cycles apart, which leaves at least 45 Ethernet cycles between two changes of a toggle after both synchronizers. Out of context the unit takes 37 LUT4 and 43 flip-flops, against 153 LUT4 and 1,776 flip-flops for the serial Gray counters that it replaces.

Unit sizes
----------

Logic is counted as LUT4 after ``synth_ecp5 -nowidelut``, with a carry cell as two, and as logic cells after packing. Each unit was synthesized, placed and routed alone with ``flow/ooc.sh``. The link receiver's size is derived under Receiver above.

Carry chains
~~~~~~~~~~~~

yosys ties the carry input of every chain to a constant and gives every last carry output a net, and nextpnr then adds a feed-in carry cell before the chain and a feed-out carry cell after it, two logic cells each. ``flow/open_carry.py`` runs on the netlist after yosys, in the full flow and out of context. It leaves a carry output that nothing reads unconnected, and where a chain head has a constant carry input and nothing reads its first sum, it folds the constant into the head's first half, whose LUT4 then gives 0 and whose LUT2 gives the half's carry out, so the carry input is left unconnected. The pass checks every rewritten head on all values of its inputs and of the carry input, and changes no output that is read.

``rtl/core/carry_compare.sv`` places unsigned comparisons on one chain, one half per bit. The first half of each comparison starts it from its LUT2 and passes the result of the comparison before to its sum, so ``COUNT`` comparisons of ``WIDTH`` bits take ``COUNT * WIDTH + 1`` halves and no feed cell, against 14 logic cells for an inferred 10-bit comparison. Each seed lane runs its thirteen comparisons on two such chains. The chain is proved equal to ``>=`` and ``>`` for every input (``tests/flow``).

===================================  ==============  ======================================================
Figure, whole design after packing   Logic cells     Command and commit
===================================  ==============  ======================================================
Before the pass                      72,707 (86.9%)  ``make pack``, commit ef5c2bf
With the pass, lanes unchanged       69,701 (83.3%)  ``make pack``, commit e3c7437 with the pass of d61f2e8
With the pass and the lanes' chains  68,855 (82.3%)  nextpnr packing, commit d61f2e8
===================================  ==============  ======================================================

At commit d61f2e8 the pass opens 474 carry inputs and 702 carry outputs and keeps 545 carry inputs, those of adders whose first sum is read. The seed lanes alone take 13,119 logic cells and reach 159.1 and 138.5 MHz on seeds 1 and 2 (``flow/ooc.sh seed_lanes 107 nowidelut 1 2``).

Tower store
~~~~~~~~~~~

The store's size is set by the 108 towers of a deskew entry, which it saturates, sums, subtracts from and streams in every cycle from ``s = 2`` to ``s = 22``, and not by the vote.

- Saturation takes one LUT4 per bit of the last entry, which goes from the deskew buffers straight into the raw towers, so 1,080. The earlier entries and the second reads pass through the same LUTs.
- The 108 subtractors take five carry cells each, and each corrected tower has its own reset gate for each of the four entries, so 1,512.
- Each ring sum needs 35 two-operand adders on carry chains, 1,338 for the three rings. As carry-save logic in LUTs the same sums took 2,061.
- The vote counts 14 sets of 36 bits at about 58 LUT4 each, compares 12 of the counts with half the eligible links, and compares every eligible number with the candidate in 8 LUT4 per link, about 1,200 in all.
- Each stream bit takes one of the three saturated words on its link's read port through an AND-OR with a per-link select that carries the agreement gate, two LUT4 per bit, 720.
- The status checks need 7 LUT4 per link (252) and the coefficient select 3 per bit (144). The clamp and output flags, the schedule and the limit take about 160.

The flip-flops follow from the schedule. The corrected towers hold 4,320 bits for a whole event, and the first three entries wait in 3,240 bits for the last one at ``s = 5``. The subtractors do not take their entries from that pipeline but from a second read of the deskew buffers, because each buffer still holds the event's slot and its read port is idle after ``s = 4``. Entry ``k`` is read again at ``s = 6 + k``, and its saturated towers are registered once, in 1,080 bits whose synchronous reset is the link's agreement gate, so that they meet the entry's limit at ``s = 8 + k``. Carrying the entries from the first reads to the subtractors took 3,240 bits, and reading them from the held raw towers would need a one-of-four select, three LUT4 per bit. The energy sums' streams come from a third read, entry ``k`` from ``s = 10 + 3k`` to ``s = 12 + 3k``, in 360 bits. Until commit 7d7d2ef the store held the raw towers for the energy sums in 4,320 flip-flops, and the sums selected their streams from them through another 4,080.

The second and third reads also enter the saturation pipeline from ``s = 8``. By then the last entry has left it for the ring sums and the clamp flags have been taken at ``s = 6``, so the ring sums, the limits and the flags see the first reads only. The third reads need each link's slot to hold until ``s = 21``, which the deskew depth gives (Latency budget).

nextpnr adds a feed-in and a feed-out cell to every carry chain whose carry ends are connected, so in the two commit columns below, made before commit d61f2e8, the logic cells exceed the LUT4 count by four per chain. From that commit on, flow/open_carry.py opens the carry ends that no output needs (Carry chains, above). The last two columns were made with ``flow/ooc.sh tower_store 107 nowidelut 1 2``, on the store with the second reads and at commit 7d7d2ef.

=========================  =======  ==================  ==================  ==================  ==================
Figure                     Derived  Commit 43f1232      Commit 97063c9      Second reads        Streams, 7d7d2ef
=========================  =======  ==================  ==================  ==================  ==================
LUT4 after synthesis       6,450    6,680               5,788               5,821               6,633
Logic cells after packing  7,360    7,282               6,702               6,493               7,305
Flip-flops                 10,350   16,297              16,363              14,242              10,433
Block RAM, multipliers     0, 3     0, 3                0, 3                0, 3                0, 3
Fmax, seeds 1 and 2        107      120.1, 109.5 MHz    120.5, 124.3 MHz    125.7, 121.2 MHz    126.8, 134.1 MHz
=========================  =======  ==================  ==================  ==================  ==================

The store needs about 6,400 LUT4 against the estimate of 4,200. Saturation, the subtractors and the ring sums alone need 3,930, so the estimate cannot be met with this schedule. The streams' 720 LUT4 replace 1,440 in the energy sums.

Energy sums
~~~~~~~~~~~

The energy sums take 36 streams per cycle in 12 groups, one per column, from the tower store, so most of the unit is set by the 72 products per cycle.

- The store selects each stream's word at its link's read port (Tower store), so the unit holds no raw towers and selects none. Until commit 7d7d2ef it read 24 towers per cycle in 18 groups from the store's held raw towers, and the selection took 1,440 LUT4 and 4,080 flip-flops.
- The cosine and sine trees add 36 products of 28 bits in 35 adders each, 1,047 LUT4 per tree on carry chains, and the tower tree needs 417.
- Ht needs 32 comparisons, 320 gates and 31 adders, about 1,080 LUT4. The CORDIC runs two passes through four stages of two rotations, so that every shift is a choice of two and takes one LUT4 per bit together with the direction. Its eight rotations of 70 bits need about 1,220 LUT4.
- The multipliers read their own 360-bit copy of the streams, because a register shared with the tower tree was placed far from the multiplier rows.
- Each of the 18 lanes reads one cosine and one sine word per cycle, each holding the coefficients of its two columns, so the lanes take 36 block RAMs, 12 more than with 24 streams.
- nextpnr adds a feed-in and a feed-out carry cell to every carry chain whose carry ends are connected, so in the commit columns below made before commit d61f2e8, each of the 145 chains costs four logic cells more after packing than after synthesis.

=========================  =======  ==================  ==================  ==================  ==================  ==================
Figure, one unit           Derived  Commit 50e6660      Commit 370c2c4      Commit ef5c2bf      Local write stages  Commit 7d7d2ef
=========================  =======  ==================  ==================  ==================  ==================  ==================
LUT4 after synthesis       5,200    7,036               5,653               5,874               5,795               5,221
Logic cells after packing           7,574               6,191               6,460               6,009               5,495
Flip-flops                          5,165               9,283               9,668               9,723               7,686
Block RAM, multipliers     36, 74   24, 50              24, 50              24, 50              24, 50              36, 74
Fmax, seeds 1 and 2        107      110.4, 111.4 MHz    101.9, 103.1 MHz    123.6, 117.1 MHz    120.3, 118.0 MHz    133.0, 128.9 MHz
=========================  =======  ==================  ==================  ==================  ==================  ==================

Seeds 3 and 4 reach 103.7 and 105.3 MHz at commit 370c2c4 and 123.9 and 123.7 MHz at commit ef5c2bf. At commit 370c2c4 the worst paths ran from the tower register through a multiplier to its product register, with about 6.3 ns of routing, and through the two chained rotations of a CORDIC stage, with five LUT4 levels and two carry chains. With the CORDIC shortened, the decode of the group being read reached the block RAM write enables through nine LUT4 levels, so the rows being read were then decoded a cycle early. In the placed full design (``flow/pnr.sh place``, seeds 1 and 2) the host writes then set paths of 17.3 and 15.1 ns against 12.5 ns by the estimate of ``scripts/placed_paths.py``, the worst of seed 1. They ran from the shared write registers through the division by 36 that gave the row, the compare with the rows being read and the held-write select into the byte enables of the lane RAMs, 21 logic levels in all. The unit now takes each write through three register stages of its own (Host port of the core). The row comes from a 128-word table on the address above its two low bits, because the division alone took 8.6 ns out of context, and the write is compared with the groups of the next cycle, so the lane RAMs' write addresses and data come straight from registers and their byte enables through one LUT4. Placements of the changed design on the same seeds give at most 6.8 and 7.0 ns into the lane RAMs' write ports, and the worst processing path of both is then the framer's rank lookup.

The last two columns were made with ``flow/ooc.sh energy_sums 107 nowidelut 1 2``. The same command on the unit before the write stages gives 5,874 LUT4, 6,090 logic cells, 9,668 flip-flops and 119.3 and 125.8 MHz. After the change the worst path of both seeds lies in the CORDIC, which the change leaves alone, so the lower figure of seed 2 comes from the placement and not from the write path.

The unit takes about 5,500 logic cells against the estimate of 3,000. The three adder trees, Ht and the CORDIC alone need 4,811 LUT4, so the estimate cannot be met with 36 streams, and the 74 multipliers (72 and two in the CORDIC) are close to the estimate of 72.

Overlap unit
~~~~~~~~~~~~

Each jet reads 36 block RAM ports, so two parts of the unit are set by the tower table and not by the jet count. A one-of-six select with an encoded select needs three LUT4 per bit, and a one-of-eight select four.

- The table write takes one of six delayed columns for each of the 36 rings of the banks, 360 bits, so it needs 1,080 LUT4.
- The claimed sums add 36 towers per jet in 35 two-operand adders, 864 for both jets of a pair.
- The claim bits need five LUT4 per block RAM port once the column shared by both jets is formed per bank, 384 in all, and the claim map one per bit, 216.
- Pair select, position tables, window and bank address decode need about 610, and the correction, the coefficient select, the clamp and the final sort about 700. The position tables have since gone, because the sorters now give each jet's column and ring, but the estimate still counts them.

=========================  =======  ==================  ==================  ==================
Figure, one unit           Derived  Commit 50e6660      Commit 7be6955      Commit aab75cd
=========================  =======  ==================  ==================  ==================
LUT4 after synthesis       3,950    5,091               4,184               4,033
Logic cells after packing           5,381               4,538               4,203
Flip-flops                 3,420    3,291               3,475               3,457
Block RAM, multipliers     36, 2    36, 2               36, 2               36, 2
Fmax, seeds 1 and 2        107      135.3, 127.0 MHz    137.0, 143.9 MHz    150.3, 142.4 MHz
=========================  =======  ==================  ==================  ==================

The two units take about 9,100 logic cells against the estimate of 3,600 for both. The table write and the claimed sums alone need 3,888 for the two, so the estimate cannot be met with this tower table. The figures and commands are in the run record of the overlap unit area.

The last column is commit aab75cd, whose unit takes column and ring from the sorter (``flow/ooc.sh overlap_unit 107 nowidelut 1 2``). In the full placements of the seventeenth full-size run record, the first pair ran from the sorter's position registers through the column and ring tables and the window decode, 12.3 to 12.7 ns against 12.5 ns. The LUT4 levels left on that path are the first-pair select and the window decode. The unit before the change gives 4,354 logic cells and 136.6 and 137.1 MHz with the same tools, and the packing and Fmax figures compare with these rather than with the commit column. The seed sorter keeps its size (5,160 and 5,161 logic cells) and gives 121.3 to 125.0 MHz on seeds 1 to 6, against 117.2 to 128.6 MHz before.

Output framer
~~~~~~~~~~~~~

The framer's size is set by its rank tables. A copy of the tables holds all 12 tables, 12,288 entries of 6 bits, in six block RAMs of 16,384 by 1 bit, and gives two lookups per cycle. Each copy holds both sides because ``$readmemh`` cannot load one side's half of the table file. One side's tables alone would fit in three block RAMs, and four such copies would give the same lookups in 12.

The jets arrive at ``s = 44`` and the frames load at the end of ``s = 47``, so every rank must leave the block RAMs by ``s = 47``. With two copies the 12 lookups took three rounds from ``s = 44``, and the first round's address came from the overlap unit's registers through the jet select, the position split and the table offset, seven or eight LUT4 levels in front of the block RAM address pins. In the placements of the full design described under Energy sums these were the worst processing paths, 15.4 to 18.6 ns against 12.5 ns by the estimate of ``scripts/placed_paths.py``. The address is now registered at the end of ``s = 44``, which leaves ``s = 45`` and ``s = 46`` for the lookups. Six lookups per cycle need three copies.

- Copy ``c`` reads jet ``c`` of both sides at ``s = 45`` and jet ``c + 3`` at ``s = 46``, the minus side on its first port. The address pins come from the address registers through at most one LUT4, the host write or read select.
- The ring is found from the position modulo 3, taken on each half of the position, and its parity in three LUT4 levels, so the address registers are four or five LUT4 levels from the overlap unit's outputs.
- The frame CRC takes the header and the jets' positions from registers before the ranks arrive, so only the ranks of each round pass through a parity tree on their way from the block RAMs.

The columns below were made with ``flow/ooc.sh output_framer 107 nowidelut 1 2``. Out of context the worst path of both seeds with three copies runs from a rank block RAM's data output through that parity tree, 8.4 and 8.5 ns, of which 4.1 to 4.3 ns is the block RAM's clock to output.

=========================  ==================  ==================
Figure                     Two copies          Three copies
=========================  ==================  ==================
LUT4 after synthesis       1,199               1,248
Logic cells after packing  1,201               1,250
Flip-flops                 733                 848
Block RAM, multipliers     12, 0               18, 0
Fmax, seeds 1 and 2        120.3, 116.6 MHz    119.1, 117.5 MHz
=========================  ==================  ==================

The rank tables now take 18 block RAMs and the transmit buffer one more, against the estimate of 12 for the rank tables, the framer and the transmitters. The full design has not been placed with three copies.

Host units
----------

The host units below are built and tested alone. The request engine, the register bus and the register blocks are not yet part of the top level.

Host network layer
~~~~~~~~~~~~~~~~~~

The network layer (``udp_endpoint``) takes the PHY's RGMII, checks every frame and hands the UDP payload of a good request to the request engine, one byte per cycle. It answers ARP requests for the card's own address and sends the engine's replies. A frame is taken after one or more preamble bytes of 0x55 and the SFD. The receive side runs on ``rgmii_rxc`` as far as a 16-entry FIFO with Gray pointers, and everything after the FIFO runs on the ethernet clock. The card's MAC address is 02:5A:1A:00:00:(0x10 + slot) and its IPv4 address 10.74.1.(16 + slot), from the slot straps read after each Ethernet reset.

==================  =====  =====  ======================================================================
Port                Dir    Width  Meaning
==================  =====  =====  ======================================================================
clock               in     1      ethernet clock, 125 MHz
reset               in     1      ethernet reset
rx_clock            in     1      ``rgmii_rxc``
rx_reset            in     1      receive reset, synchronous to ``rx_clock``
slot                in     4      slot straps
rgmii_rxd           in     4      receive data pads, IDDRX1F inside the layer
rgmii_rx_ctl        in     1      receive control pad, RX_DV on the rising edge, RX_DV xor RX_ER falling
rgmii_txc           out    1      transmit clock, ODDRX1F of 1 and 0
rgmii_txd           out    4      transmit data pads, low nibble on the rising edge
rgmii_tx_ctl        out    1      transmit control pad, TX_EN on both edges
request_valid       out    1      a payload byte is on ``request_data``
request_data        out    8      payload byte, in order from the magic number
request_first       out    1      first byte of the request
request_last        out    1      last byte of the request
request_length      out    16     payload length in bytes, held from the first byte to the last
request_ready       in     1      the engine takes the byte in this cycle
reply_start         in     1      one cycle, a reply of ``reply_length`` bytes for the last request
reply_length        in     16     reply payload length, 8 + 8n, at most 1,472
reply_data          in     8      reply payload byte, taken while ``reply_read`` is high
reply_read          out    1      the layer takes ``reply_data`` in this cycle
reply_done          out    1      one cycle after the last FCS byte has left the FCS stage
frames_received     out    16     frames with good FCS and length
fcs_errors          out    16     frames with a bad FCS
runt_frames         out    16     frames below 64 bytes
oversize_frames     out    16     frames above 1,518 bytes
receive_errors      out    16     bursts with RX_ER while RX_DV is high (a false carrier is not counted), and frames cut by a receive reset
ignored_frames      out    16     good frames that are neither a request nor an ARP request for the card
requests_dropped    out    16     good requests not delivered
frames_transmitted  out    16     ARP and UDP frames sent
==================  =====  =====  ======================================================================

A request is delivered once its whole frame has passed the FCS, header and length checks. Delivery starts only if ``request_ready`` is high at that moment, no other request is being delivered, and no reply is waiting for its frame to start. Otherwise the request is dropped and counted. The engine drives ``request_ready`` from a register, because it selects the RAM read address in the same cycle. A reply frame is built while it is sent, so the layer reads ``reply_data`` from frame byte 42 on. A waiting UDP reply goes out before a held ARP reply, and a newer ARP request replaces the held one. Each bad frame is counted once, in the order receive error, oversize, runt, FCS error. The counters wrap and only the configuration clears them. TX_EN and TXD are low from the configuration on, because the output cells sample them at the first Ethernet clock edge, before the Ethernet reset has acted.

Neither reset alone moves a FIFO pointer. A receive reset stops the writes, and the receive side then waits for RX_DV low and ends the cut frame with an error mark, so that frame is dropped and counted once. The Ethernet reset empties the FIFO by reading entries without passing them on. The pointers are cleared only by a flush handshake that the read side starts at configuration and when ``rgmii_rxc`` is lost: a monitor in the ethernet domain sees a divided copy of RXC stop for 511 cycles (4.1 us), holds the receive domain in reset, asserted without a clock and released on RXC, and lets it go 511 cycles after RXC has returned without a gap. The Ethernet reset holds the handshake in its state and loads the acknowledge synchronizer with the level that the handshake waits to see change, so only a real acknowledge moves it on after the reset.

The layer was sized as follows:

- The FIFO reader takes one entry per cycle. A burst of at most 1,527 entries gains 0.3 entries at a clock offset of 200 ppm, and pointer synchronization lets the writer see about 6, so 16 entries leave 10 spare.
- The largest UDP payload in a 1,518-byte frame is 1,472 bytes. The request ring is one DP16KD of 2,048 bytes, so a protocol request (at most 520 bytes) and any following payload fit together and a delivery is never overwritten.
- A reply to n operations takes 62 + 8n byte times on the wire (574 for n = 64).

Out of context without the I/O cells (``flow/ooc.sh network_core 167 nowidelut 1 2`` with the layer's files, run record of the host units), the layer takes 1,616 LUT4, 1,141 flip-flops and one block RAM, and the ethernet clock reaches 177.9 and 186.8 MHz and ``rgmii_rxc`` 288.4 and 276.5 MHz on seeds 1 and 2, against 167 MHz.

Spy buffer
~~~~~~~~~~

The spy buffer records the energy sums' tower streams in stream order, three towers to a 36-bit word, so it needs no multiplexer over the raw towers. The energy sums give their 36 streams of group ``g`` on ``spy_tower`` with ``spy_group`` and ``spy_valid`` at ``s = 13 + g``, and the spy takes ``link_good`` and ``event_number`` at ``s = 7`` and the frames with ``frame_ready`` at ``s = 48``. A block RAM of 512 words holds eight words of each of 64 events. Triple ``t`` (streams ``3t`` to ``3t + 2``) keeps eight of its twelve groups in a memory of its own, groups 0 to 7 for an even triple and 4 to 11 for an odd one. Its other four groups go to a tail memory that it shares with its neighbour, which holds groups 8 to 11 of triple ``2m`` and groups 0 to 3 of triple ``2m + 1``. The two triples therefore never write the tail memory in the same cycle. A host word holds columns ``2w`` and ``2w + 1`` of one group, from one triple or from two neighbouring triples of different parity, and at most one of those triples has that group in its tail memory, so each word takes one read of each memory. The 144 tower words of an event fill 12 own and 6 tail memories and the three output frames two more, 20 in all against a bound of 18 for 317,184 bits. The good-link mask and the event number use the spare bits of the group-0 words of triples 0 to 7, and the flags of word 218 are read from the stored frame of output link 2. The memories are written in the processing domain and read in the ethernet domain only while frozen, so their data need no synchronizer. The frozen level crosses through two flip-flops, and so does the processing reset, which clears the ethernet copy of the frozen level while it lasts, because in a clock loss the processing clock stops before the reset can clear ``frozen``. A spy read that starts four ethernet cycles (32 ns) or more after the processing reset is asserted is therefore refused, also while the bunch clock is absent. Each block RAM output passes two ranks of flip-flops before the merge, so that the first rank can be placed beside its memory. Read data follow a read by 7 ethernet cycles.

An arm in the cycle of ``event_start`` or before it captures that event. ``armed`` stays high from the arm until the freeze, and a bunch-domain reset clears ``armed`` and ``frozen`` and keeps the memory. Word 216 holds links 31 to 0 and word 217 links 35 to 32, word 218 the event number in bits 11:0 and the flags in bits 27:16, and word ``224 + 8 link + j`` frame words ``2j`` and ``2j + 1`` in bits 11:0 and 27:16. Out of context (``flow/ooc.sh spy_buffer 167 nowidelut 1 2`` with the file in ``OOC_EXTRA_SOURCES``, commit f45fd68) it takes 1,344 LUT4, 2,149 flip-flops and 20 block RAMs, at 216.9 and 219.8 MHz on the processing side and 174.2 and 160.7 MHz on the ethernet side, so seed 2 misses the 167 MHz target. Since commit 1377991 the read address is decoded ahead of the request registers, which leaves one LUT level in front of the read-port controls instead of seven. With the same command it then takes 1,336 LUT4 and 2,169 flip-flops, at 241.2 and 233.8 MHz on the processing side and 171.6 and 187.2 MHz on the ethernet side. The worst ethernet path of both seeds still runs from a block RAM's output into the first register rank, so the pass of seed 2 comes from the placement and not from the change, and the margin on seed 1 is 3%.

Event counters
~~~~~~~~~~~~~~

The 144 fault and disagreement counts are kept in block RAM in the Ethernet domain. ``ethernet_reads`` holds four ``event_counters``, one for each kind in the order of the register map (CRC failures, realignments, window errors, disagreements), and each keeps the 16-bit counts of the 36 links in one DP16KD. A source reports an event by flipping its toggle, a single flip-flop in the link's receiver or in ``disagreement_counters``, so nothing is counted in the bunch domains.

Each toggle passes two synchronizer flops and one more register, and a difference between the last two sets the link's pending flag. A scanner visits one link per cycle in turn and reads its count. When the link's flag is set, the scanner clears it and writes the count plus one two cycles after the read, and the link is not read again before that write. A host read takes the read port in the cycle in which it starts, and the scanner waits for that cycle. The counts start at zero from the configuration and wrap at 65,536. No register of the unit has a reset, so no reset of any domain changes a count.

No event is lost or counted twice, for these reasons:

- Host reads come from separate bus accesses, at least 17 Ethernet cycles apart. At most three of them fall between two visits of a link, so every link is visited at least once in 36 + 3 = 39 cycles.
- A receiver's faults come at most once per frame of 400 ns (50 Ethernet cycles), and disagreements at least 45 Ethernet cycles apart. Two changes of one toggle are therefore at least 40 cycles apart at the synchronizer, and at least 39 after it when its first flop resolves one edge late.
- A change in the cycle of its link's visit keeps the flag set, and the next visit serves it.

A counter read is answered with ``{16'd0, count}`` five cycles after ``bus_start``, because each unit registers the read start, which comes from the request engine across the die, before it meets the scanner. It includes every change made at least 44 Ethernet cycles (352 ns) before the access starts and no change made after it starts. A change needs up to four cycles to set its flag, its visit follows within 38 more, and the write two cycles after that. The memory is mapped without a read-during-write check, so a read that meets the write of its own count takes the written value from a register instead.

The figures below were made at commit ada136f with ``flow/ooc.sh ethernet_reads 125 nowidelut 1 2``, with ``rtl/host/event_counters.sv`` and ``rtl/host/ethernet_reads.sv`` in ``OOC_EXTRA_SOURCES``, beside those of the Gray-coded counters that the unit replaces. The worst path of both seeds runs from a block RAM's data output straight into its register, 5.1 ns, of which 4.3 ns is the clock to output.

=====================================  ===================  ===================
Figure                                 Gray-coded counters  Event counters
=====================================  ===================  ===================
``ethernet_reads``, LUT4               1,908                734
``ethernet_reads``, flip-flops         476                  1,052
``ethernet_reads``, block RAM          0                    4
``ethernet_reads``, Fmax seeds 1, 2    307.2, 292.3 MHz     197.0, 197.1 MHz
36 receivers, LUT4 and flip-flops      936, 5,760           108, 108
Disagreements, LUT4 and flip-flops     153, 1,776           37, 43
Whole design, LUT4 with carry as two   68,166               65,885
Whole design, flip-flops               61,742               54,825
Whole design, block RAM                173                  177
=====================================  ===================  ===================

The Gray-coded column comes from the same tree without the change, and the whole-design rows from ``flow/synth.sh`` on both. The four block RAMs bring the Ethernet side (request ring, request engine, spy buffer and counters) to 26 against the estimate of 24 for Ethernet, register bus and spy buffer.

Verification rules
------------------

- The model computes every output frame from the injected inputs and the fault schedule. The testbench compares every output frame with it, checks that each output header leaves 576 bit times after its reference header, and that no event is lost.
- After a clock loss or a power-up, comparison starts at the eighth event after the grid acquires.
- After a re-acquisition, comparison starts at the event that completed the four. The next event is compared when the reference moved later, and must not be sent when it moved earlier.
- A re-acquisition that leaves a provisional reference is the exception. It follows the first lock of a link that has not been Locked since the reset, whose Search periods run on the receiver's own timing, while the model's fall on the frames. The card therefore locks in the model's frame or one frame later and can decide the re-acquisition one event after the model, so the model's first event at the new reference may leave whole at the old reference, and the bench accepts it at either. Comparison starts at the eighth event after the re-acquisition.
- The generator keeps left-side headers out of the guard bands, apart from the late guard band run. It places two bank 2 headers at +24 and +25, a bank 3 header at +24, a bank 7 header at +28 and a bank 6 header at +32, through two clock losses.
- The drift run moves a bank 6 and a bank 2 link by one bit later and one bit earlier, and the drifting link must contribute zeros for the frames that the receiver rules give.
- One full-mode run loses the bunch clock with the top level's own recovery counters and a PLL lock of 15 ms. Its first output frame at the fixed latency must leave within 50 ms of the clock's return.
