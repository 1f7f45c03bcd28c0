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

# a VDD and a VSS strap under each bump line: centres relative to the line
proc strap_centres {net} {
  global top_strap_width top_strap_spacing
  set centre [expr {($top_strap_width + $top_strap_spacing) / 2}]
  expr {$net eq "VDD" ? -$centre : $centre}
}

# feed points for the IR analysis: each bump feeds its net's M9 strap across the pad
set points {VDD {} VSS {}}
foreach bump $bumps {
  lassign $bump net x y
  foreach offset [list [strap_centres $net]] {
    foreach dy [list [expr {-$half * 0.75}] 0 [expr {$half * 0.75}]] {
      dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {$x + $offset}] [expr {$y + $dy}]]
    }
  }
}
set handle [open $build/power_sources.toml w]
dict for {net list} $points {
  puts $handle "sources.$net = \[[join $list {, }]\]"
}
close $handle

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

# spine and strips: M1 rails, M5 and M6 straps; M7 over the whole die, M8 under every bump row and between rows,
# M9 under every bump column
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
# pdngen counts strap offsets from the core's corner to the strap's centre; a second pair on the same
# layer loses its first strap at every repeat, so each line carries one pair at the layer's widest
set core [$block getCoreArea]
foreach layer {M8 M9} first [list $bump_first_row [expr {$centre - $bump_pitch / 2}]] pitch [list [expr {$bump_pitch / 2}] $bump_pitch] \
    corner [list [microns [$core yMin]] [microns [$core xMin]]] {
  set offset [expr {fmod($first + [strap_centres VDD] - $corner + 10 * $pitch, $pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $pitch -offset $offset -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# partitions: their M6 straps are their supply pins, reached from M7
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {wdma_channel}
add_pdn_stripe -grid partitions -layer M7 {*}$m7_strap
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8}

# spine memories: M5 straps across their M4 supply stripes
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 {*}$macro_m5_strap
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
