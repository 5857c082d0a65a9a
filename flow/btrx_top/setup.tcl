source $::env(FLOW_ROOT)/flow/common/setup.tcl

# PARTITIONS
# The top holds the four partitions and no SRAM of its own.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "btrx_part"} {
    lappend partitions [$inst getName]
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 4 "[$inst getName] ($master) is a macro outside the partitions."
  }
}
if {[lsort $partitions] ne {u_part0 u_part1 u_part2 u_part3}} {
  utl::error FLW 5 "btrx_top holds partitions {$partitions}, expected u_part0 to u_part3."
}
