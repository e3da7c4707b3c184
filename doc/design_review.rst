Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. The first table holds the findings of that review, the second those of a later reading of the plan, the third those found while the specification was written and the design was built, the fourth those of the review of the side-serial seed lanes, the architecture change that row D7 led to, and the fifth those of the review of the tower distribution, which changed after the full-size runs could not route. Each fault was shown with a failing case, and the specification carries the fix. The last column names the test or run that covers the row, and says when that test does not exist yet.

First review
------------

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - critical
     - The grid expected event numbers stepping by one. A sender counting in steps of 16, or an upstream restart with the clock present, left every link misaligned and every output zero until a host reset.
     - No sequence is assumed. The event number is the strict majority of the eligible links, a disagreeing link is zeroed, and the grid acquires again after four events with most Locked links outside their windows.
     - Model tests (vote, step 1 and step 16 across the wrap, upstream jump). Top-level runs step_1_wrap, step_16_wrap and upstream_jump at the pins (upstream_jump a known miss).
   * - R2
     - major
     - The reference was the majority header crossing. With links split 16/20 or 18/18 across a crossing boundary, or after a relock with links still aligning, the output moved by one crossing.
     - The reference is the earliest bank 3 header at the first acquisition, offsets are stored and kept, and later acquisitions use header minus offset.
     - Model test of the first acquisition. Top-level power-up runs, 16/20 and 18/18 splits and relocks: header instant unchanged.
   * - R3
     - major
     - The deskew slot came from the unchecked header. A header bit flip overwrote the slot being read, and a dead link's stale slot matched again 4096 events later.
     - The slot is the grid event index as the link sees it, the status entry carries it, and a watchdog writes a missing entry for every event without a header.
     - Model tests header_flip, bit_slip, dead_link, stuck_link. Top-level run stuck_link_10000 (full mode): two links held constant for 10,000 events, 10,073 events compared with no mismatch.
   * - R4
     - major
     - After a CRC error the realignment length depended on the link phase, so the model could not know which events were zeroed.
     - A CRC-only failure zeroes one frame and keeps lock. Idle loss starts Search and a fixed 18-frame Alignment, which the model applies from the fault schedule.
     - Model tests crc_only, idle_loss, bit_slip at several word positions. Top-level runs crc_only and bit_slip.
   * - R5
     - major
     - A two-flop capture of the processing marker in the gearing domain could fall on coincident edges, so the output moved by 8.33 ns between relocks.
     - The grid and the transmitters share bank 3's gearing clock, and the output header leaves 576 bit times after the reference. Buffer margins absorb the marker cycle.
     - Link bench phase sweep over 12 phases and both CLKDIVF start phases, top-level relock runs. Top-level sweep of the processing clock tree skew from 0 to 8.33 ns in nine steps with both CLKDIVF start phases and 20 relocks each (`tb/top/run.sh full`), and four of its runs with two relocks in the short runs.
   * - R6
     - major
     - Two jets per cycle can need the same five tower-table banks, 120 read bits per cycle, against 16 EBRs.
     - The tower table is one small block RAM per ring and bank, 36 EBR per side, which gives the two reads per cycle and lets the claim bits zero unclaimed towers at the read port.
     - Overlap unit testbench, maximum occupancy with every pair on the same banks, outputs at cycle 81. EBR count from synthesis.
   * - R7
     - major
     - Two links per deskew EBR needed 10 reads in a 10-cycle row and shared an EBR between two banks' gearing clocks.
     - One PDPW16KD per link, four tower reads and one status read per event.
     - Synthesis shows one write clock per deskew EBR. Ring-5 timing check at s = 12 in the tower store bench.
   * - R8
     - major
     - Strict and greater-or-equal halves by absolute scan order made tower (35, 5) win every tie, and an empty event gave a jet of zero energy.
     - The halves follow the wrapped neighbour offset, and a seed needs at least 1.
     - Model tests of ties across the wrap and of empty events. Top-level runs empty and wrap_seeds.
   * - R9
     - major
     - Spy arm, flag clear and soft reset were not idempotent, so a repeated request replaced a capture, erased a fault, or reset the card twice.
     - Counters are never cleared, one-shot actions carry tags, and the soft-reset tag lives in the oscillator domain with the reply sent first.
     - Murphi models of the messages and of the register bus (``make model``, run record of the host protocol model check): a tag that only had to differ from the last one let a late copy act again, so a tag now acts only when 1 to 127 ahead; the bus master waits 16 quiet cycles after a reset. The register bus and soft-reset models were brought up to the built bus with its busy level, the 36-cycle oscillator quiet time and the cut access (run record of the model with the busy level). Top-level runs host_r9, host_meet and host_resets at the RGMII pins: repeated requests and late copies of spy arm, realign and soft reset act once, older tags get status 7 across the tag wrap, a second host's request during a long request gets no reply and is counted, counters never decrease, and each link's disagreement counter grows between two reads by the model's count of the events between them, within the events that may fall on either side of a read or inside a reset. In host_meet two hosts write realign, spy_arm and soft_reset in both orders. The first host's tag and the second's next one both act, a repeat of the first then gets status 7, and an older tag after a newer one gets status 7 and does nothing, as the link's realignment count, the spy status and the grid's acquisition count show. An Ethernet reset, made by a skipped oscillator pulse that drops the second PLL's lock, that cuts the reply to a new soft-reset tag or a later access of the same request drops the request without a reply, the bunch domains are in reset at the next read of the clock register, and the repeated request does nothing. A bunch-clock loss, an Ethernet reset and an RXC loss in mid request give the documented outcome, and a read that reaches the processing slave in the first cycle after a soft reset ends is done normally (host_resets). check_host_r9, check_host_meet and check_host_resets must fail on planted expectations. The register bus model also passes with reads of up to 48 cycles, which covers the table reads.
   * - R10
     - minor
     - The energy-sum estimate left out the coefficient RAM and the product trees.
     - The specification derives each unit's figure beside the estimate.
     - Per-unit out-of-context synthesis figures in the run records.

