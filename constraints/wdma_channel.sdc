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

# the register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# mode
if {$sdc_mode eq "func"} {
  # functional operation uses the reset synchronizers
  set_case_analysis 0 [get_ports test_mode]
  # No shift in functional operation; the scan-data checks stay timed, since the flops' arcs are unconditional.
  # The layout leaves scan_en free, so that the shift paths get hold repair as well.
  if {![info exists sdc_flow] || !$sdc_flow} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # scan_en reaches the scan outputs only in shift, where the tester's budgets apply
    set_false_path -setup -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
  }
} else {
  # shift selects the scan data of every flop
  set_case_analysis 1 [get_ports scan_en]
  # in test mode the reset ports drive the registers past the synchronizers
  set_case_analysis 1 [get_ports test_mode]
}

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
set stream_inputs [get_ports -filter "direction == input" stream_*]
set stream_outputs [get_ports -filter "direction == output" stream_*]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set spine_inputs [get_ports -filter "direction == input" {desc_* xlat_* flush_* drain_* commit_*}]
set spine_outputs [get_ports -filter "direction == output" {desc_* xlat_* flush_* drain_* commit_*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

if {$sdc_mode eq "shift"} {
  # tester: 4 ns each way, and 0.1 ns for the top's wire
  set_input_delay {*}$core -max 4100 [concat $test_inputs $stream_inputs $axi_inputs $spine_inputs]
  # the top's buffers, wires and spine registers reach these pins in shift as in functional operation
  set_input_delay {*}$core -min 0 $test_inputs
  set_input_delay {*}$core -min 10 $stream_inputs
  set_input_delay {*}$core -min 20 $axi_inputs
  set_input_delay {*}$core -min 40 $spine_inputs
  set_output_delay {*}$core -max 4100 [concat $test_outputs $stream_outputs $axi_outputs $spine_outputs]
  set_output_delay {*}$core -min 0 [concat $test_outputs $stream_outputs $axi_outputs $spine_outputs]
  set_input_delay {*}$ring -max 4100 $ring_inputs
  set_input_delay {*}$ring -min 0 $ring_inputs
  set_output_delay {*}$ring -max 4100 $ring_outputs
  set_output_delay {*}$ring -min 0 $ring_outputs

  # The tester holds both resets high while it shifts, so they have no hold or removal check here, and
  # as in functional operation only their wires to the registers are bounded, from the port's own edge:
  # the tester's 4 ns and 0.1 ns for the top's wire. In test mode rst_n also reaches the fabric
  # outputs past the synchronizer, but it holds still through the shift.
  set_max_delay 4100 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [all_registers]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
  # The synchronizers are left out of the chains and nothing captures their state during shift, so
  # the crossings into their first stages have no hold check, as in functional operation. The
  # chains' own crossings pass lockup latches and stay timed.
  set_false_path -hold -to [get_pins -hierarchical {*u_sync_*.first_stage_q*/D}]
} else {
  # The layout holds back part of the budget on the inputs that the top reaches over long wires. Their
  # slow edges slow the first cell behind each pin against the views' sharp ones, and hold repair must
  # not spend what the top needs of the budget. Sign-off reads the specification's budgets.
  set flow_margins [expr {[info exists sdc_flow] && $sdc_flow}]

  # compute stream: the top's 330 ps, 100 ps of its wire over the north partition and 50 ps of derates
  # on the clock paths that the levels do not share; 40 ps more in the layout, for the far streams'
  # 240 ps edge at the pin
  set_input_delay {*}$core -max [expr {$flow_margins ? 520 : 480}] $stream_inputs
  # Every stream pin is reached through the top's port buffer and wire, which at FF arrive 12 ps after
  # the partition's mean clock at the earliest, so the minimum input delay is 10 ps. Less would buy hold
  # buffers that the far streams' setup pays for. The layout repairs against 0 ps, since an earlier
  # layout's sign-off read these pins 9.5 ps below the flow's hold slack at FF.
  set_input_delay {*}$core -min [expr {$flow_margins ? 0 : 10}] $stream_inputs
  set_output_delay {*}$core -max 480 $stream_outputs
  set_output_delay {*}$core -min 0 $stream_outputs

  # fabric write port: the top's 375 ps and 45 ps of its edge strip; 20 ps more in the layout
  set_input_delay {*}$core -max [expr {$flow_margins ? 440 : 420}] $axi_inputs
  # At FF the strip's buffer and wire arrive 26 ps after the mean clock at the earliest. Timed flat,
  # the fabric port's registers read up to 6.4 ps less hold slack than the partition alone, so the
  # layout repairs against 10 ps.
  set_input_delay {*}$core -min [expr {$flow_margins ? 10 : 20}] $axi_inputs
  set_output_delay {*}$core -max 420 $axi_outputs
  set_output_delay {*}$core -min 0 $axi_outputs

  # spine: registered at both ends, 500 ps for the spine's register and wire
  set_input_delay {*}$core -max 500 $spine_inputs
  # at FF the spine register and its wire arrive 43 ps after the mean clock at the earliest
  set_input_delay {*}$core -min 40 $spine_inputs
  set_output_delay {*}$core -max 500 $spine_outputs
  set_output_delay {*}$core -min 0 $spine_outputs

  # register ring: the top's 2 ns and 0.2 ns between nodes
  set_input_delay {*}$ring -max 2200 $ring_inputs
  set_input_delay {*}$ring -min 0 $ring_inputs
  set_output_delay {*}$ring -max 2200 $ring_outputs
  set_output_delay {*}$ring -min 0 $ring_outputs

  # test ports, idle in functional operation: the top's 250 ps and 100 ps of its spine wire; 50 ps more
  # on scan_in in the layout, for the spine wire's edge at the far partitions
  set_input_delay {*}$core -max 350 $test_inputs
  set_input_delay {*}$core -max [expr {$flow_margins ? 400 : 350}] [get_ports {scan_in[*]}]
  set_input_delay {*}$core -min 0 $test_inputs
  set_output_delay {*}$core -max 350 $test_outputs
  set_output_delay {*}$core -min 0 $test_outputs

  # The resets assert asynchronously and are released through the reset synchronizers, so they have no
  # input delay and only their wires are bounded, from the port's own edge.
  # rst_n: one core period
  set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
  # ring_rst_n: one core period beyond its ring budget; its way through the ring node to ring_out_valid
  # keeps the output's budget within the same bound
  set_max_delay 3033 -ignore_clock_latency -from [get_ports ring_rst_n]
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
