source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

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

# The model counts source latency and the input drivers into its arcs, and the top supplies
# its own. Its drivers are taken as a buf_16, as the top's clock buffer beside the pin is.
set_clock_latency -source 0 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_16 -pin X [all_inputs]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
