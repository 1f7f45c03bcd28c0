source flow/setup.tcl
read_libraries
read_verilog $build/synth.v
link_design $top

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# outline from the placed area at the target utilization, in the first cut's proportions
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_area [expr {$cell_area * $placed_growth + $macro_area}]
set core_area [expr {$placed_area / $utilization_target}]
# The core keeps a fixed height and takes the area in its width. The register files' M4 pins then stand
# where they stood against the M6 straps' via stacks in the layout that routed clean: lower macro rows
# left shorts at their pins.
set core_width [expr {$core_area / $core_height}]

# never narrower than the macro row and its margins
set macro_master [[ord::get_db] findMaster [lindex $macro_masters 0]]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set pairs [expr {[llength $macro_row_order] / 2}]
set macro_row_width [expr {$pairs * (2 * $macro_width + $pair_channel) + ($pairs - 1) * $pair_gap + 8.0}]
set core_width [expr {ceil(max($core_width, $macro_row_width) / $site_width) * $site_width}]
if {[info exists core_sites]} {
  puts [format "outline: this synthesis would size a core %.2f um wide" $core_width]
  if {$core_sites * $site_width < $macro_row_width} {
    error "the frozen core of $core_sites sites is narrower than the macro row"
  }
  set core_width [expr {$core_sites * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.0f um2 (placed %.0f with growth %.2f), macros %.0f um2, core %.2f x %.2f, die %.2f x %.2f" \
  $cell_area [expr {$cell_area * $placed_growth}] $placed_growth $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros: ten register files in one row along the north edge, five facing pairs
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set name [$inst getName]
  set role ""
  dict for {kind pattern} $macro_patterns {
    if {[regexp $pattern $name -> index]} {
      set role [expr {$kind eq "data" ? "data$index" : $kind}]
      break
    }
  }
  if {$role eq "" || [dict exists $lanes $role]} {
    error "macro $name matches no single role of macro_patterns"
  }
  dict set lanes $role $inst
}
if {[lsort [dict keys $lanes]] ne [lsort $macro_row_order]} {
  error "macros found for [lsort [dict keys $lanes]], expected $macro_row_order"
}

set macro_y [expr {$die_height - $core_margin - $macro_north_margin - $macro_height}]
set macro_y [expr {floor($macro_y / $row_height) * $row_height}]
set x [expr {$core_margin + 4.0}]
set spans {}
foreach {west east} $macro_row_order {
  # the west macro of a pair is mirrored, so both face the channel between them
  place_macro -macro_name [[dict get $lanes $west] getName] -location [list $x $macro_y] -orientation MY
  dict set spans $west [list $x [expr {$x + $macro_width + $pair_channel / 2}]]
  set east_x [expr {$x + $macro_width + $pair_channel}]
  place_macro -macro_name [[dict get $lanes $east] getName] -location [list $east_x $macro_y] -orientation R0
  dict set spans $east [list [expr {$east_x - $pair_channel / 2}] [expr {$east_x + $macro_width}]]
  set x [expr {$east_x + $macro_width + $pair_gap}]
}
# Half the register files' pins lie level with their M4 supply stripes. Where an M5 track runs over a pin,
# the router drops onto it from M5 and the via's M4 cover meets the stripe, so each macro moves east to
# the nearest place where its pins fall midway between two M5 tracks.
lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridPatternX 0] track_origin track_count track_step
foreach inst [dict values $lanes] {
  set pin_box [[lindex [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]}
  }] 0] getBBox]
  set pin_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set shift [expr {($track_origin + $track_step / 2 - $pin_centre) % $track_step}]
  lassign [$inst getLocation] inst_x inst_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$inst_x + $shift}] $inst_y
  $inst setPlacementStatus FIRM
}

# Each register file has a few hundred pins on one edge, and the wires into them turn in the strip in
# front of it, so the placer may fill that strip only in part.
if {$pin_strip_density > 0} {
  foreach inst [dict values $lanes] {
    set box [$inst getBBox]
    set low [microns [$box yMin]]
    set high [microns [$box yMax]]
    # beyond the halo and the end caps that the taps put against it
    set clearance [expr {$macro_halo + 0.5}]
    if {[$inst getOrient] eq "MY"} {
      set from [expr {[microns [$box xMax]] + $clearance}]
    } else {
      set from [expr {[microns [$box xMin]] - $clearance - $pin_strip_width}]
    }
    create_blockage -region [list $from $low [expr {$from + $pin_strip_width}] $high] -max_density $pin_strip_density
  }
}

# north pins: each stream byte lane above the data macro that takes it, control above the masks
proc lane_of {name} {
  if {[regexp {^stream_data\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit / 64}]
  }
  if {[regexp {^stream_strb\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit / 8}]
  }
  return -1
}
set north_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[string match stream_* $name]} {
    set lane [lane_of $name]
    set span [expr {$lane < 0 ? "written_mask" : "data$lane"}]
    dict lappend north_pins $span $name
  }
}
set track_offset 0.012
set track_pitch 0.048
dict for {span names} $north_pins {
  lassign [dict get $spans $span] low high
  set names [lsort -dictionary $names]
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$low + ($index + 0.5) * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
    incr index
  }
}

# clock at the middle of the east edge
place_pin -pin_name clk -layer $clock_pin_layer -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary

# fabric port on the west edge below the macro row; spine, ring, test and resets on the east edge
set west_top [expr {$macro_y - 4.0}]
set axi_ports [lmap term [$block getBTerms] {
  expr {[string match axi_* [$term getName]] ? [$term getName] : [continue]}
}]
set east_ports [lmap term [$block getBTerms] {
  set name [$term getName]
  expr {[regexp {^(desc|xlat|flush|drain|commit|ring|scan|test|rst)} $name] ? $name : [continue]}
}]
set_io_pin_constraint -pin_names $axi_ports -region left:[format %.2f 2.0]-[format %.2f $west_top]
set_io_pin_constraint -pin_names $east_ports -region right:*
place_pins -hor_layers $side_pin_layers -ver_layers $north_pin_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
