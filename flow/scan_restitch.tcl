# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on
# different leaves, and each such link's hold rests on the skew between them. Once the tree stands, the
# core flops are stitched again leaf by leaf: the flops of one leaf follow each other, the leaves follow
# the first stitch's bands and rows by their centres, and every chain keeps its length and its ends.
source flow/scan_geometry.tcl

# core flops by leaf net, the other domains' flops and the lockup latch stay where they are
set leaves {}
set core_count 0
set other_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict get $clock_of $inst] ne "clk"} {
    incr other_count
    continue
  }
  dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  incr core_count
}

# leaf centres
set centres {}
dict for {net insts} $leaves {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set centres $net [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
proc centre_along {net} {
  global edge die centres
  lassign [dict get $centres $net] x y
  dict get [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]] $edge
}
proc centre_across {net} {
  global edge centres
  lassign [dict get $centres $net] x y
  expr {$edge in {west east} ? $y : $x}
}

# flops in leaf order: leaves by their centres across the ports' edge, each leaf's flops along it
set ordered {}
foreach net [lmap entry [lsort -integer -index 0 [lmap net [dict keys $leaves] {list [centre_across $net] $net}]] {lindex $entry 1}] {
  set keyed [lmap inst [dict get $leaves $net] {list [along $inst] $inst}]
  lappend ordered {*}[lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# A leaf's flops in the order of a nearest-neighbour tour, from the one nearest the chain's last flop
proc nearest_tour {insts previous} {
  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[$inst getLocation]]
  }
  if {$previous eq ""} {
    set x [lindex $points 0 1]
    set y [lindex $points 0 2]
  } else {
    lassign [$previous getLocation] x y
  }
  set tour {}
  while {[llength $points]} {
    set best 0
    set best_distance ""
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $points $best] inst x y
    lappend tour $inst
    set points [lreplace $points $best $best]
  }
  return $tour
}

# Each chain takes the same number of core flops as before. Inside a chain the leaves run out and back
# in rows, as the flops did in the first stitch, and a leaf that the cut shares with the next chain is
# split there.
set length [expr {($core_count + $other_count + $scan_chains - 1) / $scan_chains}]
set new_members {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set part [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set runs {}
  foreach inst $part {
    dict lappend runs [[$inst findITerm CLK] getNet] $inst
  }
  set nets [lmap entry [lsort -integer -index 0 [lmap net [dict keys $runs] {list [centre_across $net] $net}]] {lindex $entry 1}]
  set members {}
  if {[llength $nets]} {
    set extent [expr {[centre_across [lindex $nets end]] - [centre_across [lindex $nets 0]]}]
    set rows [expr {2 * max(1, round($extent / (2.0 * $row_pitch)))}]
    set per_row [expr {([llength $nets] + $rows - 1) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
      set row_nets [lrange $nets [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
      set row_nets [lmap entry [lsort -integer -index 0 $direction [lmap net $row_nets {list [centre_along $net] $net}]] {lindex $entry 1}]
      foreach net $row_nets {
        lappend members {*}[nearest_tour [dict get $runs $net] [lindex $members end]]
      }
    }
  }
  lappend new_members $members
}

# what feeds each chain's first core flop, and what its last one drives
proc scan_head {chain} {
  global block scan_first_port
  set net [[$block findBTerm scan_in\[[expr {$scan_first_port + $chain}]\]] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}
proc scan_tail {chain} {
  global block
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_${chain}_* [$inst getName]]} {
      return [$inst findITerm D]
    }
  }
  return [[$block findInst scan_out_gate_$chain] findITerm A]
}

set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [scan_head $chain]
  lappend tails [scan_tail $chain]
}
foreach members $new_members {
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
}
set leaf_links {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [lindex $heads $chain]
  set previous_inst ""
  foreach inst [lindex $new_members $chain] {
    [$inst findITerm SI] connect $previous
    if {$previous_inst ne "" && [[$inst findITerm CLK] getNet] ne [[$previous_inst findITerm CLK] getNet]} {
      lappend leaf_links [list $previous_inst $inst]
    }
    set previous_inst $inst
    set previous [[$inst findITerm QN] getNet]
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous
}

# buffers and inverters that fed only scan inputs of the first stitch now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
      odb::dbNet_destroy $input
    }
    incr removed
    set found 1
  }
}
puts "scan: $core_count core flops in [dict size $leaves] leaves stitched again, [llength $leaf_links] links between leaves, $removed cells that fed only scan inputs removed"
