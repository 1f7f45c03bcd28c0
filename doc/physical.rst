Physical design
===============

Dunnage-WDMA is built in two levels. The channel partition ``wdma_channel`` is hardened once and placed
four times in the top ``wdma``, which adds the spine logic, its six SRAMs and the port buffers. Both
levels are laid out in ASAP7 at 1.2 GHz (833 ps) and timed at SS (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty of 25 ps for setup and 8 ps for hold. The layout stages are in ``flow/``,
their settings in ``flow/wdma_channel.settings.tcl`` and ``flow/wdma.settings.tcl``, and the
constraints in ``constraints/``.

Outline
-------

The partition's core is sized from the placed area at the specification's 63% utilization. The placed
area counts the standard cells after scan insertion, repair, hold buffers, taps and the clock tree,
and the ten register files. It is taken as the synthesized cell area times a growth factor, which is
measured on the first placement and kept in the settings (``placed_growth``). The outline keeps the
first cut's proportions (185 x 149 um) and is never narrower than the macro row.

.. list-table:: Partition outline, from the netlist of 78,343 cells
   :header-rows: 1

   * - quantity
     - value
   * - synthesized standard-cell area
     - 12,640 um2
   * - growth to the placed area (measured 1.17 at placement, 1.20 allowed)
     - 15,168 um2
   * - ten ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 2,809 um2
   * - core = placed area / 0.63
     - 188.24 x 151.74 um (28,564 um2)
   * - die, with a 0.54 um margin
     - 189.32 x 152.82 um
   * - utilization after placement
     - 61.5%

The die is four partitions two by two, with the spine between the west and east pairs, the channel
between the north and south pairs, and a strip along each edge for the port buffers.

.. list-table:: Die
   :header-rows: 1

   * - quantity
     - width (um)
     - height (um)
   * - partitions
     - 2 x 189.32
     - 2 x 152.82
   * - spine
     - 70
     -
   * - channel between north and south partitions
     -
     - 10 (at most 12)
   * - edge strips
     - 2 x 5
     - 2 x 5
   * - die, snapped to sites and rows
     - 459.76
     - 326.97

The die is 1.41:1. The north partitions sit 10.19 um above the south ones, since the rows' snapping is
taken up in the north strip.

Partition floorplan
-------------------

The ten register files stand in one row along the north edge, 1.5 um inside the core. They form five
pairs, each a mirrored (MY) macro on the west and an unmirrored (R0) one on the east, so that both
face a 10 um pin channel between them. Pairs stand 2 um apart. From west to east the row holds
``u_written_mask``, ``u_acked_mask`` and ``u_data0`` to ``u_data7``, so the masks are nearest the
tracker and the AXI port. The row spans 141.6 um from x = 4.54 um, and the 43 um east of it are left
to the tile walker and micro-TLB near the spine pins. The flow finds the macros by master and
instance name (``macro_patterns``) and stops if a role has none or two.

Top floorplan
-------------

``u_channel0`` (NW) and ``u_channel2`` (SW) are placed R0, ``u_channel1`` (NE) and ``u_channel3``
(SE) MY, so every partition has its AXI port on the die's outer edge and its stream pins on the north.
The monitor's 30 x 40 um keep-out is centred on the south edge inside the spine. It carries a
placement blockage, routing blockages on M1 to M7, and no rows, so that neither taps nor rails enter
it.

.. list-table:: Spine macros
   :header-rows: 1

   * - macro
     - place
     - orientation
   * - ``u_translation_cache.u_tag_ram``, ``u_data_ram`` (33.25 x 46.8 um)
     - stacked directly north of the keep-out, 3 um east of the centre line
     - MY, pins east toward the IOMMU pins
   * - ``u_descriptor_queue.u_queue_ram0`` to ``3`` (6.08 x 11.2 um)
     - a column from the south strip, just west of the keep-out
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

The top's budgets are the specification's and count from the mean clock arrival at the registers. The
partition's budgets add the top's own wire and buffer delay to them, so that a partition path and the
top's path to it fit one cycle together. Wires are taken at the platform's values (M7: 12.5 ohm/um,
0.147 fF/um) with the 5% derate.

.. list-table:: Partition port budgets (input and output delay, -min 0)
   :header-rows: 1

   * - ports
     - top budget
     - top wire and buffers
     - partition budget
   * - ``stream_*``
     - 330 ps
     - 100 ps: port buffer, 180 um of M7 over the north partition cut by one repeater in the channel
     - 430 ps
   * - ``axi_*``
     - 375 ps
     - 45 ps: port buffer and 5 um of strip
     - 420 ps
   * - ``desc_*``, ``xlat_*``, ``flush_*``, ``drain_*``, ``commit_*``
     - registered at both ends
     - 500 ps: the spine register's clock-to-output, up to 120 um of spine wire with one repeater, and margin
     - 500 ps, leaving 308 ps inside the partition
   * - ``ring_in_*``, ``ring_out_*`` (``ring_clk``)
     - 2,000 ps
     - 200 ps between ring nodes
     - 2,200 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` in ``func``
     - 250 ps
     - 100 ps
     - 350 ps
   * - every port in ``shift``
     - 4,000 ps
     - 100 ps
     - 4,100 ps

The resets assert asynchronously and are released through each level's own synchronizers, so only
their wires are bounded: ``rst_n`` within one core period, and ``ring_rst_n`` within one core period
beyond its ring budget. The ring and core domains exchange held data through two-flop synchronizers,
so each crossing's data is bounded to one core period and has no hold check. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF. The partition's timing views are written
without the input drivers, since the top's own cells drive those pins.

Clocks
------

The partition's tree is built from ``clk`` at the middle of its east edge, balanced over the registers
and register files together, with the register files' clock pins on the register tree. The clock gates
stand at the root of their groups. ``ring_clk`` gets a tree of its own from its east-edge pin.

The top's ``clk`` enters on the south edge beside the keep-out. A buffered trunk runs north up the
spine to the channel row, where it splits into two equal branches to the spine's edges, each of which
splits again north and south to the partitions' ``clk`` pins at their mid-height. The four taps
therefore have equal delay. The top's own registers hang on the trunk. The taps must deliver the clock
to each partition pin early by the partition's insertion delay, which its timing view gives, so that
the registers of both levels share one mean arrival and the port budgets hold at the boundary.

Power grid
----------

.. list-table:: Partition grid (M2 to M6 only)
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1
     - rails along the rows
     - 0.018 um
     - 0.27 um rows
   * - M5
     - straps over the cells
     - 0.12 um, pair spacing 0.072
     - 5.4 um
   * - M5
     - straps across each register file's M4 supply stripes
     - 0.12 um
     - 2.16 um
   * - M6
     - straps over the whole partition, its supply pins
     - 0.288 um, pair spacing 0.096
     - 5.4 um

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M5, M6
     - spine and strips, as in the partition
     -
     -
   * - M7
     - straps over the die, joined to the partitions' M6 pins and to the top's M6
     - 0.544 um
     - 10.8 um
   * - M8
     - a VDD and a VSS strap under every bump row and between rows
     - 2.0 um, spacing 1.2
     - 25 um
   * - M9
     - a VDD and a VSS strap under every bump column
     - 2.0 um, spacing 1.2
     - 50 um

Vias between M6 and M7 have a cut pitch of 0.34 x 0.08 um, and between M8 and M9 of 0.114 um, to
keep the deck's via spacing. The bumps form a checkerboard of VDD and VSS at 50 um pitch, symmetric
about the die's vertical centre line (x = 229.88 um), with the first row 25 um above the south edge.
The die holds 6 rows of 8 sites. The two sites nearest the keep-out (x = centre +- 25 um, y = 25 um)
carry the monitor's own supply, and M8 and M9 keep 2 um clear around their 16 um pads. That leaves 23
bumps on each rail, one per 6,540 um2 of die. Each bump feeds its net's M9 strap across the pad. The
power grid stage writes the bump list to ``build/wdma/bumps.csv`` and the feed points on the straps,
three under each pad, to ``build/wdma/power_sources.toml``, which are the sources of the top's IR
analysis. The straps are each line's single pair at the layer's widest, since the router's grid
generator drops the first strap of a second pair at every repeat.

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
functional operation. ``scan_en`` gets its buffer tree in repair, since it is under case analysis.

.. list-table:: Chains after placement
   :header-rows: 1

   * - level
     - scan flops
     - chains
     - length
     - lockup latches
   * - ``wdma_channel``
     - 23,579
     - 8 (``scan_in[7:0]``)
     - 2,943 to 2,948
     - 1
   * - ``wdma``
     - 2,917
     - 1 (``scan_in[32]``)
     - 2,917
     - 1

The ports fix 8 chains per partition and 1 at the top, so the levels balance only while the top holds
about an eighth of a partition's flops. The 33 chains of the die now run from 2,917 to 2,948 flops
(1.1%).

Checks
------

``scripts/check_floorplan.tcl`` holds a placed level and its settings to these targets, and exits with
1 on any failure.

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
