source flow/setup.tcl
load_stage 2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cells: M1 and M2 rails, M5 and M6 straps; the M6 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap

# The cells that drive the register files crowd into the pin channels, so each channel gets a second set
# of M5 straps midway between the first. pdngen counts the offset to the first (VSS) strap's centre.
set block [ord::get_db_block]
set core_x [microns [[$block getCoreArea] xMin]]
set width [dict get $m5_strap -width]
set pitch [dict get $m5_strap -pitch]
set first [expr {$core_x + [dict get $m5_strap -offset] + $pitch / 4}]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set box [$inst getBBox]
  lappend edges [list [microns [$box xMin]] [microns [$box xMax]] [$inst getOrient]]
}
set edges [lsort -real -index 0 $edges]
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  if {[lindex $west 2] ne "MY" || [lindex $east 2] ne "R0"} continue
  set low [expr {[lindex $west 1] + $macro_halo + $width / 2}]
  set high [expr {[lindex $east 0] - $macro_halo - $width / 2 - $pitch / 2}]
  set start [expr {int(ceil(($low - $first) / $pitch))}]
  set count [expr {int(floor(($high - $first) / $pitch)) - $start + 1}]
  if {$count > 0} {
    add_pdn_stripe -grid core -layer M5 -width $width -spacing [dict get $m5_strap -spacing] -pitch $pitch \
      -offset [expr {$first + $start * $pitch - $core_x}] -number_of_straps $count -starts_with POWER
  }
}
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] M5]
add_pdn_connect -grid core -layers {M5 M6}

# register files: M5 straps across their M4 supply stripes
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 {*}$macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The register files' grid vias land on M4 in a 96 nm tall enclosure, which M4.W.3 forbids as an even
# multiple of the 24 nm minimum width. It is legal here only where it merges with the macro's stripe,
# and a top that reads this GDS without the macro's pins sees it alone. Each such via is drawn again
# with a 72 nm tall M4 landing, inside the stripe and with the same cuts.
set minimum_width 24
set landings 0
foreach via [$block getVias] {
  set m4 {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      set m4 $box
    }
  }
  if {$m4 eq "" || [$m4 getDY] % (2 * $minimum_width) != 0 || [$m4 getDX] > 480} continue
  set odd_height [expr {[$m4 getDY] - $minimum_width}]
  set legal [odb::dbVia_create $block [$via getName]_odd]
  foreach box [$via getBoxes] {
    if {$box eq $m4} {
      odb::dbBox_create $legal [$box getTechLayer] [$box xMin] [expr {-$odd_height / 2}] [$box xMax] [expr {$odd_height / 2}]
    } else {
      odb::dbBox_create $legal [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] ne $via} continue
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $legal $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr landings
      }
    }
  }
}
puts "power grid: $landings M4 landings drawn 72 nm tall"

# The top's analysis takes a block's current at the centre of each of its supply pin shapes, so a pin strap
# across the whole partition would draw it all at one point. The M6 straps are written as abutting pieces
# about one top M7 pitch long, so that the current enters about where the cells draw it. The metal is the same.
set piece_length [dbu 5.4]
set pieces 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDX] <= 2 * $piece_length} continue
      set count [expr {int(round(double([$box getDX]) / $piece_length))}]
      set step [expr {[$box getDX] / $count}]
      for {set index 0} {$index < $count} {incr index} {
        set low [expr {[$box xMin] + $index * $step}]
        set high [expr {$index == $count - 1 ? [$box xMax] : $low + $step}]
        odb::dbSBox_create $swire [$box getTechLayer] $low [$box yMin] $high [$box yMax] STRIPE
        incr pieces
      }
      odb::dbSBox_destroy $box
    }
  }
}
puts "power grid: M6 pin straps written as $pieces pieces"
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
