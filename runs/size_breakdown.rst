Size of the empty-3 layouts
===========================

The block was estimated at about 315,000 placed instances: 70,000 in each partition and 35,000 at the
top. The empty-3 layouts hold 522,622, fill apart, which is 1.66 times the estimate. The partition is
1.74 times its estimate and the top 1.03 times.

``make size`` runs ``scripts/size_breakdown.py`` on ``build/<level>/final.def`` and
``build/<level>/synth.v`` of both levels and writes ``build/size/size_breakdown.txt``. Every placed
instance is put in a class by its master (fill, taps, ties) or by its name. A name that synthesis gave
is a function cell, whatever the flow later made of it (scan flops keep their names when they are
swapped in, and resized cells keep theirs). Every other name is matched against the names that the
flow's scripts and the router's commands give to what they insert: ``scan_lockup_*`` and
``scan_out_gate_*`` (``scan_stitch.tcl``), ``hold*``, ``rebuffer*``, ``remap*``, ``load_slew*`` and
``max_length*`` (repair), ``clkbuf_*`` and ``clock_memory_*`` (``cts.tcl``), the trunk, taps and balance
chain of ``clock_trunk.tcl`` and ``clock_balance.tcl``, ``input*`` and ``output*`` (``buffer_ports``), and
the ``*_port_buffer`` and ``*_repeater`` cells of ``stream_repeaters.tcl``. A name that matches none is
listed as other with examples. In empty-3 none did. Placed instances are the standard cells, taps and
macros, fill apart, and each partition is counted in its own level.

The layouts are the empty-3 runs (``runs.rst``), copied into the build folder with the partition's LEF
view. The netlists are a later synthesis of the same RTL, since the build folder of that run had been
rebuilt. The partition's gives the run's 86,227 cells. The top's gives 13,094 against the run's
13,095, since the top is synthesized against the partition's slow view, but every instance name in the
top's layout is found in it, so only the top's synthesized total may be one cell short.

Partition
---------

.. list-table:: ``wdma_channel``, empty-3 (``make size``)
   :header-rows: 1

   * - class
     - instances
     - cell area (um2)
     - most frequent masters
   * - synthesized function cells
     - 80,799
     - 14,159.9
     - ``SDFHx1`` 23,065, ``INVxp67`` 9,522, ``INVx1`` 7,564
   * - scan additions
     - 9
     - 0.9
     - ``AND2x2`` 8, ``DLLx2`` 1
   * - hold buffers and delay cells
     - 18,276
     - 1,145.0
     - ``HB1xp67`` 14,495, ``HB2xp67`` 2,644, ``HB3xp67`` 624, ``HB4xp67`` 511
   * - timing and design repair
     - 14,087
     - 1,132.5
     - ``rebuffer`` 11,239, ``remap`` 2,845, ``load_slew`` 3; 1,258 of them ``HB1xp67``
   * - clock tree
     - 1,887
     - 361.1
     - ``BUFx8`` 656, ``BUFx4`` 582, ``BUFx12f`` 364, ``BUFx16f`` 285
   * - port buffers
     - 1,629
     - 166.3
     - ``BUFx4`` (SLVT) 1,629
   * - tie cells
     - 12
     - 0.5
     - ``TIELOx1`` 7, ``TIEHIx1`` 5
   * - taps and end caps
     - 4,964
     - 144.8
     - ``TAPCELL``
   * - other
     - 0
     -
     -
   * - register files
     - 10
     -
     - ``fakeregfile_128x64``
   * - placed instances
     - 121,673
     - 17,111.0 of standard cells
     - estimate 70,000
   * - fill
     - 366,867
     - 10,279.0
     - ``FILLER`` 338,138, ``FILLERxp5`` 28,729

Synthesis gave 86,217 standard cells (13,115.6 um2) and the ten register files. Of those cells 80,801
are in the layout, and 5,416 were taken out by repair, 2,799 of them ``INVx1``. The standard cells,
taps included, grew 1.35 times in number and 1.30 times in area, against the 1.28 that the settings
allow for the outline (``placed_growth``).

Top
---

