Static IR drop with the memories at the sign-off command's power
================================================================

The specification takes each SRAM at 2.5 mW at full rate for IR analysis, and ``make ir`` does so.
The sign-off command takes each memory at the power of its typical-only Liberty view at the workload
window's activity and adds the 2.5 mW that the locked limits give under ``[power] macro_mw``. In the
release run that gives each register file of the partition 9.1 to 9.4 mW (6.6 to 6.9 mW from Liberty)
and each macro of the descriptor queue and the translation cache 5.85 mW (3.35 mW from Liberty), read
from the command's own IR scripts and power table. This run repeats the project's check on the release
layout with every memory at 9.2 mW (``IR_SRAM_MW=9.2 make ir IR_DIR=build/ir/sram_signoff``), to show
how much of the margin rests on the specification's memory power. It is a sensitivity figure, not the
check's verdict, and it takes the spine's six macros at 9.2 mW too, above the command's 5.85 mW.

Each partition then draws 139 mW at the virus in place of 72 mW, close to the command's 133 mW, and
the top with its partitions 631 mW in place of 322 mW. The drop rises most at the top, since the
partitions' current crosses the top's grid from the bumps to their pins::

    ir partition VDD: 6.83 mV at u_combine_buffer.u_acked_mask.u_macro (channel 2, the busiest), against 4.38 mV (0.5% of 0.7 V at the virus, times 1.25): FAIL
    ir partition VSS: 3.13 mV at u_combine_buffer.u_acked_mask.u_macro (channel 2, the busiest), against 4.38 mV (0.5% of 0.7 V at the virus, times 1.25): PASS
    ir top VDD: 28.92 mV at stream3_data_104_port_buffer (417.7, 336.1), against 16.62 mV (1.9% of 0.7 V at the virus, times 1.25): FAIL
    ir top VSS: 28.28 mV at u_channel0.ir_tile_10_28 (61.0, 330.2), against 16.62 mV (1.9% of 0.7 V at the virus, times 1.25): FAIL
    ir total VDD: 33.64 mV at u_channel1 (top 26.81 + partition 6.83), against 21.00 mV (2.4% of 0.7 V at the virus, times 1.25): FAIL
    ir total VDD over the copies: worst u_channel1, top 26.81 at its pins + partition 6.83 = 33.64 mV
    ir total VSS: 31.41 mV at u_channel0 (top 28.28 + partition 3.13), against 21.00 mV (2.4% of 0.7 V at the virus, times 1.25): FAIL
    ir total VSS over the copies: worst u_channel0, top 28.28 at its pins + partition 3.13 = 31.41 mV
    ir bound VDD (vectorless, not judged): top 34.83 mV, partition 6.83 mV, total 39.53 mV
    ir bound VSS (vectorless, not judged): top 34.23 mV, partition 4.11 mV, total 38.34 mV
    ir power at the virus: channel0 138.5 mW, channel1 138.5 mW, channel2 139.0 mW, channel3 138.7 mW (busiest channel2), top 630.6 mW with its partitions; vectorless: partition 334.5 mW, top 1472.5 mW
    ir: FAIL

Against the release figures at 2.5 mW (total 16.02 mV on VDD and 15.20 mV on VSS, ``runs/ir/release/``),
the total roughly doubles and exceeds 21 mV on both rails. The block meets its IR target only with
memories that draw what the specification states.

At about the same power the project's check reads the top's drop higher than the sign-off command:
28.9 mV at 1.25 times the virus here, against the command's 13.5 mV at the virus (16.9 mV scaled by
1.25) in the release run. The check feeds each bump at its sites as power integrity describes, and
spreads each partition's current over tiles of its pins, where the command takes a hardened block's
current at the centre of each pin shape. The cause of the difference was not traced. A run with an
every memory at 6.75 mW (the register files' Liberty power alone) read 26.35 mV (VDD) and 25.44 mV (VSS) in total. No maps were
drawn for these runs.
