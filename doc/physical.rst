Physical design
===============

Dunnage-WDMA is built in two levels. The channel partition ``wdma_channel`` is hardened once and placed
four times in the top ``wdma``, which adds the spine logic, its six SRAMs and the port buffers. Both
levels are laid out in ASAP7 at 1.2 GHz (833 ps) and timed at SS (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty of 25 ps for setup and 8 ps for hold, and hold also at FF. The layout stages
are in ``flow/``, their settings in ``flow/wdma_channel.settings.tcl`` and ``flow/wdma.settings.tcl``, and
the constraints in ``constraints/``. Each stage reads the database of the one before and writes its own
database, DEF and Verilog netlist to ``build/<level>/``. A stage is redone when the content of its inputs
changes, never for a date alone: its stamp in ``build/<level>/stamps/`` holds a checksum of its scripts
(for the first stage also the settings and constraints, for synthesis the RTL, and at the top the
partition's views), and is rewritten only when that checksum changes. Databases follow one another by
date, since only their stages write them.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - script
     - make target
   * - ``1_floorplan`` to ``5_dplace``: outline, macros, pins, taps, scan, grid, placement
     - ``floorplan_<level>.tcl``, ``scan_swap.tcl``, ``pdn_<level>.tcl``, ``place_global.tcl``,
       ``place_detail.tcl``
     - ``place-<level>``
   * - ``6_cts``: clock trees, timing and hold repair
     - ``cts.tcl``, at the top with ``clock_trunk.tcl`` and ``clock_balance.tcl``
     - ``cts-<level>``
   * - ``7_groute``: global route, repair on its estimate, antenna check
     - ``groute.tcl``
     -
   * - ``8_droute``: detailed route, hold repair on extracted wires
     - ``droute.tcl``
     - ``route-<level>``
   * - ``8_eco``: SLVT cells of the same footprint on paths within 10 ps of the routed setup margin,
       where hold allows
     - ``eco_vt.tcl``
     -
   * - ``9_final``: fill, extraction, ``final.def``, ``final.v``, ``final.sdc``, ``final.spef``
     - ``final.tcl``
     - ``final-<level>``
   * - ``final.gds``: the DEF streamed with the cells' layouts
     - ``gds_merge.py``
     - ``final-<level>``
   * - partition views: LEF and Liberty at SS, TT and FF, from ``9_final``
     - ``abstract.tcl``
     - ``views-wdma_channel``

From the clock tree on, both corners are loaded in one session, so that repairs hold at SS and FF
alike. The flow reads the functional constraints with ``scan_en`` left free (``sdc_flow``), so that hold
repair also covers the shift paths, but not hold on the crossings between ``clk`` and ``ring_clk``
or the resets' removal, which have no hold check in the functional mode.
Sign-off reads each mode on its own, with ``scan_en`` held by case analysis.
Hold is repaired with a margin of 5 ps at every end of both levels, the scan links included. Sign-off
reads the partition's worst end 0.9 ps below the flow's extraction, and timed flat under the hand-off
constraints the partition's scan inputs move by at most 0.1 ps and its other ends by at most 1 ps,
except those fed from its ports (``make hold-compare``, ``runs/closure_1.3.rst``). Inside the top the
ends move by at most 1.6 ps. Shift and functional hold therefore need the same margin, and one repair
serves both. The ports whose paths lose more carry their own margin as a lower minimum input delay in
the layout's constraints only, while sign-off and the hand-off read the specification's budgets:

.. list-table:: Hold margins on port paths (layout only)
   :header-rows: 1

   * - inputs
     - specified minimum delay
     - layout's minimum delay
     - cause
   * - partition ``stream_*``
     - 10 ps
     - 0 ps
     - an earlier layout's sign-off read them 9.5 ps below the flow at FF
   * - partition ``axi_*``
     - 20 ps
     - 10 ps
     - flat, the fabric port's registers read up to 6.4 ps below the partition alone
   * - top ``axi*``
     - 0 ps
     - -10 ps
     - sign-off read ``awready`` 11.7 ps below the flow at FF
   * - top ``cmd_*``, ``iommu_*``
     - 0 ps
     - -10 ps
     - flat, the hand-off's reference register leaves these paths 7.0 ps less slack than the top alone

Outline
-------

The partition's core is sized from the placed area at the specification's 63% utilization. The placed
area counts the standard cells after scan insertion, repair, hold buffers, taps and the clock tree,
and the ten register files. It is taken as the synthesized cell area times a growth factor, which is
measured on the routed layout and kept in the settings (``placed_growth``). The core keeps the height
of the first sized outline, 158.49 um, and takes the area in its width, never narrower than the macro
row. At that height the register files' ``M4`` pins stand against the ``M6`` straps' via stacks as in
the layouts that routed clean, while outlines that lowered the row by 1.58 and 3.22 um left shorts at
those pins (``runs/closure_1.3.rst``).

The routed layout with the chains stitched by leaf grew 1.224 times over synthesis. At that growth the
outline came to 63.3%, and detailed routing left shorts in a crowded spot of the tile walker's logic,
so the settings take 1.25, which sizes the core for 62%.

The outline is frozen with the RTL at the width that this sizing gave, 3,562 sites (``core_sites``).
A later synthesis reports the width it would size, and the flow stops if the frozen core is narrower
than the macro row. The release 1.4 RTL synthesizes to 13,005 um2 and would size a core 191.00 um wide.

.. list-table:: Partition outline
   :header-rows: 1

   * - quantity
     - value
   * - synthesized standard-cell area
     - 13,116 um2
   * - growth to the placed area (1.25)
     - 16,395 um2
   * - ten ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 2,809 um2
   * - core = (placed area + register files) / 0.63, at a height of 158.49 um
     - 192.35 x 158.49 um (30,485 um2)
   * - die, with a 0.54 um margin
     - 193.43 x 159.57 um
   * - utilization of the routed layout (cells, taps and register files)
     - 62.2%

The layouts are larger than the specification's estimates, mostly because the partition is. Its
synthesis alone gives 1.23 times the estimate, and layout adds repair, hold buffers, taps, the clock
tree and port buffers. The table counts placed instances (standard cells, taps and macros, fill apart)
with ``make size`` on a build of the release 1.3 sources, and ``runs/size_breakdown.rst`` gives them by
class.

.. list-table:: Measured size against the estimates (``make size``)
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed, release 1.2
     - placed, release 1.3
     - placed over estimate
   * - ``wdma_channel``
     - 70,000
     - 86,217
     - 122,276
     - 104,918
     - 1.50
   * - ``wdma``, partitions apart
     - 35,000
     - 12,883
     - 36,576
     - 34,765
     - 0.99
   * - block, top and four partitions
     - 315,000
     - 357,751
     - 525,680
     - 454,437
     - 1.44

In the partition the standard cells, taps included, grow 1.23 times in area over synthesis. Of its
5,069 hold buffers and delay cells, 958 feed a flop's scan input, against 17,128 of 19,882 in release
1.2. The rest serve the stream inputs (1,405 cells, 0 ps of minimum input delay in the layout), the
register files' pins and register data inputs.

The die is four partitions two by two, with the spine between the west and east pairs, the channel
between the north and south pairs, and a strip along each edge for the port buffers.

.. list-table:: Die
   :header-rows: 1

   * - quantity
     - width (um)
     - height (um)
   * - partitions
     - 2 x 193.43
     - 2 x 159.57
   * - spine
     - 70
     -
   * - channel between north and south partitions
     -
     - 10 (at most 12)
   * - edge strips
     - 2 x 5
     - 2 x 5
   * - core, snapped up to sites (0.054 um) and rows (0.27 um)
     - 466.88
     - 339.39
   * - die, with a 0.54 um margin
     - 467.96
     - 340.47

The die is 467.96 x 340.47 um, 159,326 um2 and 1.37:1. The channel measures 10.35 um on the routed
layout, since the north pair moves up until its edges cover a fair part of the global router's gcells.
The die area is the goal on ``die_area_um2``, and a change of the partition's synthesized area moves
it by the same derivation.

Partition floorplan
-------------------

The ten register files stand in one row along the north edge, 1.5 um inside the core. They form five
pairs, each a mirrored (MY) macro on the west and an unmirrored (R0) one on the east, so that both
face a 10 um pin channel between them. Pairs stand 2 um apart. From west to east the row holds
``u_written_mask``, ``u_acked_mask`` and ``u_data0`` to ``u_data7``, so the masks are nearest the
tracker and the AXI port. The row spans 141.6 um from x = 4.54 um, and the 47 um east of it are left
to the tile walker and micro-TLB near the spine pins. The flow finds the macros by master and
instance name (``macro_patterns``) and stops if a role has none or two.

Half of a register file's pins lie level with its M4 supply stripes, 0.024 um from their ends. Where an
M5 track runs over such a pin, the router reaches it from M5, and the via's M4 cover then breaks the
spacing to the stripe. Each macro is therefore moved east, by less than one M5 pitch (0.048 um), until
its pins lie midway between two M5 tracks.

The wires into a register file's pins turn in the strip in front of them, while the hold and repair
buffers of those pins are drawn to the same strip. A partial placement blockage 2 um wide, beyond the
halo and the end caps (1.5 um from the pin edge), lets cells fill at most half of it
(``pin_strip_width``, ``pin_strip_density``). Without it the layout of the release 1.4 RTL left 313
router violations at the pins of three register files and in the logic below them
(``runs/release_1.4.rst``).

Top floorplan
-------------

``u_channel0`` (NW) and ``u_channel2`` (SW) are placed R0, ``u_channel1`` (NE) and ``u_channel3``
(SE) MY, so every partition has its AXI port on the die's outer edge and its stream pins on the north.
The monitor's 30 x 40 um keep-out is centred on the south edge inside the spine. It carries a
placement blockage, routing blockages on M1 to M7, and no rows, so that neither taps nor rails enter
it. The 20 um squares around the monitor's two bump sites, where M8 and M9 are absent, have no rows
either, so no cell draws current there.

The far partitions' streams run over the north partitions on M7, where no cell can stand. Each of their
1,156 ports gets a ``BUFx12f`` (SLVT) in the north strip at the x of its pin. An input's buffer drives the
167 um run straight into the partition's pin. An output gets a second ``BUFx12f`` in the channel row,
which drives the run up to the port's buffer. The buffers are placed when the floorplan is made and
held there (``stream_repeaters.tcl``). Left to the placer, they drifted into the side strips, whose
tracks the fabric ports need.

The run's edge at the pin is set by the wire's resistance and the load at its end. A pin above a
register file has its own port buffer beyond the macro row, 30 to 45 um away, so the partition view
gives it 5 to 12.5 fF of load against 2 to 4 fF for the others, and sign-off read up to 0.315 ns of
edge there against the view's limit of 0.306 ns. An input whose pin load exceeds 5 fF
(``stream_repeat_load``) therefore gets a ``BUFx4`` (SLVT) in the channel row, which takes that load
off the run, 94 of the 1,154 inputs in release 1.4. A repeater on every input cost 57 ps, since the
run leaves it a slow edge, so the lightly loaded pins keep the direct run.

Every other port that switches gets a held ``BUFx4_ASAP7_75t_L`` after global placement, about 4,000
at the top, and the partition gives each of its 1,629 such ports a held ``BUFx4_ASAP7_75t_SL``. The
top's buffers are LVT because in SLVT they alone took the top's SLVT share to the 28% limit. They are
held so that hold repair cannot turn them into delay cells.

The fabric inputs into a partition carry the top's port buffer and two hold buffers, because at FF
the partitions' port registers are clocked about 45 ps after the top's reference register. Setup
repair does not remove them, and timed flat from the hand-off reference these paths missed by
0.3 ps. After routing, the ``8_eco`` stage gives each gate on a path within 10 ps of the routed setup
margin (20 ps at the top) the SLVT cell of the same footprint, and takes a swap back where the cell's
hold slack would fall below the hold margin (``runs/closure_1.2.rst``). The stage runs at both levels.

The far streams' runs are the top's tightest paths at sign-off. Each M7 run is 2.1 kOhm and couples
about 40 fF onto its neighbours, 0.16 um away, and the extraction that sign-off reads puts that charge
at the far end of the run, so the edge at the partition's pin is about 250 ps slow and the partition's
setup there rises with it. The SLVT buffers gained 15 ps on these paths against RVT. The top's hold
buffers (``HB*``) are not used, since hold repair made them of slew buffers on 65 to 82 um nets, which
then broke the slew limit at sign-off.

.. list-table:: Spine macros
   :header-rows: 1

   * - macro
     - place
     - orientation
   * - ``u_translation_cache.u_tag_ram``, ``u_data_ram`` (33.25 x 46.8 um)
     - stacked directly north of the keep-out, 3 um east of the centre line
     - MY, pins east toward the IOMMU pins
   * - ``u_descriptor_queue.u_queue_ram0`` to ``3`` (6.08 x 11.2 um)
     - a column just west of the keep-out, centred between the VDD bump at y = 75 um and the VSS bump at
       y = 125 um above it
     - R0, pins west toward the command pins

Pins
----

.. list-table:: Partition pins
   :header-rows: 1

   * - interface
     - edge
     - layer
     - pins
     - rule
   * - stream
     - north
     - M5
     - 578
     - byte lanes 8k to 8k+7 over data macro k and half its pin channel, valid and ready over the mask pair
   * - AXI
     - west
     - M4, M6
     - 660
     - below the macro row
   * - descriptor, translation, flush, drain, commit, ring, test, resets
     - east
     - M4, M6
     - 408
     - placed for wire length
   * - ``clk``
     - east
     - M6
     - 1
     - middle of the edge

Each stream lane has 72 pins in about 13.4 um, a pitch of 0.19 um against the M5 pitch of 0.048 um.
The west edge offers about 2,200 slots at every second track on M4 and M6 below the macro row for 660
pins.

.. list-table:: Top pins
   :header-rows: 1

   * - interface
     - edge
     - layer
     - pins
     - rule
   * - ``stream0_``, ``stream1_``
     - north
     - M5
     - 1,156
     - at the x of the north partition's pin
   * - ``stream2_``, ``stream3_``
     - north
     - M7
     - 1,156
     - at the same x, run south over the north partition on M7 to the channel
   * - ``axi0_``, ``axi2_``
     - west
     - M4, M6
     - 1,320
     - at the y and layer of the partition's pin
   * - ``axi1_``, ``axi3_``
     - east
     - M4, M6
     - 1,320
     - at the y and layer of the mirrored partition's pin
   * - ``cmd_``, ``rst_n``
     - south, west of the keep-out
     - M5, M7
     - 131
     - within 60 um of the spine
   * - ``iommu_``, ``ring_``
     - south, east of the keep-out
     - M5, M7
     - 195
     - within 60 um of the spine
   * - ``scan_``, ``scan_en``, ``test_mode``
     - south, beyond the links
     - M5, M7
     - 68
     - chains of ``u_channel0`` and ``2`` west, the others east
   * - ``clk``
     - south
     - M5
     - 1
     - 1 um west of the keep-out

Port budgets
------------

The top's budgets are the specification's and count from the clock's arrival at one reference register
of the top: the register, of those clocked on the rising edge, whose arrival at SS lies nearest the mean
arrival at the registers, as ``at_mean_arrival`` chooses it after the tree is built. The hand-off
constraints name that register with ``-reference_pin``, so the chip team times the block against the
same edge, and the hierarchy timed flat (``make flat``) reads those constraints. Chosen again over
every register of the hierarchy, the partitions' included, the reference moved to a partition register
about 20 ps earlier, and in release 1.0 two link outputs missed by up to 37.6 ps that meet from the
top's reference. The partition's budgets add the top's own wire and buffer delay to them, so that a partition path and the
top's path to it fit one cycle together. Wires are taken at the platform's values (M7: 12.5 ohm/um,
0.147 fF/um) with the 5% derate.

.. list-table:: Partition port budgets (input and output delay)
   :header-rows: 1

   * - ports
     - top budget
     - top wire and buffers
     - partition budget
     - partition minimum input delay
   * - ``stream_*``
     - 330 ps
     - 100 ps: port buffer and 170 um of M7 over the north partition, and 50 ps of derates on the
       unshared clock paths (below)
     - 480 ps
     - 10 ps
   * - ``axi_*``
     - 375 ps
     - 45 ps: port buffer and 5 um of strip
     - 420 ps
     - 20 ps
   * - ``desc_*``, ``xlat_*``, ``flush_*``, ``drain_*``, ``commit_*``
     - registered at both ends
     - 500 ps: the spine register's clock-to-output, up to 120 um of spine wire with one repeater, and margin
     - 500 ps, leaving 308 ps inside the partition
     - 40 ps
   * - ``ring_in_*``, ``ring_out_*`` (``ring_clk``)
     - 2,000 ps
     - 200 ps between ring nodes
     - 2,200 ps
     - 0
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` in ``func``
     - 250 ps
     - 100 ps
     - 350 ps
     - 0
   * - every port in ``shift``
     - 4,000 ps
     - 100 ps
     - 4,100 ps
     - as in ``func``

The layout holds back part of three budgets, and sign-off reads them as the table gives them. The
stream inputs are laid out against 520 ps, the fabric inputs against 440 ps and ``scan_in`` in
``func`` against 400 ps. The top reaches those pins over long wires, whose slow edges (240 ps at the far
streams' pins) slow the first cell behind each pin against the views' sharp edges, and the partition's
hold repair, which stops only at the budget, must not spend what the top needs of it. With the
specification's budgets in the layout, hold repair put up to 72 ps (FF) of delay behind a far stream's
port buffer for 49 ps of hold slack, and the top missed setup there.

In the partition, hold repair at the clock tree and global route stages may take setup slack
(``hold_repair_args``). Each stream pin's buffer drives the cells in front of both the main and the
skid register of its bit, so padding after the buffer for the one that misses hold takes the other's
setup slack, and without the option the repair takes such padding back whole when setup repair cannot
win the slack back. The paths that then lose setup are the stream inputs, against the 40 ps that the
layout holds back from their budget; sign-off reads the specification's budget. At the top the option
is off.

Every output has a minimum output delay of 0. The minimum input delays come from the routed hierarchy
timed flat at FF: the earliest arrival at any copy's pins of each interface, counted from the
partition's mean clock arrival as the port budgets are, less a few picoseconds. The stream pins are
reached through the top's port buffer and wire no earlier than 12 ps after that mean arrival, the fabric
pins 26 ps and the spine pins 43 ps (registered at the top). In scan shift the same buffers, wires and
registers reach them, so the minimum delays stay. With a minimum of 0 the partition's hold repair put
about 500 more delay cells on those inputs, most of them on the streams, whose setup at the top then paid
for them. The minimum delays hold only while the top keeps its port buffers, its spine registers and its
clock balance, and a change there must be timed flat again (``make flat``).

The resets assert asynchronously and are released through each level's own synchronizers, so in
functional operation they have no input delay and no hold check. Only their wires are bounded, from the
port's own edge and without clock latency: ``rst_n`` within one core period (833 ps), and
``ring_rst_n`` within one core period beyond its ring budget (3,033 ps in the partition, 2,833 ps at the
top). In the partition the bound covers every path from the port, so a path from a reset through logic
to an output keeps the output's budget within it. At the top the bounds end at the top's registers and
the partitions' reset pins, since each partition bounds the resets inside it.
The ring and core domains exchange held data through two-flop synchronizers, so each crossing's data is
bounded to one core period and has no hold check. Every input is driven by ``BUFx4_ASAP7_75t_L`` and
every output loaded with 10 fF. The partition's timing views are written without the input drivers,
since the top's own cells drive those pins.

The partition's tied AXI fields (``awlen``, ``awsize``, ``awburst``, ``wlast``) have no arc in its views,
so the top holds those pins at their values by case analysis. Their ports would otherwise have no path.
The views keep the scan chains' arcs to ``scan_out``, which the top times in shift. In functional
operation each partition gates its scan outputs with ``scan_en``, which the view cannot show, so the
top holds the partitions' ``scan_out`` pins at 0 by case analysis in that mode.

In scan shift the resets are bounded as in functional operation, by their wires from the port's own
edge to the registers (4.1 ns in the partition, 4 ns at the top), with no hold or removal check, since
the tester holds them high while it shifts. With ``test_mode`` at 1, ``rst_n`` also reaches the fabric
outputs past the core's synchronizer, a path that stays still through the shift and has no bound.

The budgets leave nothing for on-chip variation on the clock paths that the two levels do not share.
The registers of both levels see the clock about 500 ps after the top's port (the trunk, the balance
chain and the top's tree on one side, the taps and the partition's 298 ps on the other), and with 5%
derates a port path launches on the late arrival and captures on the early one. At the top the
reference register's late and early arrivals lie 63 ps apart, so every port path of the top gives up
about that much, and a path from a top port into a partition about 50 ps beyond the sum of the two
budgets.

Clocks
------

The partition's tree is built from ``clk`` at the middle of its east edge with clock buffers of SLVT,
priced on M5 (``set_wire_rc -clock -layer M5``), with 30 ps of skew at most and a 60 ps slew at the
register pins. The clock gates stand at the root of their groups, and the builder balances their
branches against the rest. The register files' clock pins leave the net while the tree is built, since
the builder would give them a tree of their own, clocked well before the registers. Each register
file then gets a leaf buffer of its own, driven like the leaf of the nearest register that shared its
net, because its two clock pins load a leaf as much as some fifty registers. ``ring_clk`` gets a tree of
its own from its east-edge pin.

.. list-table:: Partition tree (routed)
   :header-rows: 1

   * - quantity
     - value
   * - clock buffers
     - 1,984, and 10 memory leaves
   * - latency at the registers (SS)
     - 248 to 274 ps
   * - insertion delay in the slow view
     - 298 ps
   * - largest slew at a register
     - 39 ps

The top's ``clk`` enters on the south edge beside the keep-out. First the tree of the top's own
registers, memories and clock gates is built from the port as in the partition, with the partitions'
clk pins held off. The trunk is then laid under it (``clock_trunk.tcl``): a buffer at the port, two more
up the spine, a junction at the spine's centre in the channel row, a branch buffer 6 um inside each
spine edge, and a tap 2 um from each partition's ``clk`` pin, fed from its side's branch. The four taps
therefore have equal delay. The register tree hangs on the port's buffer behind a head of its own.

The partitions' registers see the clock their insertion delay after their pins, which the slow view
gives as a table by the edge at the pin. ``clock_balance.tcl`` compares the mean arrival at the top's
registers with the taps' arrival plus that delay, and puts ``BUFx4`` buffers ahead of whichever side is
early until the two agree within half a buffer (about 10 ps). Then the constraints are read again
(``clock_tree_built``), so that the port budgets count from the mean arrival, and the trunk is held
with ``set_dont_touch``.

In scan shift the tester gives ``clk`` and ``ring_clk`` in one phase, and each partition was timed with
both at its pins at once. The top's trunk brings ``clk`` to the partitions' pins about 20 ps after the
ring tree brings ``ring_clk`` (FF, midway between early and late), and with the derates on both paths
the partitions' crossings from ``ring_clk`` to ``clk`` then lost about 35 ps of hold, which left six of
them 2.1 ps short in release 1.0. ``clock_balance.tcl`` therefore puts ``BUFx4`` buffers ahead of each
partition's ``ring_clk`` pin until the two clocks meet there at FF within half a buffer. The ring clock
is asynchronous in functional operation, where the delay only moves the ring's own paths, whose budget
is 2 ns.

Power grid
----------

The partition's cells draw 7.6 W/mm2 at the vectorless virus power, so its grid is dense in the lower
layers. Rails on M1 and M2 each reach an M5 strap within 1.08 um, and in the pin channels, where the
cells that drive the register files crowd, within 0.54 um. A uniform pitch of 1.08 um on M5 held the
drop as well, but its via stacks from M2 to M5 took a quarter of M3 and left the layout unroutable.

.. list-table:: Partition grid (M1 to M6)
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.27 um rows
   * - M5
     - VSS and VDD straps over the cells, 1.08 um apart
     - 0.216 um
     - 2.16 um
   * - M5
     - a second set midway between the first, in each pin channel
     - 0.216 um
     - 2.16 um
   * - M5
     - straps across each register file's M4 supply stripes
     - 0.12 um
     - 2.16 um
   * - M6
     - straps over the whole partition, its supply pins
     - 0.544 um, pair spacing 0.096
     - 5.4 um

The M6 straps are the partition's supply pins. They are laid, and written into its LEF, as abutting
pieces 5.46 um long (36 to a strap), about one top M7 pitch. The metal is the same as one strap, but
the analysis at the top, which takes a block's current at the centre of each of its supply pin shapes,
then draws the partition's current about where its cells draw it. With whole straps it put each
partition's 183 mA on its vertical centre line, 3 um from the nearest M7 via, and read about 25 mV
there that the grid does not have.

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - rails along the rows of the spine, strips and channel
     - 0.018 um
     - 0.27 um rows
   * - M5
     - VSS and VDD straps, 1.08 um apart
     - 0.216 um
     - 2.16 um
   * - M5
     - straps across each spine macro's M4 supply stripes
     - 0.216 um
     - 1.08 um
   * - M6
     - VDD and VSS pairs over the spine, strips and channel
     - 0.544 um, pair spacing 0.096
     - 5.4 um
   * - M7
     - VDD and VSS alternating 2.7 um apart over the die, joined to the partitions' M6 pins and to the
       top's M6
     - 0.544 um
     - 5.4 um
   * - M8
     - VDD and VSS alternating 4.17 um apart, every bump row midway between a VDD and a VSS strap
     - 2.0 um
     - 8.33 um (six pairs a bump pitch)
   * - M9
     - the same under the bump columns
     - 2.0 um
     - 8.33 um

The grid generator drops a strap of the second net that stands 2.0 um or less from one of the first, so
M8 and M9 keep a gap of 2.17 um. Vias between M6 and M7 have a cut pitch of 0.34 x 0.08 um, and between
M8 and M9 of 0.114 um, to keep the deck's via spacing.

The bumps form a checkerboard of VDD and VSS at 50 um pitch, symmetric about the die's vertical centre
line (x = 233.98 um), with the first row 25 um above the south edge. The die holds 7 rows of 10 sites.
The two sites nearest the keep-out (x = centre +- 25 um, y = 25 um) carry the monitor's own supply, and
M8 and M9 keep 2 um clear around their 16 um pads. That leaves 34 bumps on each rail, one per 4,686 um2
of die. Each pad covers two M9 straps of its net. The power grid stage writes the bump list to
``build/wdma/bumps.csv`` and the feed points, three along each of the net's M9 straps under each pad,
to ``build/wdma/power_sources.toml``, which are the sources of the top's IR analysis.

The specification allows 21 mV (3%) of static drop per rail at 1.25 times the virus power. Drop scales
with current, so at the virus power itself the two levels share 2.4%: 1.9% (13.3 mV) for the top, from
the bumps to the partition pins and the top's cells, and 0.5% (3.5 mV) for the partition, from its M6
pins to its cells.

Scan
----

After the floorplan every ``DFFHQNx1`` to ``x3`` is replaced by the ``SDFHx1`` to ``x3`` of the same
threshold, with ``SE`` on ``scan_en``, except the flops of ``u_sync_*`` and ``u_reset_sync_*``
instances. ``SDFH`` has only ``QN``, so each chain inverts at every flop. After the first global
placement the flops are stitched by place: the core-clock flops are split across the scan ports' edge
into one band per chain, and each chain runs out from the ports and back in an even number of rows,
so that it starts and ends near its ports. The ``ring_clk`` flops close the last chain behind a
``DLLx1`` lockup latch on the core clock, the only change of clock in any chain. Each ``scan_out`` is
the chain's last ``QN`` gated by ``scan_en`` (``AND2x2``), placed at its port, so the output is low in
functional operation. ``scan_en`` gets its buffer tree in repair (``-case_ports``), and the flow times
it for hold alone, since it switches only in shift.

A link between two flops has no logic, so its hold rests on the skew between their clocks. Stitched
before the tree, 16,769 of the partition's 23,588 links joined flops on different leaves, and hold
repair put 17,735 delay cells on them. Once the partition's tree stands, ``scan_restitch.tcl`` stitches
its core flops again leaf by leaf: the flops of each leaf follow one another in a nearest-neighbour
tour, the leaves follow the first stitch's bands and rows by their centres, and every chain keeps its
length, its ports and its lockup latch. About 1,700 links then cross between leaves, one per leaf. A
link onto a later-clocked leaf whose estimated hold slack is under 15 ps (the 5 ps margin and 10 ps for
the estimate's error before routing) takes one delay cell, the smallest ``HB`` cell that lifts it to
15 ps (``scan_leaf_delays.tcl``), and hold repair then covers what the estimate missed. A delay cell was
chosen over a lockup latch because it draws power only when the data toggles. The top keeps its one
chain as first stitched, since its links carried 106 delay cells. The chain order is written by the
flow on every build and read back by ``make scanshift`` and the floorplan and scan check.

.. list-table:: Chains after placement
   :header-rows: 1

   * - level
     - scan flops
     - chains
     - length
     - lockup latches
   * - ``wdma_channel``
     - 23,588
     - 8 (``scan_in[7:0]``)
     - 2,945 to 2,949
     - 1
   * - ``wdma``
     - 2,922
     - 1 (``scan_in[32]``)
     - 2,922
     - 1

The ports fix 8 chains per partition and 1 at the top, so the levels balance only while the top holds
about an eighth of a partition's flops. The 33 chains of the die now run from 2,922 to 2,949 flops
(0.9%).

Routing and views
-----------------

Signals route on M2 to M6 in the partition and M2 to M7 at the top, clocks from M4 up. Global routing
keeps a quarter of every layer in hand for detailed routing (M7 at the top a tenth, since its straps
leave it few tracks). The reserve is a planning margin and not a capacity: the global router counts an
edge as overflowing once its demand passes three quarters of the tracks, and the detailed router then
uses the quarter held back. The edges that pass it lie where the logic is densest, in the partition's
combine buffer below the register file row (x 60 to 120 um, y 60 to 100 um, vertical edges on M3 in
the main), and at the top along the strips, whose M5 and M6 straps are dense. Every edge over the
reserve still has free tracks, and detailed routing has ended with no violation at both levels, so the
flow gate lists these edges with their figure rather than failing on them. A smaller reserve would only hide
them. Repair on the global routes runs inside an
incremental route, so the nets it touches are routed again before the guides are saved. After detailed
routing, ``repair_routed_timing`` mends hold at both corners with the block's margin on extracted wires,
and the router clears what it touched. The technology LEF states no antenna rules, so the antenna
check is expected to find nothing. The rows are filled with ``FILLER`` and ``FILLERxp5`` cells only,
because decap cells added after routing can break spacing to the wires.

``flow/gds_merge.py`` streams ``final.def`` with KLayout's reader and the platform's layer map
(``asap7.lyt``), names every LEF by its full path (a path relative to the technology file would lose
the vias), and replaces each cell's abstract with its layout from the platform's GDS. At the top, the
partition's own ``final.gds`` replaces its abstract. The register files and SRAMs have no layout and
stay empty cells; any other empty or unplaced cell stops the stream.

The partition's views are written from ``9_final`` in one session a corner, so that each Liberty file
keeps its own clock-to-output, and from the constraints without ``set_driving_cell``, since the driver
would otherwise enter every arc. ``scan_en`` is left free there, as in the layout, because one view
serves both modes at the top. The clock pin's insertion delay in these views is what the top's trunk
balances against.

.. list-table:: Outputs of each level in ``build/<level>/``
   :header-rows: 1

   * - file
     - content
   * - ``synth.v``
     - synthesized netlist
   * - ``<stage>.odb``, ``<stage>.def``, ``<stage>.v``
     - database, DEF and netlist of every stage
   * - ``final.def``, ``final.v``, ``final.sdc``, ``final.spef``, ``final.gds``
     - the routed and filled layout
   * - ``reports/<stage>_*.txt``
     - slack at SS and FF, skew, area, worst paths, congestion, router violations
   * - ``views/wdma_channel.lef``, ``views/wdma_channel_{SS,TT,FF}.lib``
     - the partition's views for the top

Checks
------

``make equivalence-<level>`` proves the routed netlist (``final.v``) equal to the RTL, with
``scan_en`` and ``test_mode`` held at 0, both resets asserted at the start, and the scan outputs taken
off both sides. Only a proof passes.

``scripts/check_floorplan.tcl`` holds a laid-out level (``9_final`` unless ``CHECK_STAGE`` names
another) and its settings to these targets, and exits with 1 on any failure. Fillers do not count as
cells.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - utilization
     - partition cells, taps and macros over the core within 63% +- 2 points
   * - SLVT
     - at most 28% of the standard cells, at each level
   * - pins
     - every signal pin on its interface's edge, at most M6 in the partition and M7 at the top; the
       partition's ``clk`` within 2 um of the east edge's middle
   * - macros
     - the partition's row along the north edge, MY and R0 alternately, masks west, data lanes in order;
       the top's partitions in their quadrants and orientations
   * - layers
     - signal layers to M6 in the partition and M7 at the top, supply straps to M6 and M9
   * - channels
     - at most 12 um between the north and south partitions
   * - keep-out
     - no cell and no M1 to M7 shape in it, blockages on M1 to M7, no M8 or M9 shape on the monitor's
       two bump sites
   * - scan
     - every scan flop on a chain from its ``scan_in`` to its ``scan_out``, the chain count, and
       lengths within 5% across both levels (the top reads the partition's lengths)
