set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set constraints $handoff/${level}_$mode.sdc
set failures {}

# every view of the level, and the partition's Liberty at the top; one that is missing ends the check
set views [list $handoff/$level.gds $handoff/$level.lef $handoff/$level.v $handoff/$level.spef $constraints]
foreach view_corner {SS TT FF} {
  lappend views $handoff/${level}_$view_corner.lib
}
if {$level eq "wdma"} {
  lappend views $handoff/wdma_channel_$corner.lib
}
foreach view $views {
  if {![file exists $view] || [file size $view] == 0} {
    puts "handoff check $level $mode $corner: FAIL, $view is missing"
    exit 1
  }
}

# constraints that read or name any file
set handle [open $constraints]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[string match "#*" [string trimleft $line]]} continue
  if {[regexp {(^|\[)\s*(source|read_sdc|exec|open)\M} $line] || [regexp {(^|[\s\{\"])/[A-Za-z]} $line]} {
    lappend failures "$constraints line $number reaches outside the hand-off: [string range $line 0 99]"
  }
}
close $handle

# kit cells and memories from the kit, the partition from the hand-off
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
if {$level eq "wdma"} {
  read_liberty $handoff/wdma_channel_$corner.lib
}
read_verilog $handoff/$level.v
link_design $level

# the constraints before the parasitics, so that their output loads are timed; any warning fails
with_output_to_variable text {read_sdc $constraints}
puts -nonewline $text
foreach line [split $text \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "reading the constraints: $line"
  }
}
read_spef $handoff/$level.spef

# A port or pin that check_setup lists passes only where set_max_delay bounds it alone, as it bounds
# the resets, which have no input delay. A path in a clock's group would be timed with half its delays.
with_output_to_variable text {check_setup -verbose}
puts $text
set kind ""
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} continue
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} continue
  switch -glob -- $kind {
    "input ports missing*" { set selection [list -from [get_ports $name]] }
    "output ports missing*" { set selection [list -to [get_ports $name]] }
    "unconstrained endpoint*" { set selection [list -to [concat [get_ports -quiet $name] [get_pins -quiet $name]]] }
    default {
      lappend failures "$kind: $name"
      continue
    }
  }
  set groups [lsort -unique [lmap path_end [find_timing_paths -path_delay max {*}$selection] { $path_end path_group }]]
  if {![llength $groups] || [llength [lsearch -all -inline -not -regexp $groups {^(path delay|asynchronous)$}]]} {
    lappend failures "$kind: $name, paths in [expr {[llength $groups] ? [join $groups {, }] : {no group}}]"
  }
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "handoff check %s %s %s: setup wns %.1f ps, hold wns %.1f ps" $level $mode $corner $setup $hold]
if {[llength $failures]} {
  foreach failure $failures {
    puts "handoff check $level $mode $corner: $failure"
  }
  puts "handoff check $level $mode $corner: FAIL"
  exit 1
}
puts "handoff check $level $mode $corner: PASS"
