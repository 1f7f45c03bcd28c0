set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc port_net {block name} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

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

set core_flops [by_across [expr {[dict exists $domains clk] ? [dict get $domains clk] : {}}]]
set other_flops {}
dict for {clock insts} $domains {
  if {$clock ne "clk"} {
    lappend other_flops {*}$insts
  }
}
set total [expr {[llength $core_flops] + [llength $other_flops]}]
set length [expr {($total + $scan_chains - 1) / $scan_chains}]
set row_pitch [dbu 10.0]
set chain_members {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set core_part [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set members [out_and_back $core_part $row_pitch]
  if {$chain == $scan_chains - 1} {
    lappend members {*}[out_and_back $other_flops $row_pitch]
  }
  lappend chain_members $members
}

# chains: scan_in, flops QN to SI, a lockup latch where the clock changes, scan_out gated by scan_en
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chain_members $chain]
  set port [expr {$scan_first_port + $chain}]
  set previous [port_net $block scan_in\[$port\]]
  set previous_clock ""
  foreach inst $members {
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [dict get $clock_of $inst]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      # the latch holds the last bit of the old domain for half a cycle, so the new domain cannot race it
      set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] scan_lockup_${chain}_$lockups]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock_net
      set previous [new_net $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net $block scan_chain_${chain}_[$inst getId]]
      [$inst findITerm QN] connect $previous
    }
    set previous_clock $clock
    set previous_clock_net $clock_net
  }

  set out_term [$block findBTerm scan_out\[$port\]]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
  }
  set gate [odb::dbInst_create $block [$db findMaster $scan_output_gate] scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set out_net [new_net $block scan_out_$chain]
  [$gate findITerm Y] connect $out_net
  $out_term connect $out_net
  # the gate sits at its port, so that scan_en reaches it on a short wire
  set port_box [$out_term getBBox]
  $gate setLocation [expr {min(max([$port_box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [[$gate getMaster] getWidth])}] \
    [expr {min(max([$port_box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [[$gate getMaster] getHeight])}]
  $gate setPlacementStatus PLACED

  # drop the tie cell that held scan_out low, once nothing else reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $chain: [llength $members] flops from scan_in\[$port\] to scan_out\[$port\]"
}
puts "scan: $total flops in $scan_chains chains from the $edge edge, $lockups lockup latches"
