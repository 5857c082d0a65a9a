# SRAM OUTPUTS WITH FAR LOADS
# In rel-5 five ring outputs reached 78.86 fF against their 64 fF, each driving a half-select
# mux placed up to 264 um away, and repair_design reported them but never buffered a macro's
# pin. Every SRAM output whose net reaches a load farther than the reach below gets a buffer
# placed just outside the macro, beside the pin, so that the long wire hangs on the buffer.
set reach [expr {60 * [$block getDbUnitsPerMicron]}]
set gap [expr {2 * [$block getDbUnitsPerMicron]}]
set buffered 0

# The point just outside the macro's edge nearest to (x, y), gap away from it
proc outside_point {outline x y gap} {
  set edges [list [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap}]] \
                  [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}]] \
                  [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $y] \
                  [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    set far 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set box [$load getBBox]
      if {abs([$box xCenter] - $x) + abs([$box yCenter] - $y) > $reach} { set far 1 }
    }
    if {!$far} continue

    lassign [outside_point $outline $x $y $gap] place_x place_y
    insert_buffer -net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
      -buffer_cell sg13g2_buf_4 -buffer_name sram_out_buffer \
      -location [list [ord::dbu_to_microns $place_x] [ord::dbu_to_microns $place_y]]
    incr buffered
  }
}
utl::info FLW 71 "$buffered SRAM outputs buffered beside their pins."

# DIODES BESIDE SRAM INPUTS
# rel-7b's top GDS, read by the stricter copy of the kit's antenna deck (the sign-off command's
# closing notes), had two gates inside bank 2's SRAM at a ratio of 228.4, where 220 may stand,
# while OpenROAD's check and the sign-off command's passed the net: the deck counts a driver
# that only a higher metal joins as no protection, and the router judges the macro's gates by
# the areas of its LEF. Every signal net that enters an SRAM gets one sg13g2_antennanp on each
# macro it enters, just outside the macro's edge beside its first pin there, unless it already
# has eight loads. Tie cells sit at their pins already, and the clock tree is left alone.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  set seen {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    # A net that already has eight loads, the kit's fanout limit, would break it with the diode
    # (seven byte-mask nets in the first trial); eight gates also divide its metal eightfold.
    set loads 0
    foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
    if {$loads >= 8} continue
    set pin [$iterm getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    lassign [outside_point $outline $x $y $gap] place_x place_y
    set cell [odb::dbInst_create $block $diode "sram_in_diode_$diodes"]
    [$cell findITerm A] connect $net
    $cell setLocation $place_x $place_y
    $cell setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
utl::info FLW 74 "$diodes diodes beside SRAM inputs."
