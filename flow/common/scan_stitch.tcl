# Chains are stitched by location once global placement has spread the flops: a serpentine
# over bands of rows, cut into as many chains as there are scan_in ports. A clock with few
# flops gets a chain of its own, so that no shift path crosses between clocks inside a chain.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {40 * $dbu}]

set scan_masters {}
foreach pair $::env(SCAN_CELL_MAP) {
  lappend scan_masters [lindex [split $pair :] 1]
}

# Returns the output pin that drives a net, or NULL.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Returns the output net of the buffer behind an input port. A missing buffer is added, and
# the port's loads move behind it.
proc scan_input_net {bterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${name}_buffer"]
  set output [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [[$bterm getBBox] xMin] [expr {[[$bterm getBBox] yMin] + 4 * $dbu}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Returns the input pin of a partition that a net reaches, through buffers, or NULL.
proc partition_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} { return $iterm }
    if {[string match sg13g2_buf_* [$master getName]]} {
      set found [partition_load [[[$iterm getInst] findITerm X] getNet]]
      if {$found ne "NULL"} { return $found }
    }
  }
  return NULL
}

# Returns the port of the clock that reaches a flop, through buffers and clock gates.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set source [[$driver getInst] findITerm CLK]
    if {$source eq "NULL"} { set source [[$driver getInst] findITerm A] }
    if {$source eq "NULL"} break
    set net [$source getNet]
  }
  return ""
}

# Returns flops in serpentine order over bands of rows.
proc serpentine {flops band} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list [expr {$y / $band}] $x $inst]
  }
  set ordered {}
  foreach row [lsort -unique -integer [lmap flop $placed {lindex $flop 0}]] {
    set members [lsearch -all -inline -index 0 -integer $placed $row]
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer -index 1 $direction $members] {
      lappend ordered [lindex $flop 2]
    }
  }
  return $ordered
}

# FLOPS
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  dict lappend domains [clock_port_of $inst] $inst
}
set sizes [lsort -integer -index 1 [lmap {port flops} $domains {list $port [llength $flops]}]]
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set segments {}
foreach pair [lrange $sizes 0 end-1] {
  lappend segments [serpentine [dict get $domains [lindex $pair 0]] $band]
}
utl::info FLW 23 "Scan flops by clock: [join [lmap pair $sizes {join $pair { }}] {, }]."
set main [serpentine [dict get $domains [lindex $sizes end 0]] $band]
set count [expr {$chains - [llength $segments]}]
set length [expr {int(ceil([llength $main] / double($count)))}]
for {set index 0} {$index < $count} {incr index} {
  lappend segments [lrange $main [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
}

set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} { incr partitions }
}

# Ends no chain on a synchronizer's first stage: its output may feed the next stage only.
set first_stage $::env(SYNC_FIRST_STAGE)
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $segments $chain]
  set last [lindex $members end]
  if {[string match $first_stage [$last getName]]} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
  }

  # Scan input
  # A chain that feeds a partition enters it straight from the port, as the RTL connects them,
  # so that the partition's inputs keep their synthesized drivers. The top's flops follow the
  # partition's scan output.
  set first_net [scan_input_net [$block findBTerm "scan_in\[$chain\]"]]
  set previous $first_net
  set partition_pin [partition_load $first_net]
  if {$partition_pin ne "NULL"} {
    set index [string range [[$partition_pin getMTerm] getName] 8 end-1]
    set scan_out [[$partition_pin getInst] findITerm "scan_out\[$index\]"]
    set previous [odb::dbNet_create $block "[[$partition_pin getInst] getName]_scan_out_$index"]
    $scan_out disconnect
    $scan_out connect $previous
  } elseif {$partitions > 0} {
    utl::error FLW 24 "Scan chain $chain reaches no partition."
  }
  foreach flop $members {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  # Scan output
  # The RTL ties scan_out low or drives it from a partition. That driver is replaced by a
  # buffer from the chain's last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set old_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    set old_net $port_net
    if {$driver ne "NULL"} { $driver disconnect }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_${chain}_buffer"]
    [$buffer findITerm X] connect $port_net
    $buffer setLocation [[$port getBBox] xMin] [expr {[[$port getBBox] yMin] + 4 * $dbu}]
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $previous

  # Ties, buffers and nets left without a load are removed, back to the first net with one.
  set net $old_net
  while {$net ne "NULL" && $net ne $port_net && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} break
    set driver [driver_of $net]
    set next NULL
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      if {[[$cell getMaster] isBlock]} break
      set input [$cell findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $net
    set net $next
  }
  if {$partition_pin ne "NULL"} {
    utl::info FLW 22 "Scan chain $chain: [llength $members] flops after [[$partition_pin getInst] getName]."
  } else {
    utl::info FLW 21 "Scan chain $chain: [llength $members] flops."
  }
}
