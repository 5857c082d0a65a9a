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
# Every round gives a diode to each load that its repair adds on a partition output's net.
source [file join [file dirname [info script]] edge_diodes.tcl]
set repair_edit edge_diodes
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

# CLOCK WINDOW ROUNDS
# The first round centres the top's window on the partitions' (clock_balance.tcl) with the
# buffers it adds still unrouted, and later rounds route those and other clock nets again.
# In rel-10 the first round read an offset of +0.03 ns, and flat timing of the finished top at
# the slow corner read the top's flip-flops from 3.772 to 4.335 ns and the partitions' from
# 3.603 to 4.097 ns, a spread of 0.732 ns against 0.7. Read with these procedures on rel-10's
# routed top, the top's window matched flat timing and its centre was 0.170 ns late; cutting
# two chain buffers brought the offset to -0.044 ns. So the window is read again on the
# extracted wires of the last round. While its centre is over 50 ps off, a round cuts or
# grows the delay chain ahead of the top's root and routes the nets that changed, up to two
# rounds; the third reading is logged as it stands.
source [file join [file dirname [info script]] clock_window.tcl]
lassign [top_clock_groups] free_flops groups
set top_flops $free_flops
dict for {gate flops} $groups { lappend top_flops {*}$flops }
for {set window_round 0} {$window_round < 3} {incr window_round} {
  set check 5_4_eco_window_$window_round.odb
  extract_check $check
  set window [window_offset $top_flops]
  utl::info FLW 105 "Clock window before window round $window_round: [window_line $window]"
  if {abs([lindex $window 0]) <= 0.05 || $window_round == 2} break
  set round_edit {centre_window $top_flops}
  set eco_start $check
  source [file join [file dirname [info script]] .. common eco_round.tcl]
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
