proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set level [setting IR_LEVEL ""]
set layout [setting IR_LAYOUT ""]
if {$level eq "" || ![file exists $layout]} {
  error "IR_LEVEL and an existing IR_LAYOUT (.odb or .def) are required"
}
set out [setting IR_OUT build/ir/$level]
file mkdir $out
foreach name {summary.txt power.txt power_map.csv VDD.voltage.csv VSS.voltage.csv VDD.vsrc VSS.vsrc} {
  file delete $out/$name
}

# layout and libraries; the flow's settings come first, so that the values below stand
set density [setting IR_DENSITY_MW_MM2 ""]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
if {$density eq "" || [file extension $layout] ne ".odb"} {
  set ::env(LEVEL) $level
  source flow/setup.tcl
  read_libraries TT
} else {
  # set_layer_rc takes its resistance unit from Liberty
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
}
set_thread_count 4
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

# current model: the virus power times the margin factor
set scale [setting IR_SCALE 1.25]
set activity [setting IR_ACTIVITY 1.0]
set propagate [setting IR_PROPAGATE 0]
set sram_mw [setting IR_SRAM_MW 2.5]
set partition_master wdma_channel
set partition_power [setting IR_PARTITION_POWER build/ir/wdma_channel/power.txt]
set spread_fanout 32
set tile_um 5.4
set supply 0.7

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

# instance power at the virus, in mW
set virus_mw [dict create]
set cell_mw 0.0
set sram_total_mw 0.0
set partition_total_mw 0.0
set spread_mw 0.0
set spread_nets 0
if {$density ne ""} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set virus_mw [$inst getName] [expr {$density * $area * 1e-6}]
  }
  set cell_mw [tcl::mathop::+ {*}[dict values $virus_mw]]
} else {
  read_timing
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
  if {$propagate} {
    set_power_activity -input -activity $activity
  } else {
    set_power_activity -global -activity $activity
  }
  # newer OpenROAD releases name the corner a scene
  set corner [expr {[llength [info commands sta::cmd_corner]] ? [sta::cmd_corner] : [sta::cmd_scene]}]
  set partition_mw ""

  set switching_mw [dict create]
  foreach inst [get_cells *] {
    set odb_inst [sta::sta_to_db_inst $inst]
    set name [$odb_inst getName]
    set master [$odb_inst getMaster]
    if {[$master getName] eq $partition_master} {
      if {$partition_mw eq ""} {
        if {![file exists $partition_power]} {
          error "no partition power figure: $partition_power is missing"
        }
        set handle [open $partition_power]
        set partition_mw [dict get [read $handle] virus_mw]
        close $handle
      }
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

set total_mw [tcl::mathop::+ {*}[dict values $virus_mw]]
if {$total_mw <= 0} {
  error "the current model gives no power"
}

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
# replaced by tiles of its strap pitch that carry the pieces of its pins and of its power map
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]}
}]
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
  # power map: the partition's own, or a uniform one in the density model
  set map [dict create]
  if {$density ne ""} {
    dict for {key tile} $tile_of {
      lassign $tile tile_master x0 y0 x1 y1
      dict set map $key [expr {$density * ($x1 - $x0) * ($y1 - $y0) * 1e-6}]
    }
  } else {
    set map_file [file join [file dirname $partition_power] power_map.csv]
    if {![file exists $map_file]} {
      error "no partition power map: $map_file is missing"
    }
    set handle [open $map_file]
    lassign [lrange [split [gets $handle] ,] 3 4] map_width map_height
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] column row mw
      set key [list $column $row]
      dict set map $key [expr {([dict exists $map $key] ? [dict get $map $key] : 0.0) + $mw}]
    }
    close $handle
    if {abs($width - $map_width) > 0.01 || abs($height - $map_height) > 0.01} {
      error [format "the partition's power map is of a %s x %s um outline, its copies here are %.3f x %.3f um" $map_width $map_height $width $height]
    }
    set map_mw [tcl::mathop::+ {*}[dict values $map]]
    if {abs($map_mw - $partition_mw) > 1e-3 * $partition_mw} {
      error "the partition power map sums to $map_mw mW, not $partition_mw"
    }
  }
  set map_mw [tcl::mathop::+ {*}[dict values $map]]
  set clamped [dict create]
  dict for {key mw} $map {
    lassign $key column row
    set key [list [expr {min($column, $columns - 1)}] [expr {min($row, $rows - 1)}]]
    dict set clamped $key [expr {([dict exists $clamped $key] ? [dict get $clamped $key] : 0.0) + $mw}]
  }
  set map $clamped
  read_lef $out/partition_tiles.lef
  set library [[ord::get_db] findLib partition_tiles]

  foreach inst $partitions {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set origin_x [expr {[$box xMin] / double($dbu)}]
    set origin_y [expr {[$box yMin] / double($dbu)}]
    set prefix [$inst getName]
    set share [expr {[dict get $virus_mw $prefix] / $map_mw}]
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
        dict set virus_mw $name [expr {[dict get $map $key] * $share}]
      }
      incr tile_count
    }
  }
}

dict for {name mw} $virus_mw {
  if {$mw > 0} {
    set_pdnsim_inst_power -inst $name -power [expr {$mw * $scale * 1e-3}]
  }
}
set handle [open $out/power.txt w]
puts $handle [format "virus_mw %.3f\nscaled_mw %.3f\nscale %s\ncell_mw %.3f\nsram_mw %.3f\npartition_mw %.3f\nspread_mw %.3f\nspread_nets %d\nactivity %s\npropagated %s\ndensity_mw_mm2 %s" \
  $total_mw [expr {$total_mw * $scale}] $scale $cell_mw $sram_total_mw $partition_total_mw $spread_mw $spread_nets \
  [expr {$density eq "" ? $activity : "none"}] $propagate [expr {$density eq "" ? "none" : $density}]]
close $handle
puts [format "virus power %.1f mW (cells %.1f, memories %.1f, partitions %.1f in %d tiles), analysed at %.1f mW" \
  $total_mw $cell_mw $sram_total_mw $partition_total_mw $tile_count [expr {$total_mw * $scale}]]

# feed points: the partition at its supply pins, the top at its bumps
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre [expr {($die_width + [$die xMin] / double($dbu)) / 2}]
set sources [dict create VDD {} VSS {}]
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
      if {$j == 0 && ($i == 0 || $i == -1)} continue
      set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      dict lappend sources $net_name [list $x $y]
    }
  }

  if {[llength [dict get $sources VDD]] == 0 || [llength [dict get $sources VSS]] == 0} {
    error "the die holds no bump site of one rail"
  }

  # the layout's own list of bump sites, where it has one, must be the same
  if {[file exists $bump_file]} {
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

# static solution per rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set handle [open $out/summary.txt w]
puts $handle "level $level\nlayout $layout\nsupply_v $supply\nscale $scale\nbump_pad_um $bump_pad"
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
