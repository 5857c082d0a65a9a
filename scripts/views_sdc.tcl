set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set session "$level $mode $corner"
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_roles {slow slow typ typical fast fast}
if {![dict exists $corner_names $corner] || $mode ni {func shift}} {
  puts "VIEW_SDC FAIL $session: corner or mode unknown"
  exit 1
}

# DESIGN
# The session reads what sign-off reads: the routed database, this corner's parasitics and
# the flow's SDC in the mode, with the tree taken as built.
suppress_message STA 1212
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# REASONS
# Exceptions and case settings take the comment block above them in the flow's SDC as their
# reason, without the section labels. Exceptions carry it as -comment, which write_sdc keeps.
namespace eval ::views {
  variable lines
  variable reasons {}
  variable called {}
}

proc ::views::reason {frame} {
  variable lines
  if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
    return ""
  }
  set file [dict get $frame file]
  if {![info exists lines($file)]} {
    set handle [open $file]
    set lines($file) [split [read $handle] "\n"]
    close $handle
  }
  set text {}
  set line [expr {[dict get $frame line] - 2}]
  while {$line >= 0} {
    set code [string trim [lindex $lines($file) $line]]
    if {$code eq ""} break
    if {[string match "#*" $code]} {
      set words [string trim [string range $code 1 end]]
      if {![regexp {^[A-Z0-9 _-]+$} $words]} {
        set text [linsert $text 0 $words]
      }
    } elseif {[llength $text]} {
      break
    }
    incr line -1
  }
  return [join $text " "]
}

proc ::views::with_reason {command args} {
  variable called
  dict incr called $command
  set reason [reason [info frame -1]]
  if {$reason ne "" && "-comment" ni $args} {
    set args [linsert $args 0 -comment $reason]
  }
  uplevel 1 [list ::views::real_$command {*}$args]
}

proc ::views::case_reason {command args} {
  variable called
  variable reasons
  dict incr called $command
  set reason [reason [info frame -1]]
  foreach object [lindex $args end] {
    if {[catch {get_full_name $object} pin]} {
      set pin $object
    }
    dict set reasons $pin $reason
  }
  uplevel 1 [list ::views::real_$command {*}$args]
}

proc ::views::counted {command args} {
  variable called
  dict incr called $command
  uplevel 1 [list ::views::real_$command {*}$args]
}

# The timer's own source tracing reads the wrappers' frames as lists and stops.
proc ::sta::sdc_file_line {} { return 1 }

foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
  rename ::$command ::views::real_$command
  interp alias {} ::$command {} ::views::with_reason $command
}
rename ::set_case_analysis ::views::real_set_case_analysis
interp alias {} ::set_case_analysis {} ::views::case_reason set_case_analysis
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_timing_derate
                 set_input_delay set_output_delay set_driving_cell set_load set_input_transition
                 set_max_transition set_max_capacitance set_max_fanout set_disable_timing} {
  rename ::$command ::views::real_$command
  interp alias {} ::$command {} ::views::counted $command
}

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER [dict get $corner_names $corner]
set ::SIGNOFF_ROLE [dict get $corner_roles $corner]
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::env($name) [set ::$name]
}
set ::clock_tree_built 1
set here [pwd]
cd $::env(VIEW_ROOT)
source $::env(VIEW_SDC)
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# WRITE
# The file states its units, so that a reader whose first library differs still reads it right.
set_cmd_units -time ns -capacitance pF
set raw $out.raw
write_sdc -no_timestamp -digits 6 $raw
set handle [open $raw]
set written [split [read $handle] "\n"]
close $handle
file delete $raw

set text {}
set last ""
foreach line $written {
  if {[string match "current_design *" $line]} {
    lappend text $line "set_units -time ns -capacitance pF"
    continue
  }
  if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} $line -> pin]} {
    set reason [expr {[dict exists $::views::reasons $pin] ? [dict get $::views::reasons $pin] : ""}]
    if {$reason ne "" && $reason ne $last} {
      lappend text "# $reason"
    }
    set last $reason
  } else {
    set last ""
  }
  lappend text $line
}

# CHECKS
# The written file is read back in an interpreter that knows only the SDC commands and list,
# so that a variable, an expression or a sourced script stops it. Every kind of command that
# the flow's SDC called must be among those it holds, and every exception must keep a reason.
set ::views::allowed {current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_case_analysis set_timing_derate set_driving_cell set_load
  set_input_transition set_max_transition set_max_capacitance set_max_fanout set_disable_timing
  set_operating_conditions set_units}
set ::views::held {}
set ::views::failures 0

proc ::views::held {command args} {
  variable held
  variable allowed
  variable failures
  dict incr held $command
  if {$command ni $allowed} {
    puts "VIEW_SDC FAIL $::session: $command in the written SDC"
    incr failures
  }
  if {$command in {set_false_path set_multicycle_path set_max_delay set_min_delay} && "-comment" ni $args} {
    puts "VIEW_SDC FAIL $::session: $command without a reason"
    incr failures
  }
}

set body [join $text "\n"]
set handle [open $out w]
puts $handle $body
close $handle

set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
  if {$command ne "list"} {
    $reader hide $command
  }
}
foreach kind {ports pins cells nets clocks lib_cells lib_pins} {
  $reader alias get_$kind ::views::object $kind
}
proc ::views::object {kind args} {
  return $kind:[lindex $args end]
}
$reader alias unknown ::views::held
if {[catch {$reader invokehidden source $out} message]} {
  puts "VIEW_SDC FAIL $session: written SDC does not read alone: $message"
  incr ::views::failures
}
interp delete $reader

dict for {command count} $::views::called {
  if {![dict exists $::views::held $command]} {
    puts "VIEW_SDC FAIL $session: $command called $count times in the flow's SDC and not written"
    incr ::views::failures
  }
}
if {![dict exists $::views::held set_propagated_clock]} {
  puts "VIEW_SDC FAIL $session: no propagated clock written"
  incr ::views::failures
}
if {$::views::failures} {
  file rename -force $out $out.rejected
  exit 1
}

set summary {}
foreach command [lsort [dict keys $::views::held]] {
  lappend summary "$command [dict get $::views::held $command]"
}
puts "VIEW_SDC PASS $session: [file tail $out], [join $summary {, }]"
