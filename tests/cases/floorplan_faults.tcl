set block [ord::get_db_block]

# OUTER BANK TURNED AWAY
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    break
  }
}

# PIN ON THE NORTH EDGE
set pin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {$top - 1000}] [expr {$x + 300}] $top

# KEEP-OUT REMOVED
odb::dbBlockage_destroy [lindex [$block getBlockages] end]

# CHAIN BROKEN
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    [$inst findITerm SCD] disconnect
    break
  }
}
