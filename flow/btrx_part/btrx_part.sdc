source /opt/signoff/sdc.tcl

# The layout flow reads this file with no mode set. It then times the functional clock with
# scan_en and scan_mode free, so that shift paths get hold repair along with functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLK_CORE
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 9.708
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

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
# Shift mode holds both high: flops take scan data, clock gates stay open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# In the flow's own mode the scan enable is free but, as in shift mode, changes only once
# in four core periods, so that its wide fanout is not held to one period.
if {$mode eq "flow"} {
  set_multicycle_path 4 -setup -from [get_ports scan_en]
  set_multicycle_path 3 -hold -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Every port meets a register inside the partition and a spine register at the top, with
# only wire and buffers between. Each side gets half of the period.
set share 0.5
set outside [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {$share * $period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {$share * $period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
