Release 1.5 runs
================

Release 1.5 repairs two faults of the release 1.4 RTL in the micro-TLB's miss engine, both of which
could hold a tile's commit past the interface's 12-cycle bound while everything that it needs is
translated (design review IM-21 and IM-22). The engine looked up pending commit flags by slot number,
so the oldest tile's flag could wait behind younger tiles' flags (IM-21, commit b2d003d); and it
alternated between lookahead misses and the other targets, flags among them, so an open tile's flag
could wait for a younger tile's line page, for as long as the IOMMU takes (IM-22, commit c27002a).
Pending flags now take the engine first, the oldest tile's first; lookahead misses and buffer lines
alternate between themselves. The changed design was laid out again from synthesis, not patched into
the release 1.4 databases, and no ECO script or metal change of an earlier release is carried.

Bench runs on the repaired RTL
------------------------------

Verilator 5.046, built from the design description's file list. The twelve runs at seed 1 and
``deep``, ``shared``, ``flush``, ``faults``, ``errors``, ``core_reset``, ``sets`` and ``partial`` at
seeds 2 to 4 all end ``BENCH PASS``; every run's worst uncontended commit latency is 7 cycles. The new
last phase of ``deep`` (channel 2, a one-line tile and then three one-line tiles A, B and C back to back
at an IOMMU latency of 48 and a B latency of 6, each commit timed against the bound) fails on the
sources of commit f99bddb:

.. code-block:: text

   ERROR cycle 6668: channel 2: no commit awvalid for tile 103 within 12 uncontended cycles of its last acknowledgment
   ERROR cycle 6734: channel 2: 3 of 4 commits timed against the bound
   BENCH FAIL

On the repaired RTL the run passes with 428 commits timed and a worst uncontended latency of 7 cycles.

First layout of the repaired RTL
--------------------------------

``make signoff JOBS=11 SIGNOFF_ARGS=--record`` from a clean checkout of commit c27002a (run
``flags-first`` in runs.rst) was stopped after the partition's layout, whose last stage read:

.. code-block:: text

   corner SS: setup wns -17.7 ps tns -37.1 ps, hold wns -34.9 ps tns -258.3 ps
   corner FF: setup wns 113.7 ps tns 0.0 ps, hold wns -33.4 ps tns -310.0 ps

The 18 ends under 5 ps of hold slack are all stream registers fed from their pins
(``u_stream_input.main_data_q``, ``skid_data_q``, ``main_strb_q``, ``skid_strb_q``). They are clocked
behind the stream input's clock gate, about 85 ps after the register that the port budgets count from,
so each needs some 40 ps of padding, as in every earlier layout. Each stream pin's buffer drives the
cells in front of both the main and the skid register of its bit. On this placement the skid leg of
several bits had 13 to 90 ps of setup slack at the buffer (SS), so padding after the buffer took it,
while the main leg had 160 to 176 ps at its own cell. At the clock tree stage hold repair reported
``252 endpoints that miss hold take setup slack`` and took that padding back whole because setup repair
did not win the slack back; global route did the same for 335 ends, and the routed repair closed all
but the 18.

Two changes were tried from the same placement (the first layout's ``5_dplace``):

.. list-table:: Partition, from the first layout's placement
   :header-rows: 1

   * - change
     - after the clock tree stage
     - last stage
   * - a delay cell of its own in front of each port-fed end's first cell (244 ends), then hold
       repair again
     - setup -161.7 ps (the new cells moved others), hold -25.0 ps FF
     - stopped at global route
   * - hold repair may take setup slack (``hold_repair_args``, partition only)
     - setup -61.8 ps, hold +18.4 ps SS, +5.3 ps FF
     - setup -16.9 ps on ``stream_valid`` into the stream input's clock gates, hold +22.6 ps SS and
       +5.3 ps FF, no router violation

The second was kept (commit 8d06d77). The paths that lose setup are the stream inputs, against the
40 ps that the layout holds back from their budget, as the pending row ``wdma_channel_flow_setup``
gives; sign-off reads the specification's budget.

Release run
-----------

``make signoff JOBS=11 SIGNOFF_ARGS=--record`` ran from a clean checkout of commit 8d06d77 into an empty
build folder, with the own checks beside the sign-off runs, from 09:50 to 14:40 (290 minutes), and
exited 0. The partition's layout equals the kept trial above. The top's sign-off was also run by hand
on the same databases (``--out build/signoff/wdma.parallel``) beside the partition's audits; it passed
28 checks and failed ``levels`` (run before the partition's run had ended) and ``record`` (no
``--record``). The run's own results:

.. code-block:: text

   SIGNOFF PASS wdma_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     (192 minutes; setup +11.1 ps SS, hold +7.5 ps FF, power 110.5 mW, IR 0.31%)
   SIGNOFF PASS wdma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     (setup +5.4 ps SS, hold +7.9 ps FF, block power 493.7 mW, IR 0.98% (6.86 mV),
      worst far stream pin slew 0.2811 ns against 0.3183 ns)

Own checks, from the same run:

.. code-block:: text

   flow gate: passed (OPEN wdma_channel setup -16.9 ps at SS, listed; overflow 2,460 and 201 congested cells, listed)
   flat func SS: setup wns 3.7 ps, hold wns 22.6 ps; func FF: hold wns 6.6 ps (shift: same hold)
   ir total VDD 15.26 mV, VSS 15.06 mV against 21.00 mV: PASS
   ir partition VDD 3.22 mV, VSS 2.47 mV against 4.38 mV; top 15.26 / 15.06 mV against 16.62 mV: PASS
   ir-selftest: PASS; xcheck: PASS; scanshift: PASS, 8 chains (partition) and 33 chains (top)
   reset_outputs: wdma_channel PASS (+27.5 to +75.7 ps); wdma PASS (+121.0 to +179.7 ps)

Mutant survivors: partition 16, 20 and 100 (the three of release 1.4, renumbered), top 12, 28, 92 and
94; the verification plan, section Mutation, gives each. ``make size``: 104,959 placed instances a
partition and 36,020 at the top, 455,856 in all. Release 1.5 is signed off and tagged ``v1.5`` on
commit 8d06d77.
