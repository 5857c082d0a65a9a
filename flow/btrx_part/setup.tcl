source $::env(FLOW_ROOT)/flow/common/setup.tcl

# MACRO COUNT
set expected {RM_IHPSG13_1P_1024x64_c2_bm_bist 4 RM_IHPSG13_1P_256x64_c2_bm_bist 1}
set found {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict incr found [[$inst getMaster] getName] }
}
if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
  utl::error FLW 3 "btrx_part holds macros $found, expected $expected."
}
