source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Each object query of the SDC must find something, in every mode. OpenSTA only warns.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::loose_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::loose_COMMAND {*}$args]]
    if {$found eq "" && "-quiet" ni $args} {
      lappend ::failures "sdc: COMMAND $args matches nothing"
    }
    return $found
  }]
}
foreach mode $::env(CHECK_MODES) {
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  sta::clear_sta
  read_sdc $::env(CHECK_SDC)
}

# UNCONSTRAINED ENDPOINTS
# The last mode read stands; the flow's own mode comes last.
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  set objects [lrange $error 1 end]
  lappend failures "timing: [lindex $error 0] [lrange $objects 0 9]"
}

# ILLEGAL MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[[$inst getMaster] getName] in $::env(WITHDRAWN_MACROS)} {
    lappend failures "macro: $name is a withdrawn [[$inst getMaster] getName]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare $name [$other getName]] < 0
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# UNCONNECTED SUPPLIES
# Cells added since the grid was built get their supplies from the grid's stored rules, as
# they will at the end of the flow. Every supply pin must then be on a supply net, and each
# supply net must reach every pin. Cells are legalized in this session only.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
detailed_placement
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "supply: [$net getName] grid does not reach every pin ($message)"
  }
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "CHECK FAIL $failure"
}
if {$failures ne ""} {
  utl::error FLW 30 "[llength $failures] checks failed after global placement."
}
puts "CHECK PASS constraints, macros and supplies of [$block getName]"