Second review
-------------

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - major
     - An upstream restart moved every header by one crossing, inside the windows. The grid kept its reference and every later event left after 47 crossings, with no flag.
     - The grid also acquires again when most bank 3 links with valid offsets are displaced from their offsets by one and the same nonzero amount for four events.
     - Model test and top-level run common_shift.
   * - S2
     - major
     - A power-up with the earliest bank 3 link dead made a later header the reference, so the output crossing depended on which links were alive.
     - Offsets are host-readable and host-loadable, measured only when every bank 3 link is Locked, and a reference taken without them is flagged provisional and replaced.
     - Model test of acquisition with a link dead and with loaded offsets. Top-level full run late_reference_link: the earliest bank 3 link is dead past the acquisition time-out, the card acquires on a provisional reference one bit later and takes the reference again when the link locks. Top-level run host_offsets: offsets loaded over Ethernet before power-up, with the earliest bank 3 link dead for 300 events, give the output instant of the all-links-alive reference and no provisional acquisition; check_host_offsets, without the load, must fail. Top-level run host_offsets_reset: the card measures the offsets at a power-up with every link alive, and with the earliest bank 3 link then dead across a bunch-clock loss and across a soft reset, past the acquisition time-out each time, it acquires again on the kept offsets, never provisionally, and every compared frame leaves at the power-up instant. check_offsets_reset, with the offsets cleared before each reset, must fail because its frames leave one bit late, off the output grid.
   * - S3
     - major
     - A link whose sampling point drifted failed its CRC in every frame while its idle words still matched, so it stayed Locked and contributed zeros for ever.
     - Four CRC failures within 16 frames start Search and a new eye scan, in the RTL and in the model.
     - Model test, link bench and top-level run persistent_crc.
   * - S4
     - major
     - Link-status levels synchronized into the processing domain could zero the frame before a failure, or part of it, depending on skew and synchronizer phase.
     - Each event is gated only by its own slot's status entry, matched on the event index, and an idle failure acts from the next frame.
     - Model frame rules. Top-level run dying_links: one link of every bank dies right after a good frame, at header phases of -10, 0, 11 and 22 bits from the reference, four times each.
   * - S5
     - major
     - A link with a stored offset of two crossings that arrived two crossings late had its status written after the buffer read.
     - The window is bounded to two crossings after the reference, offset included, and the status read moved to cycle 40 to cover the synchronizer guard band.
     - Model test and top-level run outside_window. Top-level run latest_link_relock: one link of every bank 23 bits after the reference, the latest header outside the guard band, through two relocks. Short run late_guard_band with two relocks: right-side links at +24 (accepted) and +25 (rejected) to the bit, a bank 7 link at +28 and a bank 6 link at +32, whose left-side outcome the model gives per stretch between clock losses; a window limit moved to +25 fails it.

