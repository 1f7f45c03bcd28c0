Area and power recovery after release 1.2
=========================================

Release 1.2 was 1.67 times its estimate of placed instances. In each partition 17,735 hold delay cells
stood on the scan links, between one flop's ``QN`` and the next flop's ``SI``, and the flow repaired
every endpoint's hold with 20 ps in the partition and 15 ps at the top. This record gives the baseline,
the runs that decided the new scan stitch, the hold margins and the outline, and what each gained. The
runs are experiment builds from the same sources as the release apart from the change named. Figures
come from ``make size``, ``make scan-links``, ``make hold-compare``, ``make flat`` and the flow's own
reports, and sign-off's power from ``signoff run ... --only power`` where the table says so.

Baseline
--------

Release 1.2's sources (b1c3523) were built again from an empty folder. ``make size`` gives 525,680
placed instances, fill apart, as the release recorded. ``make scan-links`` times each scan link of the
partition in shift mode with the final parasitics, and gives the slack it would have with its delay
cells taken out (its slack less the delay from the driving ``QN`` to the ``SI`` pin)::

    scan links of wdma_channel, 9_final, shift mode, FF, hold slack in ps
      links 23588, from a scan input port 8, delay cells 17735
      links                   count  cells  least slack  without cells     < 0     < 5    < 10    < 20
      same leaf                6619    311         20.0            7.3       0       0       8     295
      different leaves        16769  17374         20.0          -18.5     722    2342    6586   14431
      from other cells         192     25         22.0            4.7       0       1       1      11

At SS no link without cells is under 0 ps on one leaf, and 6 are between leaves. At FF, 16,769 of the
23,588 links join flops on different leaves of the clock tree, since the chains were stitched by
location before the tree existed. Those links carry 98% of the delay cells. A link on one leaf needs no
delay at a margin of 5 ps, and 8 need it at 10 ps, while 14,431 links between leaves need it at 20 ps.

Timed alone and timed flat under the hand-off constraints (``make hold-compare``, FF), the partition's
scan inputs differ by at most 0.1 ps, and its other ends by at most 1 ps except the ends fed from its
ports: the fabric port's registers read up to 6.4 ps less slack flat, since the partition alone takes
the top's minimum input delay of 20 ps as given.

Runs
----

A. Chains stitched again after the tree (run ``restitch``). Once the tree stands, ``flow/scan_restitch.tcl``
   groups the core flops by the leaf net that clocks them, orders the leaves along the first stitch's
   bands and rows by their centres, and cuts the same chain lengths again, so the 33 chains keep their
   lengths, ends and balance. With the margins unchanged, the partition's hold buffers fell from
   19,882 to 5,594 and its placed instances from 122,276 to 108,026. Links between leaves fell to 1,737,
   with 1,049 delay cells, and the links on one leaf carried 1,631, all within the 20 ps margin.
   Sign-off's power of the partition read 108.76 mW against 108.58 mW: the cells removed toggle little
   at the virus window, and more flops were sized up (``SDFHx2`` 548, against 96). ``make flat`` read
   -0.1 ps at SS inside the partition and 3.5 ps of hold at FF on the fabric inputs.
B. Hold margins at their cause (run ``margins``). The partition's margin went to 5 ps at every end and
   the top's to 5 ps. The partition's stream inputs are repaired against a minimum input delay of 0 ps
   in place of 10 ps, since an earlier layout's sign-off read them 9.5 ps below the flow, and its fabric
   inputs against 10 ps in place of 20 ps, for the 6.4 ps measured flat. The top's fabric inputs are
   repaired against -10 ps, since sign-off read ``awready`` 11.7 ps below the flow. The scan links'
   cells fell to 595 and the partition's hold buffers to 3,107, but the utilization fell to 60.9%, out
   of 63% +- 2, and ``make flat`` read -1.2 ps at SS on ``head_line_q`` inside the partition, which the
   partition alone also read.
C, D. Lockup latches on the links between leaves whose estimated hold slack before repair was under 5 ps
   (39 latches, 407 delay cells on links) and 15 ps (237 latches, 294 delay cells).
E. Vt stage in the partition as well (run ``partition-vt``). The stage after detailed routing that gives
   cells on paths within 10 ps of setup slack the SLVT cell of the same footprint now runs at both
   levels (21 cells in the partition). ``make flat`` passed, +11.4 ps at SS and +7.2 ps of hold at FF,
   and sign-off's power of the partition read 108.29 mW (clock 7.71, sequential 19.86, combinational
   13.04, leakage 1.62). The utilization stayed at 60.6%.
F. Outline sized again at 63% (``placed_growth`` 1.22 from the measured 1.224). The partition became
   193.64 x 156.33 um and the die 468.40 x 333.99 um, with the same 68 supply bumps. Utilization read
   63.3%, but detailed routing left 101 violations in the partition (67 in one crowded spot of the tile
   walker's logic and 34 at the register files' pins) and 2 at the top, where the grid's widened north
   M8 strap of VDD overlapped a narrow VSS strap. ``make flat`` read -1.1 ps of hold at FF on
   ``cmd_data`` into the descriptor queue.
G. Link inputs' own margin. Timed flat, the top's ends fed from the command and IOMMU links read 7.0 ps
   less hold slack than the top alone, since the hand-off constraints count the budgets from another
   reference register, while the top's other ends moved by at most 1.6 ps. The links' inputs are now
   repaired against -10 ps, and ``make flat`` passed (+10.7 ps at SS, +7.5 ps of hold at FF).
