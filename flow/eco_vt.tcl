set clock_tree_built 1
source flow/setup.tcl
load_stage 8_droute $repair_corners
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extraction -for_timing

# The cells on paths that the routed repair left short of its margin take the SLVT cell of the same
# footprint, which needs no new routing. At the top these are mostly fabric inputs into a partition,
# in the partition its own register paths. A swap is taken back when the cell's hold slack falls below
# the block's margin, since hold buffers on those paths are there for the fast corner.
set block [ord::get_db_block]
set db [ord::get_db]
# The hand-off constraints count the port budgets from a reference register up to 6 ps from the one
# that this session chooses, so paths up to 10 ps over the routed margin are taken.
set eco_margin [expr {$routed_setup_margin + 10}]
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $eco_margin -sort_by_slack]
puts "eco: [llength $paths] endpoints under $eco_margin ps of setup slack"

proc hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swapped {}
set kept 0
set seen {}
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} continue
    set name [get_full_name $cell]
    if {[string first / $name] >= 0 || [dict exists $seen $name]} continue
    dict set seen $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} $master]} continue
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster]} continue
    set replacement [$db findMaster $faster]
    if {$replacement eq "NULL"} continue
    # the port buffers are held against repair, not against a change of Vt
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set floor [expr {min($hold_margin, [hold_slack $inst])}]
    $inst swapMaster $replacement
    if {[hold_slack $inst] < $floor} {
      $inst swapMaster [$db findMaster $master]
      incr kept
    } else {
      lappend swapped "$name $master $faster"
    }
    $inst setDoNotTouch $held
  }
}
puts "eco: [llength $swapped] cells swapped to SLVT, $kept kept for hold"
set handle [open $build/reports/8_eco_swaps.txt w]
puts $handle [join $swapped \n]
close $handle

report_stage 8_eco
save_stage 8_eco
