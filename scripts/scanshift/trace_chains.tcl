#!/usr/bin/env tclsh

set top ""
set chain_count 0
set balance 0.05
set header ""
set netlists {}
while {[llength $argv] > 0} {
  set argv [lassign $argv word]
  switch -- $word {
    -top     { set argv [lassign $argv top] }
    -chains  { set argv [lassign $argv chain_count] }
    -balance { set argv [lassign $argv balance] }
    -header  { set argv [lassign $argv header] }
    default  { lappend netlists $word }
  }
}
if {$top eq "" || $chain_count <= 0 || [llength $netlists] == 0} {
  puts stderr "usage: trace_chains.tcl -top MODULE -chains N \[-balance FRACTION\] \[-header FILE\] NETLIST..."
  exit 2
}
if {$header ne ""} {
  file delete -force $header
}

set errors 0
proc complain {message} {
  global errors
  puts "trace: error: $message"
  incr errors
}

# cell classes along a chain; every other master must be a module of the netlists
set output_pins {Y QN Q GCLK CON SN H L}
proc cell_class {master} {
  foreach {pattern class} {
    SDFH* flop  SDFL* flop
    DLL* latch  DHL* latch
    BUF* buffer HB* buffer
    INV* inverter
    AND2* gate
  } {
    if {[string match $pattern $master]} {
      return $class
    }
  }
  return other
}

# one net name: escaped names lose their trailing space, bit selects lose inner blanks
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    if {[regexp {^(\\\S+)\s*(\[\s*\d+\s*\])?$} $text -> name select]} {
      return "$name[string map {" " ""} $select]"
    }
    return $text
  }
  return [string map {" " "" "\t" ""} $text]
}

# bits of a connection, least significant first
proc connection_bits {module text} {
  global widths
  set text [string trim $text]
  if {$text eq ""} {
    return {}
  }
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [lreverse [split [string range $text 1 end-1] ,]] {
      lappend bits {*}[connection_bits $module $part]
    }
    return $bits
  }
  if {[regexp {^(\d+)'[bB]([01xXzZ_]+)$} $text -> size digits]} {
    set digits [string map {_ ""} $digits]
    return [lreverse [split [format %${size}s $digits] ""]]
  }
  if {[regexp {^([A-Za-z_][\w$]*|\\\S+\s)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$} $text -> name high low]} {
    set name [string trim $name]
    set bits {}
    set step [expr {$high >= $low ? 1 : -1}]
    for {set index $low} {$index != $high + $step} {incr index $step} {
      lappend bits "$name\[$index\]"
    }
    return $bits
  }
  set name [net_name $text]
  if {[dict exists $widths $module $name]} {
    lassign [dict get $widths $module $name] high low
    return [connection_bits $module "$name\[$high:$low\]"]
  }
  return [list $name]
}

# parse: ports, assigns and instances of every module
set modules {}
set widths {}
set directions {}
set instances {}
foreach netlist $netlists {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {//[^\n]*} $text "" text

  foreach chunk [lrange [split [string map [list endmodule \x01] $text] \x01] 0 end-1] {
    if {![regexp {\mmodule\s+([A-Za-z_][\w$]*|\\\S+)} $chunk -> name]} continue
    set body [string range $chunk [expr {[string first ";" $chunk] + 1}] end]
    lappend modules $name
    dict set instances $name {}
    foreach statement [split $body ";"] {
      set statement [string trim $statement]
      if {[regexp {^(input|output|inout|wire)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$} $statement -> kind high low names]} {
        foreach signal [split $names ,] {
          set signal [net_name $signal]
          if {$high ne ""} {
            dict set widths $name $signal [list $high $low]
          }
          if {$kind ne "wire"} {
            dict set directions $name $signal $kind
          }
        }
      } elseif {[regexp {^assign\s+([^=]*)=(.*)$} $statement -> left right]} {
        foreach target [connection_bits $name $left] source [connection_bits $name $right] {
          dict lappend instances $name [list assign "" [list Y $target A $source]]
        }
      } elseif {[regexp {^(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]]*)\s*\((.*)\)$} $statement -> master instance ports]} {
        set pins {}
        foreach {all pin connection} [regexp -all -inline {\.\s*(\w+)\s*\(([^()]*)\)} $ports] {
          lappend pins $pin $connection
        }
        dict lappend instances $name [list $master [string trim $instance] $pins]
      }
    }
  }
}
if {$top ni $modules} {
  puts "trace: error: module $top not found in $netlists"
  exit 1
}

