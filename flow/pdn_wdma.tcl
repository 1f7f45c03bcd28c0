source flow/setup.tcl
load_stage 2_scan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set centre [expr {$die_width / 2}]

# bumps: a checkerboard at the bump pitch, symmetric about the centre line, first row above the south edge;
# the two sites nearest the keep-out carry the monitor's own supply
set bumps {}
set monitor {}
set half [expr {$bump_pad / 2}]
for {set row 0} {$bump_first_row + $row * $bump_pitch + $half <= $die_height} {incr row} {
  set y [expr {$bump_first_row + $row * $bump_pitch}]
  for {set column 0} {$centre + ($column + 0.5) * $bump_pitch + $half <= $die_width} {incr column} {
    foreach side {-1 1} {
      set x [expr {$centre + $side * ($column + 0.5) * $bump_pitch}]
      if {$row == 0 && $column == 0} {
        lappend monitor [list $x $y]
        continue
      }
      set index [expr {$side < 0 ? -$column - 1 : $column}]
      set net [expr {($row + $index) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net $x $y]
    }
  }
}
set handle [open $build/bumps.csv w]
puts $handle "net,x_um,y_um"
foreach bump $bumps {
  puts $handle [join $bump ,]
}
close $handle
puts "bumps: [llength $bumps] supply sites, [llength $monitor] for the monitor"

# the monitor's sites stay clear on M8 and M9
set clear [expr {$half + $monitor_clearance}]
foreach site $monitor {
  lassign $site x y
  foreach layer {M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [dbu [expr {$x - $clear}]] [dbu [expr {max(0, $y - $clear)}]] [dbu [expr {$x + $clear}]] [dbu [expr {$y + $clear}]]
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and strips: rails, M5 and M6 straps; M7, M8 and M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
# M8 and M9 alternate VDD and VSS, with every bump row and column midway between a VDD and a VSS strap.
# pdngen counts the offset from the core's corner to the first strap's centre, and drops a strap of the
# second net that stands 2.0 um or less from one of the first, hence the gap of over 2 um.
set core [$block getCoreArea]
set top_strap_spacing [expr {floor(($top_strap_pitch / 2 - $top_strap_width) * 1000) / 1000.0}]
foreach layer {M8 M9} line [list $bump_first_row [expr {$centre + $bump_pitch / 2}]] corner [list [microns [$core yMin]] [microns [$core xMin]]] {
  set offset [expr {fmod($line - $top_strap_pitch / 4 - $corner + 100 * $top_strap_pitch, $top_strap_pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset $offset -starts_with POWER
}
if {[llength $rail_layers] > 1} {
  add_pdn_connect -grid core -layers $rail_layers
}
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] M5]
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Partitions: their M6 straps are their supply pins, reached from M7. The grid spans the pins alone,
# since over the whole outline it cut vias again into the strip's M6 straps beside a partition.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {wdma_channel} -grid_over_pg_pins
add_pdn_stripe -grid partitions -layer M7 {*}$m7_strap
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8}

# spine memories: M5 straps across their M4 supply stripes
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 {*}$macro_m5_strap
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# pdngen leaves 0.5 um slivers of straps along the south and north edges. Where one stands within 1 um of
# the other net's metal, and its own net has a full strap within half a pitch, it goes with its vias.
proc top_shapes {block net_name} {
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        lappend shapes $box
      }
    }
  }
  return $shapes
}
proc gap {a b} {
  if {[$a getTechLayer] ne [$b getTechLayer]} {
    return 1e9
  }
  set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax], 0)}]
  set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax], 0)}]
  expr {max($dx, $dy)}
}
set slivers {}
foreach net_name {VDD VSS} other {VSS VDD} {
  foreach box [top_shapes $block $net_name] {
    if {min([$box getDX], [$box getDY]) >= [dbu $top_strap_width]} continue
    set crowded 0
    foreach neighbour [top_shapes $block $other] {
      if {[gap $box $neighbour] < [dbu 1.0]} {
        set crowded 1
      }
    }
    set covered 0
    foreach strap [top_shapes $block $net_name] {
      if {min([$strap getDX], [$strap getDY]) >= [dbu $top_strap_width] && [gap $box $strap] < [dbu [expr {$top_strap_pitch / 2}]]} {
        set covered 1
      }
    }
    if {$crowded && $covered} {
      lappend slivers $box
    }
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      foreach sliver $slivers {
        if {[$sliver getTechLayer] in [list [$via getTopLayer] [$via getBottomLayer]] && \
            [$box xMin] < [$sliver xMax] && [$box xMax] > [$sliver xMin] && [$box yMin] < [$sliver yMax] && [$box yMax] > [$sliver yMin]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
foreach box $slivers {
  odb::dbSBox_destroy $box
}
puts "power grid: [llength $slivers] slivers on M8 and M9 removed with $removed vias"

# The outermost M8 straps come out of pdngen at half width. Beyond the last bump row they carry the
# north strip's current and the register file row's below it sideways from the bumps, so they are
# drawn at full width toward the die's edge.
set widened 0
set full [dbu $top_strap_width]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getDY] >= $full} continue
      if {[$box yMax] + $full - [$box getDY] <= [$die yMax] && [$box yMin] > [$die yMax] / 2} {
        set low [$box yMin]
        set high [expr {$low + $full}]
      } elseif {[$box yMin] - $full + [$box getDY] >= [$die yMin] && [$box yMax] < [$die yMax] / 2} {
        set high [$box yMax]
        set low [expr {$high - $full}]
      } else {
        continue
      }
      # a strap that would come within 1 um of the other net's metal keeps its width
      set clear 1
      foreach other [top_shapes $block [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]] {
        if {[$other getTechLayer] eq [$box getTechLayer] && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && \
            [$other yMin] < $high + [dbu 1.0] && [$other yMax] > $low - [dbu 1.0]} {
          set clear 0
        }
      }
      if {!$clear} continue
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $low [$box xMax] $high STRIPE
      odb::dbSBox_destroy $box
      incr widened
    }
  }
}
puts "power grid: $widened edge straps on M8 widened to $top_strap_width um"

# no M8 or M9 shape of one net may touch the other's
foreach vdd [top_shapes $block VDD] {
  foreach vss [top_shapes $block VSS] {
    if {[$vdd getTechLayer] eq [$vss getTechLayer] && [$vdd xMin] < [$vss xMax] && [$vdd xMax] > [$vss xMin] && \
        [$vdd yMin] < [$vss yMax] && [$vdd yMax] > [$vss yMin]} {
      error "power grid: VDD and VSS overlap on [[$vdd getTechLayer] getName] at ([microns [$vdd xMin]], [microns [$vdd yMin]])"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# feed points for the IR analysis: each bump feeds every M9 strap of its net under its pad, at three points
set sources {VDD {} VSS {}}
foreach bump $bumps {
  lassign $bump net x y
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set strap_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {abs($strap_x - $x) > $half - $top_strap_width / 2} continue
      if {[microns [$box yMin]] > $y - $half || [microns [$box yMax]] < $y + $half} continue
      foreach dy [list [expr {-$half * 0.75}] 0 [expr {$half * 0.75}]] {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
      }
      incr straps
    }
  }
  if {$straps == 0} {
    error "the $net bump at ($x, $y) has no M9 strap of its net under its pad"
  }
}
set handle [open $build/power_sources.toml w]
dict for {net list} $sources {
  puts $handle "sources.$net = \[[join $list {, }]\]"
}
close $handle

save_stage 3_pdn
