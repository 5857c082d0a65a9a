# PARTITION EDGE DIODES
# The partition's abstract carries no antenna areas, so the router cannot see the gates
# inside it that a top wire reaches, nor the driver behind a partition output. A diode goes
# beside each partition input and beside each top gate that a partition output drives, before
# global routing. The kit's deck counts a driver that only a higher metal joins as no
# protection, and rel-4's top GDS had gates up to a ratio of 589 on partition outputs.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc place_diode {block diode net box name} {
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation [$box xCenter] [$box yCenter]
  $inst setPlacementStatus PLACED
}
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "btrx_part"} continue
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      place_diode $block $diode $net [$iterm getBBox] "partition_diode_$count"
      incr count
      continue
    }
    if {![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {[$load getInst] eq $part || ![$load isInputSignal]} continue
      if {[[[$load getInst] getMaster] getName] eq "btrx_part"} continue
      place_diode $block $diode $net [$load getBBox] "partition_diode_$count"
      incr count
    }
  }
}
utl::info FLW 80 "$count diodes at the partitions' edges."
global_connect

# Diodes at partition inputs start on the partition's edge and find their rows in the spine.
detailed_placement -max_displacement {1000 1000}

# REPAIR AT GLOBAL ROUTE
# Repair buffers on nets that cross a partition start over it, and the stock step's
# legalizer window cannot bring them back to a row (DPL-0036). The stock repair is skipped,
# and the same repair runs here on a first global route, with the window of placement.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental
