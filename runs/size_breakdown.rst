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


Release 1.2 databases, renewed
------------------------------

``make size`` and ``make scan-links`` on a build of the release 1.2 sources (b1c3523) from an empty
folder, whose final databases equal the release run's (525,680 placed instances, as recorded). The
repair buffers are now also followed to what their chains feed, and the ring clock's balance buffers
count as clock tree.

.. code-block:: none

   level wdma_channel
     class                                    count    area um2  masters
     synthesized function cells               81907     14282.5  SDFHx1 23119, INVxp67 9533, INVx1 7778, AO32x1 6642
     scan additions                               9         0.9  AND2x2 8, DLLx1 1
     hold buffers and delay cells             19882      1231.8  HB1xp67 16389, HB2xp67 2470, HB3xp67 588, HB4xp67 433
     timing and design repair                 11699       921.1  INVxp67 1657, BUFx3 1513, INVx2 1379, HB1xp67 1349; 1349 delay cells
       by name: rebuffer 10313, remap 1378, load_slew 8
     clock tree                                2164       362.8  BUFx4 1038, BUFx8 632, BUFx16f 286, BUFx12f 208
     port buffers and stream repeaters         1629       166.3  BUFx4 1629
     tie cells                                   12         0.5  TIELOx1 7, TIEHIx1 5
     tap and end cells                         4964       144.8  TAPCELL 4964
     other                                        0         0.0  
     fill and decap                          367097     10279.3  FILLER 337932, FILLERxp5 29165
     macros and partitions                       10              10 fakeregfile_128x64
     placed instances, fill apart           122276  (estimate 70000, 1.75 of it)
     standard cells, taps and fill apart    117302
     synthesized standard cells              86217     13115.6  (10 macros and partitions apart)
     synthesized cells in the layout         81909
     synthesized cells not in the layout      4308  INVx1 2612, BUFx2 127, AND2x2 104, AND5x1 104, NOR2x1 95, AND4x1 92
     growth over synthesis, cells             1.36
     growth over synthesis, area              1.30  (taps included)
     hold buffers and delay cells by what drives their chain: register QN 17747, logic 2638, stream port (576 ports) 821, test port (9 ports) 19, ring port (4 ports) 4, fabric port (2 ports) 2
     hold buffers and delay cells by what their chain feeds: register SI 17128, register D 1120, register SE 1026, logic and register D 561, logic and register SI 557, logic 431, register file 354, clock gate 13, fabric port 12, spine port 10, logic and register file 6, test port 4, logic and register SE 4, clock gate and logic and register SE 2, fabric port and logic 2, clock gate and register SE 1
     repair buffers (delay cells apart) by what drives their chain: logic 3536, register QN 67, reset port (1 ports) 3, spine port (1 ports) 2, register Q 1, stream port (1 ports) 1, test port (1 ports) 1
     repair buffers (delay cells apart) by what their chain feeds: logic 1611, register SE 1292, logic and register SE 195, register D 184, logic and register D 81, register file 79, clock gate and logic 54, logic and register SI 41, clock gate and logic and register SE 36, clock gate and register SE 18, clock gate 10, logic and register file 6

   level wdma
     class                                    count    area um2  masters
     synthesized function cells               12970      2004.7  AO32x1 3107, INVxp67 2426, SDFHx1 2275, INVx1 981
     scan additions                               2         0.3  DLLx1 1, AND2x2 1
     hold buffers and delay cells              4979       421.1  BUFx2 2991, BUFx4 1974, BUFx3 8, BUFx6f 6
     timing and design repair                  3425       300.6  BUFx2 1943, BUFx3 810, BUFx5 296, BUFx6f 126
       by name: rebuffer 1540, load_slew 1418, max_length 430, remap 36, wire 1
     clock tree                                 171        34.6  BUFx8 86, BUFx16f 30, BUFx4 28, BUFx12f 27
     port buffers and stream repeaters         5143       710.6  BUFx4 3985, BUFx12f 1158
     tie cells                                    6         0.3  TIEHIx1 5, TIELOx1 1
     tap and end cells                         9874       287.9  TAPCELL 9874
     other                                        0         0.0  
     fill and decap                          770539     22348.2  FILLER 762256, FILLERxp5 8283
     macros and partitions                       10              2 fakeram7_64x256, 4 fakeram_32x46, 4 wdma_channel
     placed instances, fill apart            36576  (estimate 35000, 1.05 of it)
     standard cells, taps and fill apart     26696
     synthesized standard cells              13008      1786.5  (10 macros and partitions apart)
     synthesized cells in the layout         12972
     synthesized cells not in the layout        36  AO32x1 13, INVx1 6, OA211x2 3, NOR2x1 2, OR2x2 2, AND2x2 2
     growth over synthesis, cells             2.05
     growth over synthesis, area              2.10  (taps included)
     hold buffers and delay cells by what drives their chain: stream port (1154 ports) 1744, logic 1184, register QN 1019, partition fabric 580, command and IOMMU port (119 ports) 345, fabric port (48 ports) 100, partition spine 7
     hold buffers and delay cells by what their chain feeds: partition stream 1744, logic 1387, fabric port 580, register file 398, partition spine 378, register D 271, register SI 106, partition fabric 100, logic and register file 7, logic and register SI 5, test port 3
     repair buffers (delay cells apart) by what drives their chain: register file 1119, logic 862, register QN 393, partition spine 255, test port (23 ports) 243, command and IOMMU port (92 ports) 148, ring port (47 ports) 132, partition ring 118, partition test 103, reset port (1 ports) 16
     repair buffers (delay cells apart) by what their chain feeds: logic 2365, partition ring 165, partition spine 155, logic and register SI 139, register SE 124, test port 105, logic and register file 68, partition test 65, register file 58, logic and partition spine 20, register SI 19, partition test and register SE 19

   block: 4 x wdma_channel + wdma, placed instances, fill apart 525680 (estimate 315000, 1.67 of it)