H. One delay cell in place of a latch on each link between leaves under 15 ps (190 cells, the smallest
   of ``HB1xp67`` to ``HB4xp67`` that lifts the estimate to 15 ps). The latches' clock pins toggle every
   cycle, and a delay cell toggles only with the data. On the outline of F this build routed with no
   violation, so F's violations depend on the run and not on the outline alone.
I. Outline sized for 62% (``placed_growth`` 1.25), the chains of each leaf in a nearest-neighbour tour,
   and the grid widening an edge strap only where it stays 1 um clear of the other net, with a check
   that stops the grid stage on any overlap of VDD and VSS on M8 or M9. The check stopped the grid stage
   on F's die (``VDD and VSS overlap on M8 at (1.344, 330.237)``) and passed with the guard. Detailed
   routing left 16 violations at the pins of one register file, whose row now stood 1.58 um lower.
J. The core keeps its height of 158.49 um and takes the area in its width, so the register files stand
   where they routed clean against the M6 straps' via stacks, and the top keeps its bump rows and its
   four widened edge straps. Both levels routed with no violation. The partition's flow met its own
   budgets (+10.0 ps at SS, where releases 1.1 and 1.2 read -20.1 ps), so its pending row was removed.
   ``make flat`` passed (+11.3 ps at SS, +9.6 ps of hold at FF), the utilization read 62.2%, and
   ``make ir`` read 15.53 / 16.37 mV in total (top share 15.53 / 15.18 mV against 16.62 mV, partition
   3.40 / 3.80 mV against 4.38 mV). These are the release 1.3 sources; a build from a clean checkout
   gave the same final databases.

K. The partition's stream inputs repaired against the specified 10 ps again (run ``stream-margin``), to
   take back the hold delay that the 0 ps of the layout put on the stream and register file paths, which
   toggle every cycle at the virus window. Sign-off now reads the stream inputs' hold at most 2.6 ps
   below the flow (release 1.3 build, FF), so the old 9.5 ps no longer stands. The partition's hold
   cells fell only from 5,069 to 4,878, ``make flat`` passed (+3.6 ps at SS, +7.0 ps of hold at FF), and
   sign-off's power read 109.26 mW, no lower. The change was not kept.

Power at the virus window
-------------------------

Sign-off's power of the partition (``signoff run ... --only power``, TT, the workload's virus window),
summed from its per-instance report by class, in mW:

.. list-table::
   :header-rows: 1

   * - run
     - total
     - register files
     - flops, latches, clock gates
     - clock tree buffers
     - hold buffers and delay cells
     - repair
     - port buffers
     - synthesized logic
   * - release 1.2 (recorded)
     - 108.58
     -
     -
     -
     -
     -
     -
     -
   * - A, stitched by leaf
     - 108.76
     - 67.74
     - 19.83
     - 7.71
     - 1.41
     - 2.33
     - 3.98
     - 5.76
   * - E, latches and Vt stage, old outline
     - 108.29
     - 67.68
     - 20.01
     - 7.55
     - 1.29
     - 2.28
     - 4.10
     - 5.38
   * - J, release 1.3 sources
     - 109.24
     - 67.43
     - 19.76
     - 8.07
     - 2.29
     - 2.21
     - 3.99
     - 5.48
   * - K, stream inputs at 10 ps
     - 109.26
     - 67.61
     - 19.69
     - 8.16
     - 2.25
     - 2.14
     - 3.99
     - 5.42

The cells removed drew little at the virus window: the scan links' delay cells follow flops that the
workload rarely toggles, and in J the 615 delay cells on links draw 0.02 mW. The partition's power is
62% register files, whose figure is their typical Liberty power, 18% flops and 7% clock tree, and the
clock tree alone moved by 0.6 mW from one layout to the next. Three attempts aimed at the power (the
stitch by leaf in A, a delay cell in place of each lockup latch, whose clock pin toggles every cycle, in
H to J, and the stream inputs' specified minimum delay in K) did not bring the releasable layouts
below release 1.2's 108.58 mW: the best is J at 109.24 mW, 0.6% above it. E read 108.29 mW but misses
the utilization target. The power target stays open with that figure and cause.

.. list-table:: Partition (``wdma_channel``), experiment builds
   :header-rows: 1

   * - run
     - placed instances
     - hold buffers and delay cells
     - scan-link delay cells
     - utilization
     - flat SS setup / FF hold (ps)
     - router violations
   * - baseline (release 1.2 sources)
     - 122,276
     - 19,882
     - 17,735
     - 63.9%
     - +7.4 / +15.1
     - 0
   * - A, stitched by leaf
     - 108,026
     - 5,594
     - 2,718
     - 61.3%
     - -0.1 / +3.5
     - 0
   * - B, margins at their cause
     - 106,287
     - 3,107
     - 595
     - 60.9%
     - -1.2 / +1.7
     - 0
   * - E, latches and Vt stage
     - 104,618
     - 3,103
     - 294
     - 60.6%
     - +11.4 / +7.2
     - 0
   * - F, outline at 63%
     - 105,790
     - 3,794
     - 334
     - 63.3%
     - +10.7 / -1.1
     - 101 (top 2)
   * - I, outline at 62%
     - 104,227
     - 4,133
     - 1,076
     - 61.8%
     - -0.7 / +6.7
     - 16
   * - J, release 1.3 sources
     - 104,918
     - 5,069
     - 985
     - 62.2%
     - +11.3 / +9.6
     - 0
