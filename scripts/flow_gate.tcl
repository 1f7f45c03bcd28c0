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

foreach level {wdma_channel wdma} {
  set reports $build/$level/reports
  set stages [lsort -dictionary [glob -nocomplain -tails -directory $reports {[0-9]*_wns.txt}]]
  if {[llength $stages] == 0} {
    fail "$level: no stage has reported its slack under $reports"
    continue
  }
  set last [string range [lindex $stages end] 0 end-8]

  set checks [list setup $reports/${last}_wns.txt {^worst slack max (-?[0-9.]+)}]
  if {[file exists $reports/${last}_hold.txt]} {
    lappend checks hold $reports/${last}_hold.txt {^worst slack min (-?[0-9.]+)}
  }
  foreach {kind path pattern} $checks {
    set slack [read_figure $path $pattern]
    if {$slack eq ""} {
      fail "$level $last: no $kind slack in $path"
      continue
    }
    set key ${level}_flow_$kind
    if {$slack >= 0} {
      puts "PASS $level $last $kind slack $slack ps"
      if {$key in $listed} {
        fail "$level $last: $kind is met, so the pending row $key must be removed"
      }
    } elseif {$key in $listed} {
      puts "OPEN $level $last $kind slack $slack ps, listed as $key"
    } else {
      fail "$level $last: $kind slack $slack ps, and signoff/pending has no row $key"
    }
  }
}

if {$failures} {
  puts "flow gate: $failures failures"
  exit 1
}
puts "flow gate: passed"
