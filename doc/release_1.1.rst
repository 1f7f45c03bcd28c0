Dunnage-WDMA release 1.1
========================

Release 1.1 is the second hand-off of Dunnage-WDMA to chip integration: the four-channel write-back
tensor DMA as one hardened block, ``wdma``, with four placed copies of the hardened channel partition
``wdma_channel``, in ASAP7 at 1.2 GHz. It was measured on the sources of commit f95afd1. The commits
after it on the tag ``v1.1`` add only records, documents and the pending list's figures.

Both levels pass sign-off: the sign-off command gives SIGNOFF PASS at ``wdma_channel`` and at
``wdma``. The block is still not signed off as a whole, since two of the project's own checks fail by
small margins: the hierarchy timed flat misses setup by 0.3 ps, and the IR check reads the top's own
share of the drop 0.02 mV over it, while the specification's total drop of 21 mV holds.

Changes since release 1.0
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The limits add no power to the memories' Liberty power for the IR check.
     - The added 2.5 mW had taken each register file to 9.2 mW, where the specification takes each
       SRAM at 2.5 mW. The top's sign-off drop fell from 1.93% to 1.19%.
   * - The partition's power grid draws the M4 landings of the register files' grid vias 72 nm
       tall in place of 96 nm.
     - A 96 nm landing breaks M4.W.3 where the top's deck reads it without the register file's pin;
       the top had 3,600 markers and now has none. ``make drc-nested`` was removed with its row.
   * - ``make flat`` reads the top's hand-off constraints.
     - Its port budgets counted from a register chosen over the whole hierarchy, about 20 ps earlier
       than the reference that the chip is given.
   * - The top's link handshake outputs are gated by a reset synchronizer of their own by the link
       pins (``u_reset_sync_link``), an RTL change.
     - ``cmd_ready`` was launched through the core reset's buffer tree (Dunnage-WDMA design review,
       finding IM-10). The testbench is unchanged and passes.
   * - The top's clock stage brings ``ring_clk`` to each partition's pin with ``clk`` at FF.
     - Six ``ring_clk`` to ``clk`` crossings inside the partitions missed hold by 2.1 ps in scan shift
       when timed flat (IM-6).
   * - The translation cache stands 2 um further west, and the top's repair after routing keeps 10 ps
       of setup margin.
     - The top's global route failed once in the gap east of the cache (IM-11), and the top's own
       port paths read up to 0.3 ps short when timed flat.
   * - The own IR check gives the memories' and partitions' outputs their activity.
     - The cells that they drive stood still; the top's drop rose by 0.33 mV (IM-12).

Measurement
-----------

``make signoff JOBS=12 SIGNOFF_ARGS=--record`` ran once from an empty build folder on commit f95afd1,
in 131 minutes, and ``signoff run signoff/NAME.toml --release`` then ran at both levels on the same
databases. The record is ``runs/release_1.1.rst``.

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
     - +5.2 ps, +14.6 ps
   * - static IR drop at the virus, sign-off (limit)
     - 0.40% (2.82 mV) (0.5%)
     - 1.19% on both rails (1.9%)
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - mutants killed
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20

The project's own checks on the same databases: the floorplan and scan check, the scan shift through
all 33 chains, the four-state reset check and ``ir-selftest`` pass. The total static drop at 1.25
times the virus is 16.64 mV on VDD and 16.08 mV on VSS against 21 mV, but the top's own share on VDD
misses, and the hierarchy timed flat misses (below).

Open items
----------

Each item stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - hierarchy timed flat (``flat_timing``)
     - setup -0.3 ps at SS (func), from ``axi3_bvalid`` into ``u_channel3``
     - The path's top side is hold delay for the 0 ps minimum input delay at FF, which setup repair
       does not remove. Sign-off reads it at +5.2 ps on its own extraction and reference register;
       the router's timer on the flow's extraction, from the hand-off reference, reads -0.2 ps for
       the top alone and -0.3 ps flat. Four attempts are recorded (``runs/closure_1.1.rst``).
   * - top's share of the IR drop, own check (``ir_top_share``)
     - 16.64 mV against 16.62 mV on VDD at 1.25 times the virus
     - The far streams' port buffers in the north strip, 11 um north of the last bump row. No grid
       change was tried for this release. The total, 16.64 mV against 21 mV, holds.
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
budgets, scan and every known limit. Against release 1.0, the port budgets now count from the
reference register that the hand-off constraints name, which a flat timing of the cluster must keep;
the sign-off power at the virus is 485.4 mW (693 mA) for the block and 108.6 mW for a partition; and
the memories' views are still typical only, so every timing and power figure that rests on them is an
estimate.
