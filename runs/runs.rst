Runs
====

One row for each run that reached a result. Slack is at SS with 5% OCV and the specification's uncertainty, in ps; before the clock tree it is with ideal clocks. Area is the standard-cell area in um2 (macros apart). Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
     - notes
   * - sizing-d96
     - wdma_channel
     - synthesis
     -
     -
     -
     -
     -
     - 86,526
     -
     - ``TRACKER_DEPTH`` 96, registers 29,684
   * - sizing-d48
     - wdma_channel
     - synthesis
     -
     -
     -
     -
     -
     - 81,405
     -
     - ``TRACKER_DEPTH`` 48, registers 25,988
   * - sizing-d16
     - wdma_channel
     - synthesis
     -
     -
     -
     -
     -
     - 77,554
     -
     - ``TRACKER_DEPTH`` 16, registers 23,524; chosen (record: sizing)
   * - place-1
     - wdma_channel
     - detailed placement
     - +32.9
     - 0
     - −6.3 (before the tree)
     -
     -
     - 83,821 placed
     - 14,563
     - synthesis 78,343 cells; utilization 61.5%; die 189.32 x 152.82 um
   * - place-1
     - wdma
     - detailed placement
     - +29.0
     - 0
     - −5.7 (before the tree)
     -
     -
     - 19,548 placed
     -
     - synthesis 12,899 cells; die 459.76 x 326.97 um (1.41:1)
   * - grid-placed
     - wdma_channel
     - detailed placement
     - +21.6
     - 0
     -
     -
     -
     -
     -
     - new grid (M1 and M2 rails, M5 at 1.08 um, M6 0.544 um); record: pdn_rework
   * - cts-1
     - wdma_channel
     - clock tree
     - +4.2
     - 0
     - +13.3 SS, +5.7 FF
     -
     -
     -
     - 15,830
     - growth 1.20, utilization 65.3%, register files on register leaves; record: partition_clock
   * - cts-2
     - wdma_channel
     - clock tree
     - +2.3
     - 0
     - +19.4 SS, +5.8 FF
     -
     -
     -
     -
     - growth 1.28, utilization 61.4%, register files on leaves of their own; record: partition_clock
   * - route-1
     - wdma_channel
     - detailed route
     - +12.5
     - 0
     - +14.5 SS, +5.6 FF
     - 11,552
     - 1,831
     -
     -
     - M5 at 1.08 um; record: partition_route
   * - route-2
     - wdma_channel
     - detailed route
     - −7.2
     - −7.6
     - +12.2 SS, +2.1 FF
     - not recorded
     - 1,658
     -
     -
     - 2.5 um kept clear before the register file pins; record: partition_route
   * - route-3
     - wdma_channel
     - detailed route
     - +14.5
     - 0
     - +15.2 SS, +4.6 FF
     - 337
     - 1,212
     -
     -
     - trial, M5 at 2.16 um; record: partition_route
   * - route-4
     - wdma_channel
     - final
     - +19.3
     - 0
     - +21.1 SS, +7.0 FF
     - 1,122
     - 0
     -
     - 16,065
     - channel sets of M5, register files between M5 tracks, utilization 62.5%; record: partition_route
   * - route-5
     - wdma_channel
     - final
     - +5.0
     - 0
     - +22.3 SS, +7.7 FF
     - 1,132
     - 0
     - 97,632
     - 16,009
     - revised reset constraints, two rerouting rounds at the register files, utilization 62.3%, IR
       3.42 and 3.51 mV; the views of the top
   * - top-route-1
     - wdma
     - global route, stopped
     -
     -
     -
     - GRT-0116
     -
     -
     -
     - dense lower grid, stream buffers in the side strips; record: top_layout
   * - top-route-2
     - wdma
     - global route
     - −150.7
     - −27,494
     - +17.9 SS, +3.8 FF
     - 1,177
     -
     -
     -
     - first cut's lower grid, stream buffers held; record: top_layout
   * - top-route-3
     - wdma
     - global route
     - −54.6
     - −1,002
     - +14.6 SS, +3.4 FF
     - 43
     -
     -
     -
     - ``scan_en`` untimed for setup in the flow; record: top_layout
   * - top-route-4
     - wdma
     - final
     - −29.2
     - −437.2
     - +25.6 SS, +9.1 FF
     - 47
     - 0
     -
     -
     - ``rst_n`` from the clock edge, IR 31.1 and 37.2 mV; record: top_layout
   * - top-route-5
     - wdma
     - final
     - −5.4
     - −5.4
     - +10.5 SS, +5.6 FF
     - 52
     - 0
     -
     -
     - ``BUFx12f`` stream buffers and repeaters; record: top_layout
   * - top-route-6
     - wdma
     - final
     - −3.0
     - −3.0
     - +25.2 SS, +8.6 FF
     - 65
     - 0
     -
     -
     - no repeater on the stream inputs; record: top_layout
   * - top-route-7
     - wdma
     - detailed route, stopped
     - −36.0 at global route
     - −189.9
     - +20.7 SS, +6.5 FF
     -
     - 311 and rising
     -
     -
     - ``BUFx16f`` of SLVT for the stream buffers; the fabric ports into the partitions lost 40 ps and the
       route did not converge, so the buffers went back to ``BUFx12f``; record: top_layout
   * - signoff-partition-1
     - wdma_channel
     - sign-off logic and timing, stopped at 90 minutes
     - func met at SS, TT, FF
     -
     - −167 (shift, SS)
     -
     -
     -
     -
     - equiv and rtl pass; structure, crossings, electrical fail; clocks, sdc, constrained, exceptions unfinished; record: signoff_partition_1