.. list-table:: ``wdma``, empty-3 (``make size``)
   :header-rows: 1

   * - class
     - instances
     - cell area (um2)
     - most frequent masters
   * - synthesized function cells
     - 12,385
     - 1,960.7
     - ``AO32x1`` 2,594, ``SDFHx1`` 2,275, ``INVxp67`` 2,148
   * - scan additions
     - 2
     - 0.3
     - ``DLLx1`` 1, ``AND2x2`` 1
   * - hold buffers and delay cells
     - 4,428
     - 352.0
     - ``BUFx2`` 3,428, ``BUFx4`` 1,000
   * - timing and design repair
     - 3,573
     - 332.3
     - ``rebuffer`` 1,466, ``load_slew`` 981, ``max_length`` 695, ``remap`` 431
   * - clock tree
     - 156
     - 33.5
     - ``BUFx8`` 83, ``BUFx16f`` 39, ``BUFx12f`` 19, ``BUFx4`` 15
   * - port buffers and stream repeaters
     - 5,162
     - 712.6
     - ``BUFx4`` (LVT) 4,004, ``BUFx12f`` (SLVT) 1,158
   * - tie cells
     - 4
     - 0.2
     - ``TIEHIx1`` 3, ``TIELOx1`` 1
   * - taps and end caps
     - 10,214
     - 297.8
     - ``TAPCELL``
   * - other
     - 0
     -
     -
   * - memories
     - 6
     -
     - ``fakeram7_64x256`` 2, ``fakeram_32x46`` 4
   * - placed instances
     - 35,930
     - 3,689.4 of standard cells
     - estimate 35,000
   * - fill
     - 776,140
     - 22,517.8
     - ``FILLER`` 768,294, ``FILLERxp5`` 7,846

Synthesis gave 13,084 standard cells (1,816.6 um2), six memories and the four partitions. Of those
cells 12,386 are in the layout and 698 were taken out by repair. The standard cells, taps included,
grew 1.96 times in number and 2.03 times in area.

Block
-----

.. list-table:: Placed instances, fill apart, empty-3 (``make size``)
   :header-rows: 1

   * - level
     - synthesized
     - placed
     - estimate
     - placed over estimate
   * - ``wdma_channel``
     - 86,227
     - 121,673
     - 70,000
     - 1.74
   * - ``wdma``, partitions apart
     - 13,090
     - 35,930
     - 35,000
     - 1.03
   * - block, top and four partitions
     - 357,998
     - 522,622
     - 315,000
     - 1.66

Where the growth lies
---------------------

The partition was over its estimate before layout. Synthesis gives 86,227 cells, 1.23 times the
70,000, and the sizing record found that no ``TRACKER_DEPTH`` in the accepted range reaches the
estimate. Layout then adds 35,446 instances, and the four partitions carry 206,692 of the block's
207,622 instances over its estimate.

Hold buffers are the largest addition, and most of them are on the scan chains, not on the register
files or the stream inputs. The script follows every hold buffer and delay cell back through buffers
to what drives its chain, and on to what the chain feeds::

    hold buffers and delay cells by what drives their chain: register QN 16058, logic 2599,
      stream port (577 ports) 683, spine port (172 ports) 172, test port (8 ports) 12, ring port (8 ports) 8,
      fabric port (2 ports) 2
    hold buffers and delay cells by what their chain feeds: register SI 15521, register SE 865, register D 767,
      logic 702, logic and register D 575, logic and register SI 451, register file 356, fabric port 196, ...

Of the partition's 19,534 hold buffers and delay cells, 15,972 feed a scan input, in chains of ``HB``
cells between one flop's ``QN`` and the next flop's ``SI``. The flow reads the functional constraints
with ``scan_en`` left free (``sdc_flow``), so hold repair covers the shift paths, and it repairs them at
both corners with the partition's margin of 20 ps. A chain link has no logic, so its hold rests on the
clock skew between the two flops and that margin alone. Another 865 delay cells
are the buffers of the ``scan_en`` tree, which repair builds with ``-case_ports``. The register files'
pins account for 356, and the stream inputs for 683, one on each of the 577 inputs and 106 more.

