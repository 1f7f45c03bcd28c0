Power grid rework after the early IR estimate
=============================================

The early estimate (``runs/ir_early.rst``) found both levels far over their shares of the static drop
at 1.25 times the vectorless virus power: the partition at 44.1 mV (VDD) and 33.1 mV (VSS) against
4.4 mV, the top at 118.6 mV and 107.8 mV against 16.6 mV. The grids were reworked along the power
analysis's findings, as far as routing allowed, and the project's IR script (``make ir-wdma_channel``,
``make ir-wdma``) was run again on the placed and on the routed databases.

In the partition, the rails now run on M1 and M2 and M6 carries 0.544 um straps at 5.4 um. The
recommended M5 straps of 0.216 um at a 1.08 um pair pitch held the drop, but their stacks from M2 to M5
took a quarter of M3, and the partition did not route (``runs/partition_route.rst``). M5 therefore has
0.216 um straps at 2.16 um, with a second set midway in each pin channel between the register file
pairs, where the power analysis found the worst drop. The partition now holds its 4.4 mV with a
fifth to spare.

At the top, M8 and M9 carry 2.0 um straps of alternating nets, six pairs to a bump pitch (8.33 um, a
gap of 2.17 um), so that every bump row and column falls midway between a VDD and a VSS strap and
each pad covers two straps of its net. M7 carries 0.544 um straps at a 5.4 um pair pitch. The
descriptor queue's SRAMs moved north of the western monitor square, and both squares lost their rows,
so no cell draws current where M8 and M9 are absent. The recommended M1, M2 and denser M5 and M6 straps
were tried at the top too, but their vias and straps took the side strips' M4 and M6 tracks, across
which the fabric ports leave: 534 nets had to cross a strip that offered 342 tracks. The spine and
strips keep the first cut's M1, M5 and M6. pdngen left 0.5 um slivers of straps along the south edge,
0.06 um apart, which broke the router's check; the flow removes a sliver that stands within 1 um of the
other net where its own net has a full strap within half a pitch.

.. list-table:: Worst drop at 1.25 times the vectorless virus power (mV, VDD / VSS)
   :header-rows: 1

   * - level and database
     - virus power
     - worst
     - partition pins away from the monitor
     - limit
   * - partition, early estimate (first grid, placed)
     - 251 mW
     - 44.1 / 33.1
     -
     - 4.38
   * - partition, new grid, placed (``5_dplace``)
     - 220 mW
     - 2.52 / 3.00
     -
     - 4.38
   * - partition, new grid, routed (``9_final``)
     - 213 mW
     - 3.42 / 3.51
     -
     - 4.38
   * - top, early estimate (first grid, placed)
     - 1,077 mW
     - 118.6 / 107.8
     - 90.9 / 68.7
     - 16.62
   * - top, new grid, placed (``5_dplace``)
     - 920 mW
     - 39.3 / 44.8
     - 21.4 / 23.3
     - 16.62
   * - top, new grid, routed (``9_final``)
     - 916 mW
     - 32.4 / 37.2
     - 21.2 / 23.2
     - 16.62

"Away from the monitor" leaves out the 150 x 75 um around it, as the power analysis did. The routed
runs::

    ir wdma_channel VDD: 3.42 mV, 0.489% against 4.38 mV: pass
    ir wdma_channel VSS: 3.51 mV, 0.501% against 4.38 mV: pass
    ir wdma VDD: 32.40 mV, 4.629% against 16.62 mV: FAIL
    ir wdma VSS: 37.24 mV, 5.320% against 16.62 mV: FAIL

.. list-table:: Ten worst 10 x 10 um windows, routed top
   :header-rows: 1

   * - rail
     - window (um)
     - worst (mV)
     - worst instance
   * - VSS
     - 200-210, 40-50
     - 37.2
     - ``clock_memory_0``
   * - VSS
     - 210-220, 40-50
     - 37.2
     - ``PHY_EDGE_ROW_177_2_Right_5062``
   * - VSS
     - 200-210, 30-40
     - 36.0
     - ``PHY_EDGE_ROW_135_west_2_Left_1148``
   * - VDD
     - 250-260, 80-90
     - 32.4
     - ``_14416_``
   * - VDD
     - 260-270, 30-40
     - 32.4
     - ``_14078_``
   * - VSS
     - 0-10, 270-280
     - 31.4
     - ``PHY_EDGE_ROW_1021_1_Right_6933``
   * - VSS
     - 0-10, 280-290
     - 31.3
     - ``PHY_EDGE_ROW_1049_1_Right_6961``
   * - VSS
     - 200-210, 70-80
     - 31.2
     - ``clock_memory_2``
   * - VSS
     - 210-220, 70-80
     - 31.2
     - ``PHY_EDGE_ROW_277_2_Right_5162``
   * - VSS
     - 0-10, 80-90
     - 30.8
     - ``PHY_EDGE_ROW_323_1_Right_269``

The partition meets its share. The top does not, by a wide margin, though it has come down by
two thirds. What is left has two parts. The partitions' pins see 21 to 23 mV away from the monitor,
which is the floor that the bump pitch sets: each rail has one bump per 4,645 um2 of die, and the
straps under a 16 um pad cannot carry more. The spine's own cells see up to 37 mV, worst along the
western monitor square and the queue's SRAMs north of it (``clock_memory_0`` is the first queue SRAM's
clock buffer), where the current still has to come round
the hole in M8 and M9, and in the side strips, whose rails reach M7 only through the light first-cut
straps. A denser M5 and M6 in the spine alone, clear of the strips, would lower the second part. The
first part needs bigger pads, more bumps, or a virus power from the workload's activity: with the
activity carried from the inputs, the power analysis found the virus power a third lower.

Not checked: the workload's activity, dynamic drop, the package, and the SS corner. The placed top
was read from a copy with the stream repeaters' nets freed of ``dont_touch``, since the IR script cuts
the partitions' pins loose and the router refuses to cut a pin off a net under ``dont_touch``; the
final database carries no such net.
