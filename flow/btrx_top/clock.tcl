# Port budgets count from the built tree, so the SDC is read again now.
set ::clock_tree_built 1
source $::env(BTRX_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
