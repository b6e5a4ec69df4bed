# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The implementation flow leaves
# it unset and times the func clocks with scan_enable and test_mode free, so
# that shift paths get hold repair with the rest.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 40.0
  set hclk_period 40.0
  set clk_setup_uncertainty 1.2
  set hclk_setup_uncertainty 1.2
} else {
  set clk_period 8.51
  set hclk_period 10.0
  set clk_setup_uncertainty 0.255
  set hclk_setup_uncertainty 0.3
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# ON-CHIP VARIATION
set early_derate 0.95
set late_derate 1.05
set_timing_derate -early -cell_delay $early_derate
set_timing_derate -late -cell_delay $late_derate
set_timing_derate -early -net_delay $early_derate
set_timing_derate -late -net_delay $late_derate

# TEST CONTROLS
if {$mode eq "func"} {
  # Scan and the reset bypass are off in functional operation
  set_case_analysis 0 [get_ports scan_enable]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift holds scan on and the reset synchronizers bypassed
  set_case_analysis 1 [get_ports scan_enable]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Both controls are static in every mode that sign-off times, so the flow
  # leaves their setup at the functional period out and keeps their hold.
  # Timed at 8.51 ns, the test_mode reset bypass to the farthest partition
  # read -1.9 ns and would have stopped routing.
  set_false_path -setup -from [get_ports {scan_enable test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
if {$mode eq "shift"} {
  set stream_input_delay [expr {0.25 * $clk_period}]
  set stream_output_delay [expr {0.25 * $clk_period}]
  set ahb_delay [expr {0.25 * $hclk_period}]
} else {
  set stream_input_delay 3.8
  set stream_output_delay 3.4
  set ahb_delay 5.0
}
set clk_scan_delay [expr {0.25 * $clk_period}]
set hclk_scan_delay [expr {0.25 * $hclk_period}]

# Budgets count from the mean clock arrival at the registers. Sign-off reads
# this file with one corner a session, and at_mean_arrival then names the
# register nearest that corner's mean as the reference. The flow loads the
# slow and fast corners together, where no one register lies near both
# means, and the compromise put the top's flow 0.13 ns off sign-off on the
# AHB read path. In the flow's mode the delays count from the means
# themselves instead: setup (-max) from the slow corner's mean, hold (-min)
# from the fast corner's, each derated as sign-off derates the reference
# register's clock on that side of the check. An input launches from it, so
# its setup takes the late derate and its hold the early one. An output is
# captured by it, so the derates swap. With the late derate on the outputs'
# setup as well, the routed top of release 1.1 read ahb_hrdata[19] at
# +0.112 ns in the flow and +0.015 ns at sign-off.
source /opt/signoff/sdc.tcl
if {$mode eq "flow"} {
  set port_latency [dict create]
  foreach clock {clk hclk} {
    set slow_mean [mean_clock_arrival $clock slow]
    set fast_mean [mean_clock_arrival $clock fast]
    dict set port_latency input $clock max [expr {$late_derate * $slow_mean}]
    dict set port_latency input $clock min [expr {$early_derate * $fast_mean}]
    dict set port_latency output $clock max [expr {$early_derate * $slow_mean}]
    dict set port_latency output $clock min [expr {$late_derate * $fast_mean}]
  }
} else {
  set port_reference [dict create clk [at_mean_arrival clk] hclk [at_mean_arrival hclk]]
}

# port_delay input|output CLOCK max|min DELAY PORTS ?-add_delay?
proc port_delay {direction clock side delay ports args} {
  if {$::mode eq "flow"} {
    set latency [dict get $::port_latency $direction $clock $side]
    set delay [expr {$direction eq "input" ? $delay + $latency : $delay - $latency}]
    set_${direction}_delay -clock $clock -$side $delay {*}$args $ports
  } else {
    set_${direction}_delay {*}[dict get $::port_reference $clock] -$side $delay {*}$args $ports
  }
}

# INPUT STREAM, WEST
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]
port_delay input clk max $stream_input_delay $stream_inputs
port_delay input clk min 0.0 $stream_inputs

# OUTPUT STREAM, EAST
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*]}]
port_delay output clk max $stream_output_delay $stream_outputs
port_delay output clk min 0.0 $stream_outputs