The repair class is mostly setup buffering (``rebuffer``, 11,239) and logic that repair rebuilt in place
of synthesized gates (``remap``, 2,845), which is where the 5,416 synthesized cells went. The port
buffers (1,629, one at every port that switches) and the clock tree (1,887) are smaller than the 4,964
taps and end caps.

At the top the hold buffers are ``BUFx2`` and ``BUFx4``, since the top leaves every ``HB`` cell out, and
nearly all of them stand at ports: 1,846 between the partitions' fabric outputs and the top's fabric
output ports, 1,159 between the top's stream inputs and the partitions' stream pins, and 211 on the
command and IOMMU inputs. Only 266 feed the spine's memories. The top holds every port to a minimum
delay of 0 and repairs hold with a margin of 15 ps. The port buffers and stream repeaters (5,162) are a
held ``BUFx4`` at each of the top's switching ports and, for the far streams, 1,156 ``BUFx12f`` in the
north strip and two repeaters in the channel row. The 10,214 taps and end caps come from the rows of
the strips, the spine and the channel, which the partitions, the keep-out and the gaps beside the
memories cut into short pieces, each with an end cap at both ends.

Minimum input delays of the partition
-------------------------------------

Empty-3 was built with a minimum input delay of 0 on every partition input. The partition's stream,
fabric and spine inputs now have 10, 20 and 40 ps (``constraints/wdma_channel.sdc``), the earliest that
the top's buffers and wires give them at FF. The change can only remove the hold buffers and delay
cells whose chains start at those inputs, which empty-3 counts as below, 857 in each partition and
3,428 in the block, 0.7% of the partition's placed instances. The spine's 40 ps and the fabric's 20 ps
are expected to remove nearly all of theirs, which are one cell a port. The stream inputs' 10 ps is
less than one ``HB1xp67`` gives at FF, so it is expected to remove mainly the 106 cells beyond the
first on each input, and to shorten the stream chains rather than remove them. The
scan chains' 15,972 are not touched by it, and neither is the top.

.. list-table:: Hold buffers and delay cells on the inputs that the change reaches (``make size``)
   :header-rows: 1

   * - inputs
     - minimum input delay
     - ports with a chain
     - cells, empty-3
   * - ``stream_*``
     - 0, now 10 ps
     - 577
     - 683
   * - ``axi_*``
     - 0, now 20 ps
     - 2
     - 2
   * - ``desc_*``, ``xlat_*``, ``flush_*``, ``commit_valid``
     - 0, now 40 ps
     - 172
     - 172

The next layout's counts from ``make size`` are to be set beside these.

Not checked
-----------

The classes rest on the instance names that the flow gives. A synthesized cell that repair replaced
under a new name counts as repair, and a cell that repair only resized counts as synthesized. The
chains are followed through buffers and delay cells only, so a chain that passes an inverter pair of
repair is counted from that inverter (``logic``). The top's synthesized total comes from a later
synthesis, as stated above. The script reads the DEF and the LEF sizes, not the database, and does not
check the layout's timing.

Release layout
--------------

``make size`` on copies of the release run's databases (``make signoff`` from a clean checkout of
commit aae8164). The release-1.0 run of commit d6834b0, with the same sources, gave the same table:

