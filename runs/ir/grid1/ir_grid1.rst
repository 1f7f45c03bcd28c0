Static IR drop after the strip and spine grid change (grid1)
===========================================================

``make ir IR_RUN=grid1`` and ``make ir-record IR_RUN=grid1`` ran on routed databases kept in
``/var/cache/wdma-keep/grid1/``, built from the sources of commit 9dec176 with the top's grid of the
commit "Give the top's strips and spine the partition's rails and straps, and move the queue between
bumps": M1 and M2 rails, M5 straps every 2.16 um, 0.544 um M6 pairs, the spine macros' M5 straps every
1.08 um, and the descriptor queue centred between the bumps at 75 and 125 um. The partition's pins
were not yet written in pieces in its LEF, which this check does not read, since it spreads each
copy's power map over 5.4 um tiles of its pins. The current came from the RTL workload run (seed 1) of the testbench of commit 14ec246, in the window
that it prints (virus_from_ns 975.363, virus_to_ns 4391.427), in which each channel streams one tile
of 5,040 lines.

The top now meets its share. The worst windows stay in the north strip, at the far streams' port
buffers, but at 15.8 mV against 34.7 mV before; the descriptor queue no longer shows among them::

    ir record: 4 maps and 40 windows in build/ir/record/grid1
    ir partition VDD: 3.70 mV at clock_memory_4 (channel 2, the busiest), against 4.38 mV (0.5% of 0.7 V at the virus, times 1.25): PASS
    ir partition VSS: 3.55 mV at clock_memory_5 (channel 2, the busiest), against 4.38 mV (0.5% of 0.7 V at the virus, times 1.25): PASS
    ir top VDD: 15.84 mV at stream2_data_349_port_buffer (115.1, 336.7), against 16.62 mV (1.9% of 0.7 V at the virus, times 1.25): PASS
    ir top VSS: 14.58 mV at stream2_data_84_port_buffer (55.9, 336.4), against 16.62 mV (1.9% of 0.7 V at the virus, times 1.25): PASS
    ir total VDD: 15.84 mV at top cells (top alone), against 21.00 mV (2.4% of 0.7 V at the virus, times 1.25): PASS
    ir total VDD over the copies: worst u_channel1, top 11.84 at its pins + partition 3.70 = 15.54 mV
    ir total VSS: 15.70 mV at u_channel0 (top 12.15 + partition 3.55), against 21.00 mV (2.4% of 0.7 V at the virus, times 1.25): PASS
    ir total VSS over the copies: worst u_channel0, top 12.15 at its pins + partition 3.55 = 15.70 mV
    ir bound VDD (vectorless, not judged): top 27.68 mV, partition 4.11 mV, total 31.79 mV
    ir bound VSS (vectorless, not judged): top 28.40 mV, partition 3.97 mV, total 31.49 mV
    ir power at the virus: channel0 72.2 mW, channel1 72.3 mW, channel2 72.8 mW, channel3 72.4 mW (busiest channel2), top 325.0 mW with its partitions; vectorless: partition 268.0 mW, top 1160.9 mW

Maps: ``top_VDD.png``, ``top_VSS.png``, ``partition_VDD.png``, ``partition_VSS.png`` in this folder.

.. list-table:: Ten worst 10 x 10 um windows, top, VDD
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 110-120, 330-340
     - 15.84
     - 14.09
     - BUFx12f_SL 0.716, BUFx4_L 0.103; most: ``stream2_data_373_port_buffer`` (17 uW) | u_channel0: BUFx4_SL 0.121, BUFx16f_SL 0.040, SDFHx1_R 0.012; most: ``clock_memory_6`` (40 uW)
   * - 410-420, 330-340
     - 15.79
     - 14.04
     - BUFx12f_SL 0.493, BUFx4_L 0.080; most: ``stream3_data_127_port_buffer`` (18 uW)
   * - 400-410, 330-340
     - 15.69
     - 13.92
     - BUFx12f_SL 0.700, BUFx4_L 0.103; most: ``stream3_data_144_port_buffer`` (18 uW)
   * - 100-110, 330-340
     - 15.61
     - 13.85
     - BUFx12f_SL 0.621, BUFx4_L 0.084, BUFx2_R 0.000; most: ``stream2_data_302_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.252, SDFHx1_R 0.023, HB3xp67_R 0.010; most: ``input14355`` (4 uW)
   * - 420-430, 330-340
     - 15.50
     - 13.51
     - BUFx12f_SL 0.599, BUFx4_L 0.082; most: ``stream3_data_51_port_buffer`` (18 uW) | u_channel1: BUFx4_SL 0.397, BUFx8_SL 0.070, HB2xp67_R 0.022; most: ``clock_memory_1`` (35 uW)
   * - 120-130, 330-340
     - 14.82
     - 13.20
     - BUFx12f_SL 0.479, BUFx4_L 0.072, BUFx2_R 0.003; most: ``stream2_data_398_port_buffer`` (18 uW)
   * - 90-100, 330-340
     - 14.66
     - 12.23
     - BUFx12f_SL 0.468, BUFx4_L 0.072, BUFx2_R 0.000; most: ``stream2_data_265_port_buffer`` (18 uW)
   * - 390-400, 330-340
     - 14.22
     - 12.53
     - BUFx12f_SL 0.596, BUFx4_L 0.082; most: ``stream3_data_212_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.380, BUFx16f_SL 0.040, HB2xp67_R 0.021; most: ``clock_memory_3`` (40 uW)
   * - 130-140, 330-340
     - 14.19
     - 11.83
     - BUFx12f_SL 0.621, BUFx4_L 0.085, BUFx2_R 0.001; most: ``stream2_data_420_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.187, HB3xp67_R 0.049, SDFHx1_R 0.017; most: ``u_stream_input.main_data_q[405]$_DFF_P_`` (4 uW)
   * - 430-440, 330-340
     - 14.10
     - 11.13
     - BUFx12f_SL 0.584, BUFx4_L 0.093; most: ``stream3_data_19_port_buffer`` (18 uW)

