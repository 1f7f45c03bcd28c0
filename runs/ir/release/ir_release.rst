Static IR drop of the release layout
====================================

``make ir IR_RUN=release`` and ``make ir-record IR_RUN=release`` ran on copies of the release run's
routed databases (``make signoff`` from a clean checkout of commit aae8164, whose sources the release-1.0 run of commit d6834b0 repeats; its ``make ir`` gave the same figures), kept in
``/var/cache/wdma-keep/release/``: the top's ``9_final.odb``, ``final.spef`` and ``bumps.csv``, and the
partition's ``9_final.odb``, ``final.spef`` and ``views/``. The current came from the RTL workload run
(seed 1) in the window that the testbench prints (virus_from_ns 975.363 to virus_to_ns 4391.427), in
which each channel streams one tile of 5,040 lines. This is the last entry of the IR record: the
first grid is in ``runs/ir/empty3/`` and the grid after the strip and spine change in
``runs/ir/grid1/``.

The release layout keeps the partition's M6 pins in pieces, the top's M1 and M2 rails, M5 straps every
2.16 um and 0.544 um M6 pairs, M5 every 1.08 um across the spine macros, and the descriptor queue's
macros 6 um apart between the bumps at 75 and 125 um. Both levels and the total meet their limits::

    ir partition VDD: 3.54 mV at clock_memory_4 (channel 2, the busiest), against 4.38 mV (0.5% of 0.7 V at the virus, times 1.25): PASS
    ir partition VSS: 3.07 mV at PHY_EDGE_ROW_573_2_Right_1192 (channel 2, the busiest), against 4.38 mV (0.5% of 0.7 V at the virus, times 1.25): PASS
    ir top VDD: 16.02 mV at stream3_data_104_port_buffer (417.7, 336.1), against 16.62 mV (1.9% of 0.7 V at the virus, times 1.25): PASS
    ir top VSS: 14.69 mV at stream2_data_95_port_buffer (58.0, 336.4), against 16.62 mV (1.9% of 0.7 V at the virus, times 1.25): PASS
    ir total VDD: 16.02 mV at top cells (top alone), against 21.00 mV (2.4% of 0.7 V at the virus, times 1.25): PASS
    ir total VDD over the copies: worst u_channel1, top 11.86 at its pins + partition 3.54 = 15.41 mV
    ir total VSS: 15.20 mV at u_channel0 (top 12.13 + partition 3.07), against 21.00 mV (2.4% of 0.7 V at the virus, times 1.25): PASS
    ir total VSS over the copies: worst u_channel0, top 12.13 at its pins + partition 3.07 = 15.20 mV
    ir bound VDD (vectorless, not judged): top 28.00 mV, partition 4.18 mV, total 32.17 mV
    ir bound VSS (vectorless, not judged): top 28.19 mV, partition 4.11 mV, total 31.63 mV
    ir power at the virus: channel0 71.5 mW, channel1 71.5 mW, channel2 72.0 mW, channel3 71.7 mW (busiest channel2), top 322.4 mW with its partitions; vectorless: partition 267.5 mW, top 1164.3 mW

The worst windows of the top are the north strip's far-stream port buffers, 11 um north of the last
bump row; the descriptor queue no longer appears among them.

Maps: ``top_VDD.png``, ``top_VSS.png``, ``partition_VDD.png``, ``partition_VSS.png`` in this folder.

.. list-table:: Ten worst 10 x 10 um windows, top, VDD
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 410-420, 330-340
     - 16.02
     - 14.20
     - BUFx12f_SL 0.502, BUFx4_L 0.068, BUFx2_R 0.032; most: ``stream3_data_126_port_buffer`` (18 uW)
   * - 110-120, 330-340
     - 15.78
     - 14.19
     - BUFx12f_SL 0.712, BUFx4_L 0.086, BUFx2_R 0.040; most: ``stream2_data_354_port_buffer`` (17 uW) | u_channel0: BUFx4_SL 0.144, BUFx16f_SL 0.040, SDFHx1_R 0.027; most: ``clock_memory_6`` (40 uW)
   * - 400-410, 330-340
     - 15.74
     - 14.01
     - BUFx12f_SL 0.693, BUFx4_L 0.088, BUFx2_R 0.031; most: ``stream3_data_167_port_buffer`` (17 uW)
   * - 100-110, 330-340
     - 15.68
     - 13.96
     - BUFx12f_SL 0.623, BUFx4_L 0.073, BUFx2_R 0.031; most: ``stream2_data_278_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.227, BUFx16f_SL 0.040, SDFHx1_R 0.031; most: ``clock_memory_5`` (40 uW)
   * - 420-430, 330-340
     - 15.63
     - 13.70
     - BUFx12f_SL 0.618, BUFx4_L 0.070, BUFx2_R 0.032; most: ``stream3_data_53_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.480, SDFHx1_R 0.025, INVx8_SL 0.005; most: ``clock_memory_2`` (32 uW)
   * - 120-130, 330-340
     - 14.85
     - 13.25
     - BUFx12f_SL 0.483, BUFx4_L 0.065, BUFx2_R 0.018; most: ``stream2_data_397_port_buffer`` (18 uW)
   * - 90-100, 330-340
     - 14.75
     - 12.32
     - BUFx12f_SL 0.455, BUFx4_L 0.056, BUFx2_R 0.040; most: ``stream2_data_255_port_buffer`` (18 uW)
   * - 390-400, 330-340
     - 14.28
     - 12.60
     - BUFx12f_SL 0.593, BUFx4_L 0.073, BUFx2_R 0.026; most: ``stream3_data_217_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.405, BUFx16f_SL 0.080, SDFHx1_R 0.030; most: ``clock_memory_3`` (40 uW)
   * - 430-440, 330-340
     - 14.28
     - 11.27
     - BUFx12f_SL 0.603, BUFx4_L 0.072, BUFx2_R 0.046; most: ``stream3_data_18_port_buffer`` (18 uW)
   * - 130-140, 330-340
     - 14.18
     - 11.88
     - BUFx12f_SL 0.612, BUFx4_L 0.076, BUFx2_R 0.022; most: ``stream2_data_419_port_buffer`` (17 uW) | u_channel0: BUFx4_SL 0.183, BUFx12f_SL 0.037, SDFHx1_R 0.034; most: ``clock_memory_7`` (37 uW)

.. list-table:: Ten worst 10 x 10 um windows, top, VSS
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 50-60, 330-340
     - 14.69
     - 12.94
     - BUFx12f_SL 0.599, BUFx4_L 0.071, BUFx2_R 0.036; most: ``stream2_data_92_port_buffer`` (17 uW) | u_channel0: BUFx4_SL 0.278, SDFHx1_R 0.018, HB1xp67_R 0.004; most: ``clock_memory_2`` (32 uW)
   * - 60-70, 330-340
     - 14.62
     - 12.95
     - BUFx12f_SL 0.494, BUFx4_L 0.064, BUFx2_R 0.034; most: ``stream2_data_122_port_buffer`` (18 uW)
   * - 70-80, 330-340
     - 14.54
     - 12.57
     - BUFx12f_SL 0.687, BUFx4_L 0.079, BUFx2_R 0.030; most: ``stream2_data_155_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.187, BUFx16f_SL 0.040, SDFHx1_R 0.023; most: ``clock_memory_3`` (40 uW)
   * - 360-370, 330-340
     - 14.53
     - 12.83
     - BUFx12f_SL 0.606, BUFx4_L 0.069, BUFx2_R 0.029; most: ``stream3_data_333_port_buffer`` (18 uW) | u_channel1: BUFx4_SL 0.259, SDFHx1_R 0.053, BUFx16f_SL 0.040; most: ``clock_memory_6`` (40 uW)
   * - 350-360, 330-340
     - 14.16
     - 12.12
     - BUFx12f_SL 0.446, BUFx4_L 0.067, BUFx2_R 0.020; most: ``stream3_data_367_port_buffer`` (17 uW)
   * - 370-380, 330-340
     - 13.85
     - 12.26
     - BUFx12f_SL 0.695, BUFx4_L 0.087, BUFx2_R 0.046; most: ``stream3_data_274_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.112, BUFx16f_SL 0.040, SDFHx1_R 0.004; most: ``clock_memory_5`` (40 uW)
   * - 40-50, 330-340
     - 13.55
     - 11.66
     - BUFx12f_SL 0.730, BUFx4_L 0.082, BUFx2_R 0.056; most: ``stream2_data_11_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.201, SDFHx1_R 0.007, INVx8_SL 0.005; most: ``clock_memory_1`` (32 uW)
   * - 340-350, 330-340
     - 13.25
     - 11.35
     - BUFx12f_SL 0.664, BUFx4_L 0.092, BUFx2_R 0.018; most: ``stream3_data_432_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.136, BUFx12f_SL 0.037, SDFHx1_R 0.007; most: ``clock_memory_7`` (37 uW)
   * - 80-90, 330-340
     - 12.92
     - 10.89
     - BUFx12f_SL 0.682, BUFx4_L 0.084, BUFx2_R 0.039; most: ``stream2_data_232_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.218, BUFx16f_SL 0.040, SDFHx1_R 0.007; most: ``clock_memory_4`` (40 uW)
   * - 380-390, 330-340
     - 12.07
     - 10.37
     - BUFx12f_SL 0.463, BUFx4_L 0.060, BUFx2_R 0.030; most: ``stream3_data_252_port_buffer`` (18 uW)