The scan links at FF and SS in shift mode, each link's slack with its delay cells and without them
(its slack less the delay from the driving ``QN`` to the ``SI`` pin). A link is on one leaf when both
flops' clock pins are on one net of the tree:

.. code-block:: none

   scan links of wdma_channel, 9_final, shift mode, FF, hold slack in ps
     links 23588, from a scan input port 8, delay cells 17735
     links                   count  cells  least slack  without cells     < 0     < 5    < 10    < 20
     same leaf                6619    311         20.0            7.3       0       0       8     295
     different leaves        16769  17374         20.0          -18.5     722    2342    6586   14431
     from other cells          192     25         22.0            4.7       0       1       1      11
   scan links of wdma_channel, 9_final, shift mode, SS, hold slack in ps
     links 23588, from a scan input port 8, delay cells 17735
     links                   count  cells  least slack  without cells     < 0     < 5    < 10    < 20
     same leaf                6619    311         46.7           22.1       0       0       0       0
     different leaves        16769  17374         42.5          -15.6       6      10      27     126
     from other cells          192     25         49.8           34.0       0       0       0       0

Of the partition's 11,699 repair cells, 10,313 are named by setup repair (``rebuffer``) and 1,378 by
its rebuilt logic (``remap``). About a third are buffers (3,611), most of them feeding logic, 1,292
the ``scan_en`` tree and 79 a register file. The rest are the inverters and gates that setup repair
put on the paths that missed the layout's own budgets, and 1,349 ``HB1xp67`` that it used as buffers.

Release 1.3 sources
-------------------

``make size`` and ``make scan-links`` on a build of the release 1.3 sources, whose final databases
equal those of the release run (``runs/closure_1.3.rst``).

