Release 1.1 run
===============

``make signoff JOBS=12 SIGNOFF_ARGS=--record`` ran once on commit f95afd1, from a clean checkout with
``build/`` linked to an empty folder: 131 minutes from synthesis to the last own check. The layout
stages of both levels took 13 minutes, the partition's sign-off 85 minutes (75 of them in its two
single-threaded constraint audits, ``runs/timing/audit_time.rst``), the top's 29 minutes and the own
checks 4. This is run ``release-1.1`` in the runs table. Its layouts repeat those of the closure runs
exactly: the partition that of ``landing-72`` and the top that of ``routed-margin``
(``runs/closure_1.1.rst``).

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
     - +5.2 ps (func, SS, ``axi3_bvalid`` into ``u_channel3``)
   * - hold, worst over modes and corners
     - +14.8 ps (FF)
     - +14.6 ps (FF)
   * - power at the virus window
     - 108.6 mW
     - 485.4 mW with the partitions
   * - static IR drop (limit)
     - 0.40% VDD, 0.36% VSS (0.5%)
     - 1.19% VDD (8.31 mV), 1.19% VSS (8.34 mV) (1.9%)
   * - DRC markers judged, router violations
     - 0, 0
     - 0 in the deck's 336 windows, 0
   * - mutants killed, all and control
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - coverage, lines and branches
     - 99.60%, 99.13%
     - 99.59%, 98.73%
   * - placed cells, utilization
     - 117,302 standard cells, 63.9%
     - 26,696 standard cells (the partitions counted as macros)

The memories are taken at their Liberty power alone, as the limits now give them, so each partition
draws 108.6 mW in place of release 1.0's 133.4 mW. The top's drop is worst at the descriptor queue's
third macro on VDD and its first on VSS, where release 1.0 missed 1.9%. The full verdicts are in
``runs/signoff_excerpts/``, and ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

The surviving mutants are those that the verification plan lists as equivalent at the ports. One is
new at the top: ``test_mode`` stuck at 1 at the bypass of the link outputs' reset synchronizer, which
changes no port, since the registers behind the AND gates are held low by the core reset in the two
cycles in which it differs.

Own checks
----------

.. code-block:: none

   flow gate: passed (listed: wdma_channel_flow_setup -20.1 ps, overflow 1,319 and 722 congested cells)
   floorplan and scan: PASS at both levels (partition 63.9%, SLVT 14.3%; top SLVT 14.7%, 33 chains 2922 to 2949)
   flat func SS: setup wns -0.3 ps, hold wns 35.8 ps     FAIL
   flat func FF: setup wns 157.7 ps, hold wns 15.1 ps    PASS
   flat shift SS: setup wns 3125.0 ps, hold wns 35.8 ps  PASS
   flat shift FF: setup wns 3529.9 ps, hold wns 15.1 ps  PASS
   ir top VDD: 16.64 mV against 16.62 mV: FAIL (total 16.64 against 21.00: PASS)
   ir top VSS: 15.45 mV against 16.62 mV: PASS (total 16.08 against 21.00: PASS)
   ir partition: 3.53 mV VDD, 3.49 mV VSS against 4.38 mV: PASS
   ir-selftest: PASS, four planted faults each fail the check
   xcheck: PASS at both levels, on RTL and netlists
   scanshift: PASS, 33 chains of up to 2949 flops

``make signoff`` therefore exits with an error, from ``make flat`` (``flat_timing``, -0.3 ps on the
fabric inputs into a partition) and from ``make ir`` on the top's own share (``ir_top_share``, 0.02 mV
over it). Both are in the pending list with their causes, and the specification's 21 mV total holds.
The IR maps and worst windows of this run are ``runs/ir/release_1.1/``.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran at both levels on the same databases after the run, side
by side at ``-j 6``: the top's in about 35 minutes, the partition's in about 92, most of it again in the
constraint audits.

.. code-block:: none

   SIGNOFF PASS wdma_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wdma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check found the figures of ``runs/signoff.csv`` repeated at both levels. The outputs are
``runs/signoff_excerpts/*.release.txt``.

Products
--------

``make handoff`` and ``make handoff-check`` ran on the run's databases: the top's LEF was opened over the
keep-out and the two bump squares, its self-test failed on an opening over a supply strap as it
must, and all twelve hand-off timing sessions passed. That check judges the views and constraints, not
slack; at SS the top reads -0.2 ps there, as in ``runs/timing/timing.rst``. ``make picture`` drew
``doc/wdma_layout.png`` from the run's DEFs, and ``make size`` gave 525,680 placed instances, fill apart (partition 122,276, top 36,576), against the estimate of 315,000.
