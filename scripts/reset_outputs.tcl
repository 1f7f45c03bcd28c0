# usage: LEVEL=wdma|wdma_channel [BOUND_SCALE=1.0] router -exit scripts/reset_outputs.tcl
# times the core reset through its synchronizers' asynchronous clear to the handshake outputs that it drops

source flow/setup.tcl
read_libraries SS
read_db $build/9_final.odb
read_spef $build/final.spef
set sdc_mode func
set clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# The timer leaves preset and clear arcs out by default, and every path from rst_n to these outputs
# runs through one. Switched on, they also time rst_n into the synchronous reset tree, which no bound
# covers, so only the outputs are read here.
set sta_preset_clear_arcs_enabled 1
if {$level eq "wdma"} {
  set outputs [get_ports {cmd_ready iommu_req_valid iommu_resp_ready}]
} else {
  set outputs [get_ports {stream_ready axi_awvalid axi_wvalid axi_bready}]
}

# a tighter bound, to show the check failing on purpose
if {[info exists ::env(BOUND_SCALE)]} {
  set_max_delay [expr {833 * $::env(BOUND_SCALE)}] -ignore_clock_latency -from [get_ports rst_n] -to $outputs
}

set status 0
foreach port $outputs {
  set name [get_full_name $port]
  set paths [find_timing_paths -from [get_ports rst_n] -to $port -path_delay max]
  if {![llength $paths]} {
    puts "reset_outputs: $level $name: no timed path from rst_n"
    set status 1
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set arrival [expr {[get_property $path arrival] * 1.0}]
  set required [expr {[get_property $path required] * 1.0}]
  puts [format "reset_outputs: %s %s: arrival %.1f ps, required %.1f ps, slack %.1f ps" $level $name $arrival $required $slack]
  if {$slack < 0} {
    set status 1
  }
}
report_checks -from [get_ports rst_n] -to $outputs -digits 1 > $build/reset_outputs.rpt
if {$status} {
  puts "reset_outputs: $level FAIL"
  exit 1
}
puts "reset_outputs: $level PASS"
