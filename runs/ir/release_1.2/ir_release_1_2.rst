Static IR drop of the release 1.2 layout
========================================

``make ir`` (inside ``make signoff``) and ``make ir-record`` ran on the databases of the release 1.2 run
(``make signoff`` from a clean checkout of commit 0a143bc, run ``release-1.2`` in the runs table), with
the current of the RTL workload run (seed 1) in the window that the testbench prints (975.363 to
4,391.427 ns). This is the last entry of the IR record. Against the release 1.1 entry
(``runs/ir/release_1.1/``), the top's outermost M8 straps are at full width (``runs/ir/edge_straps/``)
and the top's Vt stage has made 64 cells SLVT; the partition is unchanged::

    ir partition VDD: 3.53 mV at clock_memory_4 (channel 2, the busiest), against 4.38 mV (0.5% of 0.7 V at the virus, times 1.25): PASS
    ir partition VSS: 3.49 mV at clock_memory_5 (channel 2, the busiest), against 4.38 mV (0.5% of 0.7 V at the virus, times 1.25): PASS
    ir top VDD: 15.64 mV at stream3_data_104_port_buffer (417.7, 336.1), against 16.62 mV (1.9% of 0.7 V at the virus, times 1.25): PASS
    ir top VSS: 15.45 mV at stream2_data_120_port_buffer (62.6, 337.0), against 16.62 mV (1.9% of 0.7 V at the virus, times 1.25): PASS
    ir total VDD: 15.64 mV at top cells (top alone), against 21.00 mV (2.4% of 0.7 V at the virus, times 1.25): PASS
    ir total VSS: 16.08 mV at u_channel0 (top 12.59 + partition 3.49), against 21.00 mV (2.4% of 0.7 V at the virus, times 1.25): PASS
    ir: PASS

.. list-table:: Before and after, mV at 1.25 times the virus (VDD / VSS)
   :header-rows: 1

   * - entry
     - partition (limit 4.38)
     - top (limit 16.62)
     - total (limit 21.00)
   * - release 1.1
     - 3.53 / 3.49
     - 16.64 / 15.45
     - 16.64 / 16.08
   * - release 1.2
     - 3.53 / 3.49
     - 15.64 / 15.45
     - 15.64 / 16.08

Every share and both totals pass. The figures equal those of the ``edge-straps`` run: the Vt stage's
64 cells change no figure at this resolution. The sign-off command's shares at the virus read 1.19% on
both rails at the top (limit 1.9%) and 0.40% in the partition (limit 0.5%).

Maps: ``top_VDD.png``, ``top_VSS.png``, ``partition_VDD.png``, ``partition_VSS.png`` in this folder,
written by ``make ir-record``, which also wrote the tables below.

.. list-table:: Ten worst 10 x 10 um windows, top, VDD
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 410-420, 330-340
     - 15.64
     - 13.91
     - BUFx12f_SL 0.478, BUFx4_L 0.057, BUFx4_R 0.053; most: ``stream3_data_126_port_buffer`` (18 uW)
   * - 110-120, 330-340
     - 15.46
     - 13.90
     - BUFx12f_SL 0.748, BUFx4_L 0.079, BUFx4_R 0.055; most: ``stream2_data_374_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.143, BUFx16f_SL 0.040, SDFHx1_R 0.026; most: ``clock_memory_6`` (40 uW)
   * - 400-410, 330-340
     - 15.28
     - 13.79
     - BUFx12f_SL 0.689, BUFx4_L 0.074, BUFx2_R 0.048; most: ``stream3_data_141_port_buffer`` (18 uW)
   * - 100-110, 330-340
     - 15.26
     - 13.63
     - BUFx12f_SL 0.616, BUFx4_L 0.066, BUFx2_R 0.049; most: ``stream2_data_302_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.225, BUFx16f_SL 0.040, SDFHx1_R 0.031; most: ``clock_memory_5`` (40 uW)
   * - 420-430, 330-340
     - 15.09
     - 13.53
     - BUFx12f_SL 0.605, BUFx4_L 0.066, BUFx2_R 0.048; most: ``stream3_data_52_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.476, SDFHx1_R 0.025, INVx8_SL 0.005; most: ``clock_memory_2`` (32 uW)
   * - 120-130, 330-340
     - 14.59
     - 12.87
     - BUFx12f_SL 0.489, BUFx4_L 0.052, BUFx2_R 0.049; most: ``stream2_data_380_port_buffer`` (18 uW)
   * - 90-100, 330-340
     - 14.28
     - 12.02
     - BUFx12f_SL 0.466, BUFx4_L 0.054, BUFx2_R 0.039; most: ``stream2_data_249_port_buffer`` (17 uW)
   * - 430-440, 330-340
     - 14.12
     - 11.17
     - BUFx12f_SL 0.625, BUFx4_L 0.065, BUFx2_R 0.061; most: ``stream3_data_18_port_buffer`` (18 uW)
   * - 390-400, 330-340
     - 14.07
     - 12.54
     - BUFx12f_SL 0.602, BUFx4_L 0.068, BUFx4_R 0.046; most: ``stream3_data_211_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.399, BUFx16f_SL 0.080, SDFHx1_R 0.029; most: ``clock_memory_3`` (40 uW)
   * - 130-140, 330-340
     - 13.95
     - 11.56
     - BUFx12f_SL 0.608, BUFx4_L 0.068, BUFx4_R 0.039; most: ``stream2_data_423_port_buffer`` (17 uW) | u_channel0: BUFx4_SL 0.191, SDFHx1_R 0.043, BUFx12f_SL 0.037; most: ``clock_memory_7`` (37 uW)

