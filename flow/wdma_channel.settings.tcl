# run
set threads 4
set seed 1
set top wdma_channel

# libraries
set vts {L R SL}
set macro_masters {fakeregfile_128x64}
set dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG* *xp33_ASAP7_75t_*}

# floorplan: outline from the placed area at the target utilization
set utilization_target 0.63
# core height of the first sized outline, a whole number of rows
set core_height 158.49
# placed area over synthesized standard-cell area (scan, repair, hold, taps), measured on the routed
# layout of the chains stitched by leaf (1.224); the outline is sized for 62%, since at 63.3% detailed
# routing left shorts in a crowded spot of the tile walker's logic
set placed_growth 1.25
# The outline is frozen with the RTL: the release 1.3 sizing (13,116 um2 synthesized) gave 3,562 sites
# of width. A later synthesis only reports the width that it would size.
set core_sites 3562
set core_margin 0.54
set tap_distance 20
set macro_halo 1.0

# macro row along the north edge, west to east: mask macros, then data lanes 0 to 7
set macro_row_order {written_mask acked_mask data0 data1 data2 data3 data4 data5 data6 data7}
set macro_patterns {
  written_mask {u_written_mask}
  acked_mask   {u_acked_mask}
  data         {u_data_?([0-7])\M}
}
set pair_channel 10.0
# strip in front of each register file's pins, with its highest cell density in percent (0: none)
set pin_strip_width 2.0
set pin_strip_density 50
set pair_gap 2.0
set macro_north_margin 1.5

# pins
set north_pin_layer M5
set side_pin_layers {M4 M6}
set clock_pin_layer M6

# power grid
set rail_width 0.018
set rail_layers {M1 M2}
set m5_strap {-width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.3}
set m6_strap {-width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513}
set macro_m5_strap {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains 8
set scan_first_port 0
set scan_excluded {(^|\.)u_(reset_)?sync_[^.]*\.}
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_output_gate AND2x2_ASAP7_75t_L
# chains stitched again leaf by leaf once the tree stands (flow/scan_restitch.tcl)
set scan_restitch 1
# links between leaves with less estimated hold slack than this take one delay cell (ps)
set scan_link_slack 15
set scan_link_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set scan_enable_buffer BUFx12f_ASAP7_75t_L

# placement
set place_density 0.70
set place_pad 0

# repair
set setup_margin 0
set max_utilization 85
set port_buffer BUFx4_ASAP7_75t_SL
# the far streams reach their pins with a 220 ps edge, so hold repair works behind the port buffers
set hold_behind_port_buffers 1

# clock tree
set clock_estimate_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set clock_max_sink_slew 60
set memory_clock_pins {^[rw]?clk$}
set repair_corners {SS FF}
set cts_setup_margin 10
# Hold at every end, the scan links' included: sign-off reads the worst end 0.9 ps below the flow's
# extraction, and the hierarchy timed flat moves no end inside the block by more than 1 ps. The port
# paths that lose more carry their own margin in the constraints.
set hold_margin 5
# A stream pin's buffer drives both the main and the skid register's cell, and padding for the one that
# misses hold can take the other's setup slack. Hold repair may take it: the stream inputs are the only
# paths that miss setup in the layout, against the 40 ps that it holds back from their budget, which
# sign-off does not (constraints, stream inputs). Without it, hold repair took back its padding of 252
# such ends and the stream registers missed hold by 35 ps.
set hold_repair_args {-allow_setup_violations}

# global and detailed routing
set route_adjustment 0.25
set route_layer_adjustments {}
set route_setup_margin 5
set routed_setup_margin 0
set route_threads 6
set route_time_limit 2700

# fill after routing; decap cells would break spacing to the wires
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
