Static IR drop of the empty-3 databases at the virus window
============================================================

``make ir IR_RUN=empty3`` and ``make ir-record IR_RUN=empty3`` ran on the routed databases kept in
``/var/cache/wdma-keep/empty3/``: the top's ``9_final.odb``, ``final.spef`` and ``bumps.csv``, and
the partition's ``channel/9_final.odb``, ``channel/final.spef`` and ``channel/views/``. They were built
from the sources of commit 9dec176. The current came from the RTL workload run (seed 1) in its
steady window from 870.279 ns to 4286.343 ns, 4096 ``clk`` cycles, which the wrapper marked because
the testbench does not yet print its own bounds. Every channel took 4096 beats in it. In the
partitions 23,920 of 23,921 registers and clock gates found their RTL bit, at the top 2,946 of 2,947
(the one left in each is a scan lockup latch), and every input found its port.

The partition passes and the top fails::

    ir partition VDD: 3.44 mV at clock_memory_4 (channel 2, the busiest), against 4.38 mV (0.5% of 0.7 V at the virus, times 1.25): PASS
    ir partition VSS: 3.59 mV at clock_memory_5 (channel 2, the busiest), against 4.38 mV (0.5% of 0.7 V at the virus, times 1.25): PASS
    ir top VDD: 34.70 mV at stream2_data_358_port_buffer (116.7, 336.1), against 16.62 mV (1.9% of 0.7 V at the virus, times 1.25): FAIL
    ir top VSS: 34.77 mV at stream2_data_160_port_buffer (73.5, 337.0), against 16.62 mV (1.9% of 0.7 V at the virus, times 1.25): FAIL
    ir total VDD: 34.70 mV at top cells (top alone), against 21.00 mV (2.4% of 0.7 V at the virus, times 1.25): FAIL
    ir total VDD over the copies: worst u_channel1, top 12.08 at its pins + partition 3.44 = 15.52 mV
    ir total VSS: 34.77 mV at top cells (top alone), against 21.00 mV (2.4% of 0.7 V at the virus, times 1.25): FAIL
    ir total VSS over the copies: worst u_channel0, top 12.35 at its pins + partition 3.59 = 15.94 mV
    ir bound VDD (vectorless, not judged): top 40.99 mV, partition 3.89 mV, total 40.99 mV
    ir bound VSS (vectorless, not judged): top 49.35 mV, partition 3.89 mV, total 49.35 mV
    ir power at the virus: channel0 71.2 mW, channel1 71.2 mW, channel2 71.6 mW, channel3 71.1 mW (busiest channel2), top 321.0 mW with its partitions; vectorless: partition 266.6 mW, top 1153.7 mW
    ir: FAIL

Before and after
----------------

The earlier check ran the vectorless model on the same databases. Its extraction never reached the
timer, which takes the router's parasitics only through a SPEF, so no wire was priced. The check now
reads ``final.spef`` for both models.

.. list-table:: Power before the factor of 1.25, and worst drop at 1.25 times (VDD, VSS)
   :header-rows: 1

   * - model
     - partition power
     - top power with partitions
     - partition drop
     - top drop
     - total
   * - vectorless, no wires (earlier check)
     - 221.5 mW
     - 951.3 mW
     - 3.82, 3.61 mV
     - 33.4, 32.1 mV
     - not computed
   * - vectorless with ``final.spef`` (the bound)
     - 266.6 mW
     - 1,153.7 mW
     - 3.89, 3.89 mV
     - 41.0, 49.3 mV
     - 41.0, 49.3 mV
   * - virus window with ``final.spef``
     - 71.6 mW (channel 2)
     - 321.0 mW
     - 3.44, 3.59 mV
     - 34.7, 34.8 mV
     - 34.7, 34.8 mV

Of the partition's 71.6 mW, the ten register files take 25 mW at the specification's figure and the
cells 46.6 mW. At the top, the cells draw 20.8 mW, the six SRAMs 15 mW and the partitions 285.1 mW.

Where the top fails
-------------------

Every one of the twenty worst windows of the top lies in the north strip, between 330 and 340 um, over
the far streams' port buffers. Their 1,024 ``BUFx12f`` (SLVT) each drive a 167 um M7 run with a data
bit that toggles every cycle, and together draw 13.4 mW in a 5 um strip, 11 um north of the last bump
row. The vectorless model gives them the same rate, so the two models agree there. The drop builds
up in the strip's own light grid, not in the top's straps: the top reads at most 12.1 mV (VDD) and
12.3 mV (VSS) at the partitions' pins. The sign-off run saw the same place (30.6 mV at
``stream2_data_311_port_buffer`` at the workload's power).

