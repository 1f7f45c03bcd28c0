if {![info exists sdc_mode]} {
  set sdc_mode func
}

# clocks
if {$sdc_mode eq "func"} {
  create_clock -name clk -period 833 [get_ports clk]
  create_clock -name ring_clk -period 5000 [get_ports ring_clk]
} else {
  # the tester gives both clocks at 100 MHz in one phase
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the translation-cache and queue memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]

# mode
if {$sdc_mode eq "func"} {
  # functional operation uses the reset synchronizers
  set_case_analysis 0 [get_ports test_mode]
  # No shift in functional operation; the scan-data checks stay timed, since the flops' arcs are unconditional.
  # The layout leaves scan_en free, so that the shift paths get hold repair as well.
  if {![info exists sdc_flow] || !$sdc_flow} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # scan_en switches only in shift, where the tester's budgets and period apply, and its tree to the
    # ring node's flops would otherwise count as a crossing of one core period
    set_false_path -setup -from [get_ports scan_en]
  }
  # Each partition gates its scan outputs with scan_en, so they stay low in functional operation. Its
  # timing view keeps the chains' arcs for shift and cannot see the gate.
  set_case_analysis 0 [get_pins {u_channel*/scan_out[*]}]
} else {
  # shift selects the scan data of every flop
  set_case_analysis 1 [get_ports scan_en]
  # in test mode the reset ports drive the registers past the synchronizers
  set_case_analysis 1 [get_ports test_mode]
}

# fixed AXI fields
# The partitions tie these, since every write is a single 64-byte INCR beat, and their views give the
# pins no arc, so the top's ports would have no path at all.
set_case_analysis 0 [get_pins {u_channel*/axi_awlen[*] u_channel*/axi_awsize[0] u_channel*/axi_awburst[1]}]
# the set bits of awsize (6) and awburst (INCR), and wlast
set_case_analysis 1 [get_pins {u_channel*/axi_awsize[2] u_channel*/axi_awsize[1] u_channel*/axi_awburst[0] u_channel*/axi_wlast}]

