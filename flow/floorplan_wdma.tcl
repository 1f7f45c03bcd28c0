source flow/setup.tcl
read_libraries
read_verilog $build/synth.v
link_design $top

set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.27

# die from the partition outline, the spine, the channel and the edge strips
set partition_master [$db findMaster wdma_channel]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set die_width [expr {2 * $edge_strip + 2 * $partition_width + $spine_width}]
set die_height [expr {2 * $edge_strip + 2 * $partition_height + $channel_height}]
set die_width [expr {ceil($die_width / $site_width) * $site_width + 2 * $core_margin}]
set die_height [expr {ceil($die_height / $row_height) * $row_height + 2 * $core_margin}]
set centre [expr {$die_width / 2}]
puts [format "die %.2f x %.2f (%.2f:1), partitions %.2f x %.2f" $die_width $die_height \
  [expr {$die_width / $die_height}] $partition_width $partition_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions two by two; the east pair mirrored so that every fabric port faces its own edge
set west_x $edge_strip
set east_x [expr {$die_width - $edge_strip - $partition_width}]
set south_y $edge_strip
set north_y [expr {ceil(($south_y + $partition_height + $channel_height) / $row_height) * $row_height}]
set spine_left [expr {$west_x + $partition_width}]
set spine_right $east_x
proc place_partitions {rows} {
  global partitions west_x east_x south_y north_y
  dict for {name place} $partitions {
    lassign $place quadrant orientation
    if {[string index $quadrant 0] ni $rows} continue
    set x [expr {[string index $quadrant 1] eq "W" ? $west_x : $east_x}]
    set y [expr {[string index $quadrant 0] eq "S" ? $south_y : $north_y}]
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}
place_partitions {S N}

# Where a partition covers only a sliver of one of the global router's gcells along its north or south
# edge, that gcell loses its lower layers, and the streams that pass the edge on M7 or reach its pins
# found too few ways (61 and 102 edges short of tracks). Each row of partitions therefore moves north,
# as the macro placer snaps it, until it covers either nothing or a fair part of each gcell it cuts.
proc sliver_free {name} {
  global router_gcell router_gcell_sliver
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set below [expr {$router_gcell - fmod([microns [$box yMin]], $router_gcell)}]
  set above [expr {fmod([microns [$box yMax]], $router_gcell)}]
  expr {($below >= $router_gcell_sliver || $below > $router_gcell - 0.001)
    && ($above >= $router_gcell_sliver || $above < 0.001)}
}
while {![sliver_free u_channel2]} {
  set south_y [expr {$south_y + 0.048}]
  place_partitions {S}
}
set south_top [microns [[[$block findInst u_channel2] getBBox] yMax]]
set north_y [expr {max($north_y, ceil(($south_top + $channel_height) / $row_height) * $row_height)}]
place_partitions {N}
while {![sliver_free u_channel0]} {
  set north_y [expr {$north_y + 0.048}]
  place_partitions {N}
}
set north_inst [$block findInst u_channel0]
set north_edge [microns [[$north_inst getBBox] yMin]]
set channel [expr {$north_edge - [microns [[[$block findInst u_channel2] getBBox] yMax]]}]
if {$channel > $channel_limit} {
  error [format "channel of %.2f um between the partitions, above the limit of %.1f um" $channel $channel_limit]
}
puts [format "channel between the partitions %.2f um, north partitions at y %.3f um" $channel $north_edge]

# A mirrored partition's fabric pins on M6 must still have an M7 track over them, as the unmirrored
# ones have. Where the mirror left the tracks at the pins' ends, the router broke spacing at every pin
# (87 violations). The east pair therefore moves west by whole M5 pitches, which keep the stream pins
# on their tracks, until an M7 track crosses the fabric pins near their middle.
proc track_grid {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  lrange [$grid getGridPatternX 0] 0 2
}
lassign [track_grid M7] m7_origin m7_count m7_pitch
lassign [track_grid M5] m5_origin m5_count m5_pitch
set pin_box ""
foreach mterm [$partition_master getMTerms] {
  if {![string match axi_* [$mterm getName]]} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if {[[$box getTechLayer] getName] eq "M6"} {
    set pin_box $box
    break
  }
}
if {$pin_box eq ""} {
  error "no fabric pin of $partition_master on M6"
}
set pin_middle [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set via_room [expr {([$pin_box xMax] - [$pin_box xMin]) / 2.0 - $m7_pitch / 4.0}]
dict for {name place} $partitions {
  if {[lindex $place 1] ne "MY"} continue
  set inst [$block findInst $name]
  set east_edge [[$inst getBBox] xMax]
  set shift ""
  for {set step 0} {$step < 4} {incr step} {
    set middle [expr {$east_edge - $step * $m5_pitch - $pin_middle}]
    set offset [expr {fmod($middle - $m7_origin, $m7_pitch)}]
    if {min($offset, $m7_pitch - $offset) <= $via_room} {
      set shift [expr {$step * $m5_pitch}]
      break
    }
  }
  if {$shift eq ""} {
    error "$name: no position within four M5 pitches puts an M7 track over its fabric pins"
  }
  lassign [$inst getLocation] inst_x inst_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$inst_x - $shift}] $inst_y
  $inst setPlacementStatus FIRM
  puts [format "%s: %.3f um west, so that an M7 track crosses its fabric pins" $name [microns $shift]]
}

# monitor keep-out: no cells, and no wires on M1 to M7
lassign $keepout_size keepout_width keepout_height
set keepout [list [expr {$centre - $keepout_width / 2}] 0 [expr {$centre + $keepout_width / 2}] $keepout_height]
create_blockage -region $keepout
# rows are cut around a region, so that neither taps nor rails enter it
proc cut_rows {block region} {
  lassign [lmap value $region {dbu $value}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set site_dbu [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set orientation [$row getOrient]
    set sites_west [expr {($x0 - $origin_x) / $site_dbu}]
    set east_start [expr {$origin_x + int(ceil(double($x1 - $origin_x) / $site_dbu)) * $site_dbu}]
    set sites_east [expr {([$box xMax] - $east_start) / $site_dbu}]
    set name [$row getName]
    odb::dbRow_destroy $row
    if {$sites_west > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL $sites_west $site_dbu
    }
    if {$sites_east > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orientation HORIZONTAL $sites_east $site_dbu
    }
  }
}
cut_rows $block $keepout
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    {*}[lmap value $keepout {dbu $value}]
}

# translation cache: stacked north of the keep-out, pins east toward the IOMMU link
# The gaps below and between the macros have tracks only on the upper layers, and cells placed there
# overflowed the global route, so they take no cells.
set y [expr {$keepout_height + $macro_gap + $macro_halo}]
set gap_bottom $keepout_height
foreach name $cache_macros {
  set inst [$block findInst $name]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set cache_x [expr {$centre + $cache_offset_x - $width / 2}]
  place_macro -macro_name $name -location [list $cache_x $y] -orientation MY
  $inst setPlacementStatus FIRM
  set gap [list $cache_x $gap_bottom [expr {$cache_x + $width}] $y]
  create_blockage -region $gap
  cut_rows $block $gap
  set gap_bottom [expr {$y + $height}]
  set y [expr {$y + $height + $macro_gap}]
}

# The monitor's bump sites have no M8 or M9 around them, so they take no cells, and the descriptor queue
# stands north of the western one.
set clear [expr {$bump_pad / 2 + $monitor_clearance}]
foreach side {-1 1} {
  set x [expr {$centre + $side * $bump_pitch / 2}]
  set site [list [expr {$x - $clear}] [expr {$bump_first_row - $clear}] [expr {$x + $clear}] [expr {$bump_first_row + $clear}]]
  create_blockage -region $site
  cut_rows $block $site
}

# descriptor queue: a column west of the keep-out, pins west, centred between the VDD bump at 75 um and
# the VSS bump at 125 um above it, since the monitor's sites leave the keep-out's corner without bumps
set queue {}
foreach inst [$block getInsts] {
  if {[regexp "^$queue_pattern\$" [$inst getName] -> index]} {
    dict set queue $index $inst
  }
}
if {[dict size $queue] != 4} {
  error "found [dict size $queue] queue macros, expected 4"
}
set queue_master [[lindex [dict values $queue] 0] getMaster]
set queue_x [expr {[lindex $keepout 0] - $macro_gap - $macro_halo - [microns [$queue_master getWidth]]}]
# 6 um apart, so that each macro's 8 mA spreads over more of the grid
set queue_gap 6.0
set queue_height [expr {4 * [microns [$queue_master getHeight]] + 3 * $queue_gap}]
set y [expr {$bump_first_row + 1.5 * $bump_pitch - $queue_height / 2}]
foreach index [lsort -integer [dict keys $queue]] {
  set inst [dict get $queue $index]
  place_macro -macro_name [$inst getName] -location [list $queue_x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {$y + [microns [$queue_master getHeight]] + $queue_gap}]
  if {$index != [lindex [lsort -integer [dict keys $queue]] end]} {
    set gap [list $queue_x [expr {$y - $queue_gap}] [expr {$queue_x + [microns [$queue_master getWidth]]}] $y]
    create_blockage -region $gap
    cut_rows $block $gap
  }
}

# pins that continue a partition pin: streams straight north, fabric ports straight out
proc partition_pin_centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_layer {inst pin} {
  set mpin [lindex [[[$inst findITerm $pin] getMTerm] getMPins] 0]
  [[lindex [$mpin getGeometry] 0] getTechLayer] getName
}
dict for {name place} $partitions {
  set inst [$block findInst $name]
  set channel [string index $name end]
  set far [expr {[string index [lindex $place 0] 0] eq "S"}]
  set layer [dict get $stream_layers [expr {$far ? "far" : "near"}]]
  set side [expr {[string index [lindex $place 0] 1] eq "W" ? 0 : $die_width}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match stream_* $pin]} {
      lassign [partition_pin_centre $inst $pin] x y
      place_pin -pin_name [string map [list stream_ stream${channel}_] $pin] -layer $layer \
        -location [list $x $die_height] -force_to_die_boundary
    } elseif {[string match axi_* $pin]} {
      lassign [partition_pin_centre $inst $pin] x y
      place_pin -pin_name [string map [list axi_ axi${channel}_] $pin] -layer [pin_layer $inst $pin] \
        -location [list $side $y] -force_to_die_boundary
    }
  }
}

