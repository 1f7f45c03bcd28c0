Top routing from an empty build
===============================

From an empty build the top's global route stopped with edges short of tracks, although it had routed
against earlier partition views. The views' timing was not the cause. Each synthesis moves the
partition's outline by a few tenths of a micron, since the outline follows the synthesized area, and
with it where the partitions' edges fall on the global router's 0.57 um gcells::

    (the router's overflow message, kept in the tool layer's log excerpts)
    violation type: Vertical congestion, capacity:1 usage:4, gcell (58.71, 171.57) - (59.28, 172.14)
    violation type: Horizontal congestion, capacity:0 usage:1, gcell (42.75, 172.14) - (42.75, 172.71)

All 56 overflowing edges near the channel belonged to far streams (``stream2_*_over``). The north
partitions' south edge stood at 172.03 um, 0.11 um inside the channel's top gcell row. The
capacities in the report show that the router gives up the lower layers of a gcell that a partition
covers at all, so that row kept only M7, and the far streams, which change layer there to reach the
south partitions' M5 pins, found too few ways through.
Lowering M7's reserve from 25% to 10% added 28% to its capacity and changed nothing at these edges.
Where a partition edge cuts a gcell, the partition must therefore cover either nothing or a fair part
of it. The floorplan now moves each row of partitions north, as the macro placer snaps it, until it
covers at least 0.2 um of every gcell that its north and south edges cut. The first version of the
rule looked at the south edges only and moved the jam to the north partitions' north edge (102 edges
short of tracks), so it now covers both.

Three more faults followed once the route went through.

* The mirrored partitions (``u_channel1``, ``u_channel3``) had M7 tracks only at the ends of their
  0.069 um M6 fabric pins, and the router broke cut and end-of-line spacing at nearly every pin (87
  violations, none at the unmirrored partitions). A mirror cannot keep both the M5 and the M7 tracks
  in phase, since both offsets are a quarter pitch, so the east pair now moves west by whole M5 pitches,
  which keep the stream pins on their tracks, until an M7 track crosses the fabric pins near their
  middle (0.096 um). A first try moved it by less than an M5 pitch and left all 1,156 stream pins of
  those partitions without an access point.
* The partition grid spanned the partitions' outlines, and in the north strip it cut a second array of
  M6 to M7 vias into the strip's own straps beside the partitions (296 cut spacing violations, all
  on supply nets). It now spans the partitions' supply pins only.
* The 3 um gap between the keep-out and the cache's tag macro, and the 2 um gaps between stacked
  macros, had tracks only above the macros' layers, and the placer filled them with the cache's
  registers (horizontal overflow at y = 40 um). They are now blockages with no rows.

.. list-table:: Top runs against the new partitions (SS setup, hold at FF)
   :header-rows: 1

   * - run
     - change
     - global route
     - setup WNS / TNS (ps)
     - hold (ps)
     - router violations
   * - grid-a
     - as before, M7 reserve 10%, gaps blocked
     - 61 edges short, stopped
     - −41.3 / −2,123 (global route)
     -
     -
   * - grid-b
     - south edges off gcell slivers
     - 25 tracks over, no edge short
     - −57.9 / −1,292
     - +4.6
     - 87
   * - grid-c
     - both edges, mirrored pair on M7 tracks, partition budget 480 ps
     - 29 tracks over, no edge short
     - +18.3 / 0
     - +7.8
     - 296
   * - empty-2
     - partition grid over the supply pins, partition with crossing hold repair
     - 24 tracks over, no edge short
     - +8.2 / 0
     - +6.9
     - 0

The far streams gained 50 ps from the partition's stream budget, which now allows for the derates on
the clock paths that the two levels do not share (Physical design, section Port budgets); in grid-b they
were the worst paths at −57.9 ps. Not checked here: the sign-off command's decks and timing on this
layout, which its whole run covers.