# AHB-LITE, NORTH
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
port_delay input hclk max $ahb_delay $ahb_inputs
port_delay input hclk min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
port_delay output hclk max $ahb_delay $ahb_outputs
port_delay output hclk min 0.0 $ahb_outputs

# SCAN, SOUTH
# Chains 0 to 18 run on clk (16 through the partitions), chain 19 on hclk.
set clk_scan_inputs [get_ports {scan_in[*]}]
set clk_scan_inputs [lsearch -all -inline -not -exact $clk_scan_inputs [get_ports {scan_in[19]}]]
set clk_scan_outputs [get_ports {scan_out[*]}]
set clk_scan_outputs [lsearch -all -inline -not -exact $clk_scan_outputs [get_ports {scan_out[19]}]]

port_delay input clk max $clk_scan_delay $clk_scan_inputs
port_delay input clk min 0.0 $clk_scan_inputs
port_delay output clk max $clk_scan_delay $clk_scan_outputs
port_delay output clk min 0.0 $clk_scan_outputs

port_delay input hclk max $hclk_scan_delay [get_ports {scan_in[19]}]
port_delay input hclk min 0.0 [get_ports {scan_in[19]}]
port_delay output hclk max $hclk_scan_delay [get_ports {scan_out[19]}]
port_delay output hclk min 0.0 [get_ports {scan_out[19]}]

set test_inputs [get_ports {scan_enable test_mode}]
port_delay input clk max $clk_scan_delay $test_inputs
port_delay input clk min 0.0 $test_inputs
port_delay input hclk max $hclk_scan_delay $test_inputs -add_delay
port_delay input hclk min 0.0 $test_inputs -add_delay

# Only the flow times scan_enable and test_mode, which sign-off holds by case
# analysis. They are static, with a budget against each clock, and the delay
# against one clock must not time the other clock's registers.
if {$mode eq "flow"} {
  set_false_path -from [get_clocks clk] -through $test_inputs -to [get_clocks hclk]
  set_false_path -from [get_clocks hclk] -through $test_inputs -to [get_clocks clk]
}

# RESETS
# The raw resets are asynchronous. In func they reach only their reset
# synchronizers, and with test_mode high also every flop of their domain
# through the bypass (for rst_n the partitions too). Each is bounded to one
# period of the clock that samples it, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# Main-in-reset flag for the AHB slave. Raw rst_n clears the hclk flag
# synchronizer at once and is released through its two flops.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins {u_main_reset_flag.stages*/RESET_B}] $hclk_period

# hresetn is sampled only by the fabric synchronizer and, in test mode, by
# the hclk flops it bypasses to.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $hclk_period
set_false_path -hold -from [get_ports hresetn]

# COMMIT HANDSHAKE
# Commit request into the main-side synchronizer. The request is a level
# held until the acknowledge returns, so one clk period bounds its delay and
# keeps the handshake latency known. Hold has no meaning between the clocks.
set_max_delay -ignore_clock_latency \
  -from [get_cells {u_ahb_registers.u_commit_requester.request*}] \
  -to [get_pins {u_coef_update.u_request_sync.stage1*/D}] $clk_period
set_false_path -hold \
  -from [get_cells {u_ahb_registers.u_commit_requester.request*}] \
  -to [get_pins {u_coef_update.u_request_sync.stage1*/D}]

# Commit acknowledge into the fabric-side synchronizer, a level held until
# the request falls.
set_max_delay -ignore_clock_latency \
  -from [get_cells {u_coef_update.commit_acknowledge*}] \
  -to [get_pins {u_ahb_registers.u_commit_requester.u_acknowledge_sync.stage1*/D}] $hclk_period
set_false_path -hold \
  -from [get_cells {u_coef_update.commit_acknowledge*}] \
  -to [get_pins {u_ahb_registers.u_commit_requester.u_acknowledge_sync.stage1*/D}]