.. list-table:: Ten worst 10 x 10 um windows, top, VSS
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 50-60, 330-340
     - 14.58
     - 12.88
     - BUFx12f_SL 0.593, BUFx4_L 0.087; most: ``stream2_data_86_port_buffer`` (17 uW) | u_channel0: BUFx4_SL 0.272, BUFx8_SL 0.035, HB2xp67_R 0.013; most: ``clock_memory_2`` (35 uW)
   * - 60-70, 330-340
     - 14.56
     - 12.91
     - BUFx12f_SL 0.504, BUFx4_L 0.076, BUFx2_R 0.000; most: ``stream2_data_115_port_buffer`` (18 uW)
   * - 70-80, 330-340
     - 14.38
     - 12.52
     - BUFx12f_SL 0.686, BUFx4_L 0.093; most: ``stream2_data_183_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.159, BUFx16f_SL 0.040, HB4xp67_R 0.010; most: ``clock_memory_3`` (40 uW)
   * - 360-370, 330-340
     - 14.30
     - 12.69
     - BUFx12f_SL 0.585, BUFx4_L 0.078; most: ``stream3_data_335_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.261, BUFx16f_SL 0.040, SDFHx1_R 0.034; most: ``clock_memory_6`` (40 uW)
   * - 350-360, 330-340
     - 14.06
     - 12.07
     - BUFx12f_SL 0.445, BUFx4_L 0.076; most: ``stream3_data_373_port_buffer`` (18 uW)
   * - 370-380, 330-340
     - 13.79
     - 12.16
     - BUFx12f_SL 0.694, BUFx4_L 0.108; most: ``stream3_data_288_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.112, AO32x1_SL 0.002, AO32x1_L 0.001; most: ``input14297`` (4 uW)
   * - 40-50, 330-340
     - 13.42
     - 11.60
     - BUFx12f_SL 0.728, BUFx4_L 0.106, BUFx2_R 0.003; most: ``stream2_data_11_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.125, BUFx8_SL 0.035, HB2xp67_R 0.009; most: ``clock_memory_1`` (35 uW)
   * - 340-350, 330-340
     - 13.21
     - 11.36
     - BUFx12f_SL 0.677, BUFx4_L 0.100, BUFx2_R 0.003; most: ``stream3_data_406_port_buffer`` (18 uW) | u_channel1: BUFx4_SL 0.076, HB3xp67_R 0.025, SDFHx1_R 0.006; most: ``u_stream_input.main_data_q[412]$_DFF_P_`` (4 uW)
   * - 80-90, 330-340
     - 12.72
     - 10.83
     - BUFx12f_SL 0.686, BUFx4_L 0.098, BUFx2_R 0.000; most: ``stream2_data_232_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.221, HB2xp67_R 0.013, HB3xp67_R 0.009; most: ``input14213`` (5 uW)
   * - 380-390, 330-340
     - 11.81
     - 10.25
     - BUFx12f_SL 0.470, BUFx4_L 0.072, BUFx2_R 0.000; most: ``stream3_data_244_port_buffer`` (18 uW)

.. list-table:: Ten worst 10 x 10 um windows, partition, VDD
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 70-80, 150-160
     - 3.70
     - 0.51
     - BUFx4_SL 0.417, SDFHx1_R 0.070, BUFx8_SL 0.051; most: ``clock_memory_3`` (40 uW)
   * - 0-10, 100-110
     - 2.83
     - 0.66
     - BUFx4_SL 0.687, SDFHx1_R 0.056, BUFx8_SL 0.019; most: ``clkbuf_leaf_54_clk`` (16 uW)
   * - 0-10, 110-120
     - 2.76
     - 0.78
     - BUFx4_SL 0.785, SDFHx1_R 0.112, BUFx12f_SL 0.027; most: ``clkbuf_leaf_0__024391_`` (26 uW)
   * - 140-150, 140-150
     - 2.60
     - 0.65
     - fakeregfile_128x64 2.500, INVxp67_R 0.091, SDFHx1_R 0.075; most: ``u_combine_buffer.u_data7.u_macro`` (2500 uW)
   * - 0-10, 80-90
     - 2.28
     - 0.45
     - BUFx4_SL 0.470, SDFHx1_R 0.070, BUFx8_SL 0.021; most: ``clkbuf_leaf_45_clk`` (16 uW)
   * - 0-10, 90-100
     - 2.23
     - 0.48
     - BUFx4_SL 0.480, SDFHx1_R 0.079, BUFx12f_SL 0.025; most: ``clkbuf_leaf_1__024391_`` (25 uW)
   * - 100-110, 150-160
     - 2.09
     - 0.35
     - BUFx4_SL 0.375, SDFHx1_R 0.145, BUFx16f_SL 0.080; most: ``clock_memory_5`` (40 uW)
   * - 60-70, 20-30
     - 2.04
     - 0.11
     - BUFx16f_SL 0.042, SDFHx1_R 0.036, INVx8_SL 0.014; most: ``clkbuf_leaf_14_clk`` (41 uW)
   * - 40-50, 150-160
     - 1.98
     - 0.32
     - BUFx4_SL 0.419, BUFx8_SL 0.070, SDFHx1_R 0.042; most: ``clock_memory_1`` (35 uW)
   * - 50-60, 140-150
     - 1.86
     - 0.36
     - fakeregfile_128x64 2.500, HB4xp67_R 0.014, INVx4_R 0.008; most: ``u_combine_buffer.u_data1.u_macro`` (2500 uW)

.. list-table:: Ten worst 10 x 10 um windows, partition, VSS
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 100-110, 150-160
     - 3.55
     - 0.53
     - BUFx4_SL 0.375, SDFHx1_R 0.145, BUFx16f_SL 0.080; most: ``clock_memory_5`` (40 uW)
   * - 40-50, 150-160
     - 2.87
     - 0.44
     - BUFx4_SL 0.419, BUFx8_SL 0.070, SDFHx1_R 0.042; most: ``clock_memory_1`` (35 uW)
   * - 20-30, 150-160
     - 2.70
     - 0.45
     - BUFx8_SL 0.049, HB1xp67_R 0.022, SDFHx1_R 0.019; most: ``clock_memory_0`` (35 uW)
   * - 10-20, 150-160
     - 2.56
     - 0.15
     - SDFHx1_R 0.083, BUFx8_SL 0.052, AO32x1_R 0.025; most: ``clock_memory_9`` (35 uW)
   * - 20-30, 100-110
     - 2.25
     - 0.21
     - INVx1_R 0.121, SDFHx1_R 0.091, BUFx16f_SL 0.041; most: ``clkbuf_0__024391_`` (40 uW)
   * - 190-200, 80-90
     - 2.06
     - 0.09
     - BUFx16f_SL 0.022, OR5x1_SL 0.011, INVx3_SL 0.009; most: ``clkbuf_0_clk`` (22 uW)
   * - 40-50, 120-130
     - 2.03
     - 0.31
     - SDFHx1_R 0.325, INVxp67_R 0.051, HB1xp67_R 0.051; most: ``clkbuf_leaf_0__024395_`` (27 uW)
   * - 100-110, 130-140
     - 2.02
     - 0.40
     - SDFHx1_R 0.372, INVxp67_R 0.119, BUFx12f_SL 0.058; most: ``clkbuf_leaf_6__024395_`` (26 uW)
   * - 0-10, 110-120
     - 1.99
     - 0.57
     - BUFx4_SL 0.785, SDFHx1_R 0.112, BUFx12f_SL 0.027; most: ``clkbuf_leaf_0__024391_`` (26 uW)
   * - 0-10, 100-110
     - 1.86
     - 0.47
     - BUFx4_SL 0.687, SDFHx1_R 0.056, BUFx8_SL 0.019; most: ``clkbuf_leaf_54_clk`` (16 uW)
