Release 1.4 runs
================

Release 1.4 repairs two faults of the release 1.3 RTL and two checks. The translation cache took an
IOMMU response as the answer of a request that the IOMMU had not yet accepted, and the micro-TLB looked
up a flag whose commit write was in flight after a flush, so that a late result could land in a tile
slot that the next tile had taken (design review IM-17 and IM-18). Each fault has a bench run that
failed on the release 1.3 RTL and passes on the repaired one (``iommu_early``, ``flag_flush``). The scan
shift now runs on the delivered netlists (IM-19), and the core reset's way through the synchronizers'
clear to the handshake outputs is bounded, laid out and checked (IM-20). The changed design was laid
out again from synthesis, not patched into the release 1.3 databases.

Bench runs on the repaired RTL
------------------------------

Verilator, seed 1 for the twelve earlier runs and seeds 1 to 6 for the two new ones, all ``BENCH PASS``
(``shared``, ``flush``, ``faults``, ``errors``, ``core_reset``, ``sets`` and ``partial`` also at seeds 2
to 4). On the release 1.3 RTL the new runs failed:

.. code-block:: text

   iommu_early: ERROR cycle 345: port 1: write to physical line 00000110148ca940, a page the bench never mapped
   flag_flush:  ERROR cycle 585: port 1: commit of tile 5 written at 0000cd673a0f9100, but its flag
                0000020000508120 translates to line 00006f2e80556100
   flag_flush:  channel N: STATUS reads 00000003 with FAULT_VA 0N0000605000 after the flag page was
                unmapped and flushed with the last commit in flight

Layout of the repaired RTL
--------------------------

The partition's RTL synthesized to 13,005 um2, 111 um2 below release 1.3, so its outline, sized from
synthesis, came out 1.35 um narrower, and the top's die, bumps and feed points with it. Its detailed
route left 81 violations, all on M4 at the pins of three register files (``u_data0``, ``u_data1``,
``u_data5``): wires ending on the memories' supply stripes beside the pins, in a 10 um pin channel that
held some 2,700 cells, most of them hold and delay cells of the memories' inputs. The layout's own
timing also showed that the partition's ``stream_ready`` and AXI valid outputs missed the reset bound by
47 to 112 ps once the synchronizers' clear arcs were timed.

The outline was then frozen at release 1.3's width (3,562 sites). That layout left 313 violations at
the same pins and in a congested spot of logic at (70-80, 60-80) um, with 3,862 tracks of global-route
overflow. Three placements were tried side by side from that floorplan, each with the clear arcs timed:

.. list-table:: Partition placements on the frozen outline
   :header-rows: 1

   * - placement
     - global-route overflow (tracks)
     - router violations
     - setup at SS after routing (ps)
   * - as release 1.3 (density 0.70)
     - 3,862
     - 313
     - -17.2
   * - density 0.62
     - 2,944
     - 0
     - -31.4
   * - pin strips half free (density 0.70)
     - 2,094
     - 0
     - -19.2
   * - both
     - 1,206
     - 0
     - -58.9

The pin strips were kept: a partial placement blockage 2 um wide in front of each register file's pins,
beyond the halo and the end caps, which cells may fill to 50%. The lower density lengthened the paths
from ``stream_valid`` to its clock gates and registers. The remaining setup miss is on ``stream_valid``
into ``u_stream_input.u_gate_main``, on the 40 ps that the layout holds back from the stream inputs'
budget (pending row ``wdma_channel_flow_setup``, as in releases 1.0 to 1.2). The partition's reset
outputs read +53.4 to +102.0 ps.

On the new partition the top's first global route stopped on congestion (GRT-0116): the tightest gcells
lay over the east part of the translation cache memories, whose pins face the 18 um to the east
partitions, where 1,269 of the cache's 1,550 cells and some 1,600 crossing nets stand. The reserve over
the spine's memories alone (5% on M5 to M7) brought the tightest spot from 113% to 106% of what detailed
routing can fill and still stopped. With M5 and M6 also at a 15% reserve, since cell pins are reached
on M1 to M4, global route finished with 298 congested cells over the reserve, detailed routing ended
with no violation, and the top read +17.0 ps of setup at SS and +6.1 ps of hold at FF. A reserve of 20%
on every layer also finished global route; its detailed route and a lower placement density (0.55) were
stopped once the first had passed.

Release runs
------------

``make signoff JOBS=10 SIGNOFF_ARGS=--record`` from a clean checkout of commit 17b92cd rebuilt both
levels (the layouts equal the runs above byte for byte) and was stopped during the partition's
sign-off, after two failures that the rest of the run could not mend:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 14 runs (at most 12)
   FAIL  lvs          6 of 7 items passed
           fail wells: 310 n-wells reach no tap (fill every row): 75.357,131.49 um, 75.357,132.03 um, ...

The two new bench runs became the last parts of ``shared`` and ``flush``, which keep their checks and
fail on the release 1.3 RTL as the separate runs did. The filler had left the rows of the pin strips
open, since it skips a partial placement blockage, so the middle of each register file pair's pin
channel had no tap; the final stage now drops those blockages before fill. ``signoff run --only lvs``
on the partition rebuilt with that stage passed (7 of 7). Before the stop, ``bench`` (18 of 18), ``equiv``,
``coverage``, ``crossings``, ``grid``, ``placement``, ``structure`` and ``macros`` had passed.

