set start [clock seconds]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_clock [expr {[info exists ::env(FLAT_TOP_CLOCK)] ? $::env(FLAT_TOP_CLOCK) : "propagated"}]
set report_dir $::env(FLAT_DIR)
file mkdir $report_dir
set session "$corner $mode"

# INPUTS
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(KIT_VIEWS)
set liberty [dict create \
  slow [list $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]]
set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PART_NETLIST) $::env(PART_SPEF) $::env(FLAT_SDC)]
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  lappend inputs $::env(FLAT_CASE)
}
if {![dict exists $liberty $corner] || $mode ni {func shift} || $top_clock ni {propagated ideal}} {
  puts "FLAT_INPUTS FAIL $session: corner, mode or top clock ($top_clock) unknown"
  exit 1
}
foreach file [concat [dict get $liberty $corner] $inputs] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FLAT_INPUTS FAIL $session: $file is missing or empty"
    exit 1
  }
}

# DESIGN
foreach file [dict get $liberty $corner] {
  read_liberty $file
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PART_NETLIST)
link_design btrx_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == btrx_part" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  puts "FLAT_INPUTS FAIL $session: [llength $partitions] partition instances linked, not 4"
  exit 1
}

# PARASITICS
# The slow corner takes maximum and the fast corner minimum RC, as sign-off does: the nominal
# extraction with 12% more or less capacitance.
set scale [dict get {slow 1.12 fast 0.88} $corner]
foreach level {TOP PART} {
  set spef($level) $report_dir/[string tolower $level]_$corner.spef
  exec sed "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $::env(${level}_SPEF) > $spef($level)
}
read_spef $spef(TOP)
foreach partition $partitions {
  read_spef -path $partition $spef(PART)
}

# Drivers without parasitics are allowed only where nothing loads them (spare outputs,
# clock dummy loads). A SPEF from another run shows up here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set section bare
set bare {}
set partial {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string match "Found*partially*" $line]} {
    set section partial
  }
  if {[string match "Found*" $line] || [string match "  *" $line] || [string trim $line] eq ""} continue
  set pin [sta::find_pin [string trim $line]]
  if {$section eq "partial"} {
    lappend partial [string trim $line]
    continue
  }
  if {$pin eq "NULL" || [$pin net] eq "NULL"} continue
  set loads 0
  set pins [[$pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  if {$loads} {
    lappend bare [string trim $line]
  }
}
if {[llength $partial]} {
  puts "note: [llength $partial] drivers partly annotated, first [lindex $partial 0]"
}
if {[llength $bare]} {
  puts "FLAT_PARASITICS FAIL $corner: [llength $bare] loaded drivers without parasitics, first [lindex $bare 0]"
  exit 1
}

# CONSTRAINTS
# With a built tree the SDC takes its port budgets from the registers' mean arrival.
set ::env(SIGNOFF_MODE) $mode
if {$top_clock eq "propagated"} {
  set ::clock_tree_built 1
}
source $::env(FLAT_SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]

# A placed top has no clock tree, and its clock ports drive hundreds of pins unbuffered.
# Its clock network (nets and clock gates) is then taken as ideal, with no delay and a
# 150 ps slew, and the partitions' own trees are timed from there.
if {$top_clock eq "ideal"} {
  set registers [all_registers -cells]
  foreach port [get_ports {clk_core clk_smp}] {
    set_input_transition 0.15 $port
    set nets [list [get_nets [get_full_name $port]] $port]
    while {[llength $nets]} {
      set nets [lassign $nets net driver]
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_leaf] || [$pin is_top_level_port] || [$pin is_driver]} continue
        set instance [$pin instance]
        set at_top [expr {[$instance parent] eq [sta::top_instance]}]
        set_assigned_delay -net -from $driver -to $pin 0.0
        set_assigned_transition 0.15 $pin
        if {!$at_top || $instance in $registers} continue
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          set_assigned_delay -cell -from $pin -to $output 0.0
          if {[$output net] ne "NULL"} {
            lappend nets [$output net] $output
          }
        }
      }
      $pins finish
    }
  }
  puts "note: top clock network taken as ideal"
}

if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  puts "fault case: $::env(FLAT_CASE)"
  source $::env(FLAT_CASE)
}
set failures 0

proc level {name} {
  if {[regexp {^(u_part\d+)/} $name -> instance]} {
    return $instance
  }
  return top
}

