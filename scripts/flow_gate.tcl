#!/usr/bin/env tclsh
# usage: tclsh scripts/flow_gate.tcl BUILD PENDING
# holds the last stage of each level to its slack, unless signoff/pending lists the miss

set build [lindex $argv 0]
set pending_file [lindex $argv 1]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# pending rows: the key is the first word
set listed {}
if {![file exists $pending_file]} {
  fail "pending list $pending_file is missing"
} else {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend listed [lindex [split $line] 0]
  }
  close $handle
}

# a report line such as 'worst slack max 23.6'
proc read_figure {path pattern} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    return ""
  }
  return $value
}

# a miss is allowed only where the pending list names it under LEVEL_flow_KIND
proc judge {level stage kind value bad text} {
  global listed
  set key ${level}_flow_$kind
  if {!$bad} {
    puts "PASS $level $stage $kind $text"
    if {$key in $listed} {
      fail "$level $stage: $kind is met, so the pending row $key must be removed"
    }
  } elseif {$key in $listed} {
    puts "OPEN $level $stage $kind $text, listed as $key"
  } else {
    fail "$level $stage: $kind $text, and signoff/pending has no row $key"
  }
}

proc count_lines {path pattern} {
  set handle [open $path]
  set count [regexp -all -line $pattern [read $handle]]
  close $handle
  return $count
}

foreach level {wdma_channel wdma} {
  set reports $build/$level/reports
  set summaries [lsort -dictionary [glob -nocomplain -tails -directory $reports {[0-9]*_summary.txt}]]
  set placed [lsort -dictionary [glob -nocomplain -tails -directory $reports {[0-9]*_wns.txt}]]
  if {[llength $summaries]} {
    # stages after the clock tree: setup and hold at each corner
    set stage [string range [lindex $summaries end] 0 end-12]
    set handle [open $reports/${stage}_summary.txt]
    set text [read $handle]
    close $handle
    # the worst corner of each kind decides
    set worst [dict create]
    foreach {line corner setup hold} [regexp -all -inline -line {^corner (\S+): setup wns (-?[0-9.]+) ps tns -?[0-9.]+ ps, hold wns (-?[0-9.]+) ps} $text] {
      foreach kind {setup hold} value [list $setup $hold] {
        if {![dict exists $worst $kind] || $value < [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $value $corner]
        }
      }
    }
    if {[dict size $worst] == 0} {
      fail "$level $stage: no corner line in $reports/${stage}_summary.txt"
    }
    dict for {kind figure} $worst {
      lassign $figure value corner
      judge $level $stage $kind $value [expr {$value < 0}] "slack $value ps at $corner"
    }
  } elseif {[llength $placed]} {
    # before the clock tree: setup with ideal clocks
    set stage [string range [lindex $placed end] 0 end-8]
    set slack [read_figure $reports/${stage}_wns.txt {^worst slack max (-?[0-9.]+)}]
    if {$slack eq ""} {
      fail "$level $stage: no setup slack in $reports/${stage}_wns.txt"
      continue
    }
    judge $level $stage setup $slack [expr {$slack < 0}] "slack $slack ps"
    continue
  } else {
    fail "$level: no stage has reported its slack under $reports"
    continue
  }

  # a level that stops short of its final database
  set reached [file exists $reports/9_final_summary.txt]
  judge $level $stage route $stage [expr {!$reached}] "reached $stage"

  # global route overflow and router violations, once those stages have run
  set congestion [glob -nocomplain $reports/*_groute_congestion.rpt]
  if {[llength $congestion]} {
    set count [count_lines [lindex $congestion 0] {^violation type: .*congestion}]
    judge $level groute overflow $count [expr {$count > 0}] "$count congested cells"
  }
  set violations [glob -nocomplain $reports/*_droute_drc.rpt]
  if {[llength $violations]} {
    set count [count_lines [lindex $violations 0] {^violation type:}]
    judge $level droute drc $count [expr {$count > 0}] "$count router violations"
  }
}

if {$failures} {
  puts "flow gate: $failures failures"
  exit 1
}
puts "flow gate: passed"
