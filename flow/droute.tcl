set clock_tree_built 1
source flow/setup.tcl
load_stage 7_groute $repair_corners
set reports $build/reports
file mkdir $reports

set_thread_count $route_threads
detailed_route -output_drc $reports/8_droute_drc.rpt -verbose 1 -droute_time_limit $route_time_limit

# hold on extracted wires, at both corners, with the block's margin; the router mends what it touches
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin -extract_args $extraction \
  -route_args [list -output_drc $reports/8_droute_drc.rpt -droute_time_limit $route_time_limit]

# Violations that the repair's routing leaves stand mostly at block pins: the nets there lose their wires
# and are routed again, twice at most.
proc violating_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $nets} {
      lappend nets $name
    }
  }
  return $nets
}
for {set round 0} {$round < 2} {incr round} {
  detailed_route -check_only -output_drc $reports/8_droute_drc.rpt
  set nets [violating_nets $reports/8_droute_drc.rpt]
  if {![llength $nets]} break
  puts "droute: routing [llength $nets] nets again: [lrange $nets 0 9]"
  foreach name $nets {
    set wire [[ord::get_db_block] findNet $name]
    if {$wire ne "NULL" && [$wire getWire] ne "NULL"} {
      odb::dbWire_destroy [$wire getWire]
    }
  }
  detailed_route -output_drc $reports/8_droute_drc.rpt -verbose 1 -droute_time_limit $route_time_limit
}
set_thread_count $threads
check_antennas -report_file $reports/8_droute_antennas.txt

extract_parasitics {*}$extraction -for_timing
report_stage 8_droute
save_stage 8_droute
