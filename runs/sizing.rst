Sizing the tracker
==================

The partition was first synthesized with ``TRACKER_DEPTH`` at 96, its starting value, and came out 24% over its estimate of 70,000 cells. The depth was then swept once at synthesis to find the value nearest the estimate, as the specification's sizing rule asks. Each run used the project's synthesis script (``tools/synth.tcl``) at the slow corner, on a copy of the sources with only the package constant changed.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_DEPTH``
     - tracker entries
     - cells
     - registers
   * - 96
     - 100
     - 86,526
     - 29,684
   * - 48
     - 52
     - 81,405
     - 25,988
   * - 16
     - 20
     - 77,554
     - 23,524

A tracker entry costs about 120 cells, so the rest of the channel (the combine buffer's 128 lines with their tag compare, and the micro-TLB) holds about 75,000 cells at any depth. No depth in the accepted range of 16 to 112 reaches 70,000, and 16 is the nearest. It was taken, and the package now sets it.

The cost is rate at long round trips: with 20 entries a channel keeps one line per cycle only while the fabric round trip stays below 16 cycles, and runs at 20/(R + 5) of line rate at a round trip of R cycles. The bench's ``deep`` run measures this (60.6% at R = 28 against 60.6% predicted). The synthesis at depth 96 was the first at full size; the first synthesis of the whole channel (123,727 cells) came from an earlier version of the combine buffer and is not comparable.

Not checked: the sweep compared cell counts only. Timing was judged after placement at depth 16 alone.