Outside the strip, the worst top cell is the descriptor queue's first SRAM,
``u_descriptor_queue.u_queue_ram0``, which stands beside the hole in M8 and M9 around the west monitor
site: 15.5 mV on VDD and 20.5 mV on VSS. VSS there is also over the top's 16.6 mV.

Each partition copy with its pins' top drop stays within 21 mV (15.5 mV on VDD and 15.9 mV on VSS at
the worst copy). The partition passes with 0.9 mV in hand on VDD and 0.8 mV on VSS. Its worst cells
are the register files' clock leaf buffers (``clock_memory_N``) in the pin channels of the macro row.

No fix was tried here.

Maps
----

.. figure:: top_VDD.png
   :width: 100%

   The top, VDD, from the bumps.

.. figure:: top_VSS.png
   :width: 100%

   The top, VSS, from the bumps.

.. figure:: partition_VDD.png
   :width: 100%

   The partition with channel 2's activity, VDD, from its M6 pins.

.. figure:: partition_VSS.png
   :width: 100%

   The partition with channel 2's activity, VSS, from its M6 pins.

Worst windows
-------------

Current is given at the virus, before the factor of 1.25. At the top, a window over a partition lists
that copy's own cells at the place.

.. list-table:: Ten worst 10 x 10 um windows, top, VDD
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 110-120, 330-340
     - 34.70
     - 20.64
     - BUFx12f_SL 0.721, BUFx4_L 0.079, BUFx2_R 0.052; most: ``stream2_data_372_port_buffer`` (17 uW) | u_channel0: BUFx4_SL 0.135, SDFHx1_R 0.016, HB4xp67_R 0.008; most: ``input14358`` (4 uW)
   * - 400-410, 330-340
     - 34.60
     - 20.23
     - BUFx12f_SL 0.702, BUFx4_L 0.074, BUFx2_R 0.059; most: ``stream3_data_135_port_buffer`` (18 uW)
   * - 120-130, 330-340
     - 34.12
     - 19.09
     - BUFx12f_SL 0.478, BUFx2_R 0.053, BUFx4_L 0.052; most: ``stream2_data_392_port_buffer`` (18 uW)
   * - 100-110, 330-340
     - 33.96
     - 20.54
     - BUFx12f_SL 0.617, BUFx4_L 0.066, BUFx2_R 0.054; most: ``stream2_data_303_port_buffer`` (17 uW) | u_channel0: BUFx4_SL 0.241, SDFHx1_R 0.025, HB4xp67_R 0.018; most: ``input14289`` (4 uW)
   * - 430-440, 330-340
     - 32.89
     - 16.05
     - BUFx12f_SL 0.586, BUFx4_L 0.066, BUFx2_R 0.052; most: ``stream3_data_18_port_buffer`` (18 uW)
   * - 420-430, 330-340
     - 32.85
     - 19.80
     - BUFx12f_SL 0.608, BUFx4_L 0.067, BUFx2_R 0.030; most: ``stream3_data_70_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.424, BUFx12f_SL 0.075, SDFHx1_R 0.023; most: ``clock_memory_1`` (37 uW)
   * - 130-140, 330-340
     - 32.63
     - 17.87
     - BUFx12f_SL 0.604, BUFx4_L 0.068, BUFx2_R 0.050; most: ``stream2_data_419_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.209, BUFx12f_SL 0.037, SDFHx1_R 0.035; most: ``clock_memory_7`` (37 uW)
   * - 390-400, 330-340
     - 32.57
     - 18.88
     - BUFx12f_SL 0.597, BUFx4_L 0.067, BUFx2_R 0.044; most: ``stream3_data_217_port_buffer`` (18 uW) | u_channel1: BUFx4_SL 0.408, BUFx16f_SL 0.040, HB4xp67_R 0.025; most: ``clock_memory_3`` (40 uW)
   * - 410-420, 330-340
     - 32.32
     - 20.01
     - BUFx12f_SL 0.449, BUFx2_R 0.059, BUFx4_L 0.057; most: ``stream3_data_127_port_buffer`` (18 uW)
   * - 80-90, 330-340
     - 31.77
     - 16.78
     - BUFx12f_SL 0.677, BUFx4_L 0.077, BUFx2_R 0.051; most: ``stream2_data_208_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.228, HB4xp67_R 0.015, HB3xp67_R 0.004; most: ``input14215`` (5 uW)