.. list-table:: Ten worst 10 x 10 um windows, top, VSS
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 60-70, 330-340
     - 15.45
     - 13.56
     - BUFx12f_SL 0.494, BUFx4_L 0.054, BUFx2_R 0.042; most: ``stream2_data_120_port_buffer`` (18 uW)
   * - 70-80, 330-340
     - 15.25
     - 13.18
     - BUFx12f_SL 0.704, BUFx4_L 0.069, BUFx2_R 0.044; most: ``stream2_data_188_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.184, BUFx16f_SL 0.040, SDFHx1_R 0.022; most: ``clock_memory_3`` (40 uW)
   * - 50-60, 330-340
     - 15.21
     - 13.64
     - BUFx12f_SL 0.612, BUFx4_L 0.067, BUFx2_R 0.043; most: ``stream2_data_76_port_buffer`` (17 uW) | u_channel0: BUFx4_SL 0.275, SDFHx1_R 0.021, SDFHx2_R 0.005; most: ``clock_memory_2`` (32 uW)
   * - 360-370, 330-340
     - 15.13
     - 13.49
     - BUFx12f_SL 0.631, BUFx4_L 0.065, BUFx4_R 0.051; most: ``stream3_data_358_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.256, SDFHx1_R 0.053, BUFx16f_SL 0.040; most: ``clock_memory_6`` (40 uW)
   * - 350-360, 330-340
     - 14.72
     - 12.65
     - BUFx12f_SL 0.451, BUFx4_L 0.055, BUFx2_R 0.044; most: ``stream3_data_367_port_buffer`` (18 uW)
   * - 40-50, 330-340
     - 14.38
     - 12.31
     - BUFx12f_SL 0.736, BUFx4_L 0.078, BUFx2_R 0.058; most: ``stream2_data_10_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.202, INVx8_SL 0.005, SDFHx1_R 0.004; most: ``clock_memory_1`` (32 uW)
   * - 370-380, 330-340
     - 14.29
     - 12.85
     - BUFx12f_SL 0.690, BUFx4_L 0.081, BUFx4_R 0.058; most: ``stream3_data_277_port_buffer`` (18 uW) | u_channel1: BUFx4_SL 0.113, BUFx16f_SL 0.040, SDFHx1_R 0.004; most: ``clock_memory_5`` (40 uW)
   * - 340-350, 330-340
     - 13.90
     - 11.89
     - BUFx12f_SL 0.670, BUFx4_L 0.076, BUFx2_R 0.050; most: ``stream3_data_409_port_buffer`` (18 uW) | u_channel1: BUFx4_SL 0.137, BUFx12f_SL 0.037, SDFHx1_R 0.010; most: ``clock_memory_7`` (37 uW)
   * - 470-480, 110-120
     - 13.29
     - 11.12
     - BUFx4_L 0.698; most: ``output7438`` (4 uW) | u_channel3: BUFx4_SL 0.291, INVxp67_R 0.001, HB1xp67_R 0.000; most: ``output15281`` (5 uW)
   * - 80-90, 330-340
     - 13.16
     - 11.36
     - BUFx12f_SL 0.665, BUFx4_L 0.077, BUFx2_R 0.053; most: ``stream2_data_233_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.214, BUFx16f_SL 0.040, SDFHx1_R 0.007; most: ``clock_memory_4`` (40 uW)

