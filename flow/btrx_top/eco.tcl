source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# rel-5 ended two nets at 307 and 301 fF against 300 fF after three rounds at a margin of
# 15%, so the top's rounds repair capacitance with twice that margin.
set ::env(CAP_MARGIN) 30

# With the clock tree's non-default rules kept, rel-6's first round sat in the incremental
# global route for 58 minutes, disabling the rules one net at a time and restarting its
# overflow loop after each (GRT-0273). Taken off beforehand, the same round routed globally
# in under three minutes with no overflow. Clock nets that a round rips up are routed again
# at the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
source [file join [file dirname [info script]] .. common eco_round.tcl]

# LATER ROUNDS
# Spine nets rerouted by a round come out longer than their estimates. In rel-3 one round
# left a merger endpoint 0.13 ns short and six long-wire buffers up to 365 fF. In a trial, a
# second round met setup by 0.50 ns and left one new buffer at 310 fF. Each later round repairs
# on the wires of the round before it.
foreach round {1 2} {
  write_db $::env(RESULTS_DIR)/5_4_eco_$round.odb
  set eco_start 5_4_eco_$round.odb
  source [file join [file dirname [info script]] .. common eco_round.tcl]
}

# CHECK ROUNDS
# The last round sizes its new buffers on estimated wires. In rel-7 a buf_1 that the third
# round put on a 900 um net to the south edge read 340.1 fF against 300 fF once routed. The
# result is extracted again, and while any pin breaks its capacitance or slew limit, another
# round repairs on those wires, up to three more. The fanout count is left out, since
# sta::max_fanout_violation_count crashed in CheckFanouts on this database.
for {set round 3} {$round <= 5} {incr round} {
  set check 5_4_eco_$round.odb
  write_db $::env(RESULTS_DIR)/$check
  set ::env(EXTRACT_ODB) $check
  exec openroad -no_splash -exit $::env(FLOW_ROOT)/flow/common/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $check]_$corner.spef
  }
  set violators [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
  utl::info FLW 73 "ECO check before round $round: $violators pins over a capacitance or slew limit."
  if {$violators == 0} break
  set eco_start $check
  source [file join [file dirname [info script]] .. common eco_round.tcl]
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
