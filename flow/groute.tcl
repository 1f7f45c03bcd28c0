set clock_tree_built 1
source flow/setup.tcl
load_stage 6_cts $repair_corners
set reports $build/reports
file mkdir $reports

set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-[lindex [split $signal_layers -] 1] $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# No cell pin lies over a memory, so the layers above it need no room kept for pin access.
foreach inst [[ord::get_db_block] getInsts] {
  if {![info exists over_macro_layers] || [[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set box [$inst getBBox]
  set region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  foreach layer $over_macro_layers {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $over_macro_adjustment
  }
}
global_route -congestion_report_file $reports/7_groute_congestion.rpt -verbose

# repair on the routed estimate, then the touched nets are routed again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_args
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_groute_congestion.rpt
check_placement

# ASAP7's technology LEF states no antenna rules, so this is expected to find none
set antennas [check_antennas -report_file $reports/7_groute_antennas.txt]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

estimate_parasitics -global_routing
report_stage 7_groute
save_stage 7_groute