.. list-table:: Ten worst 10 x 10 um windows, partition, VDD
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 70-80, 150-160
     - 3.53
     - 0.46
     - BUFx4_SL 0.399, SDFHx1_R 0.105, BUFx16f_SL 0.080; most: ``clock_memory_3`` (40 uW)
   * - 0-10, 110-120
     - 2.79
     - 0.73
     - BUFx4_SL 0.777, SDFHx1_R 0.111, BUFx12f_SL 0.023; most: ``clkbuf_leaf_0__024391_`` (23 uW)
   * - 0-10, 100-110
     - 2.73
     - 0.62
     - BUFx4_SL 0.665, SDFHx1_R 0.059, BUFx8_SL 0.034; most: ``clkbuf_leaf_1__024391_`` (24 uW)
   * - 80-90, 70-80
     - 2.51
     - 0.10
     - BUFx16f_SL 0.052, SDFHx1_L 0.037, SDFHx1_R 0.033; most: ``clkbuf_1_0__f_clk`` (52 uW)
   * - 70-80, 130-140
     - 2.41
     - 0.40
     - SDFHx1_R 0.326, INVxp67_R 0.124, HB1xp67_R 0.052; most: ``clkbuf_leaf_5__024395_`` (26 uW)
   * - 0-10, 80-90
     - 2.28
     - 0.43
     - BUFx4_SL 0.454, SDFHx1_R 0.082, BUFx12f_SL 0.021; most: ``clkbuf_leaf_2__024391_`` (21 uW)
   * - 70-80, 140-150
     - 2.28
     - 0.33
     - SDFHx1_R 0.345, INVxp67_R 0.074, HB1xp67_R 0.054; most: ``clkbuf_leaf_3__024395_`` (22 uW)
   * - 0-10, 90-100
     - 2.16
     - 0.48
     - BUFx4_SL 0.474, SDFHx1_R 0.065, BUFx8_SL 0.017; most: ``clkbuf_leaf_62_clk`` (16 uW)
   * - 40-50, 150-160
     - 2.15
     - 0.29
     - BUFx4_SL 0.450, SDFHx1_R 0.075, BUFx8_SL 0.029; most: ``clock_memory_2`` (32 uW)
   * - 100-110, 150-160
     - 2.04
     - 0.32
     - BUFx4_SL 0.369, SDFHx1_R 0.173, BUFx16f_SL 0.080; most: ``clock_memory_5`` (40 uW)

.. list-table:: Ten worst 10 x 10 um windows, partition, VSS
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 100-110, 150-160
     - 3.49
     - 0.49
     - BUFx4_SL 0.369, SDFHx1_R 0.173, BUFx16f_SL 0.080; most: ``clock_memory_5`` (40 uW)
   * - 20-30, 150-160
     - 3.08
     - 0.43
     - BUFx4_SL 0.032, HB1xp67_R 0.030, SDFHx1_R 0.023; most: ``clock_memory_0`` (32 uW)
   * - 120-130, 150-160
     - 3.07
     - 0.95
     - BUFx4_SL 0.091, BUFx12f_SL 0.037, SDFHx1_R 0.015; most: ``clock_memory_7`` (37 uW)
   * - 40-50, 150-160
     - 2.90
     - 0.41
     - BUFx4_SL 0.450, SDFHx1_R 0.075, BUFx8_SL 0.029; most: ``clock_memory_2`` (32 uW)
   * - 10-20, 150-160
     - 2.88
     - 0.13
     - SDFHx1_R 0.075, BUFx4_SL 0.051, AO32x1_R 0.022; most: ``clock_memory_9`` (32 uW)
   * - 0-10, 110-120
     - 2.12
     - 0.53
     - BUFx4_SL 0.777, SDFHx1_R 0.111, BUFx12f_SL 0.023; most: ``clkbuf_leaf_0__024391_`` (23 uW)
   * - 100-110, 140-150
     - 2.11
     - 0.31
     - SDFHx1_R 0.327, INVxp67_R 0.083, HB1xp67_R 0.040; most: ``clkbuf_leaf_14__024396_`` (28 uW)
   * - 20-30, 140-150
     - 2.10
     - 0.82
     - fakeregfile_128x64 2.500, HB1xp67_R 0.087, NAND2xp5_L 0.077; most: ``u_combine_buffer.u_acked_mask.u_macro`` (2500 uW)
   * - 130-140, 150-160
     - 2.07
     - 0.35
     - BUFx4_SL 0.186, SDFHx1_R 0.177, BUFx12f_SL 0.037; most: ``clock_memory_8`` (37 uW)
   * - 20-30, 130-140
     - 1.98
     - 0.61
     - NAND2xp5_L 0.043, NAND2xp5_R 0.035, SDFHx1_R 0.027; most: ``rebuffer2079`` (16 uW)
