source $::env(SCRIPTS_DIR)/load.tcl

# The views are written with no driving cell on any input. write_timing_model counts a
# port's driver into every arc through the port, and the level above times its own driver
# into the pin, so the driver would be counted twice. On rel-6's partition at the fast
# corner, a buf_16 on every input made clock-to-output 14 ps later, which the top's
# sign-off would read as hold margin that flat timing does not have, and moved the input
# setup and hold requirements by 8 ps.
set sdc_in [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc_out [open $::env(RESULTS_DIR)/6_final_abstract.sdc w]
set dropped 0
while {[gets $sdc_in line] >= 0} {
  if {[string match set_driving_cell* $line]} { incr dropped; continue }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
utl::info FLW 72 "$dropped set_driving_cell lines left out of the views' SDC."
load_design 6_final.odb 6_final_abstract.sdc

# One corner a session: with several loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top.
set corner $::env(CORNERS)

# Each view is timed on its sign-off corner's RC: the nominal extraction with 12% more
# capacitance at the slow corner and 12% less at the fast one.
set scale [dict get {slow 1.12 fast 0.88 typ 1} $corner]
set spef $::env(RESULTS_DIR)/6_final_$corner.spef
exec sed "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $::env(RESULTS_DIR)/6_final.spef > $spef
read_spef $spef
set_propagated_clock [all_clocks]

# The model counts source latency into its arcs, and the level above supplies its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
