# usage: CORNER=SS|FF [MODE=func|shift] [SDC=file] [PERIOD_SCALE=1.0] router -exit scripts/flat_timing.tcl
# times the top and its four partitions as one flat design, with each level's own parasitics

set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set out $build/flat/$mode/$corner
file mkdir $out
set_thread_count 4

# every flavour the two netlists use, and the memories' typical views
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

# the partition's routed netlist stands for each copy
read_verilog $build/wdma_channel/final.v
read_verilog $build/wdma/final.v
link_design wdma

# The port budgets count from the top's reference register that the hand-off constraints name, the
# clock reference that the chip is given. The loads are set before the parasitics are read, since a
# load set later is timed wrongly until they are read again.
set constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$build/handoff/wdma_$mode.sdc"}]
read_sdc $constraints
set_propagated_clock [all_clocks]

# parasitics: the top's own, then one set for each copy
read_spef $build/wdma/final.spef
foreach copy {u_channel0 u_channel1 u_channel2 u_channel3} {
  read_spef -path $copy $build/wdma_channel/final.spef
}

# a tighter clock, to show the check failing on purpose
if {[info exists ::env(PERIOD_SCALE)]} {
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    create_clock -name [get_name $clock] -period [expr {$period * $::env(PERIOD_SCALE)}] [get_property $clock sources]
  }
  set_propagated_clock [all_clocks]
}

# worst setup and hold over the whole hierarchy
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
set handle [open $out/summary.txt w]
puts $handle [format "flat %s %s: setup wns %.1f ps, hold wns %.1f ps" $mode $corner $setup $hold]
close $handle
puts [format "flat %s %s: setup wns %.1f ps, hold wns %.1f ps" $mode $corner $setup $hold]

if {$setup < 0 || $hold < 0} {
  puts "flat timing: FAIL, worst paths in $out"
  exit 1
}
puts "flat timing: PASS"
