#!/usr/bin/env tclsh

lassign $argv variant file
if {$variant ni {good broken long invert stuck_enable} || $file eq ""} {
  puts stderr "usage: sample_netlist.tcl good|broken|long|invert|stuck_enable FILE"
  exit 2
}

# eight chains of 20 flops; chain 4 has 21, so that it inverts
set chains 8
set length 20
set lines {}
proc emit {text} {
  global lines
  lappend lines $text
}

emit "module wdma_channel(clk, rst_n, ring_clk, ring_rst_n, test_mode, scan_en, scan_in, scan_out);"
emit "  input clk;"
emit "  input rst_n;"
emit "  input ring_clk;"
emit "  input ring_rst_n;"
emit "  input test_mode;"
emit "  input scan_en;"
emit "  input \[[expr {$chains - 1}]:0\] scan_in;"
emit "  output \[[expr {$chains - 1}]:0\] scan_out;"
emit "  wire se;"
emit "  wire gated_clk;"

# scan enable buffer and a clock gate that only scan_en opens
emit "  BUFx12f_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(se));"
emit "  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(1'b0), .SE(se), .GCLK(gated_clk));"

# a synchronizer flop stays off the chains
emit "  DFFHQNx1_ASAP7_75t_R sync_flop (.CLK(clk), .D(rst_n), .QN(sync_qn));"

for {set chain 0} {$chain < $chains} {incr chain} {
  set count $length
  if {$chain == 4} {
    incr count
  }
  if {$variant eq "long" && $chain == 5} {
    incr count 2
  }
  set previous chain${chain}_in
  emit "  BUFx2_ASAP7_75t_R chain${chain}_input (.A(scan_in\[$chain\]), .Y($previous));"
  for {set stage 0} {$stage < $count} {incr stage} {
    set name chain${chain}_flop$stage
    set clock clk
    if {$chain == 1 && $stage >= 10} {
      set clock gated_clk
    }

    # chain 7 moves to the ring clock behind a lockup latch
    if {$chain == 7 && $stage == 10} {
      emit "  DLLx1_ASAP7_75t_R chain7_lockup (.CLK(clk), .D($previous), .Q(chain7_lockup_q));"
      set previous chain7_lockup_q
    }
    if {$chain == 7 && $stage >= 10} {
      set clock ring_clk
    }

    # chain 3 has hold cells, one of them a pair of inverters
    if {$chain == 3 && $stage == 6} {
      emit "  INVx1_ASAP7_75t_R chain3_hold_a (.A($previous), .Y(chain3_hold_a_y));"
      emit "  INVx1_ASAP7_75t_R chain3_hold_b (.A(chain3_hold_a_y), .Y(chain3_hold_b_y));"
      emit "  HB1xp67_ASAP7_75t_R chain3_hold_c (.A(chain3_hold_b_y), .Y(chain3_hold_c_y));"
      set previous chain3_hold_c_y
    }
    if {$variant eq "invert" && $chain == 2 && $stage == 9} {
      emit "  INVx1_ASAP7_75t_R chain2_extra (.A($previous), .Y(chain2_extra_y));"
      set previous chain2_extra_y
    }
    if {$variant eq "broken" && $chain == 4 && $stage == 7} {
      set previous 1'b0
    }
    set enable se
    if {$variant eq "stuck_enable" && $chain == 6 && $stage == 12} {
      set enable 1'b0
    }
    emit "  SDFHx1_ASAP7_75t_R $name (.CLK($clock), .D(sync_qn), .SE($enable), .SI($previous), .QN(${name}_qn));"
    set previous ${name}_qn
  }
  emit "  AND2x2_ASAP7_75t_R chain${chain}_output (.A($previous), .B(se), .Y(scan_out\[$chain\]));"
}
emit "endmodule"

file mkdir [file dirname $file]
set handle [open $file w]
puts $handle [join $lines \n]
close $handle
