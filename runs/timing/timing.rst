Timing of the release layout
============================

These reports time copies of the release run's databases (``make signoff`` from a clean checkout of
commit aae8164, whose sources the release-1.0 run of commit d6834b0 repeats): the partition's and the top's ``9_final.odb`` with their ``final.spef``, and for the
flat run both ``final.v`` netlists, each partition copy with the partition's own SPEF.
``make timing-reports`` writes ``build/reports/<level>/<mode>_<corner>_<check>.rpt`` for
``wdma_channel``, ``wdma`` and ``flat``, one corner a session, with the sign-off constraints of each
mode (5% OCV on cells and nets, 10% on the memories, 25 ps setup and 8 ps hold uncertainty). ASAP7 has
one set of extraction rules, so each level has one SPEF, which serves every corner.
``make timing-excerpts`` cuts the excerpts beside this file with ``scripts/timing_excerpts.py``: the
summary of each report by path group and capture clock, the worst path of each interface
(``wdma_channel.txt``, ``wdma.txt``, ``flat.txt``), and the figures below (``summary.csv``). These
reports are the router's timer on the flow's extraction; the sign-off command's own timing of the same
layouts is in ``runs/signoff_excerpts/``.

.. csv-table:: Worst slack of each report, in ps; TNS and violating endpoints summed over the groups
   :file: summary.csv
   :header-rows: 1

Every level passes alone in both modes. The flat run misses in two places.

In functional operation at SS, two of the top's output ports miss setup::

    command out      clk                 -28.2  u_reset_sync_core.second_stage_q$_DFF_PN0_/QN -> cmd_ready
    iommu out        clk                 -37.6  u_translation_cache.send_asid_q[3]$_DFFE_PP_/QN -> iommu_req_asid[3]

In the flat run the port budgets count from a register chosen over every register of the die, the
partitions' included, while the top's own timing, which meets these paths (worst +5.2 ps at SS),
counts them from the top's registers. A top port path then shares less clock path with that register
and gets less reconvergence credit, so the flat figures of port paths are not the budgets of record.
The flat check (``make flat``) fails on them all the same, and they stay listed.

In scan shift at FF, six crossings from ``ring_clk`` to ``clk`` inside the partitions miss hold by up to
2.1 ps (TNS -5.5 ps). Both clocks come in one phase in shift, and the top's trees bring them to the
partitions' pins about 35 ps apart, which neither level can see. A hold margin for these crossings in
the partition was tried and raised a scan output's hold need beyond what repair could give, so the
miss stays listed (Dunnage-WDMA design review, finding IM-6).

Hand-off check
--------------

``make handoff`` wrote, on the same copies, each level's constraints resolved, with the reference registers of the port
budgets chosen at SS, and ``make handoff-check`` times the hand-off views alone at SS, TT and FF. At SS
the slack equals the reports'. At FF the hold slack is lower than in the reports, whose sessions choose
their reference register at FF.

.. list-table:: Hold at FF, in ps
   :header-rows: 1

   * - level
     - report (reference chosen at FF)
     - hand-off views (reference chosen at SS)
   * - ``wdma_channel``
     - 19.3
     - 13.6
   * - ``wdma``
     - 11.7
     - 6.0

All twelve sessions passed on the release views (worst hold at FF: partition 13.6 ps, top 6.0 ps).
The check was seen to fail, on the first databases it ran on, a constraint file that sources the sign-off helper, on a missing
partition Liberty file at FF, and on a port name that matches nothing. Unchecked: setup at TT and FF,
and hold at TT, which the reports leave out.
