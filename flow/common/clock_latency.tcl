source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final_slow.spef
set_propagated_clock [all_clocks]

# The top drives the clock pin from a buf_16 beside it. With the SDC's buf_4 the tree read
# 0.16 ns late against flat timing.
set_driving_cell -lib_cell sg13g2_buf_16 -pin X [get_ports clk_core]
report_worst_slack -max

# REGISTER CLOCK ARRIVALS
# The top balances its own registers against the partition's, so it reads the spread of
# clk_core arrivals at the partition's flip-flops and SRAMs, counted from the clock port.
# The first line counts both, the second the flip-flops alone.
proc arrival_summary {arrivals} {
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [format "%.3f %.3f %.3f %d" [lindex $arrivals 0] $mean [lindex $arrivals end] [llength $arrivals]]
}

set flops {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [$pin instance] ref_name]
  if {![string match sg13g2_*df* $cell]} continue
  lappend flops [get_property $pin arrival_max_rise]
}
set macros {}
foreach pin [get_pins -hierarchical */A_CLK] {
  lappend macros [get_property $pin arrival_max_rise]
}
if {[llength $flops] == 0} {
  utl::error FLW 70 "No register clock pins found."
}
set all [arrival_summary [concat $flops $macros]]
set flop [arrival_summary $flops]
utl::info FLW 71 "clk_core arrival at register pins (min mean max count, ns): $all, flip-flops alone $flop"

set file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_latency.txt w]
puts $file $all
puts $file $flop
close $file
