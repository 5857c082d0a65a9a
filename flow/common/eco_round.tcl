set ::clock_tree_built 1
source $::env(BTRX_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Records every cell's master and place, to find what the round changed.
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# REPAIR ROUND
# Fill comes out so that repair has room, and goes back once the changed nets are routed.
remove_fillers
set before [cell_states $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement

# Nets of new, resized or moved cells lose their wires and are routed again.
set after [cell_states $block]
set touched {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 70 "ECO round: [dict size $touched] nets to route again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

