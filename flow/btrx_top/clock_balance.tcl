# CLOCK BALANCE ON EXTRACTED PARASITICS
# The tree step sizes the top's clock on placement estimates, which put the top's registers
# 0.6 ns after the partitions' once routed, and it leaves each gated branch where it fell.
# Here, on the extracted wires, gated branches are delayed up to the top's free registers,
# and the delay chain ahead of the top's root is cut or grown until the top's registers
# straddle the same window as the partitions' flip-flops.
set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster sg13g2_buf_4]

source [file join [file dirname [info script]] clock_window.tcl]

# STRAY SINKS
# The tree step leaves a few flip-flops at the end of a long wire, such as
# u_merger.u_sym_map.out_valid, 1.1 mm from a max-length buffer with 272 ps of clock slew in
# rel-3. Each flip-flop over 450 um from its clock driver moves to the nearest leaf buffer of
# its own tree that has room under the fanout limit of 8.
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
    dict lappend leaves $tree $inst
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {hypot($ax - $bx, $ay - $by) / 1000.0}]
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {[distance $driver $inst] < 450} continue

  # The tree is named by the first clock buffer of the tree step up the chain of buffers.
  set ancestor $driver
  for {set level 0} {$level < 4 && ![string match clkbuf_* [$ancestor getName]]} {incr level} {
    if {![string match sg13g2_buf_* [[$ancestor getMaster] getName]]} break
    set feed [[[$ancestor findITerm A] getNet] getFirstOutput]
    if {$feed eq "NULL"} break
    set ancestor [$feed getInst]
  }
  set best ""
  dict for {tree candidates} $leaves {
    if {![string match *_$tree [$ancestor getName]]} continue
    foreach leaf $candidates {
      set output [[$leaf findITerm X] getNet]
      if {$leaf eq $driver || [llength [$output getITerms]] > 8} continue
      if {$best eq "" || [distance $leaf $inst] < [distance $best $inst]} { set best $leaf }
    }
  }
  if {$best eq ""} continue

  utl::info FLW 103 [format "%s: clock from %s (%.0f um) to %s (%.0f um)" [$inst getName] \
    [$driver getName] [distance $driver $inst] [$best getName] [distance $best $inst]]
  $clock_pin disconnect
  $clock_pin connect [[$best findITerm X] getNet]
  incr moved
}
utl::info FLW 104 "$moved flip-flops moved to a nearer leaf buffer."

# SINK GROUPS
lassign [top_clock_groups] free_flops groups
set top_flops $free_flops
dict for {gate flops} $groups { lappend top_flops {*}$flops }
utl::info FLW 100 "[llength $free_flops] free and [llength $top_flops] top clk_core flip-flops, [dict size $groups] gated groups."

# GATED BRANCHES
# A buffer ahead of a gate's clock pin adds about 0.1 ns at the slow corner. Three passes
# take each group to within 50 ps of the free registers' mean.
set count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set arrivals [flop_arrivals]
  set target [mean_of $arrivals $free_flops]
  set added 0
  dict for {gate flops} $groups {
    set short [expr {$target - [mean_of $arrivals $flops]}]
    set buffers [expr {int(round($short / 0.1))}]
    if {$short < 0.05 || $buffers < 1} continue
    set clock_pin [[$block findInst $gate] findITerm CLK]
    for {set index 0} {$index < $buffers} {incr index} {
      buffer_ahead $clock_pin $delay_master "clk_core_gate_delay_$count"
      incr count
      incr added
    }
  }
  if {$added == 0} break
}
utl::info FLW 101 "$count buffers ahead of gated branches."

# DELAY CHAIN
# The top's window is centred on the partitions' one chain buffer at a time (clock_window.tcl).
centre_window $top_flops