# drivers and loads; timing views are written without the driver
if {![info exists sdc_views] || !$sdc_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set stream_inputs [get_ports -filter "direction == input" stream*]
set stream_outputs [get_ports -filter "direction == output" stream*]
set axi_inputs [get_ports -filter "direction == input" axi*]
set axi_outputs [get_ports -filter "direction == output" axi*]
set link_inputs [get_ports -filter "direction == input" {cmd_* iommu_*}]
set link_outputs [get_ports -filter "direction == output" {cmd_* iommu_*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# link handshake outputs, which the core reset drops directly
set reset_outputs [get_ports {cmd_ready iommu_req_valid iommu_resp_ready}]

# the top's own registers, where the reset bounds end in shift; the partitions bound the resets inside them
set top_registers [lmap cell [all_registers] {
  expr {[get_property $cell ref_name] eq "wdma_channel" ? [continue] : $cell}
}]
# the core reset's synchronizers, where its functional bound ends
set core_synchronizers [lmap cell $top_registers {
  expr {[regexp {^u_reset_sync_(core|link)\.} [get_full_name $cell]] ? $cell : [continue]}
}]

if {$sdc_mode eq "shift"} {
  # tester: 4 ns each way
  set_input_delay {*}$core -max 4000 [concat $test_inputs $stream_inputs $axi_inputs $link_inputs]
  set_input_delay {*}$core -min 0 [concat $test_inputs $stream_inputs $axi_inputs $link_inputs]
  set_output_delay {*}$core -max 4000 [concat $test_outputs $stream_outputs $axi_outputs $link_outputs]
  set_output_delay {*}$core -min 0 [concat $test_outputs $stream_outputs $axi_outputs $link_outputs]
  set_input_delay {*}$ring -max 4000 $ring_inputs
  set_input_delay {*}$ring -min 0 $ring_inputs
  set_output_delay {*}$ring -max 4000 $ring_outputs
  set_output_delay {*}$ring -min 0 $ring_outputs

  # The tester holds both resets high while it shifts, so they have no hold or removal check here, and
  # as in functional operation only their wires are bounded, from the port's own edge: the tester's 4 ns.
  set_max_delay 4000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] \
    -to [concat $top_registers [get_pins u_channel*/rst_n] [get_pins u_channel*/ring_rst_n]]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
  # The synchronizers are left out of the chains and nothing captures their state during shift, so
  # the crossings into their first stages have no hold check, as in functional operation. The
  # chains' own crossings pass lockup latches and stay timed.
  set_false_path -hold -to [get_pins -hierarchical {*u_sync_*.first_stage_q*/D}]
} else {
  # The layout repairs hold on some inputs against less than their minimum delay, for what the flow's
  # own timing misses there. Sign-off and the hand-off read the specification's budgets.
  set flow_margins [expr {[info exists sdc_flow] && $sdc_flow}]

  # compute streams
  set_input_delay {*}$core -max 330 $stream_inputs
  set_input_delay {*}$core -min 0 $stream_inputs
  set_output_delay {*}$core -max 330 $stream_outputs
  set_output_delay {*}$core -min 0 $stream_outputs

  # fabric write ports
  set_input_delay {*}$core -max 375 $axi_inputs
  # sign-off read the awready inputs 11.7 ps short of the flow's hold slack at FF
  set_input_delay {*}$core -min [expr {$flow_margins ? -10 : 0}] $axi_inputs
  set_output_delay {*}$core -max 375 $axi_outputs
  set_output_delay {*}$core -min 0 $axi_outputs

  # command and IOMMU links
  set_input_delay {*}$core -max 450 $link_inputs
  # timed flat, under the hand-off's reference register, these paths read 7.0 ps less hold slack
  set_input_delay {*}$core -min [expr {$flow_margins ? -10 : 0}] $link_inputs
  set_output_delay {*}$core -max 450 $link_outputs
  set_output_delay {*}$core -min 0 $link_outputs

  # register ring
  set_input_delay {*}$ring -max 2000 $ring_inputs
  set_input_delay {*}$ring -min 0 $ring_inputs
  set_output_delay {*}$ring -max 2000 $ring_outputs
  set_output_delay {*}$ring -min 0 $ring_outputs

  # test ports, idle in functional operation
  set_input_delay {*}$core -max 250 $test_inputs
  set_input_delay {*}$core -min 0 $test_inputs
  set_output_delay {*}$core -max 250 $test_outputs
  set_output_delay {*}$core -min 0 $test_outputs

  # The resets assert asynchronously and are released through the reset synchronizers, so they have no
  # input delay and only their wires are bounded, from the port's own edge. The bounds end at the
  # synchronizers, the link handshake outputs and the partitions' pins, since the partitions bound the
  # resets inside them. Through a synchronizer's clear, the core reset also reaches the synchronous
  # resets of every register, which take it at a clock edge and need no bound.
  # rst_n: one core period, also through the link synchronizer's clear to the handshake outputs
  set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n] \
    -to [concat $core_synchronizers [get_pins u_channel*/rst_n] $reset_outputs]
  # ring_rst_n: one core period beyond its ring budget
  set_max_delay 2833 -ignore_clock_latency -from [get_ports ring_rst_n] \
    -to [concat $top_registers [get_pins u_channel*/ring_rst_n]]
  # a synchronizer's first stage may go metastable on release, so the resets have no hold check
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

  # Ring and core exchange held data under a request and acknowledge handshake through two-flop
  # synchronizers, so a crossing only needs its data to settle within one core period.
  set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  # the same bound for the crossings from ring to core
  set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # Held data is stable for two destination cycles, so the crossings have no hold check. The layout
  # still repairs their hold as for shift, where both clocks come in one phase.
  if {![info exists sdc_flow] || !$sdc_flow} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    # nor the crossings from ring to core
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  }
}
