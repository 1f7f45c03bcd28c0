source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_dplace"}]
read_libraries
read_db $build/$stage.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc um {value} {
  format %.2f [microns $value]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# limits of the specification
set utilization_tolerance 0.02
set slvt_limit 0.28
set channel_limit 12.0
set balance_limit 0.05
set top_signal_layer [dict get {wdma_channel M6 wdma M7} $level]
set top_supply_layer [dict get {wdma_channel M6 wdma M9} $level]

# settings
verdict [expr {$threads == 4}] settings:threads "the flow pins $threads threads"
verdict [expr {[lindex [split $signal_layers -] 1] eq $top_signal_layer}] settings:layers "signal layers $signal_layers, limit $top_signal_layer"
if {$level eq "wdma_channel"} {
  verdict [expr {$utilization_target == 0.63}] settings:utilization "outline sized for [expr {100 * $utilization_target}]%"
}

# placed area: cells, taps and macros over the core; fillers aside
set cell_area 0.0
set macro_area 0.0
set counts {L 0 R 0 SL 0}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] && [$master getType] ne "CORE_WELLTAP"} {
      dict incr counts $vt
    }
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {$unplaced == 0}] placement "$unplaced instances unplaced"
if {$level eq "wdma_channel"} {
  verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- %.0f" \
      [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
} else {
  puts [format "INFO utilization: %.1f%% of the core, partitions counted as macros" [expr {100 * $utilization}]]
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt [expr {double([dict get $counts SL]) / max(1, $cells)}]
verdict [expr {$slvt <= $slvt_limit}] slvt [format "%d of %d cells (%.1f%%), limit %.0f%%" [dict get $counts SL] $cells [expr {100 * $slvt}] [expr {100 * $slvt_limit}]]

# pins by interface and edge
proc edge_of {term} {
  global die
  set box [$term getBBox]
  set distances [list \
    [expr {[$box yMin] - [$die yMin]}] bottom [expr {[$die yMax] - [$box yMax]}] top \
    [expr {[$box xMin] - [$die xMin]}] left [expr {[$die xMax] - [$box xMax]}] right]
  set best ""
  foreach {distance side} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}
proc pin_centre_x {term} {
  set box [$term getBBox]
  microns [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {$level eq "wdma_channel"} {
  set sides {{^stream_} top {^axi_} left {^(desc|xlat|flush|drain|commit|ring|scan|test|rst|clk)} right}
} else {
  set sides {{^stream[0-3]_} top {^axi[02]_} left {^axi[13]_} right {^(cmd|iommu|ring|scan|test|rst|clk)} bottom}
}
set misplaced {}
set checked 0
set max_layer_pin ""
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  incr checked
  set expected ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set expected $side
      break
    }
  }
  set placed [edge_of $term]
  if {$expected eq "" || $placed ne $expected} {
    lappend misplaced "$name on $placed, expected [expr {$expected eq "" ? "a rule" : $expected}]"
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set routing [[$box getTechLayer] getRoutingLevel]
      if {$max_layer_pin eq "" || $routing > $max_layer_pin} {
        set max_layer_pin $routing
      }
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] pins:sides "$checked signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
set signal_limit [[$tech findLayer $top_signal_layer] getRoutingLevel]
verdict [expr {$max_layer_pin <= $signal_limit}] pins:layers "highest pin layer M$max_layer_pin, limit $top_signal_layer"

if {$level eq "wdma_channel"} {
  # clock at the middle of the east edge
  set clock_box [[$block findBTerm clk] getBBox]
  set clock_y [microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
  verdict [expr {abs($clock_y - $die_height / 2) <= 2.0}] pins:clock [format "clk at y %.2f, middle %.2f" $clock_y [expr {$die_height / 2}]]
}

# the routing level of a wire or of the top of a via
proc shape_level {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getRoutingLevel]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  [$via getTopLayer] getRoutingLevel
}

# pieces of a routed wire as {routing level, x1 y1 x2 y2}: each segment, and each via at its point
proc wire_pieces {wire} {
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        lassign $last lx ly
        lappend pieces [list [[$decoder getLayer] getRoutingLevel] [expr {min($x, $lx)}] [expr {min($y, $ly)}] [expr {max($x, $lx)}] [expr {max($y, $ly)}]]
      }
      set last [list $x $y]
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] && [llength $last]} {
      lappend pieces [list [[$decoder getLayer] getRoutingLevel] {*}$last {*}$last]
    }
  }
  return $pieces
}

