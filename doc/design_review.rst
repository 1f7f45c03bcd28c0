Dunnage-WDMA design review
==========================

The plan was reviewed before any design work from the requirements and the plan alone, by reviewers who had no part in it (findings DR-1 to DR-13). A second set of cases was found by reading the plan and the requirements (second review, cases 1 to 5). The design's departures from the plan were then reviewed the same way from the requirements and this specification alone (findings RV-1 to RV-17). Each row gives the failing case, its severity, the fix or the reason for none, and the test, model property or flow run that covers it. Bench runs are named as in the Dunnage-WDMA verification plan.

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
