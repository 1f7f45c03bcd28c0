Top layout: strips, clock trunk and port timing
===============================================

The top was built against the routed partition's views (insertion delay 293 to 298 ps at SS), with the grid
of ``runs/pdn_rework.rst``. Four problems were met on the way to a clean route.

The first global route stopped::

    (a message of the router, kept in the tool layer's log excerpts)
    but at these settings the router counts 342 tracks across it, so the route can't finish.
    (a message of the router, kept in the tool layer's log excerpts)

The nets were the far streams: the placer had put their buffers in the side strips (4,341 cells in the
west strip), and the router ran the streams down the strips instead of over the north partition. The
dense lower grid that had been tried at the top (rails on M2, M5 at 2.16 um, M6 of 0.544 um) also took
the strips' M4 and M6 tracks, across which the fabric ports leave. The strips went back to the first
cut's lower grid, and each far stream now gets a port buffer in the north strip, and an output a
repeater in the channel row, placed and held at its pin's x. The next global route overflowed the
adjusted capacity by 47 tracks, all with free tracks left.

The first trunk was laid before the tree, and the builder was given the register branch and the clock
gates' outputs as separate nets. It then left the gated branches 50 to 80 ps early, and the timer saw
the top's registers 290 ps apart. The register tree is now built from the port first, as in the
partition, and the trunk is laid under it; the registers then lay 48 ps apart. The balance chain takes
ten or eleven ``BUFx4`` and ends within 4 to 10 ps of the partitions' registers::

    clock balance: partitions' insertion 295.8 ps, top registers -228.6 ps from the partitions' registers
    clock balance: 11 buffers, -3.9 ps

Setup at the first global route was -150.7 ps. Two constraint effects made most of it. With
``scan_en`` free in the flow, its tree to the ring node's flops counted as a core-to-ring crossing of
one core period (-150 ps); the flow's constraints now leave all of ``scan_en``'s setup paths untimed,
since it switches only in shift. And after the tree ``rst_n``'s input delay counted from the reference
register, so the reset's bound, which ignores clock latency, still carried 494 ps of it; ``rst_n`` now
counts from the clock's edge. The reset bounds at the top also no longer end at the partitions, whose
own constraints bound the resets inside them.

What was left were the far streams into the south partitions. Their port buffer, 167 um of M7 and a
repeater in the channel took 138 to 155 ps against the 100 ps budgeted, and the top's port paths give
up about 60 ps more to the derates on 500 ps of clock insertion (``doc/physical.rst``, Port budgets).
``BUFx12f`` in place of ``BUFx6f`` brought the global route to +6.7 ps, and the routed layout to one
endpoint at -5.4 ps. The input side's repeater, which the run leaves a 144 ps edge, cost 57 ps and has
gone; the partition's setup at that pin then grew by 48 ps with the slower edge, so the gain was 2.4 ps.
``BUFx16f`` of SLVT in their place moved the placement enough that the fabric ports into the partitions
lost 40 ps at the global route, and the detailed route stopped converging (311 violations and rising),
so that run was stopped and the buffers went back to ``BUFx12f``.

.. list-table:: Top runs (SS setup, hold at SS and FF)
   :header-rows: 1

   * - run
     - stage
     - setup WNS / TNS (ps)
     - hold SS / FF (ps)
     - overflow (tracks)
     - router violations
   * - dense lower grid, stream buffers placed freely
     - global route, stopped
     -
     -
     - the router's congestion stop
     -
   * - first cut's lower grid, stream buffers held
     - global route
     - -150.7 / -27,494
     - +17.9 / +3.8
     - 1,177
     -
   * - ``scan_en`` untimed for setup in the flow
     - global route
     - -54.6 / -1,002
     - +14.6 / +3.4
     - 43
     -
   * - ``rst_n`` from the clock's edge, reset bounds at the top's registers
     - global route
     - -28.6 / -517.5
     - +22.0 / +7.2
     - 47
     -
   * - the same, routed
     - final
     - -29.2 / -437.2
     - +25.6 / +9.1
     - 47
     - 0
   * - stream buffers ``BUFx12f``
     - final
     - -5.4 / -5.4
     - +10.5 / +5.6
     - 52
     - 0
   * - no repeater on the stream inputs
     - final
     - -3.0 / -3.0
     - +25.2 / +8.6
     - 65
     - 0
   * - ``BUFx16f`` of SLVT
     - detailed route, stopped
     - -36.0 / -189.9 (global route)
     - +20.7 / +6.5
     -
     - 311 and rising

A first detailed route left two M8 spacing markers along the south edge, between 0.5 um slivers that
pdngen had left of two straps there; the grid stage now removes such a sliver where it crowds the other
net. Not checked here: the sign-off decks, flat timing across both levels, and the shift mode's own
timing, which the flow covers only for hold.
