# WITHDRAWN MACROS
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(WITHDRAWN_MACROS)} {
    utl::error FLW 1 "[$inst getName] instantiates $master, which the memory release withdrew."
  }
}

# MACRO VIEWS
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [sta::find_liberty_cell [$master getName]] eq ""} {
    utl::error FLW 2 "[$inst getName] ([$master getName]) has no timing view."
  }
}
