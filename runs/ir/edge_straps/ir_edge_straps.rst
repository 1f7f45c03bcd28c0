Static IR drop with full-width edge straps
==========================================

Release 1.1 left the top's own drop on VDD at 16.64 mV against its share of 16.62 mV (1.9% of 0.7 V at
the virus, times 1.25). The worst windows lie in the north strip above ``u_channel1`` and ``u_channel0``,
11 um north of the last bump row, where the far streams' port buffers stand over the partitions'
register file rows. North of that row the current reaches the strip sideways along M8 from VDD bumps
50 um to either side, and pdngen had drawn the outermost VDD strap there only 1 um wide (338.2 to
339.2 um), between the die's edge and the last VSS strap. The same happens to the southernmost VSS
strap.

``flow/pdn_wdma.tcl`` now draws each such M8 edge strap at the full 2 um, toward the die's edge (four
pieces: VDD on the north edge, VSS on the south edge, each split at the spine). The spacing to the
neighbouring strap of the other net stays over 2 um, and no via or strap below M8 changes.

The layout was built with ``make all`` from the release 1.1 sources with this change alone (run
``edge-straps`` in the runs table), and ``make ir`` and ``make ir-record`` ran on it with the same
workload window as the release 1.1 entry (975.363 to 4,391.427 ns, seed 1)::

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
   * - release 1.1 (``runs/ir/release_1.1/``)
     - 3.53 / 3.49
     - 16.64 / 15.45
     - 16.64 / 16.08
   * - full-width edge straps
     - 3.53 / 3.49
     - 15.64 / 15.45
     - 15.64 / 16.08

Every one of the ten worst VDD windows falls by 0.8 to 1.0 mV, and the worst VDD point at the top's
pins of ``u_channel1`` falls from 12.34 to 11.72 mV. The VSS windows in the north strip do not change,
since the VSS strap nearest the north edge was already full width. The partition is unchanged.

Timing is unchanged: the straps lie on M8, above the top's routing. The final netlist came out the
same, the extraction differs in a few nets' values, and the flow's final figures did not move:

.. list-table:: Flow timing of the top, before and after (ps)
   :header-rows: 1

   * - layout
     - setup at SS
     - hold at SS
     - hold at FF
   * - release 1.1
     - +5.3
     - +35.8
     - +15.1
   * - full-width edge straps
     - +5.3
     - +35.8
     - +15.1

Sign-off's ``ir``, ``grid``, ``drc`` and ``lvs`` on this grid were run in the release that follows
(``runs/release_1.2.rst``), not on this experiment.

Maps: ``top_VDD.png``, ``top_VSS.png``, ``partition_VDD.png``, ``partition_VSS.png`` in this folder,
written by ``make ir-record``, which also wrote the tables below. The windows before the change are in
the release 1.1 entry.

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
