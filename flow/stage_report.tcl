# ==============================================================================
# stage_report.tcl -- slack, cells and clock arrival by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------

# Late arrival of the rising clock edge at every register and macro clock
# pin, in ps. Clock gates are left out because the tree clocks them early
# on purpose.
proc clock_arrivals { scene } {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $name }
    if { ![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
      utl::error FLW 960 "No rising clock arrival at $name in scene $scene"
    }
    dict set arrivals $name $late
  }
  return $arrivals
}

proc clock_summary { arrivals } {
  set low ""
  set high ""
  foreach {name time} $arrivals {
    if { $low eq "" || $time < [lindex $low 1] } {
      set low [list $name $time]
    }
    if { $high eq "" || $time > [lindex $high 1] } {
      set high [list $name $time]
    }
  }
  return [list $low $high]
}

# ------------------------------------------------------------------------------
# Stage summary
# ------------------------------------------------------------------------------

# Writes REPORTS_DIR/STAGE_summary.rpt and prints it. Extra lines from the
# stage (overflow, router violations) are passed as label and value pairs.
proc report_stage { stage { extra {} } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cells 0
  set cell_area 0.0
  set buffers 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] } {
      incr macros
      continue
    }
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      continue
    }
    incr cells
    if { [regexp {^(BUF|HB)} $name] } {
      incr buffers
    }
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  }

  set lines {}
  lappend lines [format "%-28s %s" stage $stage]
  lappend lines [format "%-28s %d" "standard cells" $cells]
  lappend lines [format "%-28s %d" "buffers" $buffers]
  lappend lines [format "%-28s %.1f" "standard cell area um2" $cell_area]
  lappend lines [format "%-28s %d" "macros" $macros]

  foreach scene {slow fast} {
    set handle [sta::find_scene $scene]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $handle $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $side]]
      lappend lines [format "%-28s %.1f" "$scene $check WNS ps" $worst]
      lappend lines [format "%-28s %.1f" "$scene $check TNS ps" $total]
    }
  }

  foreach scene {slow fast} {
    set arrivals [clock_arrivals $scene]
    lassign [clock_summary $arrivals] low high
    set macro_arrivals [dict filter $arrivals key *u_macro/clk]
    lassign [clock_summary $macro_arrivals] macro_low macro_high
    lappend lines [format "%-28s %d" "$scene clock sinks" [dict size $arrivals]]
    lappend lines [format "%-28s %.1f (%s)" "$scene insertion max ps" [lindex $high 1] [lindex $high 0]]
    lappend lines [format "%-28s %.1f (%s)" "$scene insertion min ps" [lindex $low 1] [lindex $low 0]]
    lappend lines [format "%-28s %.1f" "$scene skew ps" [expr { [lindex $high 1] - [lindex $low 1] }]]
    if { [dict size $macro_arrivals] > 0 } {
      lappend lines [format "%-28s %.1f to %.1f" "$scene macro clock pins ps" \
        [lindex $macro_low 1] [lindex $macro_high 1]]
    }
  }

  foreach {label value} $extra {
    lappend lines [format "%-28s %s" $label $value]
  }

  set file [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]

  # Tool's own view of skew, with derates and uncertainty
  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
}
