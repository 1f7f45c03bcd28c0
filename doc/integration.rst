Dunnage-WDMA integration notes
==============================

Dunnage-WDMA is delivered as one hardened block, ``wdma``, that contains four placed copies of the
hardened channel partition ``wdma_channel`` around a spine of shared logic. The chip places sixteen
copies, one in each compute cluster. These notes give what the cluster must provide and what it can
rely on at the block's boundary. Ports and registers are specified in the Dunnage-WDMA interface, and
sizes, budgets and the floorplan in the Dunnage-WDMA specification and its physical implementation.

Outline and pins
----------------

The block is 467.96 x 340.47 um (Dunnage-WDMA specification, section Die). Its signals are routed on
M2 to M7, and M8 and M9 carry only its supply. The supply pins are the M9 straps, 2.0 um wide, which
run north to south over the whole outline. Every signal pin lies on the edge of its interface.

.. list-table:: Pins by edge (physical implementation, section Top floorplan)
   :header-rows: 1

   * - ports
     - edge
     - layers
     - pins
   * - ``stream0_``, ``stream1_``
     - north
     - M5
     - 1,156
   * - ``stream2_``, ``stream3_``
     - north
     - M7
     - 1,156
   * - ``axi0_``, ``axi2_``
     - west
     - M4, M6
     - 1,320
   * - ``axi1_``, ``axi3_``
     - east
     - M4, M6
     - 1,320
   * - ``cmd_``, ``rst_n``
     - south, west of the keep-out, within 60 um of the spine
     - M5, M7
     - 131
   * - ``iommu_``, ``ring_`` (with ``ring_clk`` and ``ring_rst_n``)
     - south, east of the keep-out, within 60 um of the spine
     - M5, M7
     - 195
   * - ``scan_in``, ``scan_out`` (channels 0 and 2 west, channels 1 and 3 and the top east), ``scan_en``, ``test_mode``
     - south, beyond the links
     - M5, M7
     - 68
   * - ``clk``
     - south, 1 um west of the keep-out
     - M5
     - 1

The pin edges and the bump map below are those of an unmirrored copy. A copy mirrored about its
vertical axis swaps its west and east pins, and since the bump checkerboard is built from the centre
line, it also swaps VDD and VSS at every bump site against an unmirrored copy in the same place.

Bumps, keep-out and supply
--------------------------

The block is fed from a checkerboard of VDD and VSS bumps at 50 um pitch with 16 um pads. The sites lie
symmetric about the block's vertical centre line (x = 233.98 um), in columns at the centre line plus and
minus 25 um and then every 50 um, and in rows from 25 um above the south edge every 50 um. The outline
holds 7 rows of 10 sites. Counting columns from the centre line (0 for the first east of it, -1 for the
first west) and rows from the south, a site is VDD where column and row add up to an even number, and
VSS otherwise. The power grid stage writes the sites to ``build/wdma/bumps.csv``.

The process and thermal monitor stands in a keep-out of 30 x 40 um centred on the south edge
(x = 223.19 to 253.19 um, y = 0 to 40 um). The block places no cell and no row there, and blocks M1 to
M7. The two bump sites nearest the keep-out (x = 213.19 and 263.19 um, y = 25 um, that is the centre
line plus and minus 25 um) carry the monitor's own supply, so the block leaves 34 sites on each rail.
Around each of these two sites the block keeps M8 and M9 clear over a 20 um square, the 16 um pad with
2 um on every side (``monitor_clearance`` in ``flow/wdma.settings.tcl``, laid by ``flow/pdn_wdma.tcl``),
at x = 203.19 to 223.19 um and 253.19 to 273.19 um, y = 15 to 35 um. The same squares have no rows and
a placement blockage, so no cell of the block draws current under them.

.. list-table:: Monitor areas
   :header-rows: 1

   * - area
     - x (um)
     - y (um)
     - kept free on
   * - keep-out
     - 223.19 to 253.19
     - 0 to 40
     - cells, M1 to M7
   * - west monitor site
     - 203.19 to 223.19
     - 15 to 35
     - cells, M8, M9
   * - east monitor site
     - 253.19 to 273.19
     - 15 to 35
     - cells, M8, M9

The block takes 21 mV (3%) of static drop per rail at 1.25 times the power-virus power, from the bumps
to its cells. At the virus power itself that is 2.4% of the supply, shared as 1.9% (13.3 mV) at the top,
from the bumps to the partitions' pins and the top's own cells, and 0.5% (3.5 mV) in each partition,
from its M6 supply pins to its cells (Dunnage-WDMA specification, physical implementation, section
Power grid). The drop in the bumps and the package is not part of this share.