# CLOCK INSERTION AND SPREAD
# Measured ahead of the path reports, which take far longer. Arrivals are read at the
# register pins, since report_clock_skew reads high. Every sink is clocked on its rising
# edge, both derates apply, and the spread compares late arrivals.
if {$mode eq "func"} {
  set sinks [all_registers -clock clk_core -edge_triggered -clock_pins]
  set memories [get_cells -hierarchical -filter "is_memory == 1"]
  set memory_pins {}
  foreach pin [get_pins -of_objects $memories -filter "is_clock == 1"] {
    if {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend sinks $pin
      dict set memory_pins [get_full_name $pin] 1
    }
  }
  set late {}
  set early {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "FLAT_CLOCK FAIL $session: no clk_core arrival at $name"
      incr failures
      continue
    }
    lappend late [list $arrival $name]
    lappend early [list [get_property $pin arrival_min_rise] $name]
  }
  if {[llength $late] == 0} {
    puts "FLAT_CLOCK FAIL $session: no clk_core register found"
    exit 1
  }
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  lassign [lindex $late end] latest latest_pin
  lassign [lindex $late 0] earliest earliest_pin
  lassign [lindex $early 0] earliest_early earliest_early_pin

  # The SRAM clock pins lead their bank registers by design, so the spread is over flip-flops.
  set flops {}
  foreach item $late {
    if {![dict exists $memory_pins [lindex $item 1]]} { lappend flops $item }
  }
  lassign [lindex $flops 0] earliest earliest_pin
  lassign [lindex $flops end] latest_flop latest_flop_pin
  set spread [expr {$latest_flop - $earliest}]

  # Per level, with the SRAM clock pins apart, to show where the spread comes from
  set groups {}
  foreach item $late {
    lassign $item arrival name
    dict lappend groups "[level $name] [expr {[dict exists $memory_pins $name] ? "SRAM" : "flops"}]" $arrival
  }
  puts [format "%-14s %7s %8s %8s" sinks count earliest latest]
  foreach group [lsort [dict keys $groups]] {
    set arrivals [dict get $groups $group]
    puts [format "%-14s %7d %8.3f %8.3f" $group [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
  }
  puts [format "clock %s: %d sinks, early arrival at least %.3f ns at %s (OCV spread %.3f ns)" $corner \
    [llength $late] $earliest_early $earliest_early_pin [expr {$latest - $earliest_early}]]

  set insertion_line [format "%s: %.3f ns at %s (limit 5.1)" $corner $latest $latest_pin]
  set spread_line [format "%s: %.3f ns over flip-flops, %s at %.3f to %s at %.3f (limit 0.7)" $corner $spread \
    $earliest_pin $earliest $latest_flop_pin $latest_flop]
  # The limits bind at the slow corner; the fast corner is printed for reference.
  if {$corner ne "slow"} {
    puts "clock insertion $insertion_line"
    puts "clock spread $spread_line"
  } else {
    if {$latest > 5.1} {
      puts "CLOCK_INSERTION FAIL $insertion_line"
      incr failures
    } else {
      puts "CLOCK_INSERTION PASS $insertion_line"
    }
    if {$spread > 0.7} {
      puts "CLOCK_SPREAD FAIL $spread_line"
      incr failures
    } else {
      puts "CLOCK_SPREAD PASS $spread_line"
    }
  }
}

# SETUP AND HOLD
foreach {check side} {setup max hold min} {
  set file $report_dir/$corner-$mode-$check.rpt
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
    -group_path_count 3 -sort_by_slack > $file
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    puts "FLAT_[string toupper $check] FAIL $session: no constrained path"
    incr failures
    continue
  }
  # The path's ends are read before worst_slack and total_negative_slack: these search again and
  # free the path found above, and reading it afterwards crashed the slow func session (rel-5, rel-7).
  set worst_from [get_full_name [get_property $worst startpoint]]
  set worst_to [get_full_name [get_property $worst endpoint]]
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set line [format "%s: WNS %.3f ns, TNS %.3f ns, worst %s -> %s" $session $wns $tns $worst_from $worst_to]
  if {$wns < 0.0} {
    puts "FLAT_[string toupper $check] FAIL $line"
    incr failures
    set misses {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0] {
      set key "[level [get_full_name [get_property $path startpoint]]] -> [level [get_full_name [get_property $path endpoint]]]"
      dict lappend misses $key [get_property $path slack]
    }
    foreach key [lsort [dict keys $misses]] {
      set slacks [dict get $misses $key]
      puts [format "  %-20s %6d endpoints, worst %.3f ns" $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
    }
  } else {
    puts "FLAT_[string toupper $check] PASS $line"
  }
}

puts "flat timing $session: [expr {[clock seconds] - $start}] s"
if {$failures} {
  exit 1
}
