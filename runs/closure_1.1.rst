Closure for release 1.1
=======================

Release 1.0 left the top SIGNOFF OPEN on ``ir`` and ``drc`` and ``make flat`` failing. The runs below
took the release sources of d6834b0 (the same as release 1.0) one change at a time, each on a layout
built from its own sources with ``make all``. Runs are named as in the runs table.

Memory power in the limits (run ``limits-1.1``)
-----------------------------------------------

The limits now add nothing to a memory's Liberty power. Sign-off's ``power`` and ``ir`` on the release
1.0 layout, with the partitions still counted at their release 1.0 power (133.4 mW, with the old
addition), gave::

    PASS  ir  2 of 2 items passed, 483 s
      drop/VDD  1.2416 % (at most 1.9), 8.69 mV at u_descriptor_queue.u_queue_ram2.u_macro (217.154, 108.432)
      drop/VSS  1.3181 % (at most 1.9), 9.23 mV at output6987 (475.551, 117.18)

.. list-table::
   :header-rows: 1

   * - top, sign-off ``ir``
     - release 1.0 (memories plus 2.5 mW)
     - limits of release 1.1
   * - VDD
     - 1.93% (13.5 mV)
     - 1.24% (8.69 mV)
   * - VSS
     - 1.91% (13.3 mV)
     - 1.32% (9.23 mV)
   * - top power
     - 602.2 mW
     - 587.2 mW

The hot spot stays at the descriptor queue's third macro, now with 0.66 points of margin. The release
run repeats the figures with the partitions' own power at the new limits.

M4.W.3 at the top (run ``landing-72``)
--------------------------------------

Each of the 3,600 markers of release 1.0 was the M4 landing of a macro-grid via on a register file's
supply stripe, 120 x 96 nm: narrower than 481 nm, and 96 nm tall, an even multiple of the 24 nm
minimum width. It passed in the partition only where it merged with the register file's pin, which the
top's deck does not see inside the partition's GDS. ``flow/pdn_wdma_channel.tcl`` now draws each via
whose M4 landing is such a multiple again, with a landing 24 nm shorter (72 nm, three times the
minimum) and the same cuts: 3,520 vias a partition, each inside the 96 nm stripe. The V4 cuts keep
24 nm of M4 above and below, over the 11 nm that V4.M4.EN.1 asks.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - 72 nm landings
   * - top ``drc``, M4.W.3 markers
     - 3,600
     - 0 (PASS, 336 windows, 2,042 s)
   * - partition ``drc``, ``lvs``, ``grid``
     - pass
     - pass
   * - partition ``ir``
     - 0.42% (2.93 mV)
     - 0.40% (2.82 mV)

The pending row and its stand-in check (``make drc-nested``) were removed.

Flat timing
-----------

``make flat`` failed in release 1.0 on two link outputs at SS in func (-37.6 ps) and on six ``ring_clk``
to ``clk`` crossings in shift at FF (-2.1 ps). Each attempt below, and its outcome:

1. **Reference** (run ``flat-ref``, release 1.0 layout). The flat run chose its reference register over
   every register of the hierarchy, a partition register about 20 ps earlier than the top's. Read with
   the top's hand-off constraints, which name the reference that the chip is given, func SS went from
   -37.6 to +3.6 ps, and its worst paths moved inside the partitions. Shift FF stayed at -2.1 ps.
2. **Link reset synchronizer and ring clock balance** (run ``link-ring``). ``cmd_ready`` had been
   launched from the core reset's synchronizer through the reset tree; a synchronizer of its own by
   the link pins (``u_reset_sync_link``) now gates the three link handshake outputs. The top's clock
   stage puts one or two ``BUFx4`` ahead of each partition's ``ring_clk`` pin until it meets ``clk``
   there at FF (-3.9 to +8.3 ps left, one or two buffers each). Shift FF hold went from -2.1 to
   +11.6 ps. Func SS read -0.9 ps on ``axi1_bready``, launched from a partition's core reset
   synchronizer through its reset tree (245 ps inside the partition) and through four hold buffers
   at the top (113 ps).
3. **Partition port synchronizers** (run ``port-sync``, taken back). The same structure in the
   partition, two synchronizers by the stream and fabric pins, gave the fabric outputs about 150 ps.
   The partition, synthesized again, then missed setup inside by 0.3 ps
   (``u_write_tracker.i2_index_q[2]`` to ``i1_index_q[2]``, sign-off ``slack``), and the top's global
   route failed (below). The partition's RTL was taken back.
4. **Top repair margin** (runs ``cache-west`` and ``routed-margin``). With the release partition and the
   translation cache moved west, flat func SS read -0.3 ps on ``cmd_valid`` to
   ``u_descriptor_queue.low_q[13]``, a path of the top alone that the flow had repaired to +5.1 ps
   against its own choice of reference. The top's repair after routing now keeps 10 ps of setup
   margin. Sign-off's top setup reads +5.2 ps, the top's own port paths clear when timed flat, and the
   worst flat path is then ``axi3_bvalid`` into ``u_channel3`` at -0.3 ps.

.. list-table:: ``make flat``, worst slack (ps)
   :header-rows: 1

   * - run
     - func SS setup
     - func FF hold
     - shift FF hold
   * - release 1.0
     - -37.6
     - +9.3
     - -2.1
   * - flat-ref
     - +3.6
     - not run
     - -2.1
   * - link-ring
     - -0.9
     - +11.6
     - +11.6
   * - cache-west
     - -0.3
     - +14.9
     - +14.9
   * - routed-margin
     - -0.3
     - +15.1
     - +15.1

The remaining misses are paths from a fabric input port into a partition. Their top side is the port
buffer and two hold buffers (58 ps at SS), which the top's hold repair puts there for the 0 ps minimum
input delay at FF with its 15 ps margin, and which setup repair does not take out; timed flat at FF
the same path has 24 ps of hold slack. The analyses differ by about 5.5 ps on it: the flow's last
repair, against the reference register that its two-corner session chose, left it at +5.3 ps, and
sign-off, on its own extraction and reference register, reads +5.2 ps, while the router's timer on the
flow's extraction, from the reference that the hand-off constraints name, reads -0.2 ps for the top
alone (``make timing-reports``, through the partition's view) and -0.3 ps flat. The partition's view
and its netlist agree within 0.1 ps. The ``flat_timing`` row stays open with that figure.

Global route at the translation cache (runs ``port-sync`` and ``cache-west``)
-----------------------------------------------------------------------------

With the partition of the ``port-sync`` trial, the top's first global route failed::

    [INFO GRT-1286] Routing has little room in the area from (257.1, 92.3) to (274.2, 124.8) um:
    1390 nets must cross its edge, and at these settings the router counts 1422 tracks across it.
    Macros there: u_channel3, u_translation_cache.u_data_ram.u_macro.
    [ERROR GRT-0116] Global routing finished with congestion.

The gap between the translation cache (33.25 um wide, 3 um east of the die's centre) and the south-east
partition was 15.9 um. With the cache 1 um east of the centre it is 17.9 um, and 2.4 um from the
descriptor queue to the west. The same trial then routed with congestion 14, and the release partition
routes with it too (congestion 1,144, tightest at the tag macro's east edge, 131%).

Not checked here
----------------

Each run above was judged by the flow's reports, ``make flat`` and the sign-off checks named; the full
sign-off of both levels is the release run (``runs/release_1.1.rst``). The partition trial of attempt 3
was not run through the function checks.
