set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/$level
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source flow/$level.settings.tcl
set_thread_count $threads

# libraries of one corner: SS, TT or FF
proc read_libraries {{corner SS}} {
  global platform vts macro_masters level build
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
  foreach vt $vts {
    set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
    dict for {group date} $dates {
      set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_$date.lib
      if {![file exists $file]} {
        set file $file.gz
      }
      read_liberty $file
    }
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  if {$level eq "wdma"} {
    set views [file dirname $build]/wdma_channel/views
    read_lef $views/wdma_channel.lef
    read_liberty $views/wdma_channel_$corner.lib
  }
}

# timing setup shared by every stage after the floorplan
proc read_timing {} {
  global platform dont_use level
  set ::sdc_mode func
  read_sdc constraints/${level}_func.sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

proc load_stage {stage} {
  global build
  read_libraries
  read_db $build/$stage.odb
  read_timing
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db] getDbuPerMicron])}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db] getDbuPerMicron])}
}
