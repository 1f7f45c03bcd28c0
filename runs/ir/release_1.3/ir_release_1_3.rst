Static IR drop of the release 1.3 layout
========================================

``make ir`` (inside ``make signoff``) and ``make ir-record`` ran on the databases of the release 1.3
sources (``make signoff`` from a clean checkout of commit e32342f; the layouts equal those of commit
bcf2175, which changed only the top's sign-off configuration and the checks), with the current of the
RTL workload run (seed 1) in the window that the testbench prints (975.363 to 4,391.427 ns). Against
release 1.2 (``runs/ir/release_1.2/``), the partition is 4.2 um narrower with its chains stitched by
clock leaf and fewer hold cells, and the die is 467.96 um wide with the same 68 supply bumps::

    ir partition VDD: 3.40 mV at clock_memory_4 (channel 2, the busiest), against 4.38 mV (0.5% of 0.7 V at the virus, times 1.25): PASS
    ir partition VSS: 3.80 mV at PHY_EDGE_ROW_573_10_Left_254 (channel 2, the busiest), against 4.38 mV (0.5% of 0.7 V at the virus, times 1.25): PASS
    ir top VDD: 15.53 mV at stream2_data_303_port_buffer (105.0, 336.1), against 16.62 mV (1.9% of 0.7 V at the virus, times 1.25): PASS
    ir top VSS: 15.18 mV at stream2_data_85_port_buffer (56.2, 337.0), against 16.62 mV (1.9% of 0.7 V at the virus, times 1.25): PASS
    ir total VDD: 15.53 mV at top cells (top alone), against 21.00 mV (2.4% of 0.7 V at the virus, times 1.25): PASS
    ir total VSS: 16.37 mV at u_channel0 (top 12.56 + partition 3.80), against 21.00 mV (2.4% of 0.7 V at the virus, times 1.25): PASS
    ir: PASS

.. list-table:: Before and after, mV at 1.25 times the virus (VDD / VSS)
   :header-rows: 1

   * - entry
     - partition (limit 4.38)
     - top (limit 16.62)
     - total (limit 21.00)
   * - release 1.2
     - 3.53 / 3.49
     - 15.64 / 15.45
     - 15.64 / 16.08
   * - release 1.3
     - 3.40 / 3.80
     - 15.53 / 15.18
     - 15.53 / 16.37

Every share and both totals pass. The partition's VSS drop rose by 0.31 mV, now at a row's end cap on
the west edge, whose cause was not traced; its VDD drop and the top's fell. The sign-off
command's share in the partition reads 0.39% at the virus (limit 0.5%).

Maps: ``top_VDD.png``, ``top_VSS.png``, ``partition_VDD.png``, ``partition_VSS.png`` in this folder,
written by ``make ir-record``, which also wrote the tables below.

.. list-table:: Ten worst 10 x 10 um windows, top, VDD
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 100-110, 330-340
     - 15.53
     - 13.83
     - BUFx12f_SL 0.625, BUFx4_L 0.067, BUFx2_R 0.037; most: ``stream2_data_280_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.265, SDFHx1_R 0.027, AO32x1_R 0.015; most: ``clock_memory_5`` (32 uW)
   * - 410-420, 330-340
     - 15.49
     - 13.51
     - BUFx12f_SL 0.631, BUFx4_L 0.075, BUFx2_R 0.026; most: ``stream3_data_66_port_buffer`` (18 uW) | u_channel1: BUFx4_SL 0.450, SDFHx1_R 0.033, HB3xp67_R 0.005; most: ``clock_memory_1`` (32 uW)
   * - 110-120, 330-340
     - 15.34
     - 13.78
     - BUFx12f_SL 0.718, BUFx4_L 0.083, BUFx2_R 0.040; most: ``stream2_data_374_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.187, SDFHx1_R 0.007, AO32x1_R 0.005; most: ``clock_memory_6`` (32 uW)
   * - 400-410, 330-340
     - 15.27
     - 13.34
     - BUFx12f_SL 0.474, BUFx4_L 0.057, BUFx2_R 0.034; most: ``stream3_data_133_port_buffer`` (18 uW)
   * - 90-100, 330-340
     - 14.72
     - 12.49
     - BUFx12f_SL 0.437, BUFx4_L 0.068, BUFx2_R 0.015; most: ``stream2_data_272_port_buffer`` (17 uW)
   * - 390-400, 330-340
     - 14.58
     - 12.77
     - BUFx12f_SL 0.695, BUFx4_L 0.091, BUFx2_R 0.026; most: ``stream3_data_181_port_buffer`` (18 uW) | u_channel1: BUFx4_SL 0.145, BUFx12f_SL 0.037, SDFHx1_R 0.004; most: ``clock_memory_3`` (37 uW)
   * - 420-430, 330-340
     - 14.25
     - 12.10
     - BUFx12f_SL 0.722, BUFx4_L 0.084, BUFx2_R 0.044; most: ``stream3_data_31_port_buffer`` (18 uW)
   * - 120-130, 330-340
     - 14.20
     - 12.56
     - BUFx12f_SL 0.480, BUFx4_L 0.054, BUFx2_R 0.037; most: ``stream2_data_394_port_buffer`` (18 uW)
   * - 80-90, 330-340
     - 13.58
     - 11.16
     - BUFx12f_SL 0.687, BUFx4_L 0.089, BUFx2_R 0.014; most: ``stream2_data_197_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.181, BUFx12f_SL 0.024, SDFHx1_R 0.007; most: ``clkbuf_leaf_8__024393_`` (24 uW)
   * - 130-140, 330-340
     - 13.51
     - 10.95
     - BUFx12f_SL 0.595, BUFx4_L 0.068, BUFx2_R 0.040; most: ``stream2_data_428_port_buffer`` (17 uW) | u_channel0: BUFx4_SL 0.243, SDFHx1_R 0.049, AO32x1_R 0.010; most: ``clock_memory_7`` (32 uW)

.. list-table:: Ten worst 10 x 10 um windows, top, VSS
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 360-370, 330-340
     - 15.18
     - 13.33
     - BUFx12f_SL 0.651, BUFx4_L 0.082, BUFx2_R 0.048; most: ``stream3_data_272_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.213, SDFHx1_R 0.018, AO32x1_R 0.006; most: ``clock_memory_5`` (32 uW)
   * - 50-60, 330-340
     - 15.18
     - 13.47
     - BUFx12f_SL 0.600, BUFx4_L 0.077, BUFx2_R 0.015; most: ``stream2_data_86_port_buffer`` (17 uW) | u_channel0: BUFx4_SL 0.265, SDFHx1_R 0.030, HB3xp67_R 0.004; most: ``clock_memory_2`` (32 uW)
   * - 350-360, 330-340
     - 15.06
     - 13.51
     - BUFx12f_SL 0.659, BUFx4_L 0.072, BUFx2_R 0.043; most: ``stream3_data_352_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.239, SDFHx1_R 0.016, AO32x1_R 0.014; most: ``clock_memory_6`` (32 uW)
   * - 60-70, 330-340
     - 14.84
     - 12.99
     - BUFx12f_SL 0.483, BUFx4_L 0.062, BUFx2_R 0.030; most: ``stream2_data_116_port_buffer`` (18 uW)
   * - 340-350, 330-340
     - 14.56
     - 12.43
     - BUFx12f_SL 0.479, BUFx4_L 0.052, BUFx2_R 0.038; most: ``stream3_data_382_port_buffer`` (18 uW)
   * - 70-80, 330-340
     - 14.33
     - 12.18
     - BUFx12f_SL 0.671, BUFx4_L 0.081, BUFx2_R 0.012; most: ``stream2_data_159_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.214, BUFx12f_SL 0.037, SDFHx1_R 0.011; most: ``clock_memory_3`` (37 uW)
   * - 40-50, 330-340
     - 14.24
     - 12.51
     - BUFx12f_SL 0.715, BUFx4_L 0.086, BUFx2_R 0.036; most: ``stream2_data_6_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.185, AO32x1_L 0.004, SDFHx1_R 0.002; most: ``clock_memory_1`` (32 uW)
   * - 370-380, 330-340
     - 13.94
     - 11.79
     - BUFx12f_SL 0.467, BUFx4_L 0.060, BUFx2_R 0.031; most: ``stream3_data_265_port_buffer`` (17 uW)
   * - 330-340, 330-340
     - 13.12
     - 11.07
     - BUFx12f_SL 0.601, BUFx4_L 0.067, BUFx4_R 0.040; most: ``stream3_data_422_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.192, SDFHx1_R 0.030, AO32x1_R 0.006; most: ``clock_memory_7`` (32 uW)
   * - 0-10, 280-290
     - 12.59
     - 11.53
     - BUFx4_L 0.640; most: ``output6122`` (4 uW) | u_channel0: BUFx4_SL 0.679, SDFHx1_R 0.006, OA332x1_R 0.003; most: ``output16349`` (5 uW)

.. list-table:: Ten worst 10 x 10 um windows, partition, VDD
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 70-80, 150-160
     - 3.40
     - 0.50
     - BUFx4_SL 0.401, BUFx12f_SL 0.099, SDFHx1_R 0.093; most: ``clock_memory_4`` (37 uW)
   * - 0-10, 110-120
     - 2.68
     - 0.79
     - BUFx4_SL 0.766, SDFHx1_R 0.046, BUFx16f_SL 0.031; most: ``clkbuf_leaf_1__024391_`` (31 uW)
   * - 90-100, 70-80
     - 2.13
     - 0.13
     - BUFx16f_SL 0.076, BUFx6f_SL 0.019, BUFx3_SL 0.018; most: ``clkbuf_1_0__f_clk`` (43 uW)
   * - 40-50, 150-160
     - 2.09
     - 0.30
     - BUFx4_SL 0.435, SDFHx1_R 0.092, BUFx12f_SL 0.026; most: ``clock_memory_1`` (32 uW)
   * - 0-10, 80-90
     - 2.09
     - 0.40
     - BUFx4_SL 0.434, SDFHx1_R 0.091, BUFx16f_SL 0.032; most: ``clkbuf_leaf_0__024391_`` (32 uW)
   * - 0-10, 100-110
     - 2.02
     - 0.55
     - BUFx4_SL 0.573, SDFHx1_R 0.055, INVx2_L 0.009; most: ``clkbuf_leaf_263_clk`` (9 uW)
   * - 70-80, 130-140
     - 1.99
     - 0.45
     - SDFHx1_R 0.405, INVxp67_R 0.118, BUFx16f_SL 0.067; most: ``clkbuf_0__024393_`` (24 uW)
   * - 20-30, 100-110
     - 1.97
     - 0.28
     - INVx2_R 0.184, SDFHx1_R 0.169, BUFx16f_SL 0.068; most: ``clkbuf_0__024391_`` (35 uW)
   * - 20-30, 110-120
     - 1.88
     - 0.24
     - SDFHx1_R 0.178, INVx2_R 0.110, BUFx16f_SL 0.033; most: ``clkbuf_leaf_5__024391_`` (33 uW)
   * - 50-60, 140-150
     - 1.86
     - 0.37
     - fakeregfile_128x64 2.500, INVx3_R 0.008, HB1xp67_R 0.007; most: ``u_combine_buffer.u_data1.u_macro`` (2500 uW)

.. list-table:: Ten worst 10 x 10 um windows, partition, VSS
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 120-130, 150-160
     - 3.80
     - 0.96
     - BUFx4_SL 0.132, SDFHx1_R 0.008, AO32x1_R 0.007; most: ``clock_memory_7`` (32 uW)
   * - 100-110, 150-160
     - 3.71
     - 0.55
     - BUFx4_SL 0.454, SDFHx1_R 0.160, AO32x1_R 0.038; most: ``clock_memory_5`` (32 uW)
   * - 20-30, 150-160
     - 3.10
     - 0.67
     - BUFx12f_SL 0.035, NAND2xp5_SL 0.035, BUFx4_SL 0.032; most: ``clock_memory_0`` (32 uW)
   * - 10-20, 150-160
     - 2.85
     - 0.16
     - SDFHx1_R 0.087, BUFx4_SL 0.049, HB2xp67_R 0.022; most: ``clock_memory_9`` (32 uW)
   * - 40-50, 150-160
     - 2.62
     - 0.43
     - BUFx4_SL 0.435, SDFHx1_R 0.092, BUFx12f_SL 0.026; most: ``clock_memory_1`` (32 uW)
   * - 120-130, 140-150
     - 2.14
     - 0.71
     - fakeregfile_128x64 2.500, BUFx12f_SL 0.064, HB3xp67_R 0.015; most: ``u_combine_buffer.u_data6.u_macro`` (2500 uW)
   * - 20-30, 130-140
     - 1.83
     - 0.65
     - HB2xp67_R 0.042, HB1xp67_R 0.038, NAND2xp5_R 0.032; most: ``rebuffer10267`` (18 uW)
   * - 0-10, 110-120
     - 1.83
     - 0.57
     - BUFx4_SL 0.766, SDFHx1_R 0.046, BUFx16f_SL 0.031; most: ``clkbuf_leaf_1__024391_`` (31 uW)
   * - 100-110, 140-150
     - 1.82
     - 0.40
     - SDFHx1_R 0.357, HB1xp67_R 0.090, HB4xp67_R 0.079; most: ``clkbuf_leaf_14__024396_`` (31 uW)
   * - 80-90, 120-130
     - 1.78
     - 0.25
     - SDFHx1_R 0.056, BUFx8_R 0.036, INVxp67_R 0.023; most: ``rebuffer554`` (21 uW)
