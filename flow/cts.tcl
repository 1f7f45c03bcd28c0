source flow/setup.tcl
load_stage 5_dplace $repair_corners

set block [ord::get_db_block]

# The tree builder would put the memories on a macro tree of their own, clocked well before the registers,
# so their clock pins leave the net while the tree is built and join the register tree after it.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp $memory_clock_pins [[$iterm getMTerm] getName]]} continue
    lappend pins $iterm $net
  }
  if {![llength $pins]} continue
  set net [lindex $pins 1]
  set siblings {}
  foreach other [$net getITerms] {
    if {[[$other getMTerm] getName] eq "CLK" && ![[[$other getInst] getMaster] isBlock]} {
      lappend siblings [$other getInst]
    }
  }
  foreach {iterm net} $pins {
    $iterm disconnect
  }
  lappend memories [list $inst $pins $siblings]
}
puts "clock tree: [llength $memories] memories held off the tree"

# the partitions' clk pins are fed by the top's trunk, which is laid after the register tree
set partition_clock_pins {}
if {$level eq "wdma"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set iterm [$inst findITerm $trunk_clock]
    $iterm disconnect
    lappend partition_clock_pins [$inst getName] $iterm
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_sink_slew $clock_max_sink_slew -apply_ndr none

if {$level eq "wdma"} {
  source flow/clock_trunk.tcl
}

# A memory's clock pins load a leaf like some fifty register pins, so each memory gets a leaf buffer of its
# own, beside that of the nearest register that shared its net.
set db [ord::get_db]
set index 0
foreach entry $memories {
  lassign $entry inst pins siblings
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  foreach sibling $siblings {
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sibling
      set best_distance $distance
    }
  }
  set leaf [expr {$best eq "" ? [lindex $pins 1] : [[$best findITerm CLK] getNet]}]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [$driver findITerm A] ne "NULL" && [$driver findITerm Y] ne "NULL"} {
    set buffer [odb::dbInst_create $block [$driver getMaster] clock_memory_$index]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    set leaf [odb::dbNet_create $block clock_memory_${index}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    incr index
  }
  foreach {iterm net} $pins {
    $iterm connect $leaf
  }
  puts "clock tree: [$inst getName] on [$leaf getName][expr {$best eq "" ? ", no register shared its net" : ""}]"
}
detailed_placement

if {$scan_restitch} {
  source flow/scan_restitch.tcl
}

# port budgets follow the tree once it stands
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
if {$scan_restitch} {
  source flow/scan_leaf_delays.tcl
}
if {$level eq "wdma"} {
  source flow/clock_balance.tcl
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_args
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 6_cts
save_stage 6_cts