The top's hand-off LEF obstructs every layer over the outline except in these three areas, on the
layers that the table names (M1 to M7 over the keep-out, M8 and M9 over the two sites): there the
block has no metal, and ``make handoff`` checks that in the merged GDS before it opens them. The
block's own M8 and M9 straps cross the keep-out, so the monitor's supply keeps only the two 20 um
squares on M8 and M9.

.. list-table:: Power and current at the virus window, sign-off's power check (TT, 0.7 V), release 1.5
   :header-rows: 1

   * - level
     - power
     - current
   * - ``wdma``, its own cells
     - 51.8 mW
     - 74 mA
   * - one ``wdma_channel``
     - 110.5 mW
     - 158 mA
   * - the block, the top and four partitions
     - 493.7 mW
     - 705 mA

The figures are the sign-off command's power of each level (the block's is their sum), over the workload's steady
four-channel window (``FIGURE virus_from_ns`` to ``virus_to_ns``, 975 to 4,391 ns of the ``workload``
run), divided by 0.7 V. They take each memory at its typical-only Liberty power, 6.6 to 6.9 mW for a
register file and 3.35 mW for a spine macro, so every figure is an estimate. With each memory at the
specification's 2.5 mW, the project's IR model draws 73.4 to 73.9 mW in a partition and 340 mW in the
whole block at the virus, and its IR figures are taken at 1.25 times that.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift
     - pin
   * - ``clk``
     - 1.2 GHz (0.833 ns)
     - 100 MHz from the tester, in phase with ``ring_clk``
     - south, 1 um west of the keep-out
   * - ``ring_clk``
     - 200 MHz (5 ns), asynchronous to ``clk``
     - 100 MHz from the tester, in phase with ``clk``
     - south, east of the keep-out

The two clocks need no phase relation. The ``ring_clk`` period must be at most 12 ``clk`` periods
(``ring_clk`` at least 100 MHz with ``clk`` at 1.2 GHz). Every value that passes between them is held in
a register of the sending domain while a request and acknowledge cross through two-flop synchronizers.
The block is timed with 25 ps of setup and 8 ps of hold uncertainty on both clocks and 5% on-chip
variation. Its registers see the clock through its own trunk and trees, and the port budgets below count
from the arrival of ``clk`` at one reference register of the top, the one whose arrival at SS is nearest
the mean arrival at the registers. The hand-off constraints name it with ``-reference_pin`` (see
Hand-off views), and the Liberty views carry the clock pin's insertion delay.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring. Both are active low and may be asserted
asynchronously, and each is released inside the block through two flops of its own clock, so the
cluster need not synchronize them. With ``test_mode`` at 1 the block takes both directly from the ports.
Each clock must run for at least three edges while its reset is asserted, and at power-up ``ring_rst_n``
must have had them before ``rst_n`` is released.

``rst_n`` must also reset the four AXI partners (it is their ARESETn), the IOMMU link partner, the
command-link sender and the four stream senders. A core reset then ends every transfer on both sides at
once, and the senders begin again at a descriptor and tile boundary. If a partner cannot be reset with
the block, the cluster must hold the block in reset until that partner is idle. ``ring_rst_n`` resets
only the ring, and can be applied while traffic runs.

The resets have no input delay. The block bounds only their wires from the port's own edge: ``rst_n``
within one core period (833 ps) and ``ring_rst_n`` within 2,833 ps at the top, and each partition bounds
them again inside it.

Port budgets
------------

The budgets are the time left to the cluster outside the block, counted from the clock's arrival at
the reference register that the hand-off constraints name. A cluster that times the block flat must
keep that reference: counted from the mean over every register of the hierarchy, the partitions'
included, the reference lies about 20 ps earlier and the link outputs lose that much. The block is timed with a minimum delay of 0 at every port, so an input
must not change before that arrival, and an output can change from it on. Every input is taken to be
driven by ``BUFx4_ASAP7_75t_L`` and every output to see 10 fF. Every port that switches has a buffer of
its own at the block's edge (``BUFx4`` in LVT, and ``BUFx12f`` in SLVT in the north strip for the
streams of channels 2 and 3), so each input presents one buffer's pin.

