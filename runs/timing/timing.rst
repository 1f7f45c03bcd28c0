Timing of the release layout
============================

These reports time the databases of the release 1.3 sources (``make signoff`` from a clean checkout of
commit e32342f, whose layouts commit bcf2175 keeps): the partition's and the top's ``9_final.odb`` with their ``final.spef``, and for the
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

Every report passes. The top alone reads its worst functional setup at SS on a command input into the
descriptor queue, and the flat run's worst path lies inside channel 0::

    command in       clk                  13.9  cmd_data[33] -> u_descriptor_queue.low_q[33]$_DFFE_PP_/D
    registers        clk                  11.3  u_channel0/u_combine_buffer.m_target_q[0]$_DFFE_PP_/QN -> u_channel0/u_combine_buffer.free_chosen_index_q[1]$_SDFF_PP0_/D

Hold at FF is now 9 to 11 ps at both levels and flat, against 15 ps in release 1.2, since every end is
repaired with 5 ps (Dunnage-WDMA physical implementation, section Flow).

In release 1.1 the fabric inputs of channel 3 read -0.2 ps for the top alone and -0.3 ps flat, against
+5.2 ps in sign-off. Their top side is the port buffer and two hold buffers, which the top's hold
repair puts there for the 0 ps minimum input delay at FF. The top's Vt stage after routing now gives
these gates SLVT cells where hold allows (``runs/closure_1.2.rst``), and sign-off reads the top at
+14.1 ps.

In release 1.0 the flat run also missed on two link outputs (-37.6 ps), counted from a reference chosen
over the whole hierarchy, and on six ``ring_clk`` to ``clk`` crossings in scan shift at FF (-2.1 ps).
Both pass now: the flat run reads the hand-off constraints, the link outputs have a reset synchronizer
of their own, and the top brings the two clocks to the partitions' pins together (Dunnage-WDMA design
review, findings IM-6 and IM-10).

Hand-off check
--------------

``make handoff`` wrote, on the same databases, each level's constraints resolved, with the reference
registers of the port budgets chosen at SS, and ``make handoff-check`` times the hand-off views alone at
SS, TT and FF. At SS the slack equals the reports'. At FF the hold slack differs from the reports',
whose sessions choose their reference register at FF, by up to 1.3 ps.

.. list-table:: Hold at FF, in ps
   :header-rows: 1

   * - level
     - report (reference chosen at FF)
     - hand-off views (reference chosen at SS)
   * - ``wdma_channel``
     - 9.3
     - 9.3
   * - ``wdma``
     - 10.5
     - 10.5

All twelve sessions ran on the release 1.3 views and the check passed. The hand-off top reads setup
at SS at +13.9 ps, as the report does; the check judges the views' completeness, not slack.
The check was seen to fail, on the first databases it ran on, a constraint file that sources the sign-off helper, on a missing
partition Liberty file at FF, and on a port name that matches nothing. Unchecked: setup at TT and FF,
and hold at TT, which the reports leave out.
