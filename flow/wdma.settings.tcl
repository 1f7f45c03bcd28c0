# run
set threads 4
set seed 1
set top wdma

# libraries
set vts {L R SL}
set macro_masters {fakeram7_64x256 fakeram_32x46}
# The hold buffers (HB*) are left out as well. Hold repair made them of slew buffers on nets of 65 to
# 82 um, where the router's timer gave HB1xp67 42 ps at the far end and the cell's own table over
# 400 ps (464 ps at sign-off), and HB2xp67 still broke the 320 ps limit.
set dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG* *xp33_ASAP7_75t_* HB*_ASAP7_75t_*}

# floorplan: partitions two by two around the spine
set partitions {u_channel0 {NW R0} u_channel1 {NE MY} u_channel2 {SW R0} u_channel3 {SE MY}}
set spine_width 70.0
set channel_height 10.0
set channel_limit 12.0
set router_gcell 0.57
set router_gcell_sliver 0.2
set edge_strip 5.0
set core_margin 0.54
set tap_distance 20
set macro_halo 1.0

# the monitor's keep-out, centred on the south edge
set keepout_size {30.0 40.0}
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# spine memories: translation cache above the keep-out, facing the IOMMU pins; queue west of it
set cache_macros {u_translation_cache.u_tag_ram.u_macro u_translation_cache.u_data_ram.u_macro}
# About 1,400 nets cross the gap between the cache and the south-east partition, which at an offset
# of 3 um was 15.9 um wide and held 1,422 tracks, so global routing failed there on a small change of
# placement. The cache stands 1 um east of the centre, 2.4 um from the queue.
set cache_offset_x 1.0
set queue_pattern {u_descriptor_queue.u_queue_ram([0-3]).u_macro}
set macro_gap 2.0

# pins
set stream_layers {near M5 far M7}
set side_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set clock_pin_layer M5
set south_reach 60.0
# in SLVT, since sign-off's extraction gives the runs over the north partition a slow edge that the
# partition's setup at its pins pays for; SLVT gained 15 ps against RVT
set stream_buffer BUFx12f_ASAP7_75t_SL
# far inputs whose partition pin loads the run with more than this (fF) are repeated in the channel
set stream_repeat_load 5.0
set stream_input_repeater BUFx4_ASAP7_75t_SL

# power grid
# The strips' port buffers and the spine's memories draw most of the top's own current, so the rails and
# straps below M7 are the partition's: M1 and M2 rails, M5 every 2.16 um and wide M6 pairs.
set rail_width 0.018
set rail_layers {M1 M2}
set m5_strap {-width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.3}
set m6_strap {-width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0}
# each queue macro draws 8 mA through 0.1 um M4 stripes, so its straps cross them every 1.08 um
set macro_m5_strap {-width 0.216 -spacing 0.108 -pitch 1.08 -offset 0.3}
set bump_pitch 50.0
set bump_first_row 25.0
set bump_pad 16.0
set monitor_clearance 2.0
set top_strap_width 2.0
# six pairs a bump pitch, so that every bump line falls midway between a VDD and a VSS strap
set top_strap_pitch [expr {50.0 / 6}]
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains 1
set scan_first_port 32
set scan_excluded {(^|\.)u_(reset_)?sync_[^.]*\.}
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_output_gate AND2x2_ASAP7_75t_L
# the top's one chain keeps its first stitch: its links carry few hold cells
set scan_restitch 0

# placement
set place_density 0.60
set place_pad 0

# repair
set setup_margin 0
set max_utilization 85
# a held buffer at each port that switches and has none yet; the far streams' stand in the north strip.
# In LVT, since over 4,000 of them in SLVT took the top to the SLVT limit of 28%.
set port_buffer BUFx4_ASAP7_75t_L

# clock tree
set clock_estimate_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set clock_max_sink_slew 60
set memory_clock_pins {^[rw]?clk$}
set repair_corners {SS FF}
set cts_setup_margin 10
# Hold at every end; the fabric inputs, which sign-off reads further below the flow, carry their own
# margin in the constraints.
set hold_margin 5
set hold_repair_args {}

# global and detailed routing
set route_adjustment 0.25
# capacity kept back on the layers over the spine's memories
set over_macro_layers {M5 M6 M7}
set over_macro_adjustment 0.05
# The far streams cross the north partitions on M7 alone, in straight runs with no via, at up to
# three nets a gcell beside the straps, so M7 keeps a smaller reserve. Cell pins are reached on M1 to
# M4, and the 18 um between the translation cache's pins and the east partitions carries some 1,600
# nets, so M5 and M6 keep a smaller reserve too.
set route_layer_adjustments {M7 0.10 M6 0.15 M5 0.15}
set route_setup_margin 10
# The port budgets count from a reference register that each analysis chooses again (this flow in a
# session of two corners, sign-off at each corner, the hand-off constraints at SS), and the choices lie
# a few picoseconds apart, so port paths repaired to zero missed by up to 0.9 ps timed flat.
set routed_setup_margin 10
set route_threads 6
set route_time_limit 2700

# fill after routing; decap cells would break spacing to the wires
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# clock trunk up the spine, from the south edge to the channel row (y of each trunk buffer, in um)
set trunk_clock clk
set ring_clock ring_clk
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_rows {3.0 45.0 105.0}
set partition_master wdma_channel
set branch_inset 6.0
set tap_inset 2.0
set balance_buffer BUFx4_ASAP7_75t_SL
