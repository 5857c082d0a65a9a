# DIODES BESIDE NEW LOADS OF PARTITION OUTPUTS
# pre_route.tcl puts a diode beside each top gate that a partition output drives, before global
# routing. Repair in a later ECO round can put a new gate on such a net: in rel-11 the third
# round put wire8403, a long-wire sg13g2_buf_1, on cfg_rdata[26] in the spine, and the original
# load and its diode moved behind it. The strict copy of the antenna deck (make
# btrx_top-antenna-strict), which counts the partition's driver as no protection, read that
# buffer's input at a ratio of 378.0 against 200. The sign-off check and OpenROAD's passed it.
#
# After each round's repair (eco_round.tcl, repair_edit), every input pin of a top cell on a
# partition output's net gets a diode beside it, unless a diode on the net lies within
# edge_diode_reach_um of the pin. The round's detailed placement puts the new diodes in rows and
# its incremental route joins them, since their nets' pins changed.
#
# Reach: in rel-11's top every load of a partition output had a diode of pre_route.tcl within
# 30 um (5_3_fillcell.odb and 6_final.odb), and only wire8403 and wire8399 lacked one. In a
# trial of this step at 20 um on a copy of rel-11's top, the detailed placement put diodes
# beside skid flip-flops of the merger's g_input[3] up to 28.9 um from their pins, so that the
# next round placed another beside the same pin. At 40 um a pin gets one diode.
set edge_diode_reach_um 40

proc edge_diodes {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [expr {$::edge_diode_reach_um * [$block getDbUnitsPerMicron]}]
  set serial 0
  set placed 0
  foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne "btrx_part"} continue
    foreach iterm [$part getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set diodes {}
      set loads {}
      foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {[$master getName] eq "sg13g2_antennanp"} {
          lappend diodes [[$pin getInst] getLocation]
        } elseif {[$pin isInputSignal] && [$master getName] ne "btrx_part"} {
          lappend loads $pin
        }
      }
      foreach load $loads {
        set box [$load getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set near 0
        foreach spot $diodes {
          lassign $spot dx dy
          if {abs($dx - $x) + abs($dy - $y) <= $reach} { set near 1; break }
        }
        if {$near} continue
        while {[$block findInst "edge_diode_$serial"] ne "NULL"} { incr serial }
        set cell [odb::dbInst_create $block $diode "edge_diode_$serial"]
        [$cell findITerm A] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend diodes [list $x $y]
        utl::info FLW 106 "Diode edge_diode_$serial beside [[$load getInst] getName]/[[$load getMTerm] getName] on [$net getName]."
        incr placed
      }
    }
  }
  global_connect
  utl::info FLW 107 "$placed diodes beside loads of partition outputs without one within $::edge_diode_reach_um um."
  return $placed
}