.. code-block:: none

   level wdma_channel
     class                                    count    area um2  masters
     synthesized function cells               81532     14254.8  SDFHx1 22843, INVxp67 9693, INVx1 7513, AO32x1 6608
     scan additions                               9         0.9  AND2x2 8, DLLx1 1
     hold buffers and delay cells              5069       372.7  HB1xp67 2599, HB4xp67 1011, HB3xp67 789, HB2xp67 623
     timing and design repair                  9482       809.8  BUFx3 1342, INVx2 1134, INVx1 1092, INVxp67 637; 561 delay cells
       by name: rebuffer 7793, remap 1683, load_slew 6
     clock tree                                2220       398.9  BUFx4 839, BUFx8 751, BUFx12f 347, BUFx16f 283
     port buffers and stream repeaters         1620       165.3  BUFx4 1620
     tie cells                                   12         0.5  TIELOx1 7, TIEHIx1 5
     tap and end cells                         4964       144.8  TAPCELL 4964
     other                                        0         0.0  
     fill and decap                          375204     10574.7  FILLER 350085, FILLERxp5 25119
     macros and partitions                       10              10 fakeregfile_128x64
     placed instances, fill apart           104918  (estimate 70000, 1.50 of it)
     standard cells, taps and fill apart     99944
     synthesized standard cells              86217     13115.6  (10 macros and partitions apart)
     synthesized cells in the layout         81534
     synthesized cells not in the layout      4683  INVx1 2752, BUFx2 127, AO32x1 122, AND5x1 121, AND2x2 119, AND4x1 107
     growth over synthesis, cells             1.16
     growth over synthesis, area              1.23  (taps included)
     hold buffers and delay cells by what drives their chain: logic 3107, stream port (577 ports) 1405, register QN 1089, test port (8 ports) 22, fabric port (2 ports) 4, spine port (3 ports) 3
     hold buffers and delay cells by what their chain feeds: register D 2553, register file 1054, register SI 958, logic 634, register SE 249, logic and register D 152, fabric port 13, clock gate 5, logic and register SI 4, clock gate and register SE 4, logic and register file 2, test port 1, logic and register SE 1
     repair buffers (delay cells apart) by what drives their chain: logic 3006, register QN 81, spine port (7 ports) 7, reset port (1 ports) 3
     repair buffers (delay cells apart) by what their chain feeds: logic 1582, register SE 961, register D 165, logic and register D 115, logic and register SE 98, register file 72, clock gate and register SE 33, clock gate and logic and register SE 30, clock gate and logic 19, logic and register SI 15, logic and register RESETN 3, clock gate 3

   level wdma
     class                                    count    area um2  masters
     synthesized function cells               12862      1994.8  AO32x1 3034, SDFHx1 2499, INVxp67 2468, INVx1 756
     scan additions                               2         0.3  DLLx1 1, AND2x2 1
     hold buffers and delay cells              3841       327.3  BUFx2 2220, BUFx4 1620, BUFx3 1
     timing and design repair                  2845       237.5  BUFx2 1671, BUFx3 818, BUFx5 146, BUFx4 86
       by name: rebuffer 1499, load_slew 1177, max_length 148, remap 21
     clock tree                                 187        37.6  BUFx8 94, BUFx16f 32, BUFx4 32, BUFx12f 29
     port buffers and stream repeaters         5152       711.5  BUFx4 3994, BUFx12f 1158
     tie cells                                    6         0.3  TIEHIx1 5, TIELOx1 1
     tap and end cells                         9864       287.6  TAPCELL 9864
     other                                        0         0.0  
     fill and decap                          771739     22377.4  FILLER 763063, FILLERxp5 8676
     macros and partitions                       10              2 fakeram7_64x256, 4 fakeram_32x46, 4 wdma_channel
     placed instances, fill apart            34765  (estimate 35000, 0.99 of it)
     standard cells, taps and fill apart     24895
     synthesized standard cells              12883      1790.4  (10 macros and partitions apart)
     synthesized cells in the layout         12864
     synthesized cells not in the layout        19  AO32x1 14, AND3x1 2, OR2x6 1, NOR2x2 1, BUFx2 1
     growth over synthesis, cells             1.93
     growth over synthesis, area              2.01  (taps included)
     hold buffers and delay cells by what drives their chain: register QN 1199, logic 1134, stream port (788 ports) 993, command and IOMMU port (155 ports) 363, fabric port (48 ports) 116, partition spine 22, partition fabric 14
     hold buffers and delay cells by what their chain feeds: logic 1621, partition stream 993, register D 594, register file 192, register SI 174, partition spine 130, partition fabric 116, fabric port 14, test port 5, logic and register SI 2
     repair buffers (delay cells apart) by what drives their chain: logic 847, register file 717, partition spine 261, test port (25 ports) 241, register QN 228, partition ring 170, command and IOMMU port (105 ports) 146, ring port (47 ports) 105, partition test 99, reset port (1 ports) 10
     repair buffers (delay cells apart) by what their chain feeds: logic 1860, partition ring 212, partition spine 144, register SE 123, test port 100, register file 73, partition test 64, logic and register file 53, logic and register SI 51, logic and partition spine 33, clock gate and register SE 21, register SI 18

   block: 4 x wdma_channel + wdma, placed instances, fill apart 454437 (estimate 315000, 1.44 of it)

.. code-block:: none

     links 23588, from a scan input port 8, delay cells 985
     links                   count  cells  least slack  without cells     < 0     < 5    < 10    < 20
     same leaf               21767     18          9.6            7.3       0       0       4     506
     different leaves         1784    935          9.8          -13.6      38     150     420    1125
     from other cells           29      2         25.2           25.2       0       0       0       0
   scan links of wdma_channel, 9_final, shift mode, SS, hold slack in ps
     links 23588, from a scan input port 8, delay cells 985
     links                   count  cells  least slack  without cells     < 0     < 5    < 10    < 20
     same leaf               21767     18         26.8           21.4       0       0       0       0
     different leaves         1784    935         31.6            4.2       0       1       2      15
     from other cells           29      2         53.6           53.6       0       0       0       0

The partition's scan links carry 985 delay cells, against 17,735. The links between leaves fell from
16,769 to 1,784. The partition's repair cells fell from 11,699 to 9,482 (``rebuffer`` 7,793 against
10,313) with no change to repair's settings; which change of the layout caused that was not isolated.
The top's hold buffers fell from 4,979 to 3,841 with its 5 ps margin.
