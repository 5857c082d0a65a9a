set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Places an SRAM with its lower left corner at x y (um) and keeps cells off it and its halo.
# The halo is narrower on the pin edge, where the bank registers must sit close.
proc place_sram {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM

  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set pin_halo [expr {round($::env(MACRO_HALO_PIN_SIDE) * $dbu)}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  if {$orient eq "R0"} {
    set y0 [expr {[$box yMin] - $pin_halo}]
    set y1 [expr {[$box yMax] + $halo}]
  } else {
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $pin_halo}]
  }
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# MACROS
set banks {}
set rings {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_1024x64_c2_bm_bist { lappend banks [list [$inst getName] $inst] }
    RM_IHPSG13_1P_256x64_c2_bm_bist { lappend rings $inst }
  }
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]
if {[llength $banks] != 4 || [llength $rings] != 1} {
  utl::error FLW 10 "btrx_part needs four 1024x64 banks and one 256x64 ring, found [llength $banks] and [llength $rings]."
}
set ring [lindex $rings 0]

set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set channel [expr {2 * $::env(MACRO_HALO)}]
set site 0.48

# OUTER STRIP
# Banks 0 to 2 sit along the north edge from the outer (west) end, pins facing south.
set x $core_x0
foreach inst [lrange $banks 0 2] {
  place_sram $inst $x [expr {$core_y1 - $bank_height}] R0
  set x [expr {ceil(($x + $bank_width + $channel) / $site) * $site}]
}

# INNER STRIP
# Bank 3 and the ring sit along the spine edge at the outer end, mirrored so that their
# pins face north into the logic band. The rest of the spine edge is left for the pins.
place_sram [lindex $banks 3] $core_x0 $core_y0 MX
set ring_x [expr {ceil(($core_x0 + $bank_width + $channel) / $site) * $site}]
place_sram $ring $ring_x $core_y0 MX
set gap_x0 [expr {$ring_x + $bank_width + $::env(MACRO_HALO)}]

# PINS
# Every port sits on the spine (south) edge inside the gap, grouped by interface from
# the beat inputs (west) to the clock (east), which is nearest the die centre.
set groups {
  {in_valid in_chan* in_data* in_time*}
  {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata*}
  {rec_valid rec_ready rec_data* rec_last}
  {scan_en scan_mode scan_in* scan_out*}
  {rst_n clk_core}
}
set ordered {}
foreach group $groups {
  foreach pattern $group {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lappend ordered {*}[lsort -dictionary $names]
  }
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $ordered [$bterm getName]] < 0} { lappend unplaced [$bterm getName] }
}
if {$unplaced ne "" || [llength $ordered] != [llength [lsort -unique $ordered]]} {
  utl::error FLW 11 "Ports outside the pin plan: $unplaced"
}

set pitch $::env(PIN_PITCH)
set span [expr {$pitch * ([llength $ordered] - 1)}]
set gap_x1 [expr {$core_x1 - $::env(MACRO_HALO)}]
if {$span > $gap_x1 - $gap_x0} {
  utl::error FLW 12 "[llength $ordered] pins at $pitch um do not fit in the gap of [expr {$gap_x1 - $gap_x0}] um."
}
set x [expr {round(($gap_x0 + $gap_x1 - $span) / 2.0 / $site) * $site}]
foreach name $ordered {
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x 0] \
    -pin_size {0.3 1.0} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
