Release 1.0 run
===============

``make signoff JOBS=12 SIGNOFF_ARGS=--record`` ran once on commit d6834b0, from a clean checkout with
``build/`` linked to an empty folder, on a machine that had just been set up: 134 minutes from
synthesis to the last own check. The layout stages of both levels took 13 minutes, the partition's
sign-off 86 minutes (most of it in two single-threaded timing audits), the top's 31 minutes and the own
checks 4. This is run ``release-1.0`` in the runs table. Its sources equal those of commit aae8164,
whose run had been cut off with its machine before its records could be checked here, and every
figure of that run that the records give came out the same: the sign-off figures, the own IR check,
the timing reports, the size breakdown and the floorplan picture.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``wdma_channel``
     - ``wdma``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 27 checks pass, ``ir`` and ``drc`` open
   * - setup, worst over modes and corners
     - +14.9 ps (func, SS)
     - +18.1 ps (func, SS)
   * - hold, worst over modes and corners
     - +18.5 ps (FF)
     - +9.0 ps (FF)
   * - power at the virus window
     - 133.4 mW (92.5 mW of it in the memories)
     - 602.2 mW with the partitions
   * - static IR drop (limit)
     - 0.42%, 2.93 mV (0.5%)
     - 1.93% VDD, 1.91% VSS (1.9%)
   * - DRC markers judged, router violations
     - 0, 0
     - 3,600 of M4.W.3, 0
   * - mutants killed, all and control
     - 93.3%, 95.0%
     - 96.7%, 95.0%
   * - coverage, lines and branches
     - 99.60%, 99.13%
     - 99.59%, 98.73%
   * - placed cells, utilization
     - 119,927, 64.4%
     - 31,049 (the partitions counted as macros)

The top's two open checks, as the run gave them::

    OPEN  ir           0 of 2 items passed, 1072 s
            fail drop/VDD: 1.9303 % (at most 1.9), 13.5 mV at u_descriptor_queue.u_queue_ram2.u_macro (217.154, 108.432)
            fail drop/VSS: 1.9051 % (at most 1.9), 13.3 mV at u_descriptor_queue.u_queue_ram0.u_macro (217.154, 74.064)
    OPEN  drc          3 of 4 items passed, 1872 s
            fail rule/M4.W.3: 3600 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (59.46, 332.69) in wdma, ...
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_32x46
            note: the deck ran on 336 of the die's 1680 windows; --seed draws others

The full verdicts are in ``runs/signoff_excerpts/``. The pending rows that the run read gave the IR
rows without the 'tool:' reason, which was written after it from the run's own IR scripts: they take
each register file at 9.1 to 9.4 mW and each spine macro at 5.85 mW, the memory's Liberty power plus
the 2.5 mW of the limits (``runs/ir/sram_signoff/``). The rows' keys, and so the verdict, are the same.

The surviving mutants are those that the verification plan lists as equivalent at the ports: at the
partition, the reset of slot 0's flag state written to slot 1 and the drain's two open-slot tests; at
the top, the tracker's clean flag of a response inverted and the flush pulse stuck at 1.

Own checks
----------

.. code-block:: none

   flow gate: passed (listed: wdma_channel_flow_setup -18.5 ps, overflow at both levels)
   floorplan and scan: PASS at both levels (partition 64.4%, SLVT 15.5%; top SLVT 11.3%, channels 10.35 um, 33 chains 2922 to 2949)
   flat func SS: setup wns -37.6 ps, hold wns 17.9 ps     FAIL
   flat func FF: setup wns 113.6 ps, hold wns 9.3 ps      PASS
   flat shift SS: setup wns 2361.8 ps, hold wns 17.9 ps   PASS
   flat shift FF: setup wns 3179.3 ps, hold wns -2.1 ps   FAIL
   ir total VDD: 16.02 mV against 21.00 mV: PASS (top 16.02 against 16.62, partition 3.54 against 4.38)
   ir total VSS: 15.20 mV against 21.00 mV: PASS (top 14.69 against 16.62, partition 3.07 against 4.38)
   ir-selftest: PASS
   xcheck: PASS at both levels, on RTL and netlists
   scanshift: PASS, 33 chains of up to 2949 flops
   drc-nested: PASS, 3600 of 3600 M4.W.3 markers on a register file's supply pin
   drc-nested-selftest: PASS

``make signoff`` therefore exits with an error, from ``make flat`` alone, which the pending list holds
as ``flat_timing``.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran at both levels on the same databases after the run,
the partition's at ``-j 4`` beside the top's sign-off (98 minutes) and the top's at ``-j 8`` after it (39
minutes). A first start of the top's release run beside the other two was stopped after about ten minutes,
since free memory fell under 8 GB, and started again once the sign-off run had ended.

.. code-block:: none

   SIGNOFF PASS wdma_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL wdma (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults

The release bars allow nothing open, so the top's two open checks fail there with the same figures
(IR 1.9303% and 1.9051%, 3,600 M4.W.3 markers), and the ``record`` check found the figures of
``runs/signoff.csv`` repeated at both levels. The outputs are ``runs/signoff_excerpts/*.release.txt``.

Products
--------

``make handoff``, ``make timing-reports timing-excerpts``, ``make picture`` and ``make size`` ran on a
copy of the run's databases. The timing excerpts (``runs/timing/``), the size breakdown and the
floorplan picture came out byte for byte as committed, and ``make handoff-check`` passed at every
level, mode and corner. The top's hand-off LEF is now opened over the monitor's keep-out and bump
squares (``scripts/handoff_lef.py``), which the check found free of the block's metal.

CI
--

``.ci/run`` passed from a fresh clone with an empty HOME at the tag ``v1.0`` (commit d56cd6b) in 20
minutes, and at commit d6834b0 in 19 minutes, beside the release run's layout stages.

Not run
-------

The IR maps and worst windows (``make ir-record``) were not drawn again, since the own check's figures
equal those of ``runs/ir/release/``.
