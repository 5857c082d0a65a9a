# CLOCK BALANCE ON EXTRACTED PARASITICS
# The tree step sizes the top's clock on placement estimates, which put the top's registers
# 0.6 ns after the partitions' once routed, and it leaves each gated branch where it fell.
# Here, on the extracted wires, gated branches are delayed up to the top's free registers,
# and the delay chain ahead of the top's root is cut or grown until the top's registers
# straddle the same window as the partitions' flip-flops.
set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster sg13g2_buf_4]
set chain_master [$db findMaster sg13g2_buf_8]

# Returns {flops gates}: the flip-flop clock pins and clock gates that a clock net reaches
# through buffers, not through gates.
proc clock_sinks {net} {
  set flops {}
  set gates {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*df* $master]} {
        lappend flops [$inst getName]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        lappend gates $inst
      }
    }
  }
  return [list $flops $gates]
}

# Late clock arrival at every flip-flop of the top, by instance name.
proc flop_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc mean_of {arrivals names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [dict get $arrivals $name]}]
  }
  return [expr {$sum / [llength $names]}]
}

# Puts a buffer ahead of a pin and returns it.
proc buffer_ahead {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm connect $output
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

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
set top_net [$block findNet clk_core_top]
lassign [clock_sinks $top_net] free_flops gates
set groups {}
foreach gate $gates {
  set flops [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
  if {[llength $flops] > 0} { dict set groups [$gate getName] $flops }
}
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
# The partitions' flip-flops are clocked their own tree's latency after the partition pins
# (the second line of the partition's latency file, extracted at the slow corner). The top's
# window is centred on theirs, one chain buffer at a time.
set file [open $::env(PART_RESULTS)/btrx_part_latency.txt]
lassign [lindex [split [string trim [read $file]] \n] 1] part_min part_mean part_max
close $file
set part_pins [get_pins -of_objects [get_cells u_part*] -filter "name == clk_core"]
set root [$block findInst clk_core_top_root]

proc window_offset {top_flops part_pins part_min part_max} {
  set arrivals [flop_arrivals]
  set top {}
  foreach name $top_flops { lappend top [dict get $arrivals $name] }
  set pin_sum 0.0
  foreach pin $part_pins { set pin_sum [expr {$pin_sum + [get_property $pin arrival_max_rise]}] }
  set pin_mean [expr {$pin_sum / [llength $part_pins]}]
  set top_centre [expr {([tcl::mathfunc::min {*}$top] + [tcl::mathfunc::max {*}$top]) / 2}]
  set part_centre [expr {$pin_mean + ($part_min + $part_max) / 2}]
  return [list [expr {$top_centre - $part_centre}] $top_centre $part_centre]
}

set removed 0
set grown 0
for {set step 0} {$step < 30} {incr step} {
  lassign [window_offset $top_flops $part_pins $part_min $part_max] offset top_centre part_centre
  set feed [[$root findITerm A] getNet]
  set driver [[$feed getFirstOutput] getInst]
  if {$offset > 0.05 && [string match clk_core_top_delay_buffer_* [$driver getName]]} {
    set input [[$driver findITerm A] getNet]
    [$root findITerm A] disconnect
    [$driver findITerm A] disconnect
    [$driver findITerm X] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $feed
    [$root findITerm A] connect $input
    incr removed
  } elseif {$offset < -0.05} {
    buffer_ahead [$root findITerm A] $chain_master "clk_core_top_delay_extra_$grown"
    incr grown
  } else {
    break
  }
}
utl::info FLW 102 [format "Delay chain: %d buffers cut, %d added; top window centre %.2f ns, partitions' %.2f ns" \
  $removed $grown $top_centre $part_centre]
