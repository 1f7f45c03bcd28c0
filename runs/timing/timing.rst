Timing of the empty-3 databases
===============================

These reports time the empty-3 databases, which were built from the sources of commit ``9dec176``:
the partition's and the top's ``9_final.odb`` with their ``final.spef``, and for the flat run both
``final.v`` netlists, each partition copy with the partition's own SPEF. ``make timing-reports`` writes
``build/reports/<level>/<mode>_<corner>_<check>.rpt`` for ``wdma_channel``, ``wdma`` and ``flat``, one
corner a session, with the sign-off constraints of each mode (5% OCV on cells and nets, 10% on the
memories, 25 ps setup and 8 ps hold uncertainty). ASAP7 has one set of extraction rules, so each level
has one SPEF, which serves every corner. ``make timing-excerpts`` cuts the excerpts beside this file
with ``scripts/timing_excerpts.py``: the summary of each report by path group and capture clock, and the
worst path of each interface (``wdma_channel.txt``, ``wdma.txt``, ``flat.txt``), and the figures below
(``summary.csv``).

.. csv-table:: Worst slack of each report, in ps; TNS and violating endpoints summed over the groups
   :file: summary.csv
   :header-rows: 1

Every level passes alone in both modes. The flat run of scan shift at FF misses hold by 2.2 ps on
five endpoints, all inside the partitions and all alike::

    registers        clk                  -2.2  u_channel0/u_channel_ring_node.write_data_q[3]$_DFFE_PP_/QN
                                                -> u_channel0/u_channel_ring_node.asid_data_q[3]$_DFFE_PP_/D

This is a crossing from ``ring_clk`` to ``clk`` on the flops' data pins, which keeps its hold check in
shift, where both clocks come in one phase. Timed alone the partition meets it by 32.5 ps, with 35.7 ps
of ``ring_clk`` latency at the launch and 176.7 ps of ``clk`` at the capture. In the flat run the top's
trees add 80 ps to ``ring_clk`` and 115 ps to ``clk`` (115.7 ps and 291.5 ps), and the 35 ps of extra
skew is more than the margin. The data pins capture nothing while ``scan_en`` is 1, but the flops'
arcs carry no condition, so the check stands. ``scripts/flat_timing.tcl`` with ``MODE=shift CORNER=FF``
gives the same figure. Neither level can see it, so the top's clock balance must either bring the two
trees at the partitions' pins within the partition's margin, or the partition must carry hold margin
for the skew that the top adds. It is not mended here.

In the flat run the port budgets count from a register chosen over every register of the die. A top
port path then shares less clock path with that register than with the top's own, and gets less
reconvergence credit: ``cmd_ready`` gets 3.9 ps instead of 35.9 ps, and its setup slack is 12.4 ps
flat against 50.7 ps at the top. The budgets of record are those of each level.

Hand-off check
--------------

``make handoff`` writes each level's constraints resolved, with the reference registers of the port
budgets chosen at SS, and ``make handoff-check`` times the hand-off views alone at SS, TT and FF. At SS
the slack equals the reports'. At FF the hold slack is lower than in the reports, whose sessions choose
their reference register at FF.

.. list-table:: Hold at FF, in ps
   :header-rows: 1

   * - level
     - report (reference chosen at FF)
     - hand-off views (reference chosen at SS)
   * - ``wdma_channel``
     - 3.0
     - 0.7
   * - ``wdma``
     - 11.2
     - 9.2

The check was seen to fail on a constraint file that sources the sign-off helper, on a missing
partition Liberty file at FF, and on a port name that matches nothing. Unchecked: setup at TT and FF,
and hold at TT, which the reports leave out.