Found while specifying and building
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D1
     - major
     - The plan tracked the eye slowly after lock, but a link has one sampler. Moving the tap to find the eye's edges corrupts data, so tracking cannot be done in service.
     - The tap is held while Locked. A drift across one bit edge makes the idle words fail, and the link realigns with 20 zero frames when the sample moves later and 21 when it moves earlier, which the model predicts from the injected drift alone.
     - Short and 2,000-event top-level run eye_drift: a bank 6 and a bank 2 link drift by a whole bit at the pins, later and then earlier, and the card matches the model; check_drift_late, the same moves one frame late, must fail.
   * - D2
     - minor
     - The plan's majority left the result open when no number held a majority, so the model and the RTL could choose differently.
     - A strict majority of the eligible links is required. Without one, every link is zeroed, the header is 0x000 and a flag is set.
     - Model test of the vote.
   * - D3
     - minor
     - Window decisions for banks 2, 6 and 7 go through a synchronizer, so a header near an edge can be judged either way, and a frame-level model cannot follow it.
     - A guard band of 8 bit times at each window edge has an undefined outcome, and the generator places no header there.
     - Generator keeps headers out of the guard bands.
   * - D4
     - minor
     - Sixteen cards load one image, so with no board identity they share one MAC and IP address and cannot be told apart on the network.
     - Four strap inputs (slot_id) were added to the pin plan before it was frozen, and the addresses will be derived from them.
     - Pin check. The network layer's bench with two strap values. Top-level runs at slots 3, 12, 0, 15, 5 and 9 (host_load, host_r9, host_resets, host_offsets, host_meet, host_offsets_reset): ARP and requests are answered for the card's own MAC and IP address only, and a request to another slot's address gets no reply.
   * - D5
     - major
     - The plan put an ECLKSYNCB and a CLKDIVF in every link bank. The router could not reach a second divider on either side, so four bank clocks do not route.
     - One edge clock and one gearing clock per side, the right side fed through ECLKBRIDGECS. Bank 2 now shares the grid's clock, so only the left side crosses.
     - Routed I/O skeleton (run record of the I/O skeleton).
   * - D6
     - minor
     - The frame rules gave every one-bit slip the same realignment length. A slip inside the idle pattern breaks that frame's pattern, so Search finds only the next one, one period later, and the model and RTL would disagree by one frame.
     - The rule for Search periods is stated, and a slip inside the pattern costs R + 2 zero frames, in the RTL and the model alike.
     - Model tests of slips at every word, including inside the idle words.
   * - D7
     - critical
     - The plan's units, built to its schedule, need 84,287 logic cells after packing against the device's 83,640 (second full-size run), although every unit was reduced without changing an output bit. The seed lanes alone take a third of the device, and carry chains add about 8,800 cells in packing.
     - The seed lanes take the minus side and then the plus side through one set of comparisons and window sums at the processing clock, which costs three cycles of latency from the reserve. The tower store writes each deskew entry's corrected towers as soon as they are known, so the minus side starts three cycles earlier. The change was reviewed in turn (rows L1 to L6).
     - Third and fourth full-size run records. At 98.5% the design placed on two of three seeds but the router congested. With the side-serial lanes it packs into 83% of the logic cells.
   * - D8
     - minor
     - After a bunch-clock loss the output pins stay low until the transmitters restart. On two of eight losses in a 2,000-event relock run the low stretch before the first idle words decoded as a frame of zero words with a good CRC (0xC00 with the preset 0xFFF), 83 ns off the output grid. The transmitter's last 4-bit group into the serializer was never cleared while the clocks were stopped and left on the first edge after the restart, so that with the zero bits of the cadence reset it formed that CRC.
     - The cadence reset forces the serializer input low at once. The top-level bench fails on any frame that decodes off the output grid, and on any break of the idle pattern other than those the specification allows.
     - Short run check_restart_frame (the pattern planted after a clock loss must fail the bench). Full-length runs split_16_20_relock and split_18_18_relock at 2,000 events with no off-grid frame; before the fix the same bench fails split_16_20_relock with six.

