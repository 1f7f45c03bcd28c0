# A link from a flop on one leaf to a flop on a later-clocked leaf can miss hold by the skew between
# them. Such a link gets one delay cell, the smallest that lifts its estimated hold slack to the limit,
# in place of a string of them from hold repair; hold repair then sees only what the estimate missed.
set db [ord::get_db]
set delay_masters [lmap name $scan_link_delay_cells {$db findMaster $name}]
set inserted 0
set short 0
file mkdir $build/reports
set handle [open $build/reports/6_cts_leaf_links.txt w]
puts $handle "# links between leaves before hold repair: launch, capture, estimated hold slack (ps), delay cell"
foreach link $leaf_links {
  lassign $link launch capture
  set pin [get_pins [$capture getName]/SI]
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack >= $scan_link_slack} {
    puts $handle [format "%s %s %s -" [$launch getName] [$capture getName] $slack]
    continue
  }
  set cell [odb::dbInst_create $block [lindex $delay_masters 0] scan_link_delay_$inserted]
  set input [[$capture findITerm SI] getNet]
  [$capture findITerm SI] disconnect
  [$cell findITerm A] connect $input
  set output [odb::dbNet_create $block scan_link_delay_${inserted}_net]
  [$cell findITerm Y] connect $output
  [$capture findITerm SI] connect $output
  $cell setLocation {*}[$capture getLocation]
  $cell setPlacementStatus PLACED
  estimate_parasitics -placement
  foreach master $delay_masters {
    $cell swapMaster $master
    if {[get_property $pin slack_min] >= $scan_link_slack} break
  }
  if {[get_property $pin slack_min] < $scan_link_slack} {
    incr short
  }
  puts $handle [format "%s %s %s %s" [$launch getName] [$capture getName] $slack [[$cell getMaster] getName]]
  incr inserted
}
close $handle
puts "scan: $inserted of [llength $leaf_links] links between leaves under $scan_link_slack ps of hold slack take one delay cell, $short still under it"
detailed_placement
estimate_parasitics -placement