``make signoff JOBS=12 SIGNOFF_ARGS=--record`` then started from a clean checkout of commit c1630a7.
Its layouts equal those of the runs above. The partition's sign-off passed every check that had
finished: 26 checks, with setup +23.0 ps at SS and hold +7.2 ps at FF in both modes, IR 0.31% (2.15 mV)
at the virus, power 109.5 mW (sum of the power report's instances), DRC and LVS clean, mutants above
the bars with three survivors (16 and 20 of all, 99 of the control set). Its four constraint audits
(``constrained``, ``exceptions``, ``clocks``, ``sdc``), which took 88 minutes in all in release 1.3,
had not finished after more than two hours. To gain time, ``make`` was stopped once the partition's
run was under way alone, the top's sign-off was started by hand with ``--record`` on the same databases,
and the own checks ran beside them:

.. code-block:: text

   power-sources: PASS, signoff/wdma.toml's feed points equal the grid stage's
   flow gate: passed (OPEN wdma_channel setup -19.3 ps at SS, listed; overflow rows listed)
   ir total VDD: 15.83 mV ... against 21.00 mV: PASS; VSS 15.29 mV: PASS
   ir partition VDD 2.39 mV, VSS 2.73 mV against 4.38 mV; top 15.83 / 15.29 mV against 16.62 mV: PASS
   xcheck: PASS; scanshift: PASS, 8 chains (partition) and 33 chains (top) of the final netlists
   reset_outputs: wdma_channel PASS (+53.4 to +102.0 ps); wdma PASS (+128.8 to +174.9 ps)
   flat shift SS: setup wns -187.6 ps  (rst_n through the link synchronizer's bypass to iommu_resp_ready)

The flat miss came from the top's shift constraints: the link outputs had joined the reset's 4 ns bound
in shift, where the tester's own 4 ns output delay left them nothing. Commit 4c056c5 takes them out of
that bound (the layouts read only the functional constraints and are unchanged), and ``make flat`` on
the same databases then passed: func SS +10.0 ps setup, func FF +7.4 ps hold, shift FF +4.8 ps hold.

The top's sign-off, run by hand on the same databases, passed lock, size, structure, design,
crossings, equivalence, RTL, bench, placement, grid, parasitics, slack (setup +20.1 ps at SS, hold
+6.8 ps at FF), corners, coverage, gate simulation, macros, power (51.9 mW of its own, the sum of its
power report's instances), LVS, IR (0.98%, 6.84 mV) and routing, and failed ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1153 s
           fail slew/func/SS: 3 pins over; worst u_channel3/stream_data[211] 0.3147 ns (at most 0.3064),
                u_channel3/stream_data[324] 0.305 ns (at most 0.2989)

The three pins lie at the end of the far streams' repeater chains into ``u_channel3``, whose views give
each stream pin its own slew limit. Release 1.3's layout met them; this one misses by up to 8.3 ps. They
were listed in ``signoff/pending`` with their figure. The run was stopped before the
partition's four constraint audits and the top's DRC, mutants, audits, ``levels`` and ``record`` had
finished, so it gave neither level a verdict.

Slew at the far stream pins
---------------------------

Timed with sign-off's parasitics, the run into ``u_channel3/stream_data[211]`` is limited by its wire:
the ``BUFx12f`` in the north strip leaves an 11 ps edge and the pin sees 308 ps after 101 ps of wire
delay. The runs that missed, and most of those within 15% of their limit, end on pins above a register
file. Such a pin's own port buffer stands beyond the macro row, 36 to 44 um away, so the partition view
gives it 8.6 to 12.5 fF of load where most pins have 2 to 4 fF. The runs also lie on neighbouring M7
tracks under the pin rows, and two neighbours over 170 um add about 12 fF.

.. list-table:: Far stream inputs, sign-off's extraction at SS
   :header-rows: 1

   * - pin
     - pin load (fF)
     - wire (fF)
     - slew (ns)
     - limit (ns)
   * - ``u_channel3/stream_data[211]``
     - 8.7
     - 45.6
     - 0.3147
     - 0.3064
   * - ``u_channel3/stream_data[84]``
     - 11.8
     - 46.5
     - 0.3079
     - 0.3019
   * - ``u_channel3/stream_data[500]``
     - 2.9
     - 34.5
     - 0.1696
     - 0.3189
   * - ``u_channel3/stream_data[10]``
     - 4.4
     - 22.0
     - 0.1092
     - 0.3172

Twice the M7 spacing on all 1,156 runs (a non-default rule) was tried first, from the release
databases' clock tree stage. Global route then had to find two tracks for each run, and moved some of
them onto M4 to M6 detours of up to 36 um, so that the flow's own extraction read the worst edge at
0.261 ns against 0.219 ns before. It was not kept. The floorplan now gives each far input whose
partition pin load exceeds 5 fF a ``BUFx4`` (SLVT) in the channel row, 94 of 1,154, which takes the pin
and its wire off the run. A trial layout of the top on the release partition, timed by
``signoff run --only electrical``:

.. list-table:: Top, before and after the channel repeaters
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst slew at a far stream pin (ns)
     - 0.3147 (limit 0.3064)
     - 0.2704 (limit 0.3167)
   * - setup at SS, worst (ps)
     - +20.1
     - +19.4
   * - setup at SS, far stream inputs (ps)
     - +43.4
     - +30.7
   * - hold at FF (ps)
     - +6.8
     - +6.0
   * - global-route congested cells
     - 298
     - 368
   * - router violations
     - 0
     - 0

The pending rows for the slew were removed.


Release run
-----------

``make signoff JOBS=11 SIGNOFF_ARGS=--record`` ran from a clean checkout of commit 65b72f3 into an empty
build folder, with the own checks beside the sign-off runs. The partition's layout equals the earlier
release 1.4 runs byte for byte, and the top's equals the trial above. The layouts and the own checks took about 20 minutes
each. The partition's sign-off took 204 minutes (12,257 s), most of them in its four constraint audits,
which now trace 1,619 inputs twice with one thread each (runs/timing/audit_time.rst gives the cause),
against 88 minutes in release 1.3. To save time, the top's sign-off was also started by hand on
the same databases (``--out build/signoff/wdma.parallel``, without ``--record``) while the partition's
audits ran. The partition gave SIGNOFF PASS, and the top's run by hand passed every check but two:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 292 s
   PASS  equiv        6 of 6 items passed, 591 s
   PASS  lvs          7 of 7 items passed, 1051 s
   PASS  electrical   13 of 13 items passed, 1143 s
   PASS  slack        42 of 42 items passed, 1156 s
   PASS  drc          3 of 3 items passed, 2683 s
   PASS  gatesim      24 of 24 items passed, 2873 s
   PASS  power        4 of 4 items passed, 2946 s
   PASS  routing      5 of 5 items passed, 2985 s
   PASS  mutants      2 of 2 items passed, 3153 s
   PASS  ir           2 of 2 items passed, 3314 s
   PASS  constrained  19 of 19 items passed, 12254 s
   PASS  sdc          21 of 21 items passed, 12257 s
   SIGNOFF PASS wdma_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   (the top, by hand)
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  bench        16 of 16 items passed, 1025 s
   PASS  electrical   13 of 13 items passed, 1147 s
   PASS  slack        42 of 42 items passed, 1148 s
   PASS  gatesim      24 of 24 items passed, 1314 s
   PASS  power        4 of 4 items passed, 1518 s
   PASS  lvs          7 of 7 items passed, 1823 s
   PASS  ir           2 of 2 items passed, 2353 s
   PASS  routing      6 of 6 items passed, 2644 s
   PASS  constrained  19 of 19 items passed, 2934 s
   PASS  sdc          21 of 21 items passed, 2952 s
   PASS  mutants      2 of 2 items passed, 3838 s
   PASS  drc          3 of 3 items passed, 5220 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail wdma_channel: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       17 of 20 items passed, 0 s
           fail cell_area_um2: 3486.2, recorded as 3309.3 (within 66.2)
           fail power_mw: 52.05, recorded as 487.11 (within 9.74)
           fail wire_length_um: 5.4376e+05, recorded as 5.215e+05 (within 1.04e+04)
   SIGNOFF FAIL wdma (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Own checks, from the same run:

.. code-block:: text

   flow gate: passed (OPEN wdma_channel setup -19.3 ps at SS, listed; overflow rows listed)
   flat func SS: setup wns 10.0 ps, hold wns 19.5 ps; func FF: hold wns 5.9 ps
   flat shift SS: hold wns 19.5 ps; shift FF: hold wns 5.9 ps
   ir total VDD: 15.65 mV, VSS: 15.16 mV, against 21.00 mV: PASS
   ir partition VDD 2.39 mV, VSS 2.73 mV against 4.38 mV; top 15.65 / 15.16 mV against 16.62 mV: PASS
   ir-selftest: PASS (four planted faults caught)
   xcheck: PASS; scanshift: PASS, 8 chains (partition) and 33 chains (top) of the final netlists
   reset_outputs: wdma_channel PASS (+53.4 to +102.0 ps); wdma PASS (+104.6 to +173.5 ps)

The top's ``levels`` check failed only because it ran before the partition's run had ended. Run again
alone once it had (``signoff run signoff/wdma.toml --only levels``), it passed (1 of 1). The ``record``
check compares the figures with those recorded for release 1.3, since the run by hand did not record,
and the three that moved are the top's cell area (+5%, the channel repeaters and their repair), its
wire length (+4%) and ``power_mw``, which that run gave as 52.05 mW, the top's own cells, where the
run below, after the partition's had ended, gave 490.08 mW for the block with its four partitions
against the recorded 487.11 mW. ``make signoff`` went on to the top's own run with ``--record`` after the
partition, and gave ``SIGNOFF PASS wdma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``. The run took 280 minutes in all and exited 0.

Release 1.4 is signed off and tagged ``v1.4`` on commit 65b72f3.
