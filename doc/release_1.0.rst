Dunnage-WDMA release 1.0
========================

Release 1.0 is the hand-off of Dunnage-WDMA to chip integration: the four-channel write-back tensor DMA
as one hardened block, ``wdma``, with four placed copies of the hardened channel partition
``wdma_channel``, in ASAP7 at 1.2 GHz. It was measured on the sources of commit d6834b0, whose RTL,
constraints, flow and sign-off configurations are those of the release tag. The commits after it on
the tag add only records and documents.

The block is not signed off. The partition passes sign-off, and the top misses the static IR drop that
the sign-off command reads at its descriptor queue, as listed below.

Contents
--------

- RTL of both levels, frozen, with the SRAM, clock-gate and synchronizer wrappers, the testbench and
  its reference model, and the protocol models.
- Constraints of both levels in the functional and scan shift modes, synthesis, scan insertion,
  floorplan, power grid, placement, clock tree and routing scripts, and the sign-off configurations
  with the locked limits.
- The hand-off views, built by ``make handoff`` from a clean checkout and never committed: GDS, LEF,
  Liberty at SS, TT and FF, the routed netlist, SPEF and the resolved SDC of each mode, for both levels
  (Dunnage-WDMA integration notes, section Hand-off views).
- The virus IR record (``runs/ir/``), the timing reports' excerpts (``runs/timing/``), the sign-off
  excerpts (``runs/signoff_excerpts/``) and the runs table.

Measurement
-----------

``make signoff JOBS=12 SIGNOFF_ARGS=--record`` ran once from an empty build folder on commit
d6834b0, in 134 minutes: every level from synthesis to GDS, the sign-off command on the
partition and then on the top, and the project's own checks. ``signoff run signoff/NAME.toml
--release`` then ran at both levels on the same databases. The record is ``runs/release_1.0.rst``.

.. list-table::
   :header-rows: 1

   * - check
     - ``wdma_channel``
     - ``wdma``
   * - sign-off run
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN (27 checks pass, `ir` and `drc` open)
   * - sign-off with ``--release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL on ``ir`` and ``drc``, which allow nothing open
   * - setup, hold (worst over modes and corners)
     - +14.9 ps, +18.5 ps
     - +18.1 ps, +9.0 ps
   * - static IR drop at the virus, sign-off (limit)
     - 0.42% (2.93 mV) (0.5%)
     - 1.93% (13.5 mV) on VDD and 1.91% (13.3 mV) on VSS, missed (1.9%)
   * - DRC, LVS
     - clean, clean
     - 3,600 M4.W.3 markers in the deck's 336 windows, every one on a register file's supply stripe inside a partition (`make drc-nested`), clean
   * - mutants killed
     - 28 of 30 and 19 of 20
     - 29 of 30 and 19 of 20

The project's own checks on the same databases: the total static drop at 1.25 times the virus power is
16.02 mV on VDD and 15.20 mV on VSS against 21 mV; the floorplan and scan check, the scan shift through
all 33 chains, the four-state reset check, ``ir-selftest`` and ``drc-nested-selftest`` pass; the
hierarchy timed flat fails (below).

Open items
----------

Each item stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - top static IR drop, sign-off ('tool:')
     - 1.93% (13.5 mV) on VDD, 1.91% (13.3 mV) on VSS, against 1.9%, at the descriptor queue
     - The command takes each memory at its Liberty power plus the limits' 2.5 mW (5.85 mW a queue
       macro, 9.1 to 9.4 mW a register file), where the specification takes 2.5 mW. Three recorded
       grid and placement changes took it from 4.38%. ``make ir``, at 2.5 mW a memory, stands in and
       passes; with every memory at 9.2 mW it reads 33.6 mV in total against 21 mV.
   * - top DRC, M4.W.3 ('tool:')
     - 3,600 markers in the deck's 336 windows
     - Every marker lies on a register file's supply stripe inside a partition, which the top's deck
       reads without the register files' pins. ``make drc-nested`` stands in and passes. Tried again
       with sign-off 1.6d, which still reports it.
   * - hierarchy timed flat (``flat_timing``)
     - setup -37.6 ps at SS (func) on two top output ports; hold -2.1 ps at FF (shift) on six crossings
     - The flat run's port budgets count from a register chosen over the whole die; in shift the
       top's trees bring ``ring_clk`` and ``clk`` to the partitions about 35 ps apart.
   * - global-route overflow (flow gate)
     - 1,675 congested cells in the partition, 912 at the top
     - Vertical demand in the combine buffer's logic, and the strips beside their dense straps.
       Detailed routing clears both with no violation.
   * - partition layout slack (flow gate)
     - -18.5 ps at SS
     - The layout holds 40 ps of the stream inputs' budget back from hold repair; sign-off, at the
       specification's budgets, passes.

What integration must know
--------------------------

The integration notes give the outline, pins, bumps, keep-out, IR share, clocks, resets, port
budgets, scan and every known limit. The points that differ from what a signed-off block would give:
the top's static drop is 1.93% on VDD and 1.91% on VSS by the sign-off command at the memories'
Liberty power, the flat timing's two output ports and six shift crossings, and the memories' views,
which are typical only, so every timing and power figure that rests on them is an estimate.
