source flow/setup.tcl

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(CORNER)
set stage $::env(STAGE)
read_libraries $corner
read_db $build/$stage.odb
set sdc_mode func
# the views leave out the input drivers, which the top gives itself
set sdc_views 1
# Signoff reads one view for both modes, so scan_en stays free as in the layout and the views keep
# the chains' arcs to scan_out, which the top times in shift.
set sdc_flow 1
# behind the tree the views carry its insertion delay, and port budgets follow it
set clock_tree_built [expr {$stage in {6_cts 7_groute 8_droute 9_final}}]
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage in {8_droute 9_final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

set views $build/views
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
# The view gives the latest register's clock latency, but the top balances its own registers against
# the partition's mean, so that is written beside the view.
set handle [open $views/${level}_${corner}_clock.txt w]
puts $handle [format "clk %.2f" [mean_clock_arrival clk]]
close $handle
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # The writer merges the M6 pin straps' pieces again, so the supply pins are written back as the pieces
  # that the power grid laid (the same cut as in the grid stage, in database units).
  set handle [open $views/$level.lef]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set layer ""
  set out {}
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
      set layer $name
    }
    if {$pin in {VDD VSS} && $layer eq "M6" && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
      set low [dbu $x0]
      set length [expr {[dbu $x1] - $low}]
      set count [expr {int(round(double($length) / [dbu 5.4]))}]
      if {$length > 2 * [dbu 5.4]} {
        set step [expr {$length / $count}]
        for {set index 0} {$index < $count} {incr index} {
          set from [expr {$low + $index * $step}]
          set to [expr {$index == $count - 1 ? [dbu $x1] : $from + $step}]
          lappend out [format "%sRECT  %s %s %s %s ;" $indent [microns $from] $y0 [microns $to] $y1]
          incr pieces
        }
        continue
      }
    }
    lappend out $line
  }
  set handle [open $views/$level.lef w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "views: supply pins written as $pieces pieces"
}
