read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
set open_items {}

source [file join $::env(FLOW_ROOT) scripts pending.tcl]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# UTILIZATION
# Standard cells and macros over the core, against the specification's 53%.
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {$utilization > 53.0} {
  set miss [format "utilization %.1f%% is above 53%%" $utilization]
  if {[pending_listed partition_utilization]} {
    lappend open_items $miss
  } else {
    lappend failures $miss
  }
}

# MACRO ORIENTATION
# The centroid of each macro's signal pins must lie on the side that faces the logic band,
# which runs east-west through the middle of the core.
set band_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    incr sum [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  set facing [expr {$count && $sum < 0 ? "south" : "north"}]
  set wanted [expr {([$box yMin] + [$box yMax]) / 2 > $band_y ? "south" : "north"}]
  if {$facing ne $wanted} {
    lappend failures "[$inst getName] ([$inst getOrient]) has its pins facing $facing, away from the logic band"
  }
}

# KEEP-OUTS
# Each macro needs a placement blockage over itself and its halo, clipped to the core.
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set pin_halo [expr {round($::env(MACRO_HALO_PIN_SIDE) * $dbu)}]
  set south [expr {[$inst getOrient] eq "R0" ? $pin_halo : $halo}]
  set north [expr {[$inst getOrient] eq "R0" ? $halo : $pin_halo}]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $south, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $north, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend failures "[$inst getName] has no keep-out over its halo"
  }
}

# PINS
# Every signal port sits on the spine (south) edge, east of the inner strip's macros.
set gap_x0 [$core xMin]
foreach inst $macros {
  if {[[$inst getBBox] yMax] < $band_y} {
    set gap_x0 [expr {max($gap_x0, [[$inst getBBox] xMax])}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] != [$die yMin] || [$box xMin] < $gap_x0} {
      lappend failures "pin [$bterm getName] is off the spine edge's gap at\
        ([expr {[$box xMin] / $dbu}], [expr {[$box yMin] / $dbu}])"
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] to scan_out[k] through the SCD pins, past buffers only.
set scan_masters [lmap pair $::env(SCAN_CELL_MAP) {lindex [split $pair :] 1}]
set plain_masters [lmap pair $::env(SCAN_CELL_MAP) {lindex [split $pair :] 0}]
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $plain_masters} {
    lappend failures "[$inst getName] was left a plain flop"
  }
  if {$name in $scan_masters} { incr scan_flops }
}
# Returns the flop whose SCD a net reaches through buffers, "end" where it reaches the
# chain's port net, or "" where it reaches neither.
proc chain_step {net end} {
  set nets [list $net]
  for {set depth 0} {$depth < 6 && $nets ne ""} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq $end} { return end }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  while {$length <= $scan_flops} {
    set step [chain_step $net $end]
    if {$step eq "" || $step eq "end"} break
    incr length
    set net [[$step findITerm Q] getNet]
  }
  puts "scan chain $chain: $length flops"
  if {$step ne "end"} {
    lappend failures "scan chain $chain does not reach scan_out\[$chain\] (broken after $length flops)"
  }
  incr stitched $length
}
if {$chains != 2 || $stitched != $scan_flops} {
  lappend failures "$chains chains hold $stitched of $scan_flops scan flops; the partition declares 2 chains"
}

# ROUTING LAYERS
# The partition routes Metal1 to TopMetal1 and has its supply pins on TopMetal1, leaving
# TopMetal2 to the top.
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "TopMetal1"} {
  lappend failures "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal2 to TopMetal1"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        lappend failures "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend failures "[$net getName] has a wire on TopMetal2"
        break
      }
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "FLOORPLAN FAIL $failure"
}
if {$failures ne ""} {
  utl::error FLW 40 "[llength $failures] floorplan checks failed."
}
foreach item $open_items {
  puts "FLOORPLAN OPEN $item, listed in signoff/pending"
}
if {$open_items ne ""} {
  puts "FLOORPLAN OPEN: every other floorplan check passed"
} else {
  puts "FLOORPLAN PASS"
}