# Staging words and commit index into the main-side capture register. They
# are loaded no later than the request and held until the acknowledge, and
# the capture comes at least two clk edges after the request is first
# sampled, so a bound of one clk period settles them a period early.
set commit_data [get_cells {u_ahb_registers.g_stage*.stage_word* u_ahb_registers.commit_index*}]
set commit_capture [get_pins {u_coef_update.capture_set*/D u_coef_update.capture_index*/D}]
set_max_delay -ignore_clock_latency -from $commit_data -to $commit_capture $clk_period
set_false_path -hold -from $commit_data -to $commit_capture

# SNAPSHOT HANDSHAKE
# Snapshot request into the fabric-side synchronizer, a level held until
# the acknowledge returns.
set_max_delay -ignore_clock_latency \
  -from [get_cells {u_status_snapshot.snapshot_request*}] \
  -to [get_pins {u_ahb_registers.u_snapshot_sync.stage1*/D}] $hclk_period
set_false_path -hold \
  -from [get_cells {u_status_snapshot.snapshot_request*}] \
  -to [get_pins {u_ahb_registers.u_snapshot_sync.stage1*/D}]

# Snapshot acknowledge into the main-side synchronizer, a level held until
# the request falls.
set_max_delay -ignore_clock_latency \
  -from [get_cells {u_ahb_registers.snapshot_acknowledge*}] \
  -to [get_pins {u_status_snapshot.u_snapshot_acknowledge_sync.stage1*/D}] $clk_period
set_false_path -hold \
  -from [get_cells {u_ahb_registers.snapshot_acknowledge*}] \
  -to [get_pins {u_status_snapshot.u_snapshot_acknowledge_sync.stage1*/D}]

# Snapshot register into every hclk register that reads it (counters, power
# result, result and overrun flags, the power clock gate). It is loaded in
# the cycle the request rises and held until the acknowledge, and is read
# two hclk edges after the request is first sampled.
set snapshot_data [get_cells {u_status_snapshot.snapshot_new* u_status_snapshot.snapshot_sums* u_status_snapshot.snapshot_drop_count* u_status_snapshot.snapshot_sequence_count*}]
set_max_delay -ignore_clock_latency -from $snapshot_data -to [get_clocks hclk] $hclk_period
set_false_path -hold -from $snapshot_data -to [get_clocks hclk]

# CLEAR HANDSHAKE
# Clear request into the main-side synchronizer, a level held until the
# acknowledge returns.
set_max_delay -ignore_clock_latency \
  -from [get_cells {u_ahb_registers.u_clear_requester.request*}] \
  -to [get_pins {u_status_snapshot.u_clear_sync.stage1*/D}] $clk_period
set_false_path -hold \
  -from [get_cells {u_ahb_registers.u_clear_requester.request*}] \
  -to [get_pins {u_status_snapshot.u_clear_sync.stage1*/D}]

# Clear acknowledge into the fabric-side synchronizer, a level held until
# the request falls.
set_max_delay -ignore_clock_latency \
  -from [get_cells {u_status_snapshot.clear_acknowledge*}] \
  -to [get_pins {u_ahb_registers.u_clear_requester.u_acknowledge_sync.stage1*/D}] $hclk_period
set_false_path -hold \
  -from [get_cells {u_status_snapshot.clear_acknowledge*}] \
  -to [get_pins {u_ahb_registers.u_clear_requester.u_acknowledge_sync.stage1*/D}]

# Clear bits into the drop and sequence counters. They are loaded no later
# than the request and held until the acknowledge, and act two clk edges
# after the request is first sampled.
set clear_bits [get_cells {u_ahb_registers.clear_select*}]
set cleared_counters [get_cells {u_distributor.u_drop_counter.value* u_distributor.u_sequence_counter.value*}]
set_max_delay -ignore_clock_latency -from $clear_bits -to $cleared_counters $clk_period
set_false_path -hold -from $clear_bits -to $cleared_counters
