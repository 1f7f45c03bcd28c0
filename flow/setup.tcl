set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/$level
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source flow/$level.settings.tcl
set_thread_count $threads

# libraries of one corner (SS, TT or FF), or of several, each a timing corner of its own
proc read_libraries {{corners SS}} {
  global platform vts macro_masters level build
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  set views [file dirname $build]/wdma_channel/views
  if {$level eq "wdma"} {
    read_lef $views/wdma_channel.lef
  }
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
  foreach corner $corners {
    set scope [expr {$several ? [list -corner $corner] : {}}]
    foreach vt $vts {
      set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
      dict for {group date} $dates {
        set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_$date.lib
        if {![file exists $file]} {
          set file $file.gz
        }
        read_liberty {*}$scope $file
      }
    }
    # the memories have a typical view only, which every corner takes
    foreach master $macro_masters {
      read_liberty {*}$scope $platform/lib/NLDM/$master.lib
    }
    if {$level eq "wdma"} {
      read_liberty {*}$scope $views/wdma_channel_$corner.lib
    }
  }
}

# timing setup shared by every stage after the floorplan
proc read_timing {} {
  global platform dont_use level
  set ::sdc_mode func
  set ::sdc_flow 1
  read_sdc constraints/${level}_func.sdc
  # The core reset drops the handshake outputs through its synchronizers' asynchronous clear, whose arcs
  # the timer leaves out by default, so the reset bounds would not reach those outputs.
  set ::sta_preset_clear_arcs_enabled 1
  source $platform/setRC.tcl
  # the platform prices clock wires at 51 ohm/um, and the tree is routed on M5 and above
  set_wire_rc -clock -layer $::clock_estimate_layer
  set_dont_use $dont_use
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc load_stage {stage {corners SS}} {
  global build
  read_libraries $corners
  read_db $build/$stage.odb
  read_timing
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog -remove_cells [get_lib_cells -quiet {*/TAPCELL* */FILLER* */DECAP*}] $build/$stage.v
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db] getDbuPerMicron])}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db] getDbuPerMicron])}
}

# slack of both checks at each loaded corner, skew, area and the worst paths, into reports/
proc report_stage {stage} {
  global build
  set reports $build/reports
  file mkdir $reports
  set handle [open $reports/${stage}_summary.txt w]
  foreach scene [sta::scenes] {
    set figures {}
    foreach check {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $check] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]
    }
    set line [format "corner %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" [$scene name] {*}$figures]
    puts $line
    puts $handle $line
  }
  close $handle
  report_clock_skew -digits 1 > $reports/${stage}_skew.txt
  report_design_area > $reports/${stage}_area.txt
  report_checks -path_delay max -group_path_count 10 -format end > $reports/${stage}_ends.txt
  report_checks -path_delay min -group_path_count 10 -format end > $reports/${stage}_hold_ends.txt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold_paths.txt
  report_design_area
}