.. code-block:: none

   level wdma_channel
     class                                    count    area um2  masters
     synthesized function cells               81857     14278.1  SDFHx1 23004, INVxp67 9526, INVx1 7774, AO32x1 6637
     scan additions                               9         0.9  AND2x2 8, DLLx1 1
     hold buffers and delay cells             19826      1228.2  HB1xp67 16345, HB2xp67 2455, HB3xp67 598, HB4xp67 426
     timing and design repair                 14430      1068.5  HB1xp67 2710, INVx1 2403, BUFx3 2038, INVx2 1636; 2710 delay cells
       by name: rebuffer 12990, remap 1431, load_slew 9
     clock tree                                2164       362.8  BUFx4 1038, BUFx8 632, BUFx16f 286, BUFx12f 208
     port buffers and stream repeaters         1629       166.3  BUFx4 1629
     tie cells                                   12         0.5  TIELOx1 7, TIEHIx1 5
     tap and end cells                         4964       144.8  TAPCELL 4964
     other                                        0         0.0  
     fill and decap                          361515     10139.9  FILLER 333948, FILLERxp5 27567
     macros and partitions                       10              10 fakeregfile_128x64
     placed instances, fill apart           124901  (estimate 70000, 1.78 of it)
     standard cells, taps and fill apart    119927
     synthesized standard cells              86217     13115.6  (10 macros and partitions apart)
     synthesized cells in the layout         81859
     synthesized cells not in the layout      4358  INVx1 2629, BUFx2 127, AND5x1 109, AND2x2 106, NOR2x1 98, AND4x1 92
     growth over synthesis, cells             1.39
     growth over synthesis, area              1.32  (taps included)
     hold buffers and delay cells by what drives their chain: register QN 17652, logic 4035, stream port (577 ports) 795, test port (9 ports) 50, fabric port (2 ports) 3, reset port (1 ports) 1
     hold buffers and delay cells by what their chain feeds: register SI 17019, register SE 2349, register D 1136, logic and register SI 570, logic and register D 569, logic 491, register file 346, spine port 21, fabric port 13, test port 6, logic and register file 5, clock gate 5, logic and register SE 3, fabric port and logic 2, logic and register RESETN 1
   
   level wdma
     class                                    count    area um2  masters
     synthesized function cells               12563      1969.6  AO32x1 2652, SDFHx1 2521, INVxp67 2160, INVx1 656
     scan additions                               2         0.3  DLLx1 1, AND2x2 1
     hold buffers and delay cells              9559       786.4  BUFx2 6491, BUFx4 3066, BUFx6f 2
     timing and design repair                  3553       318.2  BUFx2 1658, BUFx3 1057, BUFx5 273, BUFx6f 92
       by name: rebuffer 1629, load_slew 1065, max_length 572, remap 287
     clock tree                                 206        33.6  BUFx4 123, BUFx16f 30, BUFx8 28, BUFx12f 25
     port buffers and stream repeaters         5162       712.6  BUFx4 4004, BUFx12f 1158
     tie cells                                    4         0.2  TIEHIx1 3, TIELOx1 1
     tap and end cells                        10308       300.6  TAPCELL 10308
     other                                        0         0.0  
     fill and decap                          758525     22009.5  FILLER 751040, FILLERxp5 7485
     macros and partitions                       10              2 fakeram7_64x256, 4 fakeram_32x46, 4 wdma_channel
     placed instances, fill apart            41363  (estimate 35000, 1.18 of it)
     standard cells, taps and fill apart     31049
     synthesized standard cells              12997      1818.3  (10 macros and partitions apart)
     synthesized cells in the layout         12565
     synthesized cells not in the layout       432  NOR2x1 80, OA21x2 76, INVx1 68, AO221x1 53, AO32x1 49, AND4x1 21
     growth over synthesis, cells             2.39
     growth over synthesis, area              2.27  (taps included)
     hold buffers and delay cells by what drives their chain: partition fabric 5244, register QN 1729, logic 1572, stream port (680 ports) 680, command and IOMMU port (119 ports) 242, partition spine 45, fabric port (45 ports) 45, test port (1 ports) 2
     hold buffers and delay cells by what their chain feeds: fabric port 5244, logic 2233, partition stream 680, register D 581, register file 411, register SI 230, partition spine 113, partition fabric 45, logic and register file 15, test port 4, register SE 2, logic and register SI 1
   
   block: 4 x wdma_channel + wdma, placed instances, fill apart 540967 (estimate 315000, 1.72 of it)

Against empty-3 the partition holds 3,228 more placed instances and the top 5,433 more. The partition's
hold cells whose chains start at a stream input rose from 683 to 795: the minimum input delays did not
shorten them, and the held input nets moved them behind the port buffers (runs/closure.rst). The top's hold buffers went from 4,428 to 9,559: the partition's inputs now take
their minimum delays from the top, whose hold repair gives its paths to the partition's pins that delay.
