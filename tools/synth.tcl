set level [lindex $argv 0]
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build"}]/$level
file mkdir $build
set_thread_count 4

# slow corner, LVT first so that it gives the flops, then RVT and SLVT
set platform [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set libs {}
foreach vt {L R SL} {
  set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt_name]
  }
}

# macros last, since the first library sets the units
set macros [dict get {
  wdma_channel {fakeregfile_128x64}
  wdma {fakeram7_64x256 fakeram_32x46}
} $level]
foreach macro $macros {
  lappend libs $platform/lib/NLDM/$macro.lib
}
if {$level eq "wdma"} {
  set partition_lib [file dirname $build]/wdma_channel/views/wdma_channel_SS.lib
  if {![file exists $partition_lib]} {
    puts stderr "the partition's slow timing view $partition_lib is missing: build the partition's views first"
    exit 1
  }
  lappend libs $partition_lib
}
foreach lib $libs {
  read_liberty $lib
}
# the equivalence check runs in a folder of its own, so it gets absolute paths
set handle [open $build/liberty.txt w]
foreach lib $libs {
  puts $handle [file normalize $lib]
}
close $handle

# wires and cell sizes for the estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# DFFHQx4 has no scan twin; scan flops go in by layout, and clock gates only where instantiated
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# line state and tracker entries are flip-flop arrays by design
set_memory_limit 262144

# registers as written, so that checks pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

set sources [lsort [glob rtl/*.sv]]
set package rtl/wdma_pkg.sv
set sources [linsert [lsearch -all -inline -not -exact $sources $package] 0 $package]
if {$level eq "wdma"} {
  read_rtl -top wdma -blackbox wdma_channel {*}$sources
} else {
  read_rtl -top $level {*}$sources
}

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# always-enabled clock gates would be removed without this
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $build/stages
report_results
report_results > $build/synth_results.txt
report_cell_usage -flat > $build/synth_cells.txt
report_estimate > $build/synth_estimate.txt
write_netlist $build/synth.v
write_register_record $build/synth_registers.tsv
write_reference -findings $build/ref.findings $build/ref.v

# threshold mix over standard cells
set counts {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set handle [open $build/synth_vt.txt w]
dict for {vt count} $counts {
  puts $handle [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max(1, $total)}]]
}
puts $handle [format "all %7d" $total]
close $handle
puts "cells by threshold: $counts of $total"
