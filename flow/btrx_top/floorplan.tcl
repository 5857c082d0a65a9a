set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set margin_x $::env(TOP_MARGIN_X)
set margin_y $::env(TOP_MARGIN_Y)

# PARTITIONS
# Two rows of two, mirrored so that every partition has its spine edge on the spine and its
# pins at the inner corner, next to the die centre.
set width [expr {[[[$block findInst u_part0] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[$block findInst u_part0] getMaster] getHeight] / double($dbu)}]
set east_x [expr {$margin_x + $width + $::env(TOP_CHANNEL)}]
set north_y [expr {$margin_y + $height + $::env(TOP_SPINE)}]
set spine_y0 [expr {$margin_y + $height}]
set spine_y1 $north_y
set placements [list \
  u_part0 $margin_x $north_y R0 \
  u_part1 $east_x $north_y MY \
  u_part2 $margin_x $margin_y MX \
  u_part3 $east_x $margin_y R180]
foreach {name x y orient} $placements {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# The channel between the columns carries wires and the grid only. Cells sit in the spine
# and the margins, which stay open below and above the channel for the scan port buffers.
set halo [expr {round(2.0 * $dbu)}]
foreach {name x y orient} $placements {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
odb::dbBlockage_create $block [expr {round(($margin_x + $width) * $dbu)}] [expr {round($margin_y * $dbu)}] \
  [expr {round($east_x * $dbu)}] [expr {round($spine_y0 * $dbu)}]
odb::dbBlockage_create $block [expr {round(($margin_x + $width) * $dbu)}] [expr {round($spine_y1 * $dbu)}] \
  [expr {round($east_x * $dbu)}] [expr {round(($north_y + $height) * $dbu)}]

# Returns the port names that match a list of patterns, in that order.
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Places ports in a row from x y, stepping by dx dy (um).
proc place_row {names layer x y dx dy} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# PINS
# The core clock and its reset enter at the northwest corner, above the west margin.
place_row [ports_of {clk_core rst_core_n}] Metal2 [expr {$margin_x / 2 - 1.92}] $die_y1 3.84 0

# The sample port, with its clock and reset, faces the channelizer at the spine's west end.
set west [ports_of {clk_smp rst_smp_n smp_valid smp_chan* smp_data*}]
set pitch $::env(PIN_PITCH_SIDE)
set y [expr {($spine_y0 + $spine_y1 - $pitch * ([llength $west] - 1)) / 2}]
place_row $west Metal3 0 $y 0 $pitch

# The command and record ports face the host interface at the spine's east end.
set east [ports_of {cmd_valid cmd_ready cmd_data* rec_valid rec_ready rec_data* rec_last}]
set y [expr {($spine_y0 + $spine_y1 - $pitch * ([llength $east] - 1)) / 2}]
place_row $east Metal3 $die_x1 $y 0 $pitch

# The scan ports sit on the south edge below the channel, whose wires take them to the spine.
set south [ports_of {scan_en scan_mode scan_in* scan_out*}]
set pitch $::env(PIN_PITCH_SOUTH)
set x [expr {$margin_x + $width + ($::env(TOP_CHANNEL) - $pitch * ([llength $south] - 1)) / 2}]
place_row $south Metal2 $x 0 $pitch 0

set placed [concat [ports_of {clk_core rst_core_n}] $west $east $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    utl::error FLW 13 "Port [$bterm getName] is outside the pin plan."
  }
}
