# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# TopMetal2 straps run across the whole die and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 32.8
# TopMetal2 straps stay under 5.0 um wide. The kit's rule TM2.bR asks 5.0 um of space
# beside a wider line over a parallel run of 50 um, which the router's spacing of 2.0 um
# does not know.
add_pdn_stripe -grid core -layer TopMetal2 -width 4.8 -pitch 75.6 -offset 14.2

# MARGIN STRAPS
# The margins west and east of the partitions are narrower than the strap pitch, so each
# gets a pair of TopMetal1 straps of its own down its middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [$core xMax]
set east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "btrx_part"} continue
  set west [expr {min($west, [[$inst getBBox] xMin])}]
  set east [expr {max($east, [[$inst getBBox] xMax])}]
}
foreach {x0 x1} [list [$core xMin] $west $east [$core xMax]] {
  set offset [expr {(($x0 + $x1) / 2 - [$core xMin]) / double($dbu) - 3.0}]
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -spacing 2.0 -pitch 75.6 -offset $offset -number_of_straps 1
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The partitions' supply pins are TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partition -macro -cells btrx_part -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