Review of the side-serial seed lanes
------------------------------------

The change of row D7 was worked through cycle by cycle against the specification's schedule, the unit interfaces and the transmit buffer, and its budget was recomputed. Per-entry corrected loads, lane data validity, the sorter, overlap, framer and energy-sum timing, the transmit queue depth and a reset in the middle of an event were found sound.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - L1
     - critical
     - A lane cleared its delayed comparisons only when the compare enable was low. With the sides back to back, the plus side's rings 0 and 1 took the comparisons of the minus side's rings 5 and 4 as their rings below, so a plus seed in ring 0 or 1 was lost whenever that minus tower was higher.
     - The delayed comparisons of one ring below are replaced by values that block no seed in the cycle after a side's ring 0 is loaded, and those of two rings below in that cycle and the next, on either side. The window slots of rings below ring 0 are loaded with zeros.
     - Seed-lane unit testbench with side-boundary records. Expectations made as a lane that joins both sides in one loop would see them fail there, with every mismatch in rings 0, 1, 4 or 5.
   * - L2
     - major
     - The transmitter wrote the header word one cycle after frame_ready. With the frames three cycles later, the header's margin fell to between 1.67 and 2.67 cycles, and a marker given six gearing cycles late after a restart made the header read before it was written. In the event-grid bench with the framer delayed, one extra cycle passed at every phase, two failed at three of nine phases and three failed at all.
     - The header word is written in the frame_ready cycle, and a late marker is given at most three gearing cycles (two processing cycles) late. A marker jumped by more is not given and its event is not sent.
     - Event-grid testbench: the framer delayed by two cycles passes at four phases, delayed by four it fails. Delayed by three it failed at five of eight phases when measured. Top-level runs upstream_jump and common_shift.
   * - L3
     - minor
     - The lane's two-part load was not written down, so a change in the tower store's order of entries would break the lanes without any check failing.
     - The specification states when each group of corrected towers is valid, and the lanes and the tower store check the package's schedule at elaboration.
     - Tower-store and seed-lane unit testbenches, core testbench schedule check.
   * - L4
     - minor
     - The sorter's end of insertion was fixed at one cycle. The plus side ends six cycles later, so a shared constant either dropped its last rings or inserted the minus side's slots twice.
     - The sorter takes its side's ring-0 cycle as a parameter and ends its insertions nine cycles later. The minus side's jets are held from cycle 22 and the plus side's from 28.
     - Sorter unit testbench built for each side, with resets around the first ring, the last ring and the output load.
   * - L5
     - minor
     - The change was expected to save about 12,000 logic cells. Counted per comparator and adder, it saves about 10,600, leaving about 71,800 cells (86%), and about 73,000 with the later pileup-density word.
     - None needed. The saving is measured rather than estimated.
     - Fourth full-size run record: 69,460 logic cells after packing (83%).
   * - L6
     - minor
     - The overlap stages now run to cycle 43 of an event, while the next event's pileup estimates are formed in cycles 40 to 43. A pileup-density word that read the estimates there would take the next event's values.
     - None yet. The density word must hold a copy of the estimates per event.
     - Not built. Listed as a known issue.

Review of the tower distribution
--------------------------------

