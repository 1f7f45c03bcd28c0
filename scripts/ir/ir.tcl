proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc microns {value} {
  expr {$value / double([[ord::get_db] getDbuPerMicron])}
}

proc read_pairs {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set handle [open $path]
  set pairs [dict create]
  while {[gets $handle line] >= 0} {
    if {[llength $line] >= 2} {
      dict set pairs [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $handle
  return $pairs
}

# the window's toggle rate (transitions a clk cycle) and duty of every RTL bit of one level
proc read_rates {path} {
  set rates [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
      error "$path: cannot read the line '$line'"
    }
    dict set rates [lindex $fields 0] [lrange $fields 1 2]
  }
  close $handle
  return $rates
}

# a partition run's power map, in tiles of the copies here
proc read_map {folder width height columns rows} {
  set map [dict create]
  set handle [open $folder/power_map.csv]
  lassign [lrange [split [gets $handle] ,] 3 4] map_width map_height
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 3} {
      error "$folder/power_map.csv: cannot read the line '$line'"
    }
    lassign $fields column row mw
    set key [list [expr {min($column, $columns - 1)}] [expr {min($row, $rows - 1)}]]
    dict set map $key [expr {([dict exists $map $key] ? [dict get $map $key] : 0.0) + $mw}]
  }
  close $handle
  if {abs($width - $map_width) > 0.01 || abs($height - $map_height) > 0.01} {
    error [format "the power map of %s is of a %s x %s um outline, the copies here are %.3f x %.3f um" $folder $map_width $map_height $width $height]
  }
  return $map
}

set level [setting IR_LEVEL ""]
set layout [setting IR_LAYOUT ""]
if {$level eq "" || ![file exists $layout]} {
  error "IR_LEVEL and an existing IR_LAYOUT (.odb or .def) are required"
}
set out [setting IR_OUT build/ir/$level]
file mkdir $out
foreach name {summary.txt power.txt power_map.csv instances.tsv floorplan.txt activity.txt
              VDD.voltage.csv VSS.voltage.csv VDD.vsrc VSS.vsrc} {
  file delete $out/$name
}

# current model: virus (the workload's window), vectorless (one transition a cycle) or density
set density [setting IR_DENSITY_MW_MM2 ""]
set model [expr {$density ne "" ? "density" : [setting IR_MODEL virus]}]
if {$model ni {virus vectorless density}} {
  error "IR_MODEL is virus, vectorless or density, not $model"
}
set activity_file [setting IR_ACTIVITY ""]
if {$model eq "virus" && ![file exists $activity_file]} {
  error "the virus model needs the window's activity (IR_ACTIVITY), and '$activity_file' does not exist"
}
set spef [setting IR_SPEF ""]
if {$spef ne "" && ![file exists $spef]} {
  error "IR_SPEF names $spef, which does not exist"
}

# layout and libraries; the flow's settings come first, so that the values below stand
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
if {$density eq "" || [file extension $layout] ne ".odb"} {
  set ::env(LEVEL) $level
  source flow/setup.tcl
  read_libraries TT
} else {
  # set_layer_rc takes its resistance unit from Liberty
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
}
set_thread_count [setting IR_THREADS 3]
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

# the check's own settings
set scale [setting IR_SCALE 1.25]
set current_factor [setting IR_CURRENT_FACTOR 1.0]
set vectorless_activity 1.0
set sram_mw [setting IR_SRAM_MW 2.5]
set partition_master wdma_channel
set partition_runs [setting IR_PARTITIONS ""]
set spread_fanout 32
set tile_um 5.4
set supply 0.7
set clock_name clk
set least_matched 0.95

# bumps: checkerboard about the die's vertical centre line, pads on the top straps
set bump_pitch 50.0
set bump_first_row 25.0
set bump_pad [setting IR_BUMP_PAD 16.0]
set bump_file [setting IR_BUMPS [file join [file dirname $layout] bumps.csv]]
set top_layer M9

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

# wire resistance: the platform leaves M8 and M9 at zero, so the extraction rules' values are set
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set tech [[ord::get_db] getTech]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set ohms [[$tech findLayer $layer_name] getResistance]
  if {$ohms < 0.01 || $ohms > 10} {
    error "$layer_name has $ohms ohm a square, not a resistance of the kit"
  }
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# partition copies and the run whose power map each one draws
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]}
}]
set run_of [dict create]
foreach inst $partitions {
  set name [$inst getName]
  foreach entry $partition_runs {
    lassign [split $entry =] pattern folder
    if {[string match $pattern $name]} {
      dict set run_of $name $folder
      break
    }
  }
  if {$model ne "density" && ![dict exists $run_of $name]} {
    error "IR_PARTITIONS names no partition run for $name"
  }
}

