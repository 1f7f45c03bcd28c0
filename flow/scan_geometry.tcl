set block [ord::get_db_block]

# scan flops by clock domain, read before the netlist changes
set domains {}
set clock_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] has clocks {$clocks}"
  }
  dict lappend domains [lindex $clocks 0] $inst
  dict set clock_of $inst [lindex $clocks 0]
}

# Each chain takes one band of flops across the scan ports' edge and runs out and back in an even number of
# rows, so that it starts and ends near its ports. The ring flops close the last chain, so that a chain
# changes clock at most once.
set die [$block getDieArea]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[$block findBTerm scan_in\[[expr {$scan_first_port + $chain}]\]] eq "NULL"} {
    error "no port scan_in\[[expr {$scan_first_port + $chain}]\] for scan chain $chain of $scan_chains"
  }
}
set port_x 0
set port_y 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set box [[$block findBTerm scan_in\[[expr {$scan_first_port + $chain}]\]] getBBox]
  incr port_x [expr {([$box xMin] + [$box xMax]) / 2 / $scan_chains}]
  incr port_y [expr {([$box yMin] + [$box yMax]) / 2 / $scan_chains}]
}
set edges [list [expr {$port_x - [$die xMin]}] west [expr {[$die xMax] - $port_x}] east \
  [expr {$port_y - [$die yMin]}] south [expr {[$die yMax] - $port_y}] north]
set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]

# distance from the ports' edge, and place along it
proc along {inst} {
  global edge die
  lassign [$inst getLocation] x y
  dict get [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]] $edge
}
proc across {inst} {
  global edge
  lassign [$inst getLocation] x y
  expr {$edge in {west east} ? $y : $x}
}
proc by_across {insts} {
  lmap entry [lsort -integer -index 0 [lmap inst $insts {list [across $inst] $inst}]] {lindex $entry 1}
}
proc out_and_back {insts row_pitch} {
  if {![llength $insts]} {
    return {}
  }
  set sorted [by_across $insts]
  set extent [expr {[across [lindex $sorted end]] - [across [lindex $sorted 0]]}]
  set rows [expr {2 * max(1, round($extent / (2.0 * $row_pitch)))}]
  set per_row [expr {([llength $sorted] + $rows - 1) / $rows}]
  set ordered {}
  for {set row 0} {$row < $rows} {incr row} {
    set members [lrange $sorted [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    set keyed [lmap inst $members {list [along $inst] $inst}]
    set keyed [lsort -integer -index 0 {*}[expr {$row % 2 ? "-decreasing" : ""}] $keyed]
    lappend ordered {*}[lmap entry $keyed {lindex $entry 1}]
  }
  return $ordered
}
set row_pitch [dbu 10.0]