No full-size route finished because every column's towers went from the tower store to its lane, to both overlap units and, through multiplier streams that each drew on three columns 12 apart, to the energy sums, so the placer spread each column's logic over the die (eighth full-size run record). Two changes were proposed. The energy sums take one stream per column, and the overlap units take their tower tables from the towers that the lanes are testing, one ring per cycle. Both were worked through against the specification's schedule, block RAM ports and resets. The table writes (ring ``r`` of bank ``b`` written at ``tower_first + 1 + r + i``, the plus side's last write at ``s = 27``, the first read at ``s = 29``, the next event's first write at ``s = 43`` after the last read at ``s = 36``), a reset in any cycle of the writes or of the sums' groups, and a held coefficient write in a reset were found sound. A held write is not lost in a reset, because the reset is synchronous and a write taken by the unit always completes. Since the host writes gained three register stages of their own, a write reaches the block RAM three cycles after it is taken, or four when it is held (specification, Host port of the core).

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - T1
     - major
     - One stream per column needs 72 coefficients of 18 bits per table and cycle, 1,296 bits, which at 36 bits per block RAM read is 36 EBRs instead of 24, and 72 multipliers instead of 48. Placed, the design's wirelength rose from 961,920 to 1,221,725 tiles (27%), because the 81 multipliers and 152 block RAMs could no longer sit where their columns pulled them, and the multiplier streams ran 103 tiles on average.
     - The sums keep 24 streams, 48 multipliers and 24 EBRs, and each stream draws on two neighbouring columns instead of three columns 12 apart. Each group of six columns feeds four streams.
     - Energy-sum unit bench with its write-hazard probe, core bench. Run record of the tower distribution.
   * - T2
     - minor
     - The 36-input product trees of one stream per column add about 720 to 870 LUT4 over the 24-input trees.
     - Removed with row T1.
     - Synthesis figures in the run record of the tower distribution.
   * - T3
     - minor
     - With 72 multipliers in the products, none of the unit's share is left for the CORDIC gain.
     - Removed with row T1. The gain is a shift-and-add in logic.
     - Energy-sum unit bench (5,013 CORDIC vectors).
   * - T4
     - minor
     - The plan marked the groups valid and last only. A reset that cut an event after some of its groups had been added, with the accumulators cleared only by the last group, would add those groups to the next event.
     - The accumulators and the group tags are cleared by the reset, so the first event after it starts from zero.
     - Energy-sum unit bench, reset records.
   * - T5
     - minor
     - With streams on neighbouring columns, the words read in one cycle are no longer one run of host addresses, so the old check of the write's group against the group being read missed writes into words being read, and a held write could meet a read of its word in the next cycle.
     - A write is held when its side and ring are read by any lane in that cycle. The words read in two consecutive groups never meet, so the held write goes in the next cycle.
     - Energy-sum unit bench, write-hazard probe on every lane's read word, and its mutant without the hold.

Review of the energy-sum streams
--------------------------------

The eighteenth full-size attempt found the tower store and the energy sums first and third in the placement's wire and together at 28.7% of router2's overuse, because the store held all 432 raw towers for the sums and the sums selected their 24 streams from them. The store now reads each deskew slot a third time and gives one stream per column, and the sums take 36 streams in 12 groups with 72 multipliers and 36 coefficient block RAMs (specification, Tower store and Energy sums). This brings back the stream count of row T1 with the streams starting at the deskew buffers and the multipliers bound beside them, and rows T2 and T3 return with it: the trees are larger, and the CORDIC's gain stays a shift-and-add, its two multipliers coming on top of the 72. The change was worked through against the third read's slot lifetime (a realignment, a link two crossings late, a re-acquisition, event markers 30 cycles apart), the 46-cycle budget of the sums, host coefficient writes and reads in every cycle of an event, resets of three to six cycles in every cycle from ``s = 8`` to ``s = 45``, the spy buffer's arm and group-0 spare bits, and the device's block RAMs and multipliers, and no fault was found there. Placed, the design's wirelength fell by 11% instead of rising as in row T1's attempt (run record of the nineteenth attempt).

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - U1
     - critical
     - At commit 4ff5397 the benches of the store, the sums, the spy buffer, the framer and the core still used the raw towers, 24 streams and 18 groups, so they did not build or failed without a fault, and seven of the eleven planted faults went uncaught.
     - The benches take the streams (commit f3259a5), and fault F6 follows the sorter's compaction into its new function (commit af2261c).
     - ``make test``; ``python3 scripts/run_faults.py``, 11 of 11 caught at commit af2261c.
   * - U2
     - major
     - Placed at full size (seeds 1 and 2), the minus side's sorter paths lengthened from 12.24 and 12.01 ns to 13.69 and 13.29 ns, and the coefficient write hold, decoded from the processing reset and the next group, from 8.95 and 8.45 ns to 12.50 and 10.91 ns, because one hold register now serves 36 block RAMs on four half-rows.
     - The minus side's sorter registers its inputs after the group compaction (commit 45ea792), and the reset is kept out of the hold's decode (commit af2261c), so that a write is also held when a reset cancels a read of its row.
     - Run record of the nineteenth attempt: the sorter's worst path falls to 10.89 and 11.08 ns. Energy-sum unit bench with the hold in a reset. Commit af2261c is not placed.
   * - U3
     - minor
     - Out of context the spy buffer's ethernet side reaches 174.2 and 160.7 MHz on seeds 1 and 2 against its 167 MHz target, from a tail block RAM's output to a first-rank flip-flop 25 rows away.
     - None for that path. At commit 1377991 both seeds pass at 171.6 and 187.2 MHz, with the same path worst, so the margin is the placement's. The read decode, which led the ethernet paths of the full-size placement, is registered ahead of the request stage. Listed in the known issues.
     - ``flow/ooc.sh spy_buffer 167 nowidelut 1 2``.
   * - U4
     - minor
     - A reset of one or two cycles in the sums' groups let a group's products pass the cleared tags into the next event's Ex and Ey, so row T4's fix held only for longer resets.
     - The product tags clear in a reset too (commit af2261c).
     - Energy-sum sweep bench (``tb/unit/tb_energy_sums_sweep.sv``), resets of one to six cycles in every cycle from ``s = 8`` to ``s = 45``, which fails on a planted copy without the product tag reset.

Placed paths of every clock and the left re-acquisition
-------------------------------------------------------

The twentieth full-size attempt read the worst placed paths of every clock, not only of the processing clock, and a bench of the left links through a re-acquisition was written from the specification's Event grid rules. Both found faults that the earlier benches and runs could not show, because the first are in synthesis and placement and the second lie in moves that no bench had made.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - V1
     - major
     - Yosys merged every receiver's reset synchronizer with its side's own, because they share clock and input, so one register drove each side's receivers, grid and transmitter again. On seed 2 of commit f899ec8 it led the right gearing paths from the die's corner into the transmitter, 12.06 ns placed against 8.33.
     - Every reset synchronizer is kept (commit 1377991), and the right one gives the grid, the transmitter and the realign requests each their own second stage from one first stage (commit eb32109).
     - A two-instance synthesis gives 2 flip-flops without ``keep`` and 4 with it. Run record of the twentieth attempt.
   * - V2
     - major
     - Synthesis shared the part of the receivers' window and watchdog decode that depends on the grid cycle alone between the nine receivers of a bank, and the right receivers' index decode with the grid's own, so placed paths ran from one receiver's decode to the others, up to 9.13 ns against 8.33.
     - Every receiver takes its own copy of the grid cycle and index, counting exactly as the grid's own (commit 1377991). The left follower registers its boundary and index before its copies (commit ed4c3c5).
     - Link bench, every copy against the grid on every cycle, failing on a planted copy. Run record of the twentieth attempt.
   * - V3
     - major
     - With left links kept on the old timing, a move of 62 to 75 bits later made the left grid take the restart's index step back as a boundary, so it ran 33 cycles off and its second watchdog pass wrote missing entries over good left status. At 94 and 95 bits later the grid kept the old index and dropped an event, and at -9 and -5 bits one phase setting rejected a left header because the new grid bit met the old timing.
     - The left grid does not take a step back as a boundary and takes the grid bit with the new timing, the grid names the move by the grid bits at 96 bit times, and a watchdog check clears the flag of the index two ahead (commit 79908d8).
     - Left re-acquisition bench (``tb/link/tb_left_reacquisition.sv``), 16 cases and three planted failures in ``bash tb/link/run.sh``, and ``make link-sweep``, 1,728 runs, which fails 60 of them on the RTL of commit 1377991.
   * - V4
     - minor
     - The spy buffer's read decode put seven LUT levels and a 30-tile wire between its request register and the read-port controls, 8.14 ns placed against 8.0.
     - The address is decoded ahead of the request registers (commit 1377991).
     - Spy buffer bench, and an equivalence run of the old and new decode over every address, outside the repository.

Re-acquisition limits, release checks and four small defects
------------------------------------------------------------

Tests written from the specification's Output, Event grid, Frame rules and Spy buffer sections found faults in moves, phases and resets that no earlier bench made, and two release checks were found weaker than the sign-off items they stand for.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - W1
     - major
     - For a move of about 77 to 96 bit times earlier the evaluation pass and the settling of the restart values ended after the restart point, so the restart came an interval late, the status of ``e + 1`` was read on the old grid and ``e + 2`` was lost.
     - The vote and the earliest-header check share one pass, so the decision falls in cycle 0 of the next interval, and a restart due in cycles 0 to 8 of the interval after it is told apart (commit 552c013).
     - Top-level runs restart_80_88_96, restart_84_92_82, restart_90_86_94 and restart_96_80_76, which fail on the RTL of commit 4b99837, and ``make top-sweep`` (120 runs).
   * - W2
     - major
     - A left header exactly 16 bit times after a new reference was judged in ``e + 2`` against the old one at some link phases, because the left grid copy loaded its counters in the cycle of the receivers' window decision.
     - The grid forms its Gray index from the next index, so the left copy loads one cycle earlier (commit 2a2560e).
     - Top-level runs restart_left_16_a and restart_left_16_b, four cases of the left re-acquisition bench, and 960 runs of ``make link-sweep``, all failing on the RTL of commit 4b99837.
   * - W3
     - major
     - At a rejoin that raised the bit shift the last frame at the old reference sent bits of its last nibble twice (word 15 as 0x177), and a rejoin inside a word of the new cadence sent the idle word of the old cadence, so the slot of a dropped event did not carry idle words.
     - The old slot's last nibble is shifted by the rise (commit 8370558), and the idle word is taken from the new cadence's word (commit 814e5b9).
     - Top-level runs common_shift_rising and common_shift_late, and the event-grid bench.
   * - W4
     - minor
     - A failed Alignment handed over to Search one cycle late, so a pattern that ended just after the period boundary was missed and the link came back one frame later than the frame rules give.
     - Alignment hands over at cycle 0 and takes such a pattern as Search's find (commits d56b119 and 60cab44).
     - Top-level run failed_alignment_slip, model test of the frame rules.
   * - W5
     - minor
     - In a clock loss the processing clock stops before its reset can clear ``frozen``, so spy reads went on with status 0 for the whole loss.
     - The processing reset crosses to the ethernet side through two flip-flops and clears the frozen level's copy (commit c37a3ae).
     - host_resets, with 64 spy reads across a second clock loss, and the spy buffer bench.
   * - W6
     - minor
     - The 16-cycle bound of a link_status or offset read compared a 4-bit counter with 16, so it never ended a read, and a source that never held for two samples would have stalled the processing bus.
     - The counter is wide enough for its bound (commit d652c70).
     - Unit bench of ``processing_reads`` with a source that changes every cycle.
   * - W7
     - major
     - ``make full`` lost the exit status of every seed and judged a seed only by a FAIL line, so a seed whose placement stopped early counted as meeting every clock, and a configuration of an earlier run could be packed.
     - ``flow/route_seeds.sh`` passes a seed only on a zero exit, a complete summary without FAIL and a new configuration (commit afa4bfc).
     - ``tests/flow/test_route_seeds.py``, with a placement stopped by a 1 s limit, in ``make test``.
   * - W8
     - minor
     - The four-state run checked ``link_out`` only. With every output checked and host traffic, the Ethernet side's flush handshake, receive clock monitor and transmit data had no reset and went unknown.
     - Those registers take the Ethernet reset (commit 047a0f4).
     - ``make four-state``, which fails on the RTL of commit afa4bfc and on a planted unknown on each PHY output.

