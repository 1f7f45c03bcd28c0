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

source flow/scan_geometry.tcl

set core_flops [by_across [expr {[dict exists $domains clk] ? [dict get $domains clk] : {}}]]
set other_flops {}
dict for {clock insts} $domains {
  if {$clock ne "clk"} {
    lappend other_flops {*}$insts
  }
}
set total [expr {[llength $core_flops] + [llength $other_flops]}]
set length [expr {($total + $scan_chains - 1) / $scan_chains}]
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