# drivers of every net of a module, and the nets of the scan enable tree
proc drivers {module} {
  global instances directions modules output_pins
  set driver {}
  foreach entry [dict get $instances $module] {
    lassign $entry master instance pins
    foreach {pin connection} $pins {
      if {$master in $modules} {
        if {![dict exists $directions $master $pin] || [dict get $directions $master $pin] ne "output"} continue
        set index 0
        foreach bit [connection_bits $module $connection] {
          dict set driver $bit [list $master $instance "$pin\[$index\]" $pins]
          incr index
        }
      } elseif {$pin in $output_pins || $master eq "assign"} {
        if {$master eq "assign" && $pin ne "Y"} continue
        dict set driver [net_name $connection] [list $master $instance $pin $pins]
      }
    }
  }
  return $driver
}

# nets of the scan enable tree, with their polarity
proc enable_tree {module} {
  global instances
  set fanout {}
  foreach entry [dict get $instances $module] {
    lassign $entry master instance pins
    set class [cell_class $master]
    if {$master eq "assign"} {
      set class buffer
    }
    if {$class ni {buffer inverter}} continue
    dict lappend fanout [net_name [dict get $pins A]] [list [net_name [dict get $pins Y]] [expr {$class eq "inverter"}]]
  }
  set tree [dict create scan_en 0]
  set queue {scan_en}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {![dict exists $fanout $net]} continue
    foreach branch [dict get $fanout $net] {
      lassign $branch output inverts
      if {[dict exists $tree $output]} continue
      dict set tree $output [expr {[dict get $tree $net] ^ $inverts}]
      lappend queue $output
    }
  }
  return $tree
}

proc pin_net {pins pin} {
  if {![dict exists $pins $pin]} {
    return ""
  }
  return [net_name [dict get $pins $pin]]
}

# one chain, traced back from scan_out[chain] to its scan_in; result: start flops inversions latches members
set traced {}
set driver_cache {}
set tree_cache {}
proc trace_chain {module chain} {
  global traced modules driver_cache tree_cache
  if {[dict exists $traced $module $chain]} {
    return [dict get $traced $module $chain]
  }
  if {![dict exists $driver_cache $module]} {
    dict set driver_cache $module [drivers $module]
    dict set tree_cache $module [enable_tree $module]
  }
  set driver [dict get $driver_cache $module]
  set tree [dict get $tree_cache $module]
  set net "scan_out\[$chain\]"
  set flops 0
  set inversions 0
  set latches 0
  set members {}
  set seen {}
  while {1} {
    if {[regexp {^scan_in\[(\d+)\]$} $net -> start]} break
    if {[dict exists $seen $net]} {
      error "chain $chain of $module loops at net $net"
    }
    dict set seen $net 1
    if {![dict exists $driver $net]} {
      error "chain $chain of $module is broken: net $net has no driver"
    }
    lassign [dict get $driver $net] master instance pin pins
    if {$master in $modules} {
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
        error "chain $chain of $module runs into $instance pin $pin"
      }
      set result [trace_chain $master $inner]
      if {[dict get $result start] != $inner} {
        error "chain $chain of $module: $instance chain $inner starts at its scan_in\[[dict get $result start]\]"
      }
      incr flops [dict get $result flops]
      incr inversions [dict get $result inversions]
      incr latches [dict get $result latches]
      lappend members "$instance/$inner"
      set index 0
      foreach bit [connection_bits $module [dict get $pins scan_in]] {
        if {$index == $inner} {
          set net $bit
        }
        incr index
      }
      continue
    }
    switch -- [cell_class $master] {
      flop {
        if {$pin ne "QN"} {
          error "chain $chain of $module leaves $instance on pin $pin"
        }
        incr flops
        incr inversions
        lappend members $instance
        set net [pin_net $pins SI]
      }
      latch {
        incr latches
        set net [pin_net $pins D]
      }
      buffer {
        set net [pin_net $pins A]
      }
      inverter {
        incr inversions
        set net [pin_net $pins A]
      }
      gate {
        set data {}
        set enables {}
        foreach input [lmap input {A B} {pin_net $pins $input}] {
          if {[dict exists $tree $input]} {
            lappend enables [dict get $tree $input]
          } else {
            lappend data $input
          }
        }
        if {[llength $data] != 1 || $enables ne "0"} {
          error "chain $chain of $module: gate $instance is not gated by scan_en alone"
        }
        set net [lindex $data 0]
      }
      default {
        if {$master eq "assign"} {
          set net [pin_net $pins A]
        } else {
          error "chain $chain of $module passes $master $instance"
        }
      }
    }
    if {$net eq ""} {
      error "chain $chain of $module is broken: $instance has no scan input connected"
    }
  }
  set result [dict create start $start flops $flops inversions $inversions latches $latches members $members]
  dict set traced $module $chain $result
  return $result
}

# every chain of the top
if {![dict exists $widths $top scan_out] || [lindex [dict get $widths $top scan_out] 0] + 1 != $chain_count} {
  complain "$top has no scan_out\[[expr {$chain_count - 1}]:0\]"
}
set lengths {}
set parities {}
set leaf_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[catch {trace_chain $top $chain} result]} {
    complain $result
    lappend lengths 0
    lappend parities 0
    continue
  }
  set flops [dict get $result flops]
  set inversions [dict get $result inversions]
  puts [format "trace: chain %2d  scan_in\[%d\]  %6d flops  %6d inversions  %d lockup latches" \
    $chain [dict get $result start] $flops $inversions [dict get $result latches]]
  if {[dict get $result start] != $chain} {
    complain "chain $chain starts at scan_in\[[dict get $result start]\]"
  }
  if {$flops == 0} {
    complain "chain $chain has no flop"
  }

  # every inversion must come from a flop, so the chain inverts once per flop
  if {($inversions - $flops) % 2 != 0} {
    complain "chain $chain has $flops flops but inverts $inversions times"
  }
  lappend lengths $flops
  lappend parities [expr {$inversions % 2}]
}

# every scan flop of every module on exactly one chain
proc flops_of {module} {
  global instances
  lmap entry [dict get $instances $module] {
    lassign $entry master instance
    expr {[cell_class $master] eq "flop" ? $instance : [continue]}
  }
}
dict for {module chains} $traced {
  set on_chain {}
  dict for {chain result} $chains {
    foreach member [dict get $result members] {
      if {[dict exists $on_chain $member]} {
        complain "$module: $member is on chains [dict get $on_chain $member] and $chain"
      }
      dict set on_chain $member $chain
    }
  }
  set missing {}
  foreach flop [flops_of $module] {
    if {![dict exists $on_chain $flop]} {
      lappend missing $flop
    }
  }
  if {[llength $missing] > 0} {
    complain "$module: [llength $missing] scan flops on no chain, first [lindex $missing 0]"
  }
}

# balance across the levels traced
set nonzero [lmap length $lengths {expr {$length > 0 ? $length : [continue]}}]
if {[llength $nonzero] > 0} {
  set shortest [tcl::mathfunc::min {*}$nonzero]
  set longest [tcl::mathfunc::max {*}$nonzero]
  puts "trace: chains $shortest to $longest flops"
  if {$longest > $shortest * (1.0 + $balance)} {
    complain "chains are not balanced within [expr {$balance * 100}]%: $shortest to $longest flops"
  }
}

if {$errors > 0} {
  puts "trace: FAIL, $errors errors"
  exit 1
}

if {$header ne ""} {
  set handle [open $header w]
  puts $handle "localparam int CHAINS = $chain_count;"
  puts $handle "localparam int LONGEST = $longest;"
  puts $handle "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
  puts $handle "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $parities {, }]};"
  close $handle
}
puts "trace: PASS, $chain_count chains of $top"