# instance power at the virus, in mW
set virus_mw [dict create]
set cell_mw 0.0
set sram_total_mw 0.0
set partition_total_mw 0.0
set spread_mw 0.0
set spread_nets 0
set activity_note "none"
if {$density ne ""} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set virus_mw [$inst getName] [expr {$density * $area * 1e-6}]
  }
  set cell_mw [tcl::mathop::+ {*}[dict values $virus_mw]]
} else {
  read_timing
  if {$spef ne ""} {
    read_spef $spef
  } elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  } else {
    estimate_parasitics -placement
  }
  set clock [get_clocks $clock_name]
  if {$clock eq ""} {
    error "the constraints define no clock $clock_name"
  }

  if {$model eq "virus"} {
    # the window's toggle rate (transitions a clk cycle) and duty of every RTL bit
    set rates [read_rates $activity_file]

    # Every register output takes the rate and duty of its RTL bit. Synthesis keeps register names and
    # adds a suffix of its own ($_DFF_P_ and the like), which is taken off. QN carries the bit inverted.
    # A clock gate is an instance of the RTL too, so its GCLK takes the rate of the RTL's gated clock,
    # where the timer would guess it from the enable's rate alone.
    set registers 0
    set matched 0
    set gates 0
    set missing {}
    foreach inst [get_cells *] {
      set db_inst [sta::sta_to_db_inst $inst]
      if {![[$db_inst getMaster] isSequential]} continue
      set outputs [lmap pin [get_pins -of_objects $inst -filter "direction == output"] {
        expr {[get_property $pin lib_pin_name] in {Q QN GCLK} ? $pin : [continue]}
      }]
      if {![llength $outputs]} continue
      incr registers
      set name [string map {\\ {}} [$db_inst getName]]
      regsub {\$_[A-Za-z0-9_]+$} $name {} key
      set gate [expr {[get_property [lindex $outputs 0] lib_pin_name] eq "GCLK"}]
      if {$gate} {
        append key .GCLK
      }
      if {![dict exists $rates $key]} {
        lappend missing $name
        continue
      }
      lassign [dict get $rates $key] rate duty
      foreach pin $outputs {
        set pin_duty [expr {[get_property $pin lib_pin_name] eq "QN" ? 1.0 - $duty : $duty}]
        set_power_activity -pins $pin -activity $rate -duty $pin_duty -clock $clock_name
      }
      incr matched
      incr gates $gate
    }

    # inputs; the clocks keep their own activity
    set ports 0
    set missing_ports {}
    foreach port [all_inputs] {
      set name [string map {\\ {}} [get_full_name $port]]
      if {$name in {clk ring_clk}} continue
      if {![dict exists $rates $name]} {
        lappend missing_ports $name
        continue
      }
      lassign [dict get $rates $name] rate duty
      set_power_activity -input_ports $port -activity $rate -duty $duty -clock $clock_name
      incr ports
    }

    # Outputs of the memories and of the partitions. The timer carries no activity through a block, so
    # without a rate of its own each block output stays still, and so do the cells that it drives: at the
    # top that left the partitions' output port buffers and the repeaters of their nets at next to no
    # power. A memory output takes the rate of its RTL pin, a partition output that of its port in
    # the channel that the copy's own run read.
    set block_outputs 0
    set block_matched 0
    set missing_blocks {}
    set partition_rates [dict create]
    foreach inst [get_cells *] {
      set db_inst [sta::sta_to_db_inst $inst]
      set master [$db_inst getMaster]
      if {![$master isBlock]} continue
      set name [string map {\\ {}} [$db_inst getName]]
      if {[$master getName] eq $partition_master} {
        set run_activity [lindex [dict get [read_pairs [dict get $run_of [$db_inst getName]]/activity.txt] activity_file] 0]
        if {![dict exists $partition_rates $run_activity]} {
          dict set partition_rates $run_activity [read_rates $run_activity]
        }
        set block_rates [dict get $partition_rates $run_activity]
        set prefix ""
      } else {
        set block_rates $rates
        set prefix $name.
      }
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        incr block_outputs
        set key $prefix[string map {\\ {}} [get_property $pin lib_pin_name]]
        if {![dict exists $block_rates $key]} {
          lappend missing_blocks $name/[get_property $pin lib_pin_name]
          continue
        }
        lassign [dict get $block_rates $key] rate duty
        set_power_activity -pins $pin -activity $rate -duty $duty -clock $clock_name
        incr block_matched
      }
    }

    set handle [open $out/activity.txt w]
    puts $handle "activity_file $activity_file\nregisters $registers\nmatched $matched\nclock_gates $gates\ninputs $ports\ninputs_missing [llength $missing_ports]\nblock_outputs $block_outputs\nblock_outputs_matched $block_matched"
    foreach name [lrange $missing 0 199] {
      puts $handle "missing $name"
    }
    foreach name $missing_ports {
      puts $handle "missing_input $name"
    }
    foreach name $missing_blocks {
      puts $handle "missing_block_output $name"
    }
    close $handle
    puts "activity: $matched of $registers registers ($gates clock gates), $ports inputs and $block_matched of $block_outputs block outputs take the window's rates, [llength $missing_ports] inputs have none"
    if {$registers == 0 || $matched < $least_matched * $registers} {
      error "only $matched of $registers registers have an RTL bit of their name in $activity_file"
    }
    if {[llength $missing_ports]} {
      error "inputs without a rate in $activity_file: [lrange $missing_ports 0 9]"
    }
    if {[llength $missing_blocks]} {
      error "[llength $missing_blocks] of $block_outputs block outputs have no rate, among them [join [lrange $missing_blocks 0 4] {, }]"
    }
    set activity_note "$matched of $registers registers"
  } else {
    set_power_activity -global -activity $vectorless_activity -clock $clock_name
    set activity_note "$vectorless_activity on every net"
  }
  # newer releases name the corner a scene
  set corner [expr {[llength [info commands sta::cmd_corner]] ? [sta::cmd_corner] : [sta::cmd_scene]}]

  set switching_mw [dict create]
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [$db_inst getName]
    set master [$db_inst getMaster]
    if {[$master getName] eq $partition_master} {
      set partition_mw [lindex [dict get [read_pairs [dict get $run_of $name]/power.txt] power_mw] 0]
      dict set virus_mw $name $partition_mw
      set partition_total_mw [expr {$partition_total_mw + $partition_mw}]
    } elseif {[$master isBlock]} {
      dict set virus_mw $name $sram_mw
      set sram_total_mw [expr {$sram_total_mw + $sram_mw}]
    } else {
      lassign [sta::instance_power $inst $corner] internal switching leakage total
      dict set virus_mw $name [expr {$total * 1e3}]
      dict set switching_mw $name [expr {$switching * 1e3}]
      set cell_mw [expr {$cell_mw + $total * 1e3}]
    }
  }

  # before the tree and repair, a net of high fanout has no buffers yet, so the switching
  # power of its driver is shared out over its sinks, where those buffers will stand
  if {!$routed} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] <= $spread_fanout + 1} continue
      set driver ""
      set sinks {}
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} {
          set driver $name
        } elseif {[$iterm isInputSignal]} {
          lappend sinks $name
        }
      }
      if {$driver eq "" || ![dict exists $switching_mw $driver] || [llength $sinks] == 0} continue
      set moved [dict get $switching_mw $driver]
      dict set switching_mw $driver 0.0
      dict set virus_mw $driver [expr {[dict get $virus_mw $driver] - $moved}]
      set share [expr {$moved / [llength $sinks]}]
      foreach sink $sinks {
        dict set virus_mw $sink [expr {[dict get $virus_mw $sink] + $share}]
      }
      set spread_mw [expr {$spread_mw + $moved}]
      incr spread_nets
    }
  }
}

