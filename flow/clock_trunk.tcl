# The top's clock runs up the spine from its port to the channel row, where it splits into two equal
# branches to the spine's edges, each of which feeds a north and a south tap beside the partitions' clk pins.
# The tree of the top's own registers, built before, hangs on the trunk's first buffer behind a head of its
# own; clock_balance.tcl then delays one side until both levels' registers share one mean arrival.
set clock_port [$block findBTerm $trunk_clock]
set clock_net [$clock_port getNet]
set db [ord::get_db]

proc trunk_buffer {name x y input} {
  global block db trunk_buffer
  set inst [odb::dbInst_create $block [$db findMaster $trunk_buffer] $name]
  $inst setLocation [dbu [expr {$x - [microns [[$inst getMaster] getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# geometry: the port, the partitions' clk pins and the row between north and south partitions
set port_box [$clock_port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set spine_left 0
set spine_right 1e9
set south_top 0
set north_bottom 1e9
dict for {name place} $partitions {
  set outline [[$block findInst $name] getBBox]
  if {[string index [lindex $place 0] 1] eq "W"} {
    set spine_left [expr {max($spine_left, [microns [$outline xMax]])}]
  } else {
    set spine_right [expr {min($spine_right, [microns [$outline xMin]])}]
  }
  if {[string index [lindex $place 0] 0] eq "S"} {
    set south_top [expr {max($south_top, [microns [$outline yMax]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [microns [$outline yMin]])}]
  }
}
set centre [expr {($spine_left + $spine_right) / 2}]
set channel_y [expr {($south_top + $north_bottom) / 2}]

# the register tree's roots leave the port for the trunk
set roots [$clock_net getITerms]
foreach iterm $roots {
  $iterm disconnect
}

# trunk: from the port north up the spine, clear of the monitor's sites, to the channel row
set trunk_start [trunk_buffer clock_trunk_0 $port_x [lindex $trunk_rows 0] $clock_net]
set net $trunk_start
set index 1
foreach y [lrange $trunk_rows 1 end] {
  set net [trunk_buffer clock_trunk_$index $port_x $y $net]
  incr index
}

# partition branch: the junction at the spine's centre, a branch toward each edge, a tap beside each pin
set junction [trunk_buffer clock_junction $centre $channel_y $net]
foreach side {west east} edge [list $spine_left $spine_right] direction {1 -1} {
  set branch [trunk_buffer clock_branch_$side [expr {$edge + $direction * $branch_inset}] $channel_y $junction]
  foreach {name iterm} $partition_clock_pins {
    lassign [$iterm getAvgXY] found x y
    if {abs([microns $x] - $edge) > 1.0} continue
    set tap [trunk_buffer clock_tap_$name [expr {$edge + $direction * $tap_inset}] [microns $y] $branch]
    $iterm connect $tap
  }
}

# register branch: its head beside the trunk's first buffer
set register_net [trunk_buffer clock_registers_head [expr {$port_x + $branch_inset}] [lindex $trunk_rows 0] $trunk_start]
foreach iterm $roots {
  $iterm connect $register_net
}
puts [format "clock trunk: %d trunk buffers, junction at (%.1f, %.1f), %d tree roots on the register branch" \
  [llength $trunk_rows] $centre $channel_y [llength $roots]]
