foreach lib [concat [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  [glob build/kit/RM_IHPSG13_1P_*64_c2_bm_bist_slow_1p08V_125C.lib] [split [expr {[info exists ::env(PLACED_LIBS)] ? $::env(PLACED_LIBS) : ""}]]] {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc $::env(PLACED_SDC)
estimate_parasitics -placement

report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -sort_by_slack -group_path_count 6 -format end
report_checks -path_delay max -sort_by_slack -fields {fanout}
