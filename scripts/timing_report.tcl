set mode $::env(MODE)
set corner $::env(CORNER)
set checks $::env(CHECKS)
set root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set reports $root/reports/$::env(LEVEL)
file mkdir $reports

# design at one corner, with the parasitics that the final stage extracted
if {$::env(LEVEL) eq "flat"} {
  set top wdma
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
  read_verilog $root/wdma_channel/final.v
  read_verilog $root/wdma/final.v
  link_design wdma
  set copies {u_channel0 u_channel1 u_channel2 u_channel3}
  set database "$root/wdma/final.v, $root/wdma_channel/final.v for [join $copies {, }]"
  set parasitics "$root/wdma/final.spef, $root/wdma_channel/final.spef for each copy"
  proc read_parasitics {} {
    read_spef $::root/wdma/final.spef
    foreach copy $::copies {
      read_spef -path $copy $::root/wdma_channel/final.spef
    }
  }
} else {
  source flow/setup.tcl
  set top $level
  read_libraries $corner
  read_db $build/9_final.odb
  set database $build/9_final.odb
  set parasitics $build/final.spef
  proc read_parasitics {} {
    read_spef $::build/final.spef
  }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
read_parasitics

# sign-off constraints behind a built tree
set sdc_mode $mode
set clock_tree_built 1
set constraints constraints/${top}_$mode.sdc
if {$::env(LEVEL) eq "flat"} {
  # the hierarchy takes the top's hand-off constraints, which name the reference register of the budgets
  set constraints $root/handoff/wdma_$mode.sdc
}
read_sdc $constraints
set_propagated_clock [all_clocks]
# The constraints set the output loads after the parasitics were read, and a load set that late is
# timed wrongly until the parasitics are read again.
read_parasitics

# port families by interface; ring_clk and the resets stay out of the ring
set families {}
if {$top eq "wdma_channel"} {
  dict set families streams {stream_*}
  dict set families axi {axi_*}
  dict set families spine {desc_* xlat_* flush_* drain_* commit_*}
} else {
  dict set families streams {stream*}
  dict set families axi {axi*}
  dict set families command {cmd_*}
  dict set families iommu {iommu_*}
}
dict set families ring {ring_in_* ring_out_*}
dict set families test {scan_* test_mode}
dict set families resets {rst_n ring_rst_n}

# each selection names paths by their start or end
set selections {}
dict for {family patterns} $families {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    lappend selections "$family in" [list -from $inputs]
  }
  if {[llength $outputs]} {
    lappend selections "$family out" [list -to $outputs]
  }
}
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"]
set partitions [get_cells -quiet -filter "ref_name == wdma_channel" u_channel*]
set registers {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ni {fakeregfile_128x64 fakeram7_64x256 fakeram_32x46 wdma_channel}} {
    lappend registers $cell
  }
}
lappend selections "registers" [list -from $registers -to $registers]
lappend selections "memories in" [list -to $memories] "memories out" [list -from $memories]
if {[llength $partitions]} {
  lappend selections "partitions in" [list -to $partitions] "partitions out" [list -from $partitions]
}

proc clock_of {path_end} {
  set clock [get_property $path_end endpoint_clock]
  expr {$clock eq "" ? "-" : [get_name $clock]}
}

proc describe {path_end} {
  format "%s -> %s" [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set file $reports/${mode}_${corner}_$check.rpt
  set handle [open $file w]
  puts $handle "$::env(LEVEL), $mode, $corner, $check (ps)"
  puts $handle "database: $database"
  puts $handle "parasitics: $parasitics"
  puts $handle "constraints: $constraints"
  puts $handle ""

  # endpoints, violators, wns and tns by group and capture clock
  set rows {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set key [list [$path_end path_group] [clock_of $path_end]]
    set slack [get_property $path_end slack]
    if {![dict exists $rows $key]} {
      dict set rows $key [list 0 0 $slack 0.0]
    }
    lassign [dict get $rows $key] endpoints violating worst total
    incr endpoints
    if {$slack < 0} {
      incr violating
      set total [expr {$total + $slack}]
    }
    dict set rows $key [list $endpoints $violating [expr {min($worst, $slack)}] $total]
  }
  puts $handle "summary"
  puts $handle [format "%-14s %-10s %10s %10s %10s %10s" group clock endpoints violating wns tns]
  foreach key [lsort -index 0 [dict keys $rows]] {
    lassign [dict get $rows $key] endpoints violating worst total
    puts $handle [format "%-14s %-10s %10d %10d %10.1f %10.1f" {*}$key $endpoints $violating $worst $total]
  }
  puts $handle ""

  # worst path of each group by interface
  puts $handle "interfaces"
  puts $handle [format "%-16s %-14s %10s  %s" interface group slack path]
  foreach {name selection} $selections {
    foreach path_end [find_timing_paths -path_delay $side {*}$selection -group_path_count 1] {
      puts $handle [format "%-16s %-14s %10.1f  %s" $name [$path_end path_group] [get_property $path_end slack] [describe $path_end]]
    }
  }
  puts $handle ""
  puts $handle "paths"
  close $handle

  foreach {name selection} $selections {
    set handle [open $file a]
    puts $handle "\n$name"
    close $handle
    report_checks -path_delay $side {*}$selection -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
  }
}
