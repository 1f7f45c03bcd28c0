set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "shift"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_final"}]
set out $::env(OUT)

# the partition at one corner, with the final stage's parasitics, under sign-off's constraints
source flow/setup.tcl
read_libraries $corner
read_db $build/$stage.odb
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set spef $build/final.spef
if {$stage eq "9_final"} {
  read_spef $spef
}
set sdc_mode $mode
set clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
if {$stage eq "9_final"} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
}

# Each scan input is followed back through buffers and delay cells to what drives the link. The slack
# that the link would have without them is its slack less the delay that they and their wires add.
set block [ord::get_db_block]
set handle [open $out w]
puts $handle "# scan links of $level, $stage, $mode mode, $corner, hold slack in ps"
puts $handle "# sink driver same_leaf cells slack slack_without"
set links 0
set unread 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net eq "NULL"} continue
  set cells 0
  set driver ""
  while {1} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      set driver "port:[[lindex [$net getBTerms] 0] getName]"
      break
    }
    set source_inst [$source getInst]
    set master [[$source_inst getMaster] getName]
    if {[regexp {^(HB|BUF)} $master] && [$source_inst findITerm A] ne "NULL"} {
      incr cells
      set net [[$source_inst findITerm A] getNet]
      continue
    }
    set driver $source
    break
  }
  if {[string match port:* $driver]} {
    puts $handle [format "%s %s - %d - -" [$inst getName] $driver $cells]
    continue
  }
  set driver_inst [$driver getInst]
  set driver_name "[$driver_inst getName]/[[$driver getMTerm] getName]"
  set same_leaf "-"
  if {[$driver_inst findITerm CLK] ne "NULL"} {
    set same_leaf [expr {[[$driver_inst findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
  }
  set sink_pin [get_pins [$inst getName]/SI]
  set driver_pin [get_pins $driver_name]
  set slack [get_property $sink_pin slack_min]
  set sink_arrival [get_property $sink_pin arrival_min]
  set driver_arrival [get_property $driver_pin arrival_min]
  if {![string is double -strict $slack] || ![string is double -strict $sink_arrival] || ![string is double -strict $driver_arrival]} {
    incr unread
    puts $handle [format "%s %s %s %d unread -" [$inst getName] $driver_name $same_leaf $cells]
    continue
  }
  set without [expr {$slack - ($sink_arrival - $driver_arrival)}]
  puts $handle [format "%s %s %s %d %.1f %.1f" [$inst getName] $driver_name $same_leaf $cells $slack $without]
  incr links
}
close $handle
puts "scan links: $links timed, $unread unread, written to $out"
if {$unread > 0} {
  exit 1
}
