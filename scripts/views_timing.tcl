set dir $::env(VIEW_DIR)
set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set session "$level $mode $corner"
set netlist $dir/$level.v
set spef $dir/${level}_$corner.spef
set sdc $dir/${level}_${mode}_$corner.sdc
set failures 0

# INPUTS
foreach file [concat $::env(VIEW_LIBERTY) [list $netlist $spef $sdc]] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "VIEW_TIMING FAIL $session: $file is missing or empty"
    exit 1
  }
}
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
read_verilog $netlist
link_design $level
read_sdc $sdc
read_spef $spef

# Sign-off times recovery, removal and clock-gating checks along with setup and hold.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SDC READ BACK
# A name that matches nothing is dropped with only a warning, so the constraints the timer
# holds are written again and compared with the view's file, comments aside.
proc constraint_lines {file} {
  set handle [open $file]
  set lines {}
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq "" || [string match "set_units *" $line]} continue
    lappend lines $line
  }
  close $handle
  return $lines
}
set_cmd_units -time ns -capacitance pF
set again [file join [pwd] ${level}_${mode}_${corner}_again.sdc]
write_sdc -no_timestamp -digits 6 $again
set lost 0
set read_back [lsort [constraint_lines $again]]
set original [lsort [constraint_lines $sdc]]
if {$read_back ne $original} {
  foreach line $original {
    if {$line ni $read_back} {
      if {!$lost} {
        puts "VIEW_TIMING FAIL $session: the timer does not hold every line of [file tail $sdc], first: $line"
      }
      incr lost
    }
  }
  if {!$lost} {
    puts "VIEW_TIMING FAIL $session: [file tail $sdc] reads back in another form"
    set lost 1
  }
  incr failures
}
file delete $again

# PARASITICS
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set bare 0
set first ""
set section ""
foreach line [split $report "\n"] {
  if {[string match "Found*" $line]} {
    set section [expr {[string match "*partially*" $line] ? "partial" : "bare"}]
    continue
  }
  set name [string trim $line]
  if {$section ne "bare" || $name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin net] eq "NULL"} continue
  set pins [[$pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr bare
      if {$first eq ""} {
        set first $name
      }
      break
    }
  }
  $pins finish
}
if {$bare} {
  puts "VIEW_TIMING FAIL $session: $bare loaded drivers without parasitics, first $first"
  incr failures
}

# SLACK
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "VIEW_TIMING FAIL $session: no constrained $check path"
    incr failures
    continue
  }
  # A path end is freed by the next search, so it is read before worst_slack.
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts [format "VIEW_SLACK %s %s %s %s %.6f %s %s" $level $mode $corner $check [worst_slack -$side] $from $to]
}
if {$failures} {
  exit 1
}
puts "VIEW_TIMING PASS $session"