.. list-table:: Ten worst 10 x 10 um windows, top, VSS
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 70-80, 330-340
     - 34.77
     - 19.43
     - BUFx12f_SL 0.696, BUFx4_L 0.070, BUFx2_R 0.055; most: ``stream2_data_191_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.180, BUFx16f_SL 0.040, HB3xp67_R 0.011; most: ``clock_memory_3`` (40 uW)
   * - 50-60, 330-340
     - 34.53
     - 19.51
     - BUFx12f_SL 0.580, BUFx4_L 0.069, BUFx2_R 0.036; most: ``stream2_data_87_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.278, BUFx12f_SL 0.037, SDFHx1_R 0.015; most: ``clock_memory_2`` (37 uW)
   * - 80-90, 330-340
     - 34.14
     - 17.79
     - BUFx12f_SL 0.677, BUFx4_L 0.077, BUFx2_R 0.051; most: ``stream2_data_208_port_buffer`` (18 uW) | u_channel0: BUFx4_SL 0.228, HB4xp67_R 0.015, HB3xp67_R 0.004; most: ``input14215`` (5 uW)
   * - 350-360, 330-340
     - 32.78
     - 17.94
     - BUFx12f_SL 0.441, BUFx4_L 0.054, BUFx2_R 0.045; most: ``stream3_data_365_port_buffer`` (17 uW)
   * - 360-370, 330-340
     - 32.76
     - 19.66
     - BUFx12f_SL 0.592, BUFx4_L 0.064, BUFx2_R 0.042; most: ``stream3_data_335_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.265, SDFHx1_R 0.036, HB4xp67_R 0.022; most: ``u_stream_input.main_data_q[382]$_DFF_P_`` (4 uW)
   * - 60-70, 330-340
     - 32.25
     - 19.29
     - BUFx12f_SL 0.477, BUFx4_L 0.052, BUFx2_R 0.050; most: ``stream2_data_119_port_buffer`` (18 uW)
   * - 340-350, 330-340
     - 32.14
     - 17.98
     - BUFx12f_SL 0.667, BUFx4_L 0.076, BUFx2_R 0.067; most: ``stream3_data_410_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.112, BUFx12f_SL 0.037, HB4xp67_R 0.005; most: ``clock_memory_7`` (37 uW)
   * - 370-380, 330-340
     - 32.07
     - 18.87
     - BUFx12f_SL 0.668, BUFx4_L 0.080, BUFx2_R 0.063; most: ``stream3_data_288_port_buffer`` (17 uW) | u_channel1: BUFx4_SL 0.111, SDFHx1_R 0.005, HB4xp67_R 0.003; most: ``input14289`` (4 uW)
   * - 40-50, 330-340
     - 31.94
     - 18.10
     - BUFx12f_SL 0.699, BUFx4_L 0.079, BUFx2_R 0.057; most: ``stream2_data_6_port_buffer`` (17 uW) | u_channel0: BUFx4_SL 0.145, BUFx12f_SL 0.037, HB4xp67_R 0.009; most: ``clock_memory_1`` (37 uW)
   * - 380-390, 330-340
     - 30.06
     - 16.72
     - BUFx12f_SL 0.465, BUFx4_L 0.051, BUFx2_R 0.040; most: ``stream3_data_256_port_buffer`` (18 uW)

.. list-table:: Ten worst 10 x 10 um windows, partition, VDD
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 70-80, 150-160
     - 3.44
     - 0.49
     - BUFx4_SL 0.418, SDFHx1_R 0.085, BUFx16f_SL 0.080; most: ``clock_memory_3`` (40 uW)
   * - 140-150, 140-150
     - 2.62
     - 0.66
     - fakeregfile_128x64 2.500, INVxp67_R 0.091, SDFHx1_R 0.072; most: ``u_combine_buffer.u_data7.u_macro`` (2500 uW)
   * - 70-80, 130-140
     - 2.35
     - 0.36
     - SDFHx1_R 0.362, INVxp67_R 0.093, BUFx12f_SL 0.066; most: ``clkbuf_leaf_4__024395_`` (25 uW)
   * - 0-10, 110-120
     - 2.15
     - 0.77
     - BUFx4_SL 0.770, SDFHx1_R 0.112, BUFx8_SL 0.032; most: ``clkbuf_leaf_191_clk`` (25 uW)
   * - 0-10, 100-110
     - 2.15
     - 0.64
     - BUFx4_SL 0.638, SDFHx1_R 0.055, BUFx12f_SL 0.026; most: ``clkbuf_leaf_193_clk`` (26 uW)
   * - 70-80, 140-150
     - 2.13
     - 0.31
     - SDFHx1_R 0.335, INVxp67_R 0.074, BUFx12f_SL 0.047; most: ``clkbuf_leaf_5__024395_`` (25 uW)
   * - 0-10, 80-90
     - 2.00
     - 0.42
     - BUFx4_SL 0.452, SDFHx1_R 0.068, BUFx12f_SL 0.023; most: ``clkbuf_leaf_58_clk`` (23 uW)
   * - 100-110, 150-160
     - 1.99
     - 0.33
     - BUFx4_SL 0.378, SDFHx1_R 0.158, BUFx16f_SL 0.080; most: ``clock_memory_5`` (40 uW)
   * - 0-10, 90-100
     - 1.98
     - 0.41
     - BUFx4_SL 0.439, SDFHx1_R 0.080, BUFx8_SL 0.016; most: ``clkbuf_leaf_1__024391_`` (16 uW)
   * - 20-30, 100-110
     - 1.93
     - 0.23
     - INVx2_R 0.153, SDFHx1_R 0.097, BUFx16f_SL 0.035; most: ``clkbuf_0__024391_`` (35 uW)