.. list-table:: Budgets (signoff/wdma.toml, constraints/wdma.sdc)
   :header-rows: 1

   * - interface
     - clock
     - input and output delay, functional
     - scan shift
   * - compute streams 0 to 3 (``streamN_``)
     - ``clk``
     - 330 ps, minimum 0
     - 4 ns, minimum 0
   * - AXI write ports 0 to 3 (``axiN_``)
     - ``clk``
     - 375 ps, minimum 0
     - 4 ns, minimum 0
   * - command and IOMMU links (``cmd_``, ``iommu_``)
     - ``clk``
     - 450 ps, minimum 0
     - 4 ns, minimum 0
   * - register ring (``ring_in_``, ``ring_out_``)
     - ``ring_clk``
     - 2 ns, minimum 0
     - 4 ns, minimum 0
   * - test (``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``)
     - ``clk``
     - 250 ps, minimum 0 (idle)
     - 4 ns, minimum 0
   * - resets
     - none
     - wire bounds above
     - 4 ns wire bound, held high

Fixed AXI fields
----------------

Every write is a single 64-byte INCR beat, so these outputs are constant. The partitions tie them and
the timing views give them no arc, so the cluster may tie the partner's inputs to these values instead
of wiring them. Read channels are absent.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``axiN_awlen[7:0]``
     - 0 (one beat)
   * - ``axiN_awsize[2:0]``
     - 6 (64 bytes)
   * - ``axiN_awburst[1:0]``
     - 1 (INCR)
   * - ``axiN_wlast``
     - 1

``axiN_awid`` is 0 to 19 for data writes and 127 for commit writes, and ``axiN_bready`` is high whenever
the core is out of reset (Dunnage-WDMA interface, section Fabric write ports).

Scan
----

The block has 33 scan chains of the kit's ``SDFH`` flops, eight for each channel and one for the top.

.. list-table:: Chains (physical implementation, section Scan; lengths from the floorplan check of empty-3)
   :header-rows: 1

   * - ports
     - chains
     - flops a chain
   * - ``scan_in[8k+7:8k]``, ``scan_out[8k+7:8k]``
     - channel k
     - 2,945 to 2,949
   * - ``scan_in[32]``, ``scan_out[32]``
     - the top
     - 2,922

To shift, the tester sets ``test_mode`` and ``scan_en`` to 1, holds ``rst_n`` and ``ring_rst_n`` high and
drives ``clk`` and ``ring_clk`` in phase at 100 MHz, with 4 ns of input and output delay on every port.
``SDFH`` has only an inverted output, so every chain inverts at every flop, and a chain's output is its
input inverted once for each flop. The last chain of each level passes from ``clk`` flops to ``ring_clk``
flops through a lockup latch, the only change of clock in any chain. Each ``scan_out`` is gated
with ``scan_en`` and stays low in functional operation. ``make scanshift`` traces every chain's length and
polarity from the netlists and shifts a pattern through all 33 in simulation.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/`` from the final databases of the
layout, and then runs ``make handoff-check``. The top's views stand for the block in the cluster, and
the partition's views are needed to time the top from its netlist.

.. list-table::
   :header-rows: 1

   * - file
     - use
     - make target
     - step
   * - ``wdma.gds``, ``wdma_channel.gds``
     - layout, the top's with the partition's merged in
     - ``final-<level>``
     - ``flow/gds_merge.py`` on ``final.def``
   * - ``wdma.lef``, ``wdma_channel.lef``
     - abstract for placement and routing
     - ``handoff``, the partition's ``views-wdma_channel``
     - ``flow/abstract.tcl`` on ``9_final``, in the SS session; the top's opened over the monitor's areas by ``scripts/handoff_lef.py``
   * - ``wdma_SS.lib``, ``wdma_TT.lib``, ``wdma_FF.lib``, and the same for ``wdma_channel``
     - timing model at each corner
     - ``handoff``, the partition's ``views-wdma_channel``
     - ``flow/abstract.tcl`` on ``9_final``, one session a corner
   * - ``wdma.v``, ``wdma_channel.v``
     - routed netlist with scan, for timing and equivalence
     - ``final-<level>``
     - ``flow/final.tcl``
   * - ``wdma.spef``, ``wdma_channel.spef``
     - parasitics of the routed netlist at every corner
     - ``final-<level>``
     - ``flow/final.tcl``
   * - ``wdma_func.sdc``, ``wdma_shift.sdc``, and the same for ``wdma_channel``
     - constraints of each mode for the routed netlist
     - ``handoff``
     - ``scripts/handoff_sdc.tcl`` on ``9_final``, in an SS session

ASAP7 has one set of extraction rules, so one SPEF of each level serves SS, TT and FF. The netlists
keep the filler and tap cells, which have no Liberty view and are read as empty cells. The top's
netlist instantiates ``wdma_channel``, which is timed by the partition's Liberty view or netlist.

The constraint files need no other file. They are written back from a session that applied the
level's constraints to its final database, so the port budgets name the register whose clock
arrival is nearest the mean at SS (``-reference_pin``), in place of the call to the sign-off helper.
That register is kept at every corner. At FF it can lie a few picoseconds from the mean, so hold at FF
is timed slightly lower from the hand-off files than at sign-off, which chooses again at each corner
(``runs/timing/timing.rst``).

