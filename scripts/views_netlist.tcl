set level $::env(VIEW_LEVEL)
read_db $::env(VIEW_ODB)

# Cells without signal pins (fill, taps) are left out. The antenna diodes stay, unlike in the
# flow's 6_final.v: the SPEF names their pins, and without them a reader drops those nodes
# with the wire behind them, which took 14 ps from the top's fast hold slack.
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(VIEW_OUT)

set diodes 0
set instances 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master getName] in $removed} continue
  incr instances
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
puts "VIEW_NETLIST PASS $level: [file tail $::env(VIEW_OUT)], $instances instances, $diodes of them antenna diodes"
