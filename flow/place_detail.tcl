source flow/setup.tcl
load_stage 4_gplace
estimate_parasitics -placement

# A buffer at each port that switches, at both levels. The buffers are held, since hold repair would
# otherwise turn the inputs' buffers into delay cells, which the top's paths to these pins pay for.
if {[info exists port_buffer]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set before([$inst getName]) 1
  }
  # Ports that meet a held buffer already, such as the top's far streams, keep theirs alone: the
  # command passes over held nets.
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set held_buffers 0
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
        incr held_buffers
      } else {
        incr others
      }
    }
    if {$held_buffers > 0 && $others == 0} {
      $net setDoNotTouch 1
    }
  }
  buffer_ports -buffer_cell $port_buffer -max_utilization $max_utilization
  set port_buffers [lmap inst [[ord::get_db_block] getInsts] {
    expr {[info exists before([$inst getName])] ? [continue] : $inst}
  }]
  foreach inst $port_buffers {
    $inst setDoNotTouch 1
  }
  # Global placement's timing repair may already have put a buffer at a port, which buffer_ports then
  # leaves alone. Such buffers are held as well, or later repair removes them and the port meets logic.
  set adopted 0
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1} continue
    set inst [lindex $loads 0]
    if {![$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend port_buffers $inst
      incr adopted
    }
  }
  puts "port buffers: $adopted placed before buffer_ports and held"
  # Where the level above drives a pin through a long wire, its slow edge must meet the port buffer
  # rather than a delay cell, whose setup at the pin would then grow with the edge. The input ports'
  # own nets are held, so that hold repair puts its delay behind the buffer.
  set held_inputs 0
  if {[info exists hold_behind_port_buffers] && $hold_behind_port_buffers} {
    foreach inst $port_buffers {
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        $net setDoNotTouch 1
        incr held_inputs
      }
    }
  }
  puts "port buffers: [llength $port_buffers], $held_inputs input nets held"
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