# south edge: clock beside the keep-out, command link west of it, IOMMU and ring east of it, test further out
place_pin -pin_name clk -layer $clock_pin_layer -location [list [expr {[lindex $keepout 0] - 1.0}] 0] -force_to_die_boundary
proc ports_matching {block pattern} {
  lmap term [$block getBTerms] {
    expr {[regexp $pattern [$term getName]] ? [$term getName] : [continue]}
  }
}
set west_link [list [expr {$spine_left - $south_reach}] [expr {[lindex $keepout 0] - 2.0}]]
set east_link [list [expr {[lindex $keepout 2] + 2.0}] [expr {$spine_right + $south_reach}]]
set west_test [list [expr {$spine_left - 2 * $south_reach}] [expr {$spine_left - $south_reach - 1.0}]]
set east_test [list [expr {$spine_right + $south_reach + 1.0}] [expr {$spine_right + 2 * $south_reach}]]
set_io_pin_constraint -pin_names [ports_matching $block {^cmd_|^rst_n$}] -region bottom:[join $west_link -]
set_io_pin_constraint -pin_names [ports_matching $block {^(iommu_|ring_)}] -region bottom:[join $east_link -]
set west_scan {}
set east_scan {}
foreach name [ports_matching $block {^scan_(in|out)\[}] {
  regexp {\[(\d+)\]} $name -> bit
  set channel [expr {$bit / 8}]
  if {$channel == 0 || $channel == 2} {
    lappend west_scan $name
  } else {
    lappend east_scan $name
  }
}
set_io_pin_constraint -pin_names [concat $west_scan scan_en test_mode] -region bottom:[join $west_test -]
set_io_pin_constraint -pin_names $east_scan -region bottom:[join $east_test -]
place_pins -hor_layers $side_pin_layers -ver_layers $south_pin_layers -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/stream_repeaters.tcl

save_stage 1_floorplan
