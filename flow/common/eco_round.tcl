set ::clock_tree_built 1
source $::env(BTRX_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Records every net's pins, with each pin's cell, master and place, to find the nets whose
# wires the round made stale: new and resized cells, moved cells, and loads moved between
# nets by cloning or load splitting.
proc net_states {block} {
  set states {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# REPAIR ROUND
# Fill comes out so that repair has room, and goes back once the changed nets are routed.
remove_fillers
set before [net_states $block]

# Drivers of the pins that the last check left over a limit, after the net states, so that
# their nets are routed again
if {[info exists violator_pins]} {
  set buffer_sizes {1 2 4 8 16}
  foreach name $violator_pins {
    set net [sta::sta_to_db_net [get_nets -of_objects [sta::find_pin $name]]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> size]} continue
      set larger [lindex $buffer_sizes [expr {[lsearch $buffer_sizes $size] + 1}]]
      if {$larger eq ""} continue
      $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_$larger]
      utl::info FLW 76 "[$driver getName] drives $name over its limit, now sg13g2_buf_$larger."
    }
  }
  unset violator_pins
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The round reads extracted parasitics, as sign-off does: SRAM outputs over their load limit
# and hold misses of a few picoseconds at the fast corner appear only there. Extraction runs
# in a session of its own, since the detailed router refuses the wires of an extracted
# database (DRT-1010). A later round extracts the database that the round before it wrote.
if {![info exists eco_start]} { set eco_start 5_3_fillcell.odb }
set ::env(EXTRACT_ODB) $eco_start
exec openroad -no_splash -exit $::env(FLOW_ROOT)/flow/common/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $eco_start]_$corner.spef
}
if {[info exists eco_edit_tcl] && $eco_start eq "5_3_fillcell.odb"} {
  source $eco_edit_tcl
}
if {[info exists ::env(ECO_CLOCK_TCL)] && $eco_start eq "5_3_fillcell.odb"} {
  source $::env(ECO_CLOCK_TCL)
}
# A later round can bring an edit of its own, made on its extracted wires, such as the top's
# clock window round (flow/btrx_top/eco.tcl).
if {[info exists round_edit]} {
  eval $round_edit
  unset round_edit
}
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
if {[info exists reset_port]} {
  source [file join $::env(FLOW_ROOT) flow common reset_tree.tcl]
}
# Wires rerouted after repair come out longer than estimated, so a level can ask for a margin.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.02
# A level can add cells of its own after repair and before placement, such as the top's
# diodes beside loads that repair gave to partition outputs (flow/btrx_top/edge_diodes.tcl).
if {[info exists repair_edit]} {
  eval $repair_edit
}
detailed_placement

# Nets whose pins changed lose their wires and are routed again.
set after [net_states $block]
set touched {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  dict set touched $name [$block findNet $name]
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 70 "ECO round: [dict size $touched] nets to route again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Rerouted nets can break antenna rules again, so diodes are added and routed until none does.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect

