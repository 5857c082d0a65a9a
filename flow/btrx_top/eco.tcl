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

set first_check_round 3
source [file join [file dirname [info script]] .. common eco_check_rounds.tcl]

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