.. list-table:: Ten worst 10 x 10 um windows, partition, VSS
   :header-rows: 1

   * - x, y (um)
     - worst (mV)
     - mean (mV)
     - cells by current (mW at the virus), and the instance that draws most
   * - 100-110, 150-160
     - 3.59
     - 0.49
     - BUFx4_SL 0.378, SDFHx1_R 0.158, BUFx16f_SL 0.080; most: ``clock_memory_5`` (40 uW)
   * - 20-30, 150-160
     - 2.89
     - 0.42
     - BUFx12f_SL 0.060, SDFHx1_R 0.022, HB2xp67_R 0.014; most: ``clock_memory_0`` (37 uW)
   * - 120-130, 150-160
     - 2.84
     - 0.87
     - BUFx12f_SL 0.056, BUFx4_SL 0.055, SDFHx1_R 0.015; most: ``clock_memory_7`` (37 uW)
   * - 10-20, 150-160
     - 2.78
     - 0.13
     - SDFHx1_R 0.085, BUFx12f_SL 0.063, AO32x1_R 0.025; most: ``clock_memory_9`` (37 uW)
   * - 100-110, 130-140
     - 2.52
     - 0.38
     - SDFHx1_R 0.377, INVxp67_R 0.118, BUFx12f_SL 0.065; most: ``clkbuf_leaf_8__024395_`` (25 uW)
   * - 40-50, 150-160
     - 2.25
     - 0.43
     - BUFx4_SL 0.405, BUFx12f_SL 0.098, SDFHx1_R 0.054; most: ``clock_memory_1`` (37 uW)
   * - 120-130, 140-150
     - 2.18
     - 0.62
     - fakeregfile_128x64 2.500, SDFHx1_R 0.041, BUFx12f_SL 0.023; most: ``u_combine_buffer.u_data6.u_macro`` (2500 uW)
   * - 0-10, 110-120
     - 1.95
     - 0.60
     - BUFx4_SL 0.770, SDFHx1_R 0.112, BUFx8_SL 0.032; most: ``clkbuf_leaf_191_clk`` (25 uW)
   * - 20-30, 140-150
     - 1.94
     - 0.81
     - fakeregfile_128x64 2.500, HB1xp67_R 0.080, NAND2xp5_SL 0.070; most: ``u_combine_buffer.u_acked_mask.u_macro`` (2500 uW)
   * - 190-200, 70-80
     - 1.91
     - 0.03
     - BUFx16f_SL 0.021, SDFHx1_R 0.002, SDFHx2_R 0.001; most: ``clkbuf_0_clk`` (21 uW)

Run times
---------

On this machine, with three threads for the router and the simulator and other work beside it:
``make ir`` from an empty ``build/ir/`` took 176 s (simulation 9 s, activity tables 55 s, each
partition solution about 10 s, each top solution about 11 s), ``make ir-record`` 31 to 42 s, and
``make ir-selftest`` 58 s with the solutions in place. Its three faults were all caught::

    ir-selftest: the unchanged partition passes
    ir-selftest: twice the current (VDD: 6.88 mV): the check fails, as it must
    ir-selftest: M5 straps taken out (PSM-0038 and no summary): the check fails, as it must
    ir-selftest: one unreadable voltage line (exit 2: VSS.voltage.csv:5): the check fails, as it must
    ir-selftest: PASS

Unchecked
---------

The window is the wrapper's until the testbench prints ``FIGURE virus_from_ns`` and
``FIGURE virus_to_ns``. The rates inside the logic are the timer's estimates, so no gate-level
simulation confirms the cells' power. The SRAMs and register files draw the specification's 2.5 mW,
not what their Liberty or the window would give.
