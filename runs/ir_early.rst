Early static IR estimate of the placed levels
=============================================

This is an estimate. ``make ir`` ran on the placed databases of both levels (``IR_STAGE=5_dplace``),
before the clock tree, repair and routing, with the vectorless virus of one transition per ``clk``
cycle on every net but the clocks, every SRAM at 2.5 mW, TT Liberty and the SRAMs' typical-only
models, and every instance's power times 1.25. Parasitics were estimated from the placement. Each
partition copy at the top drew the partition's own power map in 5.4 um tiles. No workload activity
was available. The databases were the partition placed at 202.2 x 163.1 um (98,373 instances) and the
top placed at 485.6 x 347.5 um with that partition's views.

Both levels fail, by a wide margin::

    ir wdma_channel VDD: 44.14 mV, 6.305% against 4.38 mV: FAIL
    ir wdma_channel VSS: 33.08 mV, 4.726% against 4.38 mV: FAIL
    ir wdma VDD: 118.57 mV, 16.939% against 16.62 mV: FAIL
    ir wdma VSS: 107.82 mV, 15.403% against 16.62 mV: FAIL

.. list-table:: Worst drop per rail at 1.25 times the virus power
   :header-rows: 1

   * - level
     - virus power
     - rail
     - worst (mV)
     - at 1.25 times (%)
     - at the virus power (%)
     - limit at the virus power (%)
   * - partition
     - 251 mW
     - VDD
     - 44.1
     - 6.31
     - 5.04
     - 0.5
   * - partition
     - 251 mW
     - VSS
     - 33.1
     - 4.73
     - 3.78
     - 0.5
   * - top
     - 1,077 mW
     - VDD
     - 118.6
     - 16.94
     - 13.55
     - 1.9
   * - top
     - 1,077 mW
     - VSS
     - 107.8
     - 15.40
     - 12.32
     - 1.9

.. list-table:: Ten worst 10 x 10 um windows of the top
   :header-rows: 1

   * - rail
     - window (um)
     - worst (mV)
     - mean (mV)
     - pins
     - worst instance
   * - VDD
     - 220-230, 20-30
     - 118.6
     - 109.7
     - 90
     - ``u_descriptor_queue.u_queue_ram1.u_macro``
   * - VDD
     - 220-230, 10-20
     - 112.0
     - 107.6
     - 73
     - ``u_descriptor_queue.u_queue_ram0.u_macro``
   * - VSS
     - 220-230, 20-30
     - 107.8
     - 98.7
     - 86
     - ``u_descriptor_queue.u_queue_ram1.u_macro``
   * - VDD
     - 210-220, 20-30
     - 107.1
     - 104.6
     - 175
     - ``u_descriptor_queue.low_q\[90\]$_DFFE_PP_``
   * - VDD
     - 220-230, 30-40
     - 106.8
     - 100.9
     - 95
     - ``PHY_EDGE_ROW_110_west_4_Right_110``
   * - VDD
     - 220-230, 0-10
     - 106.6
     - 99.8
     - 77
     - ``PHY_EDGE_ROW_34_west_3_Right_34``
   * - VDD
     - 200-210, 20-30
     - 105.6
     - 98.9
     - 42
     - ``PHY_EDGE_ROW_74_west_2_Left_4520``
   * - VDD
     - 210-220, 10-20
     - 105.5
     - 103.5
     - 171
     - ``u_descriptor_queue.low_q\[81\]$_DFFE_PP_``
   * - VSS
     - 220-230, 10-20
     - 102.5
     - 96.2
     - 77
     - ``u_descriptor_queue.u_queue_ram0.u_macro``
   * - VDD
     - 210-220, 0-10
     - 102.1
     - 96.9
     - 110
     - ``u_descriptor_queue.low_q\[5\]$_DFFE_PP_``

Three causes stand out. First, the top's first grid carries too little metal on M8 and M9 for one bump
per 5,000 um2 and rail at 6.4 W/mm2, and the grid generator dropped the second VDD strap of every
pair group, because it lay 0.8 um from a VSS strap: VDD has one M9 strap a bump column against two of
VSS, and 19 M8 straps against 35. VDD therefore reads 91 mV at the partitions' pins away from the
monitor, and VSS 69 mV. Second, the descriptor queue's SRAMs and logic stand inside the 20 um square
around the west monitor site, where M8 and M9 are absent and the keep-out beside it holds no M1 to
M7. All ten worst windows lie there. Third, in the partition the cells at the register files' pins
sit in the 10 um channels between the macro pairs, each reached by one 0.12 um M5 strap of each net,
and the rest of the partition reads 14 mV on M1 rails between M5 straps at 5.4 um.

The grids of the Dunnage-WDMA specification, power integrity, sections Top grid sizing and Partition
grid, were tried on copies of the same databases:

.. list-table:: Before and after, at 1.25 times the vectorless virus power
   :header-rows: 1

   * - level and grid
     - worst (VDD, VSS)
     - partition pins outside the monitor's 150 x 75 um, or the partition below its macro row
   * - top, first cut
     - 118.6 mV, 107.8 mV
     - 90.9 mV, 68.7 mV
   * - top, M7 0.544 um at 5.4 um, M8 and M9 2.0 um at 8.4 um
     - 40.5 mV, 51.2 mV
     - 24.4 mV, 27.2 mV
   * - top, the same with 24 um pads
     - 36.1 mV, 45.2 mV
     - 17.3 mV, 19.9 mV
   * - partition, first cut
     - 44.1 mV, 33.1 mV
     - 14.1 mV, 14.5 mV
   * - partition, M1 and M2 rails, M5 0.216 um at 1.08 um, M6 0.544 um at 5.4 um
     - 1.7 mV, 3.4 mV
     - 1.5 mV, 1.4 mV

The partition then holds its share. The top does not: the proposed grid leaves the partitions' pins
47 to 64% over 16.6 mV at this power, and the queue's corner stays over
until its SRAMs leave the monitor's square. With the activity carried from the inputs instead of a
toggle on every net, the virus power falls to 668 mW and the same grid reads 17.8 and 19.8 mV at the
partitions' pins, near the limit. The workload run's activity will decide which holds.

Not checked: the workload's activity, the clock tree and repair buffers (the drivers of nets of over
32 sinks had their switching power spread over the sinks instead), routed parasitics, dynamic drop,
the package, and the SS corner. The tiles stand in for the partition at the top and take each tile's
current at one point of its pins.