# wires and straps on allowed layers
set supply_limit [[$tech findLayer $top_supply_layer] getRoutingLevel]
set highest_supply 0
set highest_signal 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set highest_supply [expr {max($highest_supply, [shape_level $box])}]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach piece [wire_pieces $wire] {
      set highest_signal [expr {max($highest_signal, [lindex $piece 0])}]
    }
  }
}
verdict [expr {$highest_supply <= $supply_limit}] layers:supply "highest supply strap M$highest_supply, limit $top_supply_layer"
verdict [expr {$highest_signal <= $signal_limit}] layers:signal "highest signal wire M$highest_signal (0: not routed yet), limit $top_signal_layer"

# macros
proc orientation_of {inst} {
  $inst getOrient
}
if {$level eq "wdma_channel"} {
  set row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    lassign [$inst getLocation] x y
    lappend row [list $x $y [$inst getName] [$inst getOrient]]
  }
  set row [lsort -integer -index 0 $row]
  set problems {}
  set north [expr {[$die yMax] - [dbu 6.0]}]
  set index 0
  foreach entry $row {
    lassign $entry x y name orient
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {$orient ne $expected} {
      lappend problems "$name $orient, expected $expected"
    }
    set box [[[$block findInst $name] getBBox] getBox]
    if {[$box yMax] < $north} {
      lappend problems "$name not at the north edge"
    }
    set role [lindex $macro_row_order $index]
    set pattern [dict get $macro_patterns [expr {[string match data* $role] ? "data" : $role}]]
    if {![regexp $pattern $name -> lane] || ([string match data* $role] && "data$lane" ne $role)} {
      lappend problems "$name in the place of $role"
    }
    incr index
  }
  verdict [expr {[llength $row] == 10 && [llength $problems] == 0}] macros "[llength $row] register files west to east [lmap e $row {lindex $e 3}] [lrange $problems 0 4]"
} else {
  set problems {}
  set boxes {}
  dict for {name place} $partitions {
    set inst [$block findInst $name]
    lassign $place quadrant orientation
    if {[$inst getOrient] ne $orientation} {
      lappend problems "$name [$inst getOrient], expected $orientation"
    }
    set box [[$inst getBBox] getBox]
    dict set boxes $quadrant $box
    set east [expr {([$box xMin] + [$box xMax]) / 2 > [$die xMax] / 2}]
    set north [expr {([$box yMin] + [$box yMax]) / 2 > [$die yMax] / 2}]
    if {[string index $quadrant 0] ne [expr {$north ? "N" : "S"}] || [string index $quadrant 1] ne [expr {$east ? "E" : "W"}]} {
      lappend problems "$name not in $quadrant"
    }
  }
  verdict [expr {[llength $problems] == 0}] macros:partitions "u_channel0 to 3 [lmap n {u_channel0 u_channel1 u_channel2 u_channel3} {[$block findInst $n] getOrient}] [lrange $problems 0 3]"

  # plain channels between the north and south partitions
  set channels {}
  foreach side {W E} {
    set gap [microns [expr {[[dict get $boxes N$side] yMin] - [[dict get $boxes S$side] yMax]}]]
    lappend channels $gap
  }
  verdict [expr {[tcl::mathfunc::max {*}$channels] <= $channel_limit}] channels "[lmap c $channels {format %.2f $c}] um between north and south partitions, limit $channel_limit"

  # keep-out: no cells, no M1 to M7 shapes; M8 and M9 clear at the monitor's bump sites
  lassign $keepout_size keepout_width keepout_height
  set centre [expr {[$die xMax] / 2}]
  set keepout [list [expr {$centre - [dbu [expr {$keepout_width / 2}]]}] 0 [expr {$centre + [dbu [expr {$keepout_width / 2}]]}] [dbu $keepout_height]]
  proc overlaps {box area} {
    lassign $area x1 y1 x2 y2
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [[$inst getBBox] getBox] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  verdict [expr {[llength $intruders] == 0}] keepout:cells "[llength $intruders] instances in the keep-out [lrange $intruders 0 4]"
  set monitor_boxes {}
  set half [expr {$bump_pad / 2}]
  foreach dx {-0.5 0.5} {
    set x [expr {$centre + [dbu [expr {$dx * $bump_pitch}]]}]
    set y [dbu $bump_first_row]
    lappend monitor_boxes [list [expr {$x - [dbu $half]}] [expr {$y - [dbu $half]}] [expr {$x + [dbu $half]}] [expr {$y + [dbu $half]}]]
  }
  set low_shapes 0
  set high_shapes 0
  foreach net [$block getNets] {
    set shapes {}
    foreach swire [$net getSWires] {
      lappend shapes {*}[$swire getWires]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach piece [wire_pieces $wire] {
        lassign $piece routing x1 y1 x2 y2
        if {$routing <= 7 && $x1 < [lindex $keepout 2] && $x2 > [lindex $keepout 0] && $y1 < [lindex $keepout 3] && $y2 > [lindex $keepout 1]} {
          incr low_shapes
        }
      }
    }
    foreach box $shapes {
      set routing [shape_level $box]
      if {$routing >= 1 && $routing <= 7 && [overlaps $box $keepout]} {
        incr low_shapes
      }
      if {$routing >= 8} {
        foreach site $monitor_boxes {
          if {[overlaps $box $site]} {
            incr high_shapes
          }
        }
      }
    }
  }
  verdict [expr {$low_shapes == 0}] keepout:wires "$low_shapes M1 to M7 shapes in the keep-out"
  verdict [expr {$high_shapes == 0}] keepout:bumps "$high_shapes M8 or M9 shapes on the monitor's two bump sites"
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[overlaps $box $keepout]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set missing [lmap layer $keepout_layers {expr {$layer in $blocked ? [continue] : $layer}}]
  verdict [expr {[llength $missing] == 0}] keepout:blockages "routing blockages on [lsort -unique $blocked], missing [list $missing]"
}

# scan chains: trace each from scan_in to scan_out, through the buffers and inverter pairs of repair
proc next_hops {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found flop $inst
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found latch $inst
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        lappend found end $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
proc output_ports {net} {
  set ports [lmap term [$net getBTerms] {$term getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend ports {*}[output_ports [[$inst findITerm Y] getNet]]
    }
  }
  return $ports
}
set lengths {}
set chain_problems {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set traced 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$scan_first_port + $chain}]
  set net [[$block findBTerm scan_in\[$port\]] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    set hops [next_hops $net]
    if {[llength $hops] != 2} {
      lappend chain_problems "chain $chain breaks after $length flops ([llength $hops] successors)"
      break
    }
    lassign $hops kind inst
    if {$kind eq "end"} {
      set out [output_ports [[$inst findITerm Y] getNet]]
      if {$out ne [list "scan_out\[$port\]"]} {
        lappend chain_problems "chain $chain ends off scan_out\[$port\]"
      }
      set ended 1
      break
    } elseif {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
    } else {
      incr length
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {!$ended && [llength $chain_problems] == 0} {
    lappend chain_problems "chain $chain has no end"
  }
  lappend lengths $length
  incr traced $length
}
verdict [expr {[llength $chain_problems] == 0 && $traced == $scan_flops}] scan:chains \
  "$scan_chains chains, lengths $lengths, $traced of $scan_flops scan flops on them [lrange $chain_problems 0 3]"
set handle [open $build/scan_chains_$stage.txt w]
puts $handle $lengths
close $handle

# balance within the level, and across the levels at the top
set all $lengths
if {$level eq "wdma"} {
  # the partition's chains are those of its final database, whatever stage the top has reached
  set partition_file [file dirname $build]/wdma_channel/scan_chains_9_final.txt
  if {![file exists $partition_file]} {
    set partition_file [file dirname $build]/wdma_channel/scan_chains_$stage.txt
  }
  if {[file exists $partition_file]} {
    set handle [open $partition_file]
    set partition_lengths [string trim [read $handle]]
    close $handle
    foreach copy {0 1 2 3} {
      lappend all {*}$partition_lengths
    }
  } else {
    verdict 0 scan:partition "no chain lengths of the partition in $partition_file"
  }
}
set longest [tcl::mathfunc::max {*}$all]
set shortest [tcl::mathfunc::min {*}$all]
set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
verdict [expr {$spread <= $balance_limit}] scan:balance [format "%d chains from %d to %d flops, spread %.1f%%, limit %.0f%%" \
  [llength $all] $shortest $longest [expr {100 * $spread}] [expr {100 * $balance_limit}]]

puts "$failures failures"
exit [expr {$failures ? 1 : 0}]
