Release 1.2 run
===============

``make signoff JOBS=10 SIGNOFF_ARGS=--record`` ran once on commit 0a143bc, from a clean checkout with
``build/`` linked to an empty folder, and exited 0: 169 minutes from synthesis to the last own check.
Synthesis and the layout stages of both levels took 16 minutes, the partition's sign-off 112 (its
constraint audits ended at 6,731 s, longer than in release 1.1 because other runs shared the machine
for its first 40 minutes), the top's 36 and the own checks 4. This is run ``release-1.2`` in the runs
table. The partition's final files are byte for byte those of release 1.1, and the top's layout
repeats the ``vt-eco`` run (``runs/closure_1.2.rst``): the top's Vt stage again found 69 endpoints and
swapped 64 cells.

Sign-off
--------

Both levels give SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - ``wdma_channel``
     - ``wdma``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup, worst over modes and corners
     - +17.1 ps (func, SS)
     - +14.1 ps (func, SS, ``cmd_valid`` to ``u_descriptor_queue.ready_q``)
   * - hold, worst over modes and corners
     - +14.8 ps (FF)
     - +14.6 ps (FF)
   * - power at the virus window
     - 108.6 mW
     - 485.4 mW with the partitions
   * - static IR drop (limit)
     - 0.40% VDD, 0.36% VSS (0.5%)
     - 1.19% VDD (8.31 mV), 1.19% VSS (8.33 mV) (1.9%)
   * - DRC markers judged, router violations
     - 0, 0
     - 0 in the deck's 336 windows, 0
   * - mutants killed, all and control
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - coverage, lines and branches
     - 99.60%, 99.13%
     - 99.59%, 98.73%

Against release 1.1 the top's setup rose from +5.2 to +14.1 ps, and its fabric input paths no longer
bind. Its sign-off drop is unchanged, since it peaks at the descriptor queue's macros, away from the
north edge where the M8 straps were widened. The full verdicts are in ``runs/signoff_excerpts/``, and
``runs/signoff.csv`` holds the figures that ``--record`` wrote.

Own checks
----------

.. code-block:: none

   flow gate: passed (listed: wdma_channel_flow_setup -20.1 ps, overflow 1,319 and 722 congested cells)
   floorplan and scan: PASS at both levels (partition 63.9%, SLVT 14.3%; top SLVT 15.0%, 33 chains 2922 to 2949)
   flat func SS: setup wns 7.4 ps, hold wns 35.8 ps      PASS
   flat func FF: setup wns 158.2 ps, hold wns 15.1 ps    PASS
   flat shift SS: setup wns 3125.0 ps, hold wns 35.8 ps  PASS
   flat shift FF: setup wns 3529.9 ps, hold wns 15.1 ps  PASS
   ir top VDD: 15.64 mV against 16.62 mV: PASS (total 15.64 against 21.00: PASS)
   ir top VSS: 15.45 mV against 16.62 mV: PASS (total 16.08 against 21.00: PASS)
   ir partition: 3.53 mV VDD, 3.49 mV VSS against 4.38 mV: PASS
   ir-selftest: PASS, four planted faults each fail the check
   xcheck: PASS at both levels, on RTL and netlists
   scanshift: PASS, 33 chains of up to 2949 flops

Every own check passes, so ``make signoff`` exits 0. The flat hierarchy's worst setup path now lies
inside ``u_channel2`` (``u_combine_buffer.head_line_q[3]`` to ``head_line_q[0]``). The IR maps and worst
windows of this run are ``runs/ir/release_1.2/``.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran at both levels on the same databases: the partition's
from the moment its sign-off ended, beside the top's sign-off, at ``-j 5`` (116 minutes, most of it again
in the constraint audits), and the top's after the run at ``-j 8`` (42 minutes).

.. code-block:: none

   SIGNOFF PASS wdma_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wdma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check found the figures of ``runs/signoff.csv`` repeated at both levels. The outputs are
``runs/signoff_excerpts/*.release.txt``.

Products
--------

``make handoff`` and ``make handoff-check`` ran on the run's databases: the top's LEF was opened over the
keep-out and the two bump squares, its self-test failed on an opening over a supply strap as it must, and all twelve hand-off timing
sessions passed (the top reads
+9.7 ps of setup at SS there, as in ``runs/timing/timing.rst``). ``make picture`` drew
``doc/wdma_layout.png`` from the run's DEFs, the same picture as in release 1.1, since the changed
straps lie on M8, which it does not draw. ``make size`` gave 525,680 placed instances, fill apart
(partition 122,276, top 36,576), against the estimate of 315,000. ``make timing-reports`` and
``make timing-excerpts`` wrote ``runs/timing/``.
