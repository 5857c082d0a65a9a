source $::env(SCRIPTS_DIR)/load.tcl
set odb [expr {[info exists ::env(EXTRACT_ODB)] ? $::env(EXTRACT_ODB) : "5_3_fillcell.odb"}]
load_design $odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/[file rootname $odb].spef
write_spef $spef

# CORNER COPIES
# Sign-off times the slow corner with maximum and the fast corner with minimum RC, which on
# this kit is the nominal extraction with 12% more or less capacitance. Each corner gets a
# copy with its capacitance unit scaled to match.
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > [file rootname $spef]_$corner.spef
}
