source flow/setup.tcl
load_stage 4_gplace
estimate_parasitics -placement

# A buffer at each partition port that switches. The buffers are held, since hold repair would
# otherwise turn the inputs' buffers into delay cells, which the top's paths to these pins pay for.
if {[info exists port_buffer]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set before([$inst getName]) 1
  }
  buffer_ports -buffer_cell $port_buffer -max_utilization $max_utilization
  set port_buffers [lmap inst [[ord::get_db_block] getInsts] {
    expr {[info exists before([$inst getName])] ? [continue] : $inst}
  }]
  foreach inst $port_buffers {
    $inst setDoNotTouch 1
  }
  puts "port buffers: [llength $port_buffers]"
}

# slew, load and fanout; scan_en is under case analysis and gets its tree only with -case_ports
repair_design -case_ports -max_utilization $max_utilization
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
check_placement

# timing at SS with derates and uncertainty, on placed wires
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/5_dplace_wns.txt
report_tns -digits 1 > $reports/5_dplace_tns.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/5_dplace_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 > $reports/5_dplace_paths.txt
report_design_area
report_design_area > $reports/5_dplace_area.txt

save_stage 5_dplace