.. list-table:: Ten worst 10 x 10 um windows, partition, VDD
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 70-80, 150-160
     - 3.54
     - 0.47
     - BUFx4_SL 0.407, SDFHx1_R 0.105, BUFx16f_SL 0.080; most: ``clock_memory_3`` (40 uW)
   * - 0-10, 110-120
     - 2.78
     - 0.77
     - BUFx4_SL 0.794, SDFHx1_R 0.097, BUFx12f_SL 0.023; most: ``clkbuf_leaf_0__024391_`` (23 uW)
   * - 80-90, 70-80
     - 2.50
     - 0.11
     - BUFx16f_SL 0.052, SDFHx1_L 0.038, SDFHx1_R 0.036; most: ``clkbuf_1_0__f_clk`` (52 uW)
   * - 70-80, 130-140
     - 2.41
     - 0.40
     - SDFHx1_R 0.326, INVxp67_R 0.122, HB1xp67_R 0.051; most: ``clkbuf_leaf_5__024395_`` (26 uW)
   * - 70-80, 140-150
     - 2.32
     - 0.32
     - SDFHx1_R 0.347, INVxp67_R 0.073, HB1xp67_R 0.050; most: ``clkbuf_leaf_3__024395_`` (22 uW)
   * - 0-10, 80-90
     - 2.20
     - 0.41
     - BUFx4_SL 0.443, SDFHx1_R 0.081, BUFx12f_SL 0.021; most: ``clkbuf_leaf_2__024391_`` (21 uW)
   * - 100-110, 150-160
     - 2.18
     - 0.33
     - BUFx4_SL 0.371, SDFHx1_R 0.173, BUFx16f_SL 0.080; most: ``clock_memory_5`` (40 uW)
   * - 0-10, 100-110
     - 2.15
     - 0.63
     - BUFx4_SL 0.678, SDFHx1_R 0.057, BUFx8_SL 0.034; most: ``clkbuf_leaf_1__024391_`` (23 uW)
   * - 20-30, 100-110
     - 1.98
     - 0.23
     - INVx2_R 0.134, SDFHx1_R 0.115, BUFx16f_SL 0.039; most: ``clkbuf_0__024391_`` (39 uW)
   * - 120-130, 150-160
     - 1.94
     - 0.39
     - BUFx4_SL 0.082, BUFx12f_SL 0.037, SDFHx1_R 0.010; most: ``clock_memory_7`` (37 uW)

.. list-table:: Ten worst 10 x 10 um windows, partition, VSS
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 20-30, 150-160
     - 3.07
     - 0.43
     - BUFx4_SL 0.032, HB1xp67_R 0.024, SDFHx1_R 0.023; most: ``clock_memory_0`` (32 uW)
   * - 120-130, 150-160
     - 3.03
     - 0.89
     - BUFx4_SL 0.082, BUFx12f_SL 0.037, SDFHx1_R 0.010; most: ``clock_memory_7`` (37 uW)
   * - 10-20, 150-160
     - 2.87
     - 0.13
     - SDFHx1_R 0.075, BUFx4_SL 0.051, AO32x1_R 0.022; most: ``clock_memory_9`` (32 uW)
   * - 40-50, 150-160
     - 2.63
     - 0.41
     - BUFx4_SL 0.451, SDFHx1_R 0.078, BUFx8_SL 0.029; most: ``clock_memory_2`` (32 uW)
   * - 100-110, 150-160
     - 2.55
     - 0.49
     - BUFx4_SL 0.371, SDFHx1_R 0.173, BUFx16f_SL 0.080; most: ``clock_memory_5`` (40 uW)
   * - 0-10, 110-120
     - 2.17
     - 0.58
     - BUFx4_SL 0.794, SDFHx1_R 0.097, BUFx12f_SL 0.023; most: ``clkbuf_leaf_0__024391_`` (23 uW)
   * - 20-30, 130-140
     - 2.12
     - 0.62
     - NAND2xp5_L 0.042, NAND2xp5_R 0.034, SDFHx1_R 0.027; most: ``rebuffer2079`` (17 uW)
   * - 100-110, 140-150
     - 2.09
     - 0.31
     - SDFHx1_R 0.326, INVxp67_R 0.082, HB1xp67_R 0.046; most: ``clkbuf_leaf_14__024396_`` (28 uW)
   * - 100-110, 130-140
     - 2.00
     - 0.42
     - SDFHx1_R 0.392, INVxp67_R 0.121, HB1xp67_R 0.060; most: ``clkbuf_leaf_8__024395_`` (25 uW)
   * - 30-40, 40-50
     - 1.88
     - 0.15
     - BUFx16f_SL 0.083, SDFHx1_R 0.067, ICGx1_R 0.016; most: ``clkbuf_leaf_3_clk`` (36 uW)
