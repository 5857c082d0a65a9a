# A miss that the pending list names is reported as open and does not fail the check, as the
# sign-off command treats its pending items. CHECK_PENDING names another list, for example
# /dev/null to judge a planted fault without it.
proc pending_listed {key} {
  set path [file join $::env(FLOW_ROOT) signoff pending]
  if {[info exists ::env(CHECK_PENDING)]} {
    set path $::env(CHECK_PENDING)
  }
  if {![file exists $path]} {
    return 0
  }
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      return 1
    }
  }
  return 0
}
