# CHECK ROUNDS
# The last round sizes its new buffers on estimated wires. In rel-7 a buf_1 that the top's
# third round put on a 900 um net to the south edge read 340.1 fF against 300 fF once routed,
# and in rel-9 the partition's single round left two SRAM data nets at 0.90 ns of slew against
# 0.60 ns. The result is extracted again, and while any pin breaks its capacitance or slew
# limit, another round repairs on those wires, up to three more. Setup alone starts no round:
# in rel-9 a round started for a 0.17 ns miss at a front-end clock gate stopped in
# repair_timing (RSZ-0074, a tree that the incremental global route could not build). The
# fanout count is left out, since sta::max_fanout_violation_count crashed in CheckFanouts on
# the top's database.

# Writes the database as the named check, extracts it in a session of its own and reads its
# parasitics at both corners.
proc extract_check {check} {
  write_db $::env(RESULTS_DIR)/$check
  set ::env(EXTRACT_ODB) $check
  exec openroad -no_splash -exit $::env(FLOW_ROOT)/flow/common/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $check]_$corner.spef
  }
}

for {set round $first_check_round} {$round < $first_check_round + 3} {incr round} {
  set check 5_4_eco_$round.odb
  extract_check $check
  set violators [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
  utl::info FLW 73 "ECO check before round $round: $violators pins over a capacitance or slew limit, worst setup slack [format %.3f [worst_slack -max]] ns."
  if {$violators == 0} break

  # repair_design can leave a violator that it reads within the margin on estimated wires, as
  # rel-10's A_DIN[44] of bank 2 at 0.61 ns against the SRAM's 0.60 ns, behind a buf_2 on
  # 140 fF. The round takes the buffer that drives each of these pins one size up.
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
  set violator_pins {}
  foreach line [split $limits "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} { lappend violator_pins $name }
  }

  set eco_start $check
  source [file join $::env(FLOW_ROOT) flow common eco_round.tcl]
}

