# Every flop becomes its scan twin here, before the power grid is built: OpenROAD's own
# scan_replace crashes on IHP once the grid exists. Chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set twins {}
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  dict set twins $plain [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue

  # The twin has two more pins, so swapMaster refuses it: rebuild the instance under its own name.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $twins $master] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
utl::info FLW 20 "Replaced $swapped flops by scan flops."

# Exceptions that named the plain flops' pins lost them with the flops, so the constraints
# are read again.
sta::clear_sta
read_sdc $::env(BTRX_SDC)