Later moves and the link counts of each event
---------------------------------------------

Tests at the pins with bank 3 offsets spread over the window, with the stored offsets cleared by the host and with bank 2 kept still through a restart found these faults in how the grid relates a header to its event. Row W13 stays open.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - W9
     - major
     - After a later move whose bank 3 headers passed +95 bit times, the wrapped headers gave a displacement 192 below the others, so five or more of them won the vote and the restart was made as for a move of 97 to 120 bit times earlier, before the marker of ``e`` or ``e + 1``.
     - Header minus offset is reduced to -96 to 95 before the vote, and the restart takes the chosen link's reduced value (commit d910aa0). The model reduces both the same way.
     - Top-level runs restart_later_84_93_88, restart_later_88_95_84 and restart_later_93_94_95, and 108 runs of ``make top-sweep``, all failing on the RTL of commit a8fe368, and the event-grid bench.
   * - W10
     - major
     - The first condition's counts were sampled at one cycle of each interval, which the levels of a header later than about 86 bit times reached only after the sample. Without valid offsets a later move of 88 to 95 bit times was decided one event late and ``e + 2`` was lost.
     - Each receiver keeps a Locked and an outside level per index parity, set at its header of that event, and the grid samples the pair of the event it decides at cycle 42 (commit 6863b57).
     - Top-level runs cleared_later_95_93_88, cleared_later_88_95_93 and cleared_later_92_86_94, and 112 runs of ``make top-sweep``, which fail on the RTL of commit d910aa0, and the count check of the left re-acquisition bench.
   * - W11
     - minor
     - The left grid copy lags the right one by up to a gearing cycle, so a left header 93 to 96 bit times early of the next event is read at +92 to +95 of the event before and set the wrong event's levels, which decided restarts of 94 and 96 bit times earlier one event early.
     - A left header read at +92 bit times or later sets the next event's levels (commit df74e6d). A left header that starts 92 to 95 bit times late may then be counted with the next event, and the specification states that band.
     - restart_80_88_96, restart_90_86_94 and restart_96_80_76, which fail on the RTL of commit 6863b57. The band that this leaves is row W13.
   * - W12
     - minor
     - The specification said that every header of ``e + 2`` but a left-side one is judged against the new reference. After a later move of bank 3 and the left links with bank 2 kept still, bank 2 headers 66 to 76 bit times before the new reference gave their towers in ``e + 2``, judged on the old grid, because they arrive before the restart.
     - The specification and the model state that a bank 2 or 3 header of ``e + 2`` that starts ``64 + g`` bit times or more before the new reference (``g`` the new grid bit) is judged against the old one, and the model's case writer refuses a header of 64 to 66 bit times whose two decisions differ (commit 91c8e4a). The RTL is unchanged.
     - Eight model tests, which fail on the model of commit 61d269b, and 8 runs of ``make top-sweep`` (bank2_kept_*). The edge at ``64 + g`` was checked at the pins over the four grid bits with a trace outside the repository (run record of the headers of ``e + 2`` before the restart).
   * - W13
     - major
     - With the stored offsets cleared, bank 3 and the left links moved 77 bit times later and bank 2 kept still, the left headers start 95 bit times after the old reference. After a clock loss the left receivers read them at +92 or +93, so the first Locked event of the moved links lacks its left headers and does not count, the four end an event late, and the moved links' towers of ``e + 2`` are zeroed.
     - None in the design. The left receivers sample their links in the left gearing clock and the grid counts in the right one, two clocks of one frequency whose phase is set at each start of the edge clocks. Every transfer of timing between them through flip-flops resolves to one gearing cycle, so a left header's place against the grid is known to within 4 bit times, and since header positions fill the whole interval, any rule for a left header's event leaves a 4-bit band at one boundary. No element of the device measures that phase finer than a cycle, and the frozen pinout has no spare pin to loop a right-side signal into a left input. The specification states the band.
     - Top-level run cleared_left_band_relock, seven restarts with every left header 92 to 95 bit times late, a known miss of the short list. The rounds after three of its six clock losses fail.
