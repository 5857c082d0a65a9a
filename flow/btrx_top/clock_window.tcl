# TOP CLOCK WINDOW
# Procedures shared by the clock balance of the first ECO round (clock_balance.tcl) and the
# window round that ends the top's ECO (eco.tcl). The window is the span of late clk_core
# arrivals over the top's flip-flops; the partitions' window is their clock pins' mean arrival
# plus the span in the partition's latency file.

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

# The top's clk_core flip-flops: those behind the top's root through buffers, and those behind
# the clock gates that it reaches. Returns {free groups}, groups a dict from gate to flip-flops.
proc top_clock_groups {} {
  set block [ord::get_db_block]
  lassign [clock_sinks [$block findNet clk_core_top]] free_flops gates
  set groups {}
  foreach gate $gates {
    set flops [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
    if {[llength $flops] > 0} { dict set groups [$gate getName] $flops }
  }
  return [list $free_flops $groups]
}

# The partitions' flip-flops are clocked their own tree's latency after the partition pins
# (the second line of the partition's latency file, extracted at the slow corner).
# Returns {offset top_min top_max part_min part_max}: offset is the top's window centre less
# the partitions'.
proc window_offset {top_flops} {
  set file [open $::env(PART_RESULTS)/btrx_part_latency.txt]
  lassign [lindex [split [string trim [read $file]] \n] 1] part_min part_mean part_max
  close $file
  set arrivals [flop_arrivals]
  set top {}
  foreach name $top_flops { lappend top [dict get $arrivals $name] }
  set pins {}
  foreach pin [get_pins -of_objects [get_cells u_part*] -filter "name == clk_core"] {
    lappend pins [get_property $pin arrival_max_rise]
  }
  set pin_min [tcl::mathfunc::min {*}$pins]
  set pin_max [tcl::mathfunc::max {*}$pins]
  set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  set top_min [tcl::mathfunc::min {*}$top]
  set top_max [tcl::mathfunc::max {*}$top]
  set offset [expr {($top_min + $top_max) / 2 - ($pin_mean + ($part_min + $part_max) / 2)}]
  return [list $offset $top_min $top_max [expr {$pin_min + $part_min}] [expr {$pin_max + $part_max}]]
}

proc window_line {window} {
  lassign $window offset top_min top_max part_min part_max
  set spread [expr {max($top_max, $part_max) - min($top_min, $part_min)}]
  return [format "top %.3f to %.3f ns, partitions %.3f to %.3f ns, centre offset %+.3f ns, spread %.3f ns" \
    $top_min $top_max $part_min $part_max $offset $spread]
}

# The delay chain ahead of the top's root is cut or grown one buffer at a time until the
# top's window centre lies within 50 ps of the partitions'. Returns {cut added}.
proc centre_window {top_flops} {
  set block [ord::get_db_block]
  set chain_master [[ord::get_db] findMaster sg13g2_buf_8]
  set root [$block findInst clk_core_top_root]
  set removed 0
  set grown 0
  for {set step 0} {$step < 30} {incr step} {
    set window [window_offset $top_flops]
    set offset [lindex $window 0]
    set feed [[$root findITerm A] getNet]
    set driver [[$feed getFirstOutput] getInst]
    if {$offset > 0.05 && [string match clk_core_top_delay_* [$driver getName]]} {
      set input [[$driver findITerm A] getNet]
      [$root findITerm A] disconnect
      [$driver findITerm A] disconnect
      [$driver findITerm X] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $feed
      [$root findITerm A] connect $input
      incr removed
    } elseif {$offset < -0.05} {
      set index 0
      while {[$block findInst "clk_core_top_delay_extra_$index"] ne "NULL"} { incr index }
      buffer_ahead [$root findITerm A] $chain_master "clk_core_top_delay_extra_$index"
      incr grown
    } else {
      break
    }
  }
  utl::info FLW 102 [format "Delay chain: %d buffers cut, %d added; %s" $removed $grown [window_line $window]]
  return [list $removed $grown]
}
