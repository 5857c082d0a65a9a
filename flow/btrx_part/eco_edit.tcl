# SRAM OUTPUTS WITH FAR LOADS
# In rel-5 five ring outputs reached 78.86 fF against their 64 fF, each driving a half-select
# mux placed up to 264 um away, and repair_design reported them but never buffered a macro's
# pin. Every SRAM output whose net reaches a load farther than the reach below gets a buffer
# placed just outside the macro, beside the pin, so that the long wire hangs on the buffer.
set reach [expr {60 * [$block getDbUnitsPerMicron]}]
set gap [expr {2 * [$block getDbUnitsPerMicron]}]
set buffered 0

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

    # Just outside the macro edge nearest the pin
    set edges [list [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap}]] \
                    [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}]] \
                    [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $y] \
                    [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance place_x place_y
    insert_buffer -net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
      -buffer_cell sg13g2_buf_4 -buffer_name sram_out_buffer \
      -location [list [ord::dbu_to_microns $place_x] [ord::dbu_to_microns $place_y]]
    incr buffered
  }
}
utl::info FLW 71 "$buffered SRAM outputs buffered beside their pins."
