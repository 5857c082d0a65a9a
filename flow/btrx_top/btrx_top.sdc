source /opt/signoff/sdc.tcl

# The layout flow reads this file with no mode set. It then times the functional clocks with
# scan_en and scan_mode free, so that shift paths get hold repair along with functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLK_CORE
if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 9.708
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# CLK_SMP
if {$mode eq "shift"} {
  set smp_period 40.0
  set smp_uncertainty_setup 0.3
  set smp_uncertainty_hold 0.05
} else {
  set smp_period 12.5
  set smp_uncertainty_setup 0.35
  set smp_uncertainty_hold 0.35
}
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
set_clock_uncertainty -setup $smp_uncertainty_setup [get_clocks clk_smp]
set_clock_uncertainty -hold $smp_uncertainty_hold [get_clocks clk_smp]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Functional mode holds the scan enable and the test mode low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}
# Shift mode holds both high: flops take scan data, clock gates stay open, resets bypass
# their synchronizers.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# In the flow's own mode the scan enable is free but, as in shift mode, changes only once
# in four core periods, so that its wide fanout is not held to one period.
# Both sign-off modes hold them constant, so the flow checks no hold on them: into the sample
# clock's flops the multicycle would put the hold edge 8.4 ns late and draw chains of delay cells.
if {$mode eq "flow"} {
  set_multicycle_path 4 -setup -from [get_ports {scan_en scan_mode}]
  set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SAMPLE PORTS
# The samples come with their forwarded clock, so their budget counts from the clock pin. In
# shift mode the tester drives both, and the budget counts from the mean arrival.
if {$mode eq "shift"} {
  set smp_reference [at_mean_arrival clk_smp]
} else {
  set smp_reference [list -clock clk_smp]
}
set_input_delay {*}$smp_reference -max 4.4 [get_ports {smp_valid smp_chan* smp_data*}]
set_input_delay {*}$smp_reference -min 0.0 [get_ports {smp_valid smp_chan* smp_data*}]

# COMMAND AND RECORD PORTS
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 5.3 [get_ports {cmd_valid cmd_data* rec_ready}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cmd_valid cmd_data* rec_ready}]
set_output_delay {*}$core_outside -max 5.3 [get_ports {cmd_ready rec_valid rec_data* rec_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {cmd_ready rec_valid rec_data* rec_last}]

# SCAN PORTS
# The tester's scan pins get half of the period on each side. Every chain enters its partition
# first. scan_out[0] leaves the sample clock's segment of chain 0, so its budget counts from
# clk_smp.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set smp_outside [at_mean_arrival clk_smp]
set_output_delay {*}$smp_outside -max [expr {0.5 * $smp_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {scan_out[0]}]

# RESET PORTS
# Both resets are asserted asynchronously and released through a synchronizer in their own
# domain, so they are bounded to one core period and have no hold check.
set_max_delay -ignore_clock_latency 9.708 -from [get_ports {rst_core_n rst_smp_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n}]

# The synchronized core reset also clears the writer's reset synchronizer on clk_smp. It is
# asserted asynchronously there and released through that synchronizer, so it is bounded like
# the reset ports.
set core_reset_state [get_cells -hierarchical u_core_reset_sync.stage2*]
set_max_delay -ignore_clock_latency 9.708 -from $core_reset_state -to [get_clocks clk_smp]
set_false_path -hold -from $core_reset_state -to [get_clocks clk_smp]

# INGEST CROSSING
# Gray pointers, the writer's open flag, the overflow count and the core's reset state reach
# the other clock only through the first stage of a synchronizer. Their skew is bounded to
# one core period, so that a Gray pointer changes one bit at a time at the far side.
set first_stages [get_pins -hierarchical *.stage1*/D]
set_max_delay -ignore_clock_latency 9.708 -to $first_stages
set_false_path -hold -to $first_stages

# scan_mode selects the reset bypass ahead of the sample side's synchronizers. Both sign-off
# modes hold it constant. The flow's own mode leaves it free for hold repair of shift paths,
# and there its input budget, which counts from the built tree, would otherwise be held to
# the synchronizer bound above.
if {$mode eq "flow"} {
  set_false_path -from [get_ports scan_mode] -to $first_stages
}

# FIFO words are read by the core only after their write pointer has crossed, two core
# cycles later at least, so the path from the storage rows is bounded to one core period.
# Their shift paths stay in the sample clock's domain and are timed in full.
set fifo_rows [get_cells -hierarchical u_ingest.g_row*row_word*]
set_max_delay -ignore_clock_latency 9.708 -from $fifo_rows -to [get_clocks clk_core]
set_false_path -hold -from $fifo_rows -to [get_clocks clk_core]

# SCAN JUNCTION
# The sample clock's flops form the top's segment after u_part0's first chain. Outside shift
# mode that one shift path joins two unrelated clocks, so it is bounded like the other
# crossings. Shift mode runs both clocks from the tester and times it in full.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency 9.708 -through [get_pins {u_part0/scan_out[0]}]
  set_false_path -hold -through [get_pins {u_part0/scan_out[0]}]
}
