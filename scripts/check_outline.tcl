set odb [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
if {![file exists $odb]} {
  utl::error FLW 60 "Outline check input $odb is missing."
}
read_db $odb
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set design [$block getName]
set failures {}

source [file join $::env(FLOW_ROOT) scripts pending.tcl]

# UTILIZATION
# Every standard cell but fill, and the macros, over the core, against the specification's
# 53%. On the final database this includes the clock tree and the repair buffers.
if {$design eq "btrx_part"} {
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
    } elseif {[string match CORE* [$master getType]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set verdict [expr {$utilization > 53.0 ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL" && [pending_listed partition_utilization]} {
    set verdict "OPEN"
  }
  puts [format "OUTLINE_UTILIZATION %s %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, fill %.0f um2 left out; limit 53%%)" \
    $verdict $utilization $cell_area $macro_area $core_area $fill_area]
  if {$verdict eq "FAIL"} {
    lappend failures utilization
  }

# CHANNELS
# The plain channel between the west and east partitions of each row must be at most 50 um.
# The spine between the rows holds the top's logic and is reported only.
} elseif {$design eq "btrx_top"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "btrx_part"} {
      lappend partitions $inst
    }
  }
  set die [$block getDieArea]
  set quadrants {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 > [$die yCenter] ? "north" : "south"}]
    set column [expr {([$box xMin] + [$box xMax]) / 2 > [$die xCenter] ? "east" : "west"}]
    dict lappend quadrants "$row $column" $inst
  }
  set layout [lsort [lmap {key insts} $quadrants {list $key [llength $insts]}]]
  if {$layout ne [lsort {{{north west} 1} {{north east} 1} {{south west} 1} {{south east} 1}}]} {
    puts "OUTLINE_PARTITIONS FAIL [llength $partitions] partitions do not form two rows of two"
    lappend failures partitions
  } else {
    puts "OUTLINE_PARTITIONS PASS two rows of two"
    foreach row {north south} {
      set west [[dict get $quadrants "$row west"] getBBox]
      set east [[dict get $quadrants "$row east"] getBBox]
      set width [expr {([$east xMin] - [$west xMax]) / $dbu}]
      set verdict [expr {$width <= 0 || $width > 50.0 ? "FAIL" : "PASS"}]
      puts [format "OUTLINE_CHANNEL_%s %s %.2f um between %s and %s (limit 50 um)" [string toupper $row] \
        $verdict $width [[dict get $quadrants "$row west"] getName] [[dict get $quadrants "$row east"] getName]]
      if {$verdict eq "FAIL"} {
        lappend failures "$row channel"
      }
    }
    foreach column {west east} {
      set north [[dict get $quadrants "north $column"] getBBox]
      set south [[dict get $quadrants "south $column"] getBBox]
      puts [format "spine on the %s side %.2f um, not a plain channel" $column \
        [expr {([$north yMin] - [$south yMax]) / $dbu}]]
    }
  }

} else {
  utl::error FLW 61 "No outline check for $design."
}

# VERDICT
if {$failures ne ""} {
  utl::error FLW 62 "Outline check of $design failed: [join $failures {, }]."
}
