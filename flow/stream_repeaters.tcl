# The far partitions' streams cross the north partitions on M7, where no cell can stand. Each input gets a
# port buffer in the north strip, which drives the M7 run straight into the pin; each output gets a
# repeater in the channel row, which drives the run up to its port buffer. Both stand at the pin's x and
# are held there, so that the placer cannot take them into the side strips, whose tracks belong to the
# fabric ports.
# A partition pin above a register file has its own port buffer beyond the macro row, 30 to 45 um away,
# and that wire loads the end of the run. Sign-off's extraction gave such pins up to 0.315 ns of edge
# against the view's 0.306 ns, so an input whose pin load exceeds stream_repeat_load gets a second
# repeater in the channel row, which takes that load off the run.
proc rows_between {block low high} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $low] && [$box yMax] <= [dbu $high]} {
      lappend rows $row
    }
  }
  return $rows
}

# what stands in the rows already (taps and end caps), by row
proc row_obstacles {block rows} {
  set taken {}
  foreach row $rows {
    dict set taken [$row getName] {}
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMin] == [$row_box yMin]} {
        dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $taken
}

# cells in order of x, each in the row where it lands nearest its x, packed against the last one there
proc pack_cells {cells rows taken} {
  set next {}
  foreach row $rows {
    dict set next [$row getName] [[$row getBBox] xMin]
  }
  foreach entry [lsort -integer -index 1 $cells] {
    lassign $entry inst want
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
      set name [$row getName]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr {max($want, [dict get $next $name])}]
      set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
      foreach span [lsort -integer -index 0 [dict get $taken $name]] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}]
        }
      }
      if {$x + $width > [$box xMax]} continue
      if {$best eq "" || abs($x - $want) < abs([lindex $best 1] - $want)} {
        set best [list $row $x]
      }
    }
    if {$best eq ""} {
      error "no room in the rows for [$inst getName]"
    }
    lassign $best row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict set next [$row getName] [expr {$x + $width}]
  }
}

set strip_rows [rows_between $block [expr {$north_y + $partition_height}] $die_height]
set channel_rows [rows_between $block [expr {$south_y + $partition_height}] $north_y]
set strip_cells {}
set channel_cells {}
set repeated {}
set repeated_nets {}
set input_repeaters 0
dict for {name place} $partitions {
  if {[string index [lindex $place 0] 0] ne "S"} continue
  set channel [string index $name end]
  foreach term [$block getBTerms] {
    if {![string match stream${channel}_* [$term getName]]} continue
    set port_net [$term getNet]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set base [string map {[ _ ] {}} [$term getName]]
    set port_buffer [odb::dbInst_create $block [$db findMaster $stream_buffer] ${base}_port_buffer]
    set long [odb::dbNet_create $block ${base}_over]
    set pin [lindex [lmap iterm [$port_net getITerms] {expr {[[$iterm getInst] getName] eq $name ? $iterm : [continue]}}] 0]
    $pin disconnect
    set pin_load [get_property [get_lib_pins [[[$pin getInst] getMaster] getName]/[[$pin getMTerm] getName]] capacitance]
    if {[$term getIoType] eq "INPUT" && $pin_load <= $stream_repeat_load} {
      [$port_buffer findITerm A] connect $port_net
      [$port_buffer findITerm Y] connect $long
      $pin connect $long
    } elseif {[$term getIoType] eq "INPUT"} {
      set repeater [odb::dbInst_create $block [$db findMaster $stream_input_repeater] ${base}_repeater]
      set short [odb::dbNet_create $block ${base}_channel]
      [$port_buffer findITerm A] connect $port_net
      [$port_buffer findITerm Y] connect $long
      [$repeater findITerm A] connect $long
      [$repeater findITerm Y] connect $short
      $pin connect $short
      lappend channel_cells [list $repeater $x]
      lappend repeated [$repeater getName]
      lappend repeated_nets [$short getName]
      incr input_repeaters
    } else {
      set repeater [odb::dbInst_create $block [$db findMaster $stream_buffer] ${base}_repeater]
      set short [odb::dbNet_create $block ${base}_channel]
      $pin connect $short
      [$repeater findITerm A] connect $short
      [$repeater findITerm Y] connect $long
      [$port_buffer findITerm A] connect $long
      [$port_buffer findITerm Y] connect $port_net
      lappend channel_cells [list $repeater $x]
      lappend repeated [$repeater getName]
      lappend repeated_nets [$short getName]
    }
    lappend strip_cells [list $port_buffer $x]
    lappend repeated [$port_buffer getName]
    lappend repeated_nets [$long getName]
  }
}
pack_cells $strip_cells $strip_rows [row_obstacles $block $strip_rows]
pack_cells $channel_cells $channel_rows [row_obstacles $block $channel_rows]
set_dont_touch [get_cells $repeated]
set_dont_touch [get_nets $repeated_nets]
puts "stream repeaters: [llength $strip_cells] port buffers in the north strip, [llength $channel_cells] repeaters in the channel row, $input_repeaters of them on inputs"