set total_mw [tcl::mathop::+ {*}[dict values $virus_mw]]
if {$total_mw <= 0} {
  error "the current model gives no power"
}

# outline, partitions, memories and blockages, for the maps
set die [$block getDieArea]
set handle [open $out/floorplan.txt w]
puts $handle [format "die %.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set kind [expr {[$master getName] eq $partition_master ? "partition" : "macro"}]
  puts $handle [format "%s %s %s %s %.3f %.3f %.3f %.3f" $kind [string map {\\ {}} [$inst getName]] [$master getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle [format "blockage %.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $handle

# the partition's power map in its own coordinates, in tiles of its strap pitch; a macro is spread over its outline
if {$level eq $partition_master} {
  set tiles [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $virus_mw $name]} continue
    set mw [dict get $virus_mw $name]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {![[$inst getMaster] isBlock]} {
      set key [list [expr {int((($x0 + $x1) / 2) / $tile_um)}] [expr {int((($y0 + $y1) / 2) / $tile_um)}]]
      dict set tiles $key [expr {([dict exists $tiles $key] ? [dict get $tiles $key] : 0.0) + $mw}]
      continue
    }
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    for {set i [expr {int($x0 / $tile_um)}]} {$i * $tile_um < $x1} {incr i} {
      for {set j [expr {int($y0 / $tile_um)}]} {$j * $tile_um < $y1} {incr j} {
        set overlap [expr {(min($x1, ($i + 1) * $tile_um) - max($x0, $i * $tile_um)) * (min($y1, ($j + 1) * $tile_um) - max($y0, $j * $tile_um))}]
        set key [list $i $j]
        dict set tiles $key [expr {([dict exists $tiles $key] ? [dict get $tiles $key] : 0.0) + $mw * $overlap / $area}]
      }
    }
  }
  set die [$block getDieArea]
  set handle [open $out/power_map.csv w]
  puts $handle [format "column,row,mw,%.3f,%.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  dict for {key mw} $tiles {
    puts $handle "[join $key ,],[format %.6g $mw]"
  }
  close $handle
}

# the analyzer sees a partition as one block with no place for its current, so each copy is
# replaced by tiles of its strap pitch that carry the pieces of its pins and of its own run's power map
set tile_count 0
if {[llength $partitions]} {
  # pin pieces of each tile, in the partition's own coordinates
  set master [[lindex $partitions 0] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set pin_boxes [dict create VDD {} VSS {}]
  foreach mterm [$master getMTerms] {
    set net_name [$mterm getName]
    if {![dict exists $pin_boxes $net_name]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend pin_boxes $net_name [list [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  # the last column and row of tiles take the remainder, so that every tile holds pieces of both pins
  set columns [expr {max(1, int(floor($width / $tile_um + 1e-6)))}]
  set rows [expr {max(1, int(floor($height / $tile_um + 1e-6)))}]
  set shapes [dict create]
  set lef [open $out/partition_tiles.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x0 [expr {$i * $tile_um}]
      set y0 [expr {$j * $tile_um}]
      set x1 [expr {$i == $columns - 1 ? $width : $x0 + $tile_um}]
      set y1 [expr {$j == $rows - 1 ? $height : $y0 + $tile_um}]
      set text ""
      dict for {net_name boxes} $pin_boxes {
        set rects ""
        foreach box $boxes {
          lassign $box layer bx0 by0 bx1 by1
          set cx0 [expr {max($bx0, $x0)}]
          set cy0 [expr {max($by0, $y0)}]
          set cx1 [expr {min($bx1, $x1)}]
          set cy1 [expr {min($by1, $y1)}]
          if {$cx0 < $cx1 && $cy0 < $cy1} {
            append rects [format "      LAYER %s ;\n        RECT %.4f %.4f %.4f %.4f ;\n" $layer [expr {$cx0 - $x0}] [expr {$cy0 - $y0}] [expr {$cx1 - $x0}] [expr {$cy1 - $y0}]]
          }
        }
        if {$rects ne ""} {
          set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
          append text "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n$rects    END\n  END $net_name\n"
        }
      }
      set signature [list [expr {$x1 - $x0}] [expr {$y1 - $y0}] $text]
      if {![dict exists $shapes $signature]} {
        set tile_master ir_tile_[dict size $shapes]
        dict set shapes $signature $tile_master
        puts $lef [format "MACRO %s\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE %.4f BY %.4f ;\n%sEND %s" $tile_master [expr {$x1 - $x0}] [expr {$y1 - $y0}] $text $tile_master]
      }
      dict set tile_of [list $i $j] [list [dict get $shapes $signature] $x0 $y0 $x1 $y1]
    }
  }
  puts $lef "END LIBRARY"
  close $lef
  # power map of each copy: its own run's, or a uniform one in the density model
  set maps [dict create]
  foreach inst $partitions {
    set name [$inst getName]
    if {$density ne ""} {
      set map [dict create]
      dict for {key tile} $tile_of {
        lassign $tile tile_master x0 y0 x1 y1
        dict set map $key [expr {$density * ($x1 - $x0) * ($y1 - $y0) * 1e-6}]
      }
    } else {
      set map [read_map [dict get $run_of $name] $width $height $columns $rows]
    }
    set map_mw [tcl::mathop::+ {*}[dict values $map]]
    if {abs($map_mw - [dict get $virus_mw $name]) > 1e-3 * $map_mw} {
      error "the power map of $name sums to $map_mw mW, not [dict get $virus_mw $name]"
    }
    dict set maps $name $map
  }
  read_lef $out/partition_tiles.lef
  set library [[ord::get_db] findLib partition_tiles]

  foreach inst $partitions {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set origin_x [expr {[$box xMin] / double($dbu)}]
    set origin_y [expr {[$box yMin] / double($dbu)}]
    set prefix [$inst getName]
    set map [dict get $maps $prefix]
    dict unset virus_mw $prefix
    # Nets that the flow holds under dont_touch stop the partition's removal (ODB-0372). This session
    # writes no layout, so the hold is lifted here.
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    dict for {key tile} $tile_of {
      lassign $tile tile_master x0 y0 x1 y1
      switch $orient {
        R0 { set x [expr {$origin_x + $x0}]; set y [expr {$origin_y + $y0}] }
        MY { set x [expr {$origin_x + $width - $x1}]; set y [expr {$origin_y + $y0}] }
        MX { set x [expr {$origin_x + $x0}]; set y [expr {$origin_y + $height - $y1}] }
        R180 { set x [expr {$origin_x + $width - $x1}]; set y [expr {$origin_y + $height - $y1}] }
        default { error "partition $prefix has orientation $orient" }
      }
      set name $prefix.ir_tile_[join $key _]
      set tile_inst [odb::dbInst_create $block [$library findMaster $tile_master] $name]
      $tile_inst setOrient $orient
      $tile_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $tile_inst setPlacementStatus FIRM
      foreach net_name {VDD VSS} {
        set iterm [$tile_inst findITerm $net_name]
        if {$iterm ne "NULL"} {
          $iterm connect [$block findNet $net_name]
        }
      }
      if {[dict exists $map $key]} {
        foreach net_name {VDD VSS} {
          if {[$tile_inst findITerm $net_name] eq "NULL"} {
            error "partition tile $name draws power but has no $net_name pin"
          }
        }
        dict set virus_mw $name [dict get $map $key]
      }
      incr tile_count
    }
  }
}

# every instance that draws current, at the model's power
set handle [open $out/instances.tsv w]
puts $handle "instance\tmaster\tx_um\ty_um\tmw"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $virus_mw $name] || [dict get $virus_mw $name] <= 0} continue
  set box [$inst getBBox]
  puts $handle [format "%s\t%s\t%.3f\t%.3f\t%.6g" [string map {\\ {}} $name] [[$inst getMaster] getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [dict get $virus_mw $name]]
}
close $handle

dict for {name mw} $virus_mw {
  if {$mw > 0} {
    set_pdnsim_inst_power -inst $name -power [expr {$mw * $scale * $current_factor * 1e-3}]
  }
}
set handle [open $out/power.txt w]
puts $handle [format "model %s\npower_mw %.4f\nscaled_mw %.4f\nscale %s\ncurrent_factor %s\ncell_mw %.4f\nsram_mw %.4f\npartition_mw %.4f\nspread_mw %.4f\nspread_nets %d\nactivity %s\ndensity_mw_mm2 %s" \
  $model $total_mw [expr {$total_mw * $scale}] $scale $current_factor $cell_mw $sram_total_mw $partition_total_mw $spread_mw $spread_nets \
  [list $activity_note] [expr {$density eq "" ? "none" : $density}]]
close $handle
puts [format "%s power %.1f mW (cells %.1f, memories %.1f, partitions %.1f in %d tiles), analysed at %.1f mW" \
  $model $total_mw $cell_mw $sram_total_mw $partition_total_mw $tile_count [expr {$total_mw * $scale * $current_factor}]]

# the self-test's damaged grid: every supply wire of one layer taken out, its vias left
set removed_layer [setting IR_REMOVE_LAYER ""]
if {$removed_layer ne ""} {
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $removed_layer} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  if {$removed == 0} {
    error "the grid has no supply wire on $removed_layer to take out"
  }
  puts "grid: $removed supply wires on $removed_layer taken out"
}

# feed points: the partition at its supply pins, the top at its bumps
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre [expr {($die_width + [$die xMin] / double($dbu)) / 2}]
set sources [dict create VDD {} VSS {}]
set monitor_sites {}
if {$level eq $partition_master} {
  foreach net_name {VDD VSS} {
    set pins 0
    foreach bterm [[$block findNet $net_name] getBTerms] {
      incr pins [llength [$bterm getBPins]]
    }
    if {$pins == 0} {
      error "$net_name has no supply pins to feed the partition from"
    }
  }
} else {
  set half [expr {$bump_pad / 2}]
  set bump_columns [expr {int(floor(($centre - $half) / $bump_pitch))}]
  for {set i [expr {-$bump_columns - 1}]} {$i <= $bump_columns} {incr i} {
    set x [expr {$centre + ($i + 0.5) * $bump_pitch}]
    if {$x - $half < 0 || $x + $half > $die_width} continue
    for {set j 0} {$bump_first_row + $j * $bump_pitch + $half <= $die_height} {incr j} {
      set y [expr {$bump_first_row + $j * $bump_pitch}]
      # the two sites beside the keep-out carry the monitor's supply
      if {$j == 0 && ($i == 0 || $i == -1)} {
        lappend monitor_sites [list $x $y]
        continue
      }
      set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      dict lappend sources $net_name [list $x $y]
    }
  }

  if {[llength [dict get $sources VDD]] == 0 || [llength [dict get $sources VSS]] == 0} {
    error "the die holds no bump site of one rail"
  }

  # the grid stage's own list of bump sites must be the same
  if {![file exists $bump_file]} {
    error "the list of bump sites $bump_file is missing"
  }
  set ours [lsort [concat {*}[lmap net_name {VDD VSS} {
    lmap site [dict get $sources $net_name] { format "%s %.2f %.2f" $net_name {*}$site }
  }]]]
  set handle [open $bump_file]
  gets $handle
  set theirs {}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] net_name x y
    lappend theirs [format "%s %.2f %.2f" $net_name $x $y]
  }
  close $handle
  if {$ours ne [lsort $theirs]} {
    error "the bump sites of $bump_file are not those of the specification"
  }

  # every bump must land on a top strap of its own net
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $top_layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach site [dict get $sources $net_name] {
      lassign $site x y
      set x0 [expr {round(($x - $half) * $dbu)}]
      set x1 [expr {round(($x + $half) * $dbu)}]
      set y0 [expr {round(($y - $half) * $dbu)}]
      set y1 [expr {round(($y + $half) * $dbu)}]
      set found 0
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
          set found 1
          break
        }
      }
      if {!$found} {
        error [format "%s bump at (%.1f, %.1f) has no %s strap of its net under its pad" $net_name $x $y $top_layer]
      }
    }
  }
}

set handle [open $out/floorplan.txt a]
foreach net_name {VDD VSS} {
  foreach site [dict get $sources $net_name] {
    puts $handle [format "bump %s %.3f %.3f %.3f" $net_name {*}$site $bump_pad]
  }
}
foreach site $monitor_sites {
  puts $handle [format "bump monitor %.3f %.3f %.3f" {*}$site $bump_pad]
}
close $handle

# static solution per rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set handle [open $out/summary.txt.part w]
puts $handle "level $level\nlayout $layout\nmodel $model\nsupply_v $supply\nscale $scale\ncurrent_factor $current_factor\nremoved_layer [expr {$removed_layer eq "" ? "none" : $removed_layer}]\nbump_pad_um $bump_pad"
foreach net_name {VDD VSS} {
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set options [list -net $net_name -voltage_file $out/$net_name.voltage.csv]
  if {[llength [dict get $sources $net_name]]} {
    set vsrc [open $out/$net_name.vsrc w]
    foreach site [dict get $sources $net_name] {
      puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" {*}$site $bump_pad $voltage]
    }
    close $vsrc
    lappend options -vsrc $out/$net_name.vsrc
    puts $handle "bumps_$net_name [llength [dict get $sources $net_name]]"
  }
  file delete $out/$net_name.voltage.csv
  analyze_power_grid {*}$options
  if {![file exists $out/$net_name.voltage.csv]} {
    error "no voltages written for $net_name"
  }
}
puts $handle "die_um $die_width $die_height"
close $handle

# written last, so that a run cut short leaves no summary
file rename -force $out/summary.txt.part $out/summary.txt
