# The partitions' registers see the clock their insertion delay after their pins, so the top's registers
# must share that mean arrival: a chain ahead of the later of the two branches takes up the difference.
# The insertion delay is the slow view's table of the clock pin, read at the edge that the taps give and
# moved to the partition's mean register latency.
set view [file dirname $build]/wdma_channel/views/wdma_channel_SS.lib
set handle [open $view]
set text [read $handle]
close $handle
set start [string first "pin(\"$trunk_clock\")" $text]
set table_pattern {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
if {$start < 0 || ![regexp -start $start $table_pattern $text -> template values]} {
  error "no insertion delay of $trunk_clock in $view"
}
set template_pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
if {![regexp $template_pattern $text -> slews]} {
  error "no template $template in $view"
}
set slews [split $slews ,]
set values [split $values ,]

# the partition's mean register latency, at the view's first input slew
set handle [open [file rootname $view]_clock.txt]
if {![regexp "$trunk_clock (\[0-9.\]+)" [read $handle] -> register_mean]} {
  error "no mean register latency of $trunk_clock beside $view"
}
close $handle

proc insertion_at {slew} {
  global slews values register_mean
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set v0 [lindex $values [expr {$i - 1}]]
  set v1 [lindex $values $i]
  expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0) - [lindex $values 0] + $register_mean}
}

proc pin_arrival {clock pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
    error "no arrival of $clock at $pin"
  }
  expr {($early + $late) / 2}
}

proc clock_arrival {pin} {
  global trunk_clock
  pin_arrival $trunk_clock $pin SS
}

proc balance_offset {} {
  global partitions trunk_clock insertion
  estimate_parasitics -placement
  set registers {}
  foreach name [dict keys $partitions] {
    set pin [get_pins $name/$trunk_clock]
    lappend registers [expr {[clock_arrival $pin] + [insertion_at [get_property $pin actual_rise_transition_max]]}]
  }
  set insertion [insertion_at [get_property $pin actual_rise_transition_max]]
  set partition_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  expr {[mean_clock_arrival $trunk_clock SS] - $partition_mean}
}

set offset [balance_offset]
set step 15.0
set inserted 0
puts [format "clock balance: partitions' insertion %.1f ps, top registers %+.1f ps from the partitions' registers" $insertion $offset]
while {abs($offset) > $step / 2 && $inserted < 24} {
  # registers late: the taps wait; registers early: the register branch waits
  set load [expr {$offset > 0 ? "clock_junction/A" : "clock_registers_head/A"}]
  lassign [[[ord::get_db_block] findInst [lindex [split $load /] 0]] getLocation] x y
  insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $load] -location [list [microns $x] [microns [expr {$y - [dbu 2.0]}]]] \
    -buffer_name clock_balance_$inserted -net_name clock_balance_${inserted}_net
  incr inserted
  set previous $offset
  set offset [balance_offset]
  set step [expr {max(5.0, abs($previous - $offset))}]
  puts [format "clock balance: %d buffers, %+.1f ps" $inserted $offset]
}

# In shift the tester gives both clocks in one phase, and each partition was timed with both at its pins
# at once. The ring clock's branch to each partition waits until it meets the core clock there at FF,
# where the hold of the partition's crossings between the two is least.
set block [ord::get_db_block]
foreach name [dict keys $partitions] {
  set ring_pin [get_pins $name/$ring_clock]
  set offset [expr {[pin_arrival $trunk_clock [get_pins $name/$trunk_clock] FF] - [pin_arrival $ring_clock $ring_pin FF]}]
  set step 10.0
  set inserted 0
  while {$offset > $step / 2 && $inserted < 8} {
    set iterm [[$block findInst $name] findITerm $ring_clock]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      lassign [$iterm getAvgXY] found x y
    } else {
      lassign [[$driver getInst] getLocation] x y
    }
    insert_buffer -buffer_cell $balance_buffer -load_pins $ring_pin -location [list [microns $x] [microns $y]] \
      -buffer_name ring_balance_${name}_$inserted -net_name ring_balance_${name}_${inserted}_net
    estimate_parasitics -placement
    incr inserted
    set previous $offset
    set offset [expr {[pin_arrival $trunk_clock [get_pins $name/$trunk_clock] FF] - [pin_arrival $ring_clock $ring_pin FF]}]
    set step [expr {max(3.0, $previous - $offset)}]
  }
  puts [format "clock balance: %s %s %d buffers, %+.1f ps behind %s at FF" $name $ring_clock $inserted $offset $trunk_clock]
}

# the trunk and the ring's branches stay as balanced
set_dont_touch [get_cells {clock_trunk_* clock_junction clock_branch_* clock_tap_* clock_registers_head clock_balance_*}]
set ring_buffers [get_cells -quiet ring_balance_*]
if {[llength $ring_buffers]} {
  set_dont_touch $ring_buffers
}
