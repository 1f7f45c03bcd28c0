source flow/setup.tcl

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(CORNER)
set stage $::env(STAGE)
read_libraries $corner
read_db $build/$stage.odb
set sdc_mode func
# the views leave out the input drivers, which the top gives itself
set sdc_views 1
# Signoff reads one view for both modes, so scan_en stays free as in the layout and the views keep
# the chains' arcs to scan_out, which the top times in shift.
set sdc_flow 1
# behind the tree the views carry its insertion delay, and port budgets follow it
set clock_tree_built [expr {$stage in {6_cts 7_groute 8_droute 9_final}}]
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage in {8_droute 9_final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

set views $build/views
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
# The view gives the latest register's clock latency, but the top balances its own registers against
# the partition's mean, so that is written beside the view.
set handle [open $views/${level}_${corner}_clock.txt w]
puts $handle [format "clk %.2f" [mean_clock_arrival clk]]
close $handle
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
