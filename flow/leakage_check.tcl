# ==============================================================================
# leakage_check.tcl -- floors of the swapped layout, as others time it
# ==============================================================================

# The port budgets count from a register clock pin near the mean arrival,
# which each timing session picks for itself from the corners it loads.
# The swap's own session therefore can't stand for the flow's final report
# or for sign-off, which are judged here. LEAKAGE_CHECK is summary (the
# flow's final report), or slow or fast: one corner alone with sign-off's
# extraction and the func constraints, as sign-off times it.

proc fail { message } {
  puts "leakage-check: FAIL: $message"
  exit 1
}
proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

set check       [setting LEAKAGE_CHECK]
set setup_floor [setting LEAKAGE_SETUP_FLOOR]
set hold_floor  [setting LEAKAGE_HOLD_FLOOR]

proc judge { label slack floor } {
  if { ![string is double -strict $slack] } {
    fail "$label: no slack read"
  }
  if { $slack < $floor } {
    fail [format "%s %.1f ps, below the floor of %s ps" $label $slack $floor]
  }
  puts [format "leakage-check: PASS: %s %.1f ps, floor %s ps" $label $slack $floor]
}

# ------------------------------------------------------------------------------
# Flow's final report
# ------------------------------------------------------------------------------

if { $check eq "summary" } {
  set path $::env(REPORTS_DIR)/6_final_summary.rpt
  if { [catch {open $path} stream] } {
    fail "can't read $path"
  }
  set text [read $stream]
  close $stream
  foreach {label floor} [list "slow setup WNS ps" $setup_floor "fast hold WNS ps" $hold_floor] {
    if { ![regexp -line "^$label\\s+(\\S+)" $text -> slack] } {
      fail "no line '$label' in $path"
    }
    judge "flow extraction, $label" $slack $floor
  }
  exit 0
}

# ------------------------------------------------------------------------------
# One corner as sign-off times it
# ------------------------------------------------------------------------------

switch $check {
  slow    { set libraries [setting SLOW_LIB_FILES]; set spef [setting LEAKAGE_SPEF_SLOW] }
  fast    { set libraries [setting FAST_LIB_FILES]; set spef [setting LEAKAGE_SPEF_FAST] }
  default { fail "LEAKAGE_CHECK is $check, not summary, slow or fast" }
}
set odb [setting LEAKAGE_CHECK_ODB]
set sdc [setting LEAKAGE_CHECK_SDC]
foreach file [concat $libraries $spef $odb $sdc] {
  if { ![file readable $file] } {
    fail "can't read $file"
  }
}

foreach library $libraries {
  read_liberty $library
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

if { $check eq "slow" } {
  judge "sign-off extraction, slow setup WNS" [expr { [sta::worst_slack_cmd max] * 1e12 }] $setup_floor
} else {
  judge "sign-off extraction, fast hold WNS" [expr { [sta::worst_slack_cmd min] * 1e12 }] $hold_floor
}
