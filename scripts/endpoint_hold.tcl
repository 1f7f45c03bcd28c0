# Hold slack at every register, latch, clock gate and memory input of one level, timed alone or inside
# the hierarchy (each partition copy), under one mode and corner. The compare step sets the two side by
# side. LEVEL is wdma_channel (alone: the partition's own database) or wdma (alone: the top with the
# partition's timing views).
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set view $::env(VIEW)
set out $::env(OUT)
set root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $dates {
    set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    if {![file exists $file]} {
      set file $file.gz
    }
    read_liberty $file
  }
}
foreach master {fakeregfile_128x64 fakeram7_64x256 fakeram_32x46} {
  read_liberty $platform/lib/NLDM/$master.lib
}
set_thread_count 4
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "wdma_channel"}]

if {$view eq "alone" && $level eq "wdma"} {
  read_liberty $root/wdma_channel/views/wdma_channel_$corner.lib
  read_verilog $root/wdma/final.v
  link_design wdma
  set copies {{}}
  set sdc_mode $mode
  set clock_tree_built 1
  read_sdc constraints/wdma_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $root/wdma/final.spef
} elseif {$view eq "flat"} {
  read_verilog $root/wdma_channel/final.v
  read_verilog $root/wdma/final.v
  link_design wdma
  read_sdc $root/handoff/wdma_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $root/wdma/final.spef
  set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
  foreach partition $partitions {
    read_spef -path $partition $root/wdma_channel/final.spef
  }
  set copies {{}}
  if {$level eq "wdma_channel"} {
    set copies [lmap partition $partitions {string cat $partition /}]
  }
} else {
  read_verilog $root/wdma_channel/final.v
  link_design wdma_channel
  set copies {{}}
  set sdc_mode $mode
  set clock_tree_built 1
  read_sdc constraints/wdma_channel_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $root/wdma_channel/final.spef
}

set handle [open $out w]
puts $handle "# $level endpoints, $view, $mode mode, $corner: pin, hold slack in ps of each copy"
set slacks {}
foreach copy $copies {
  foreach cell [get_cells $copy*] {
    if {![regexp {^(SDF|DFF|DLL|DHL|ICG|fakeregfile)} [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      set name [get_full_name $pin]
      if {[regexp {/(CLK|clk|rclk|wclk)$} $name]} continue
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack]} continue
      dict lappend slacks [string range $name [string length $copy] end] [format %.1f $slack]
    }
  }
}
dict for {name values} $slacks {
  puts $handle "$name [join $values { }]"
}
close $handle
puts "endpoint hold: [dict size $slacks] endpoints written to $out"
