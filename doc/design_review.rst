Dunnage-WDMA design review
==========================

The plan was reviewed before any design work from the requirements and the plan alone, by reviewers who had no part in it (findings DR-1 to DR-13). A second set of cases was found by reading the plan and the requirements (second review, cases 1 to 5). The design's departures from the plan were then reviewed the same way from the requirements and this specification alone (findings RV-1 to RV-17). Finding RV-18 came later from a testbench run. Each row gives the failing case, its severity, the fix or the reason for none, and the test, model property or flow run that covers it. Bench runs are named as in the Dunnage-WDMA verification plan.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - An ID is busy for the round trip plus the tracker's own stages, so a tracker of exactly ``TRACKER_DEPTH`` entries runs below line rate at a round trip of ``TRACKER_DEPTH`` − 1.
     - serious
     - The tracker has ``TRACKER_STAGE_ENTRIES`` (4) more entries than the depth, derived cycle by cycle in the channel part of the specification.
     - run ``workload`` (round trip 15, ``line_rate_pct``); run ``deep`` (round trip above the depth, rate against 20/(R+5))
   * - DR-2
     - 48-byte rows at a 48-byte stride put consecutive beats in one line before the first allocation is visible, so the line is allocated twice.
     - serious
     - An allocation still in the lookup pipeline is forwarded to its first stage.
     - run ``partial`` (one AW per line); pipeline model, forward property
   * - DR-3
     - Two masks cannot hold rewritten or in-flight bytes: a rewrite after acknowledgment is lost, resume overlaps writes in flight, a line shared by two tiles is written again after the first commit.
     - serious
     - A line closes when chosen for issue, a later beat or rewrite opens a linked line that issues after every OKAY of the older one, resume waits for every response, lines belong to one tile.
     - runs ``rewrite``, ``shared``, ``errors``; message model, data and order properties
   * - DR-4
     - The acknowledged-byte macro cannot both merge an acknowledgment and clear a new line in one cycle, and a read-modify-write takes its read port.
     - serious
     - Both mask macros take masked writes of ones, and a clean flip-flop per acknowledged-mask row replaces the clear.
     - run ``workload``; run ``errors`` (reused line)
   * - DR-5
     - A core reset in mid-traffic pairs old W data or old B responses with new writes.
     - serious
     - ``rst_n`` is the reset of the AXI and IOMMU partners and of the command and stream senders.
     - run ``core_reset``
   * - DR-6
     - A remap and flush during traffic leave old translations in lines, lookahead entries and an outstanding fill.
     - serious
     - A flush marks every resident address for translation again, fills carry the flush count, busy stays until every older write is acknowledged.
     - run ``flush``; message model, flush property
   * - DR-7
     - A tile whose last line faults, or whose last write gets an error, commits with its bytes still in the buffer.
     - serious
     - A tile drains only when no line holding its bytes lacks an OKAY.
     - runs ``faults`` and ``errors``
   * - DR-8
     - Commits in global order hold a short tile behind a long one, and a faulted channel stalls every other channel.
     - serious
     - Commit order is per channel, and the channels are independent.
     - commit-bound assertion in every run; run ``faults``
   * - DR-9
     - Two fills to one set from their own copies of the row erase each other, and a fill outstanding across a flush writes flushed ways back.
     - serious
     - A fill reads the row again and writes the merged row, and a fill older than the flush is not written.
     - runs ``sets`` and ``flush``
   * - DR-10
     - At half the bump density of the kit's measured case, the top grid drops 3.5 to 4% against its share.
     - serious
     - The split is 1.9% for the top and 0.5% for the partition at the virus power, with M8 and M9 straps sized from an early virus power.
     - the project's IR script on the placed top (early estimate)
   * - DR-11
     - A partition sized from synthesized area lands at 72 to 80% once scan, hold buffers and growth are placed.
     - serious
     - The outline is sized from the placed area over 0.63.
     - the project's floorplan check on the placed partition
   * - DR-12
     - The partition's gate simulation carries four copies of the partition.
     - minor
     - Not changed: the capacity figure is set by the level's layout checks. The first partition sign-off records the time and memory.
     - the partition's first sign-off run
   * - DR-13
     - The locked cell limits are twice the estimates.
     - minor
     - Not changed: ``cells`` is a ceiling, and the sizing parameter keeps the partition near its estimate.
     - cell counts in the runs table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - One clean flag for both mask rows leaves stale acknowledged bits on a reused line, so replay skips lost bytes.
     - serious
     - The acknowledged-mask row has its own clean flip-flop. The written-mask row needs none, because the allocating beat writes the whole row.
     - run ``errors`` (reused line with an error after a full earlier use)
   * - 2
     - A newer line issues before the older line's unissued bytes, which then overwrite it.
     - serious
     - A line closes when chosen for issue, so a beat after that opens a linked line, which issues only after every byte of the older line is acknowledged with OKAY.
     - run ``rewrite``; message model, older-line property
   * - 3
     - A core reset in mid-transfer leaves the command link and the streams out of step with their senders.
     - serious
     - ``rst_n`` is also the reset of the command and stream senders, as the interface states.
     - run ``core_reset``
   * - 4
     - The commit flag's address has no translation step and escapes a flush.
     - serious
     - The flag is translated like a lookahead address, translated again after a flush, and the commit waits while its translation is missing.
     - run ``flush``
   * - 5
     - A commit write that gets an error response is never written again.
     - serious
     - The commit keeps its address and data until its OKAY, resume writes it again, and later commits of the channel wait.
     - run ``errors``

Review of the design's changes
------------------------------

The design departs from the plan in four places: a line closes when it is chosen for issue (one write per line in flight, strobe written AND NOT acknowledged, no issued-byte record), the written-mask row has no clean flip-flop, the tracker depth is 16 from trial synthesis, and the translation cache's fill takes three cycles on two macro cycles. The review below worked cases through the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RV-1
     - Three one-beat tiles to one line, the middle beat with no byte enabled: if the empty beat allocated a line that could be released while linked, the third tile's write would leave while the first's is in flight.
     - serious
     - A beat with no byte enabled neither allocates nor closes a line, so a linked line is never released before its older line. The specification now says so.
     - message model (three-tile configuration) and pipeline model, release property; channel test of the case; run ``partial`` (zero enables)
   * - RV-2
     - One commit in flight per channel: short tiles cannot run at one line per cycle, because commits leave at most once every R + 7 cycles.
     - serious
     - Not changed: commits stay one at a time, because an error on a commit must hold every later commit of its channel. The interface states the resulting rate, one commit every R + 6 cycles and one AW cycle for each commit (see RV-18).
     - run ``deep`` (tiles of 11 and 16 lines at R = 15, each within one point of L/(R + 6))
   * - RV-3
     - A fault found by the lookahead on a later tile held back the commit of an earlier, fully acknowledged tile.
     - serious
     - Only an error on a commit write holds commits; a stop for a fault or a data error does not.
     - run ``errors`` (commits during a stop); message model, drained-tile liveness
   * - RV-4
     - A write refused by a channel's ring node was carried out by the next channel.
     - serious
     - Every frame with ``ack`` 0 that a node does not carry out leaves with ``hop`` reduced by one modulo 8, so a refused frame leaves with ``hop`` 7.
     - runs ``ring_reset`` and ``flush`` (refusals, returned hop)
   * - RV-5
     - A ring frame in the first cycle after ``ring_rst_n`` rises was lost.
     - serious
     - The interface states when the ring's reset ends (the third ``ring_clk`` edge), and a frame entering from then on is carried.
     - run ``ring_reset``
   * - RV-6
     - The partitions' ready and valid outputs stayed high after ``rst_n`` fell, until the next clock edge.
     - serious
     - Every ready and valid output is gated by the asynchronously asserted synchronized reset.
     - run ``core_reset``; reset assertions in every run
   * - RV-7
     - A micro-TLB hit or an old response in the flush cycle could let a pre-flush translation through.
     - serious
     - No change needed: the RTL already treats both as pending in the flush cycle. The specification now states it.
     - run ``flush``; message model, flush property
   * - RV-8
     - An ASID write while a miss is outstanding let the old address space's translation fill the micro-TLB.
     - serious
     - The ASID write drops the outstanding miss and asks again. ASID is to be written only while the channel is idle.
     - channel test; interface rule
   * - RV-9
     - The protocol models checked the plan's byte rules, not the design's.
     - serious
     - Both models were brought to the design, with the RV-1 and RV-3 properties.
     - ``make model``
   * - RV-10
     - Interface rows described cases the design never produces (two writes to one line in flight).
     - minor
     - The rows were restated for close at selection.
     - runs ``shared`` and ``rewrite`` (one write per line in flight)
   * - RV-11
     - A stopped channel's descriptors can fill the shared queue and hold the command link for every channel.
     - minor
     - Not changed: the queue is shared; the interface states the outcome.
     - run ``faults`` (a stopped channel takes four descriptors and no fifth, its later descriptors fill the queue and hold the command link for 600 cycles while another channel's descriptor waits)
   * - RV-12
     - A commit flag and a later tile's data write can be in flight with common bytes.
     - minor
     - Not changed in hardware: the interface forbids a flag in bytes that a later tile writes, and gives the outcome.
     - interface rule only
   * - RV-13
     - A core write during a core reset was acknowledged and carried out after the release.
     - minor
     - The channel's ring node refuses core writes while the core is in reset and drops a pending one.
     - run ``core_reset``
   * - RV-14
     - After a short core reset the status copy could change while the ring side captured it.
     - minor
     - Neither ring node's status copy is reloaded during a core reset or for 24 cycles after it.
     - run ``core_reset`` (short resets of the channels); a sweep of 250 short resets at the top node (not in the bench)
   * - RV-15
     - ``STATUS.error`` could show in one copy before ``FAULT_VA``.
     - minor
     - Both change in the same copy.
     - channel test; run ``faults``
   * - RV-16
     - Flag and line translations starved behind continuous lookahead misses.
     - minor
     - Pending flags take the miss engine first (at most four); lookahead misses and buffer lines alternate.
     - channel test (one line per page with a flush)
   * - RV-17
     - The channel and top parts of the specification differed by one cycle on the commit path.
     - minor
     - Recounted from the RTL: ``awvalid`` rises at b+8.
     - commit-bound assertion in every run
   * - RV-18
     - The interface's condition for short tiles was wrong. It gave one commit every R + 7 cycles and the full rate for tiles of at least R + 7 lines, but commits leave every R + 6 cycles and each takes an AW cycle from the data writes, so tiles of 11 lines ran at 52.4% at R = 15 and no tile length keeps the full rate. The testbench's ``deep`` run found it.
     - minor
     - The Dunnage-WDMA interface, section Compute streams, now gives the rate as min(L/(R + 6), L/(L + 1), 20/(R + 5)), measured by a sweep of tile lengths and round trips. The hardware is unchanged.
     - run ``deep`` (tiles of 11 and 16 lines at R = 15)

Implementation findings
-----------------------

The layouts, the sign-off runs and the project's own checks found the faults below after the RTL
freeze. One of them, IM-10, changed the top's RTL. Runs are named as in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - IM-1
     - Sign-off's static analysis at the top takes a hardened block's current at the centre of each of its supply pin shapes. With the partition's M6 straps as whole-width pins, each partition's 183 mA entered on its centre line and the top read 25 mV at the partitions that the grid does not have.
     - serious
     - The M6 straps are laid and written into the LEF as abutting pieces 5.46 um long. The metal is unchanged.
     - sign-off's ``ir`` at the top; runs/closure.rst
   * - IM-2
     - The north strip's port buffers drew their current along M1 rails to M5 straps 5.4 um apart, and the descriptor queue's macros stood over the western monitor site, which has no M8 or M9. The top missed 1.9% on both rails.
     - serious
     - M1 and M2 rails, M5 every 2.16 um and wide M6 pairs at the top, M5 every 1.08 um across the spine macros, and the queue's macros 6 um apart between the bumps at 75 and 125 um. Sign-off's drop fell from 4.38% to 1.93% (VDD) and 1.91% (VSS), still over 1.9% at the queue, with the command adding 2.5 mW to each memory's Liberty power (IM-9). With the limits adding nothing, as they now do, it passes (release 1.1).
     - sign-off's ``ir``; ``make ir``; runs/closure.rst, runs/ir/
   * - IM-3
     - Hold repair put its delay cells between each partition input pin and its port buffer. The far streams' 240 ps edge from 170 um of M7 then met a delay cell, whose setup at the pin grew with it, and the top missed setup on the far streams by up to 26 ps.
     - serious
     - The partition's input port nets are held, so that the delay stands behind the buffer, and its stream and test inputs keep 40 and 50 ps of the budget from hold repair. A wider M7 rule was tried and made the edge slower.
     - sign-off's top timing; runs/closure.rst
   * - IM-4
     - The partition's minimum input delay was 0 on every input, although the top's buffers, wires and registers reach its pins 12 to 43 ps after its mean clock at the earliest.
     - minor
     - The partition takes 10, 20 and 40 ps on its stream, fabric and spine inputs in both modes, from the hierarchy timed flat at FF.
     - ``make flat``; Dunnage-WDMA specification, physical implementation, section Port budgets
   * - IM-5
     - Global placement's repair had buffered two IOMMU response ports of the top before the port buffers went in. Later repair removed those buffers, and two ports met logic.
     - minor
     - Such buffers are held as port buffers.
     - sign-off's ``electrical`` at the top
   * - IM-6
     - The flat hierarchy in scan shift at FF missed hold by 2.2 ps on five crossings from ``ring_clk`` to ``clk`` inside the partitions, where the top's trees bring the two clocks about 35 ps apart, which the partition's views cannot show.
     - minor
     - A hold margin for these crossings in the partition raised a scan output's hold need beyond what repair could give, and was taken back. The release 1.0 layout missed by up to 2.1 ps on six such crossings. The top now brings ``ring_clk`` to each partition's pin with ``clk`` at FF through one or two buffers (``clock_balance.tcl``), and flat shift hold at FF passes.
     - ``make flat`` (shift, FF); runs/timing/timing.rst, runs/closure_1.1.rst
   * - IM-7
     - The top's DRC deck reads the partition's GDS without the register files nested in it, and reports their supply stripes as too narrow (M4.W.3).
     - minor
     - Each marker was the 96 nm tall M4 landing of a macro-grid via, legal only where it merged with the register file's pin. The power-grid stage now draws these landings 72 nm tall, inside the stripe, and the top's DRC finds no M4.W.3 marker (release 1.1).
     - sign-off's ``drc`` at the top; runs/closure_1.1.rst
   * - IM-8
     - The top's hand-off LEF obstructed M1 to M9 over the whole outline, the keep-out and the monitor's two bump squares included, so a chip-level tool found no room for the monitor.
     - minor
     - The hand-off LEF is opened over each routing blockage of the final layout (the keep-out on M1 to M7, the two squares on M8 and M9) once the merged GDS shows no metal of the block inside it.
     - ``make handoff`` (``scripts/handoff_lef.py``), ``make handoff-lef-selftest``
   * - IM-9
     - The sign-off command added ``[power] macro_mw`` to each memory's Liberty power, so the limits' 2.5 mW gave each register file 9.1 to 9.4 mW and each spine macro 5.85 mW in its power and IR analysis, where the specification takes each SRAM at 2.5 mW. The project's check with every memory at 9.2 mW reads 33.6 mV on VDD in total against 21 mV.
     - serious
     - The limits now add nothing, so sign-off takes each memory at its Liberty power at the virus (6.6 to 6.9 mW a register file, 3.35 mW a spine macro), still above the specification's 2.5 mW, and judges the shares of each level with it. The specification's own figure, the total at 2.5 mW a memory and 1.25 times the virus, stays with ``make ir``. The block's IR margin at 21 mV rests on memories that draw what the specification states, which the chip team must confirm against the memories it receives.
     - sign-off's ``ir``; ``make ir``; runs/ir/sram_signoff/
   * - IM-10
     - Timed flat, the hierarchy counted the port budgets from a reference register chosen over every register, the partitions' included, about 20 ps earlier than the top's own reference, and ``cmd_ready`` (-28.2 ps) and ``iommu_req_asid[3]`` (-37.6 ps) missed at SS. ``cmd_ready`` was launched from the core reset's synchronizer through the reset's buffer tree to every spine register.
     - minor
     - The flat run reads the top's hand-off constraints, which name the reference that the chip is given. The three link handshake outputs are gated by a synchronizer of their own by the link pins (``u_reset_sync_link``), off the reset tree. A copy for the partition's stream and fabric outputs was tried and taken back, since the partition then missed setup by 0.3 ps inside. Paths from the fabric inputs into a partition then read -0.3 ps flat, since their top side is hold delay for the 0 ps minimum input delay, which setup repair does not remove. A stage after the top's routing now gives the top-level gates on paths within 20 ps of setup slack the SLVT cell of the same footprint where hold allows, and they read +9.7 ps.
     - ``make flat`` (func, SS); runs/closure_1.1.rst, runs/closure_1.2.rst
   * - IM-11
     - With a changed partition view, the top's global route failed in the 15.9 um gap between the translation cache and the south-east partition, which about 1,400 nets cross on 1,422 tracks.
     - minor
     - The cache stands 2 um further west, 2.4 um from the queue, so the gap is 17.9 um.
     - the top's global route; runs/closure_1.1.rst
   * - IM-12
     - The timer carries no activity through a block, so in the project's IR check the cells driven by a memory's or a partition's outputs stood still: the top's 6,321 output port and hold buffers on the partitions' outputs drew 0.01 mW at the virus in place of 12.9 mW.
     - minor
     - Each block output takes the rate of its RTL pin in the window, and the check stops on a block output without one. The top's drop rose by 0.33 mV.
     - ``make ir``, ``make ir-selftest``; runs/ir/compare/
   * - IM-13
     - The grid generator drew the outermost M8 straps at half width (1 um), the VDD one north of the last bump row. The north strip's port buffers and the register file rows below it are fed sideways from VDD bumps 50 um away, and the top's own drop there read 16.64 mV against its share of 16.62 mV.
     - minor
     - The outermost M8 straps on the north and south edges are drawn at the full 2.0 um toward the die's edge. The top's own drop on VDD fell to 15.64 mV, with timing unchanged.
     - ``make ir``; runs/ir/edge_straps/
   * - IM-14
     - The partition's scan chains were stitched by location before the clock tree existed, so 16,769 of its 23,588 links joined flops on different leaves, and a link has no logic to hold against their skew. Hold repair at the 20 ps margin put 17,735 delay cells on the links, 14% of the partition's placed instances, and they toggled with the flops' data in functional operation.
     - minor
     - The core flops are stitched again leaf by leaf once the tree stands, each chain with its old length and ports. A link onto a later-clocked leaf under 15 ps of estimated hold slack takes one delay cell. The links carry 985 delay cells (1,784 links between leaves).
     - ``make scan-links``, ``make scanshift``, the floorplan and scan check, sign-off's shift hold at SS and FF; runs/closure_1.3.rst
   * - IM-15
     - The hold margins of 20 ps in the partition and 15 ps at the top were set for the stream and fabric inputs alone and applied at every end. Measured, the partition's ends not fed from its ports move by at most 1 ps between the level timed alone and the hierarchy timed flat, and the top's by at most 1.6 ps.
     - minor
     - Every end is repaired with 5 ps. The port paths that flat timing or sign-off read lower take their own margin as a lower minimum input delay in the layout's constraints: the partition's streams (0 ps for 10) and fabric inputs (10 ps for 20), and the top's fabric and link inputs (-10 ps for 0).
     - ``make hold-compare``, ``make flat`` (FF hold), sign-off's hold at FF; runs/closure_1.3.rst
   * - IM-16
     - With the top's margin at 5 ps, ``cmd_data[95]`` into the descriptor queue read -1.1 ps of hold at FF timed flat, since the hand-off constraints count the link budgets from a reference register that leaves the top's link-fed ends 7.0 ps less slack than the top timed alone.
     - minor
     - The top's command and IOMMU inputs are repaired against -10 ps. Flat hold at FF then read +7.5 ps.
     - ``make flat`` (func and shift, FF); runs/closure_1.3.rst
   * - IM-17
     - The IOMMU presents a response with the tag of channel 3's request while that request waits for ``iommu_req_ready`` (or in the cycle of its handshake). The translation cache took it as the answer, so the channel stopped on a fault that no translation gave, or wrote the tile to the response's page number, and dropped the real answer.
     - minor
     - A slot waits in an offer state until its request's handshake, and a response answers only a request accepted in an earlier cycle.
     - bench run ``iommu_early`` (failed on the release 1.3 RTL)
   * - IM-18
     - A flush while a tile's commit write is in flight marked its flag untranslated, and the miss engine looked it up. The OKAY freed the slot, the next tile took it, and the late result gave that tile the old flag's page, or a fault on a page no longer used stopped a channel with nothing left to write.
     - serious
     - A flag whose commit write is in flight is not looked up (it is translated again only if the write gets an error), and a result whose lookahead entry or tile slot has gone is dropped with its fault.
     - bench run ``flag_flush`` (failed on the release 1.3 RTL)
   * - IM-19
     - The scan shift ran on the chains of detailed placement, while the partition's chains are stitched again by clock leaf in the clock tree stage, so the delivered chains had never been shifted.
     - minor
     - ``make scanshift`` reads the final netlists of both levels.
     - ``make scanshift``
   * - IM-20
     - The paths from ``rst_n`` through a synchronizer's clear to the handshake outputs were not timed: the top's bound ended at its registers, and the timer leaves preset and clear arcs out. On the first release 1.4 layout the partition's ``stream_ready`` read 112 ps short of the bound.
     - minor
     - The top's bound reaches its three link handshake outputs, the layout times the clear arcs at both levels, and an own check times the outputs.
     - ``make reset-outputs``; runs/release_1.4.rst
   * - IM-21
     - The micro-TLB's miss engine takes pending commit flags by slot number, not by age. With tiles of 10 lines at the starts of eight new pages, a round trip of 4 cycles and an IOMMU answering in 4, the fourth tile's flag (slot 3) was passed over by the younger tiles' flags in slots 0 to 2 and by six lookahead misses, although its page had been in the micro-TLB for 100 cycles. Its commit's ``awvalid`` rose 14 cycles after its last acknowledgment once the AW cycles of data writes are taken off, against the 12 that the interface gives.
     - minor
     - After release 1.4, the flag pick starts from the slot of the next commit, as the drain does. In every run of the case the commit then rose within 7 cycles.
     - run ``deep``, last phase (24 tiles at the starts of new pages, each commit timed against the bound); runs/tile_rate_band.rst
   * - IM-22
     - The micro-TLB's miss engine alternated between lookahead misses and the other targets, flags among them. With an IOMMU answering in 48 cycles and B responses after 6, tile A's flag on a new page, tile B's line and flag on pages the micro-TLB held and tile C's line on a new page, C's line took the turn after A's flag and B's flag was looked up only after C's answer: B's commit ``awvalid`` rose 58 cycles after A's commit was acknowledged, against the 12 that the interface gives.
     - minor
     - Pending flags take the engine ahead of lookahead misses and buffer lines; lookahead misses and buffer lines alternate between themselves.
     - run ``deep``, phase after the 24 tiles (three one-line tiles on channel 2 at an IOMMU latency of 48, each commit timed against the bound)

Outline review, release 1.3
---------------------------

The partition's outline was sized again after the scan-link delay cells were removed. The derivation and
its first layout were reviewed from the requirements and the derivation alone, by working cases of
area and pins against the outline, the channel, the bumps and IR shares, and the far streams' wires.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - OR-1
     - Sized at 63% (``placed_growth`` 1.22, 193.64 x 156.33 um), the partition left 101 router violations: 67 in a 6 x 6 um spot of the tile walker's logic, where the chains stitched by leaf add wire (27.1 um of wire per um2 of core, against 24.0 in release 1.2), and 34 at the register files' ``M4`` pins, whose row stood 3.22 um lower against the ``M6`` straps.
     - serious
     - The core is sized for 62% (``placed_growth`` 1.25 against the measured 1.224) and keeps its height of 158.49 um, taking the area in its width, so the register files keep their place against the straps. A trial at 62% with the row 1.58 um lower still left 16 violations at one register file's pins. The layout routes with no violation at either level.
     - the router's report in CI's flow gate; runs/closure_1.3.rst (runs F, I, J)
   * - OR-2
     - On the 333.99 um die the grid widened a 62 nm VSS strap on M8, 1.05 um below the north VDD strap, by 2 um toward the edge, and the two overlapped by 0.89 um over 400 um. The grid check and the floorplan check passed, and only the router reported the short.
     - serious
     - An outermost M8 strap is widened only where it stays 1 um clear of the other net, and the grid stage stops on any overlap of VDD and VSS on M8 or M9. The check stopped the grid stage on that die.
     - the grid stage (``pdn_wdma.tcl``); runs/closure_1.3.rst (run I)
   * - OR-3
     - The bump rule fits 7 rows while the die is at least 333.0 um tall and 10 columns while it is at least 466.0 um wide. At 63% the die was 0.99 um above the row limit, and a growth of 1.21 would have lost the seventh row of 10 sites under the north strip.
     - minor
     - With the core's height fixed the die stays 340.47 um tall, and its width of 467.96 um keeps 1.96 um over the column limit. The count of 34 bumps a rail is printed by the grid stage and read by the IR check.
     - ``make ir``; the grid stage's bump count
   * - OR-4
     - The documents and the limits' comments still gave the old outline, and the area per bump was given as 4,645 um2 where the release 1.2 die gives 4,770 um2.
     - minor
     - The physical implementation, the integration notes and the specification give the new outline and 4,686 um2 a bump. The limits are the specification's locked ceilings on die area and keep their text; both new areas lie under them.
     - review of the documents
