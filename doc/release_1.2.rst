Dunnage-WDMA release 1.2
========================

Release 1.2 is the third hand-off of Dunnage-WDMA to chip integration: the four-channel write-back
tensor DMA as one hardened block, ``wdma``, with four placed copies of the hardened channel partition
``wdma_channel``, in ASAP7 at 1.2 GHz. It was measured on the sources of commit 0a143bc. The commits
after it on the tag ``v1.2`` add only records and documents.

The block is signed off: the sign-off command gives SIGNOFF PASS at ``wdma_channel`` and at ``wdma``,
and every one of the project's own checks passes, so ``make signoff`` exits 0. The RTL and the
partition are those of release 1.1; the top's layout changed in two places.

Changes since release 1.1
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The top's outermost M8 straps on the north and south edges are drawn at 2.0 um in place of
       the 1 um that the grid generator left.
     - North of the last bump row the north strip and the register file rows below it are fed
       sideways along M8, and the top's own drop on VDD read 16.64 mV against its share of 16.62 mV.
       It now reads 15.64 mV (Dunnage-WDMA design review, finding IM-13).
   * - A stage after the top's detailed routing (``8_eco``) gives each top-level gate on a path
       within 20 ps of setup slack the SLVT cell of the same footprint, where its hold slack stays
       at the 15 ps margin (64 cells).
     - Timed flat under the hand-off constraints, paths from the fabric inputs into a partition
       missed setup by 0.3 ps; their top side is hold delay for the fast corner, which setup repair
       does not remove (IM-10). They now read +9.7 ps, and the top's sign-off setup rose from +5.2
       to +14.1 ps.

Measurement
-----------

``make signoff JOBS=10 SIGNOFF_ARGS=--record`` ran once from an empty build folder on commit 0a143bc,
in 169 minutes, and ``signoff run signoff/NAME.toml --release`` then ran at both levels on the same
databases. The record is ``runs/release_1.2.rst``.

.. list-table::
   :header-rows: 1

   * - check
     - ``wdma_channel``
     - ``wdma``
   * - sign-off run
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - sign-off with ``--release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup, hold (worst over modes and corners)
     - +17.1 ps, +14.8 ps
     - +14.1 ps, +14.6 ps
   * - static IR drop at the virus, sign-off (limit)
     - 0.40% (2.82 mV) (0.5%)
     - 1.19% on both rails (1.9%)
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - mutants killed
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20

The project's own checks on the same databases pass: the flow gate, the floorplan and scan check,
``make flat`` (+7.4 ps setup at SS, +15.1 ps hold at FF), ``make ir`` (15.64 mV on VDD and 16.08 mV
on VSS in total against 21 mV; the top's own share 15.64 mV against 16.62 mV), ``ir-selftest``, the
four-state reset check and the scan shift through all 33 chains.

Open items
----------

Only the flow's own gate keeps rows in ``signoff/pending``, and none of them is a sign-off miss.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - global-route overflow (flow gate)
     - 1,319 congested cells in the partition, 722 at the top
     - Detailed routing clears both with no violation.
   * - partition layout slack (flow gate)
     - -20.1 ps at SS
     - The layout holds back 40 ps of the stream inputs' budget; sign-off, at the specification's
       budgets, passes.

What integration must know
--------------------------

The integration notes give the outline, pins, bumps, keep-out, IR share, clocks, resets, port
budgets, scan and every known limit. Against release 1.1 the outline, pins, views' ports and power
are unchanged. The memories' views are still typical only, so every timing and power figure that
rests on them is an estimate.
