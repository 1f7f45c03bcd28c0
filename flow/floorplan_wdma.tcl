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
dict for {name place} $partitions {
  lassign $place quadrant orientation
  set x [expr {[string index $quadrant 1] eq "W" ? $west_x : $east_x}]
  set y [expr {[string index $quadrant 0] eq "S" ? $south_y : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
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
set y [expr {$keepout_height + $macro_gap + $macro_halo}]
foreach name $cache_macros {
  set inst [$block findInst $name]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set cache_x [expr {$centre + $cache_offset_x - $width / 2}]
  place_macro -macro_name $name -location [list $cache_x $y] -orientation MY
  $inst setPlacementStatus FIRM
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

# descriptor queue: a column west of the keep-out, near the command pins, pins west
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
set y [expr {$bump_first_row + $clear + $macro_gap + $macro_halo}]
foreach index [lsort -integer [dict keys $queue]] {
  set inst [dict get $queue $index]
  place_macro -macro_name [$inst getName] -location [list $queue_x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {$y + [microns [$queue_master getHeight]] + $macro_gap}]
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