``make handoff-check`` times every level, mode and corner in a session that reads only the hand-off
files and the kit's cell and memory libraries, and fails on a missing view, on a constraint file that
reads any other file, on a warning while the constraints are read, and on a port or pin that
``check_setup`` lists and that no ``set_max_delay`` of its own bounds. The resets are listed, since
they have no input delay, and pass on their bounds. The timing of both levels and of the flat
hierarchy from the same databases is reported by ``make timing-reports`` (``runs/timing/``).

Views are rebuilt from the repository, never committed. The README states which of them come from a database that has passed sign-off.

Software sequence
-----------------

Software programs each channel's ``ASID`` over the ring, then sends descriptors on the command link. An ``ASID`` write is in effect for every descriptor that the command link takes after the write's frame has returned with ``ack`` 1. Each tile's commit flag, written after every byte of the tile has been acknowledged, tells software that the tile is in memory. After a fault, software reads ``STATUS`` and ``FAULT_VA``, repairs the mapping, and writes ``COMMAND.resume``. Before it reuses a page that it has remapped, software writes ``FLUSH`` and waits for ``FLUSH_STATUS.busy`` to fall. A ring write that comes back with ``ack`` 0 must be sent again.

Known limits and open items
---------------------------

Release 1.5 (tag ``v1.5``) is signed off: one sign-off run gave SIGNOFF PASS at both levels and every
one of the project's own checks passed (runs/release_1.5.rst). These limits hold for every copy:

* The memories' timing and power views are typical only and carry a 10% derate in timing, so every
  figure that rests on them is an estimate.
* The static IR drop meets the specification's 21 mV in total at 2.5 mW for each SRAM and 1.25 times
  the virus (``make ir``: 15.26 mV on VDD and 15.06 mV on VSS), with the top's own share at 15.26 mV
  against 16.62 mV, at the far streams' port buffers in the north strip. The sign-off command,
  with the memories at their Liberty power, reads the top at 0.98% and the partition at 0.31% at the
  virus, against 1.9% and 0.5%. With every memory at 9.2 mW the project's check read 33.6 mV in total
  on the release 1.0 layout, so the cluster must hold the memories to the specified power.
* The IR analysis is static and at TT. It leaves out the bumps, the package, dynamic drop and
  electromigration, and the monitor's own supply is not analysed (power integrity, section What the
  analysis leaves out).
* A channel keeps one line per cycle only while the fabric round trip stays below 16 cycles
  (``TRACKER_DEPTH``). At a longer round trip of R cycles, the rate of a long tile is at least
  20/(R + 5) of line rate.
* Each tile's commit takes one AW cycle and commits leave one at a time, so a sequence of tiles runs
  below line rate, as the Dunnage-WDMA interface, section Compute streams, gives for tiles of L lines.
  No tile length keeps the full rate.
* The 32 rows of the descriptor queue are shared, so descriptors for a stopped channel can fill it and
  hold the command link for every channel until resume.
* Timed flat under the hand-off constraints on the router's extraction, the hierarchy keeps 3.7 ps of
  setup at SS and 6.6 ps of hold at FF in both modes.
* No scan description or test patterns are delivered, and only the functional and shift modes are
  constrained.
* The layouts hold 455,856 placed instances, fill apart, against the estimate of 315,000
  (``make size`` on release 1.5; the classes of release 1.3 are in ``runs/size_breakdown.rst``), which a
  flat timing or power run of the cluster carries.
* Hold at FF is about 7.5 to 8 ps at both levels and 6.6 ps timed flat, from a repair margin of 5 ps at every end.
* Setup at SS is +11.1 ps in the partition, +5.4 ps at the top and +3.7 ps timed flat. The partition's
  hold repair takes setup slack from the stream inputs, whose registers are clocked behind the stream
  input's clock gate.
* In releases up to 1.4 a tile's commit can leave more than 12 cycles after its last acknowledgment
  without contention, when its flag lookup waits behind younger tiles' flags or lookahead misses
  (design review IM-21 and IM-22). Release 1.5 looks up pending flags first, the oldest tile's first.

Open items, from ``signoff/pending`` after the release run:

* ``wdma_channel_flow_overflow`` and ``wdma_flow_overflow``: global routing leaves cells over its
  reserve at both levels, which detailed routing clears with no violation.
* ``wdma_channel_flow_setup``: the partition's layout holds back 40 ps of the stream inputs' budget,
  and reads -16.9 ps against it at SS (-19.3 ps in release 1.4); sign-off reads the specified budget.
