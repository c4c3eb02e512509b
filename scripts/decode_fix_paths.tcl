# ==============================================================================
# decode_fix_paths.tcl -- slow-corner slack at decode fix joins
# ==============================================================================

# Reads the layout, its parasitics and the func constraints at the slow
# corner, and the rows that scripts/decode_fix_cost.py wrote (FIX_NETS).
# Writes FIX_SLACK with, for each join, the worst setup slack through the cut
# load pins, their latest arrival and the worst path's end points, for each
# term input the latest arrival at its driver, and for each start byte the
# worst slack at its length bits. Times are in ps. It stops with exit 1 on a
# missing input, an unparsed row or a net, pin or path that is not found.
#
# PATHS_PARASITICS is spef (the default, extracted parasitics from
# PATHS_SPEF) or placement (wires estimated from the placement, with ideal
# clocks). PATHS_STEP netlist writes the layout's netlist (PATHS_NETLIST) for
# the nets pass of the cost script instead.

proc stop { message } {
  puts "FAIL  $message"
  exit 1
}
proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
  return $::env($name)
}

set step slack
if { [info exists ::env(PATHS_STEP)] && $::env(PATHS_STEP) ne "" } {
  set step $::env(PATHS_STEP)
}
set parasitics spef
if { [info exists ::env(PATHS_PARASITICS)] && $::env(PATHS_PARASITICS) ne "" } {
  set parasitics $::env(PATHS_PARASITICS)
}
if { $step ni {netlist slack} } {
  stop "PATHS_STEP '$step' is neither netlist nor slack"
}
if { $parasitics ni {spef placement} } {
  stop "PATHS_PARASITICS '$parasitics' is neither spef nor placement"
}

set def       [setting PATHS_DEF]
set libraries [setting SLOW_LIB_FILES]
set lefs      [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]]
set inputs    [concat $lefs $libraries $def]
if { $step eq "netlist" } {
  set netlist [setting PATHS_NETLIST]
} else {
  set sdc       [setting PATHS_SDC]
  set fix_nets  [setting FIX_NETS]
  set fix_slack [setting FIX_SLACK]
  lappend inputs $sdc $fix_nets
  # A placed layout has no SPEF. Extracted parasitics are never replaced by
  # estimates unless the caller asks for them.
  if { $parasitics eq "spef" } {
    set spef [setting PATHS_SPEF]
    lappend inputs $spef
  } elseif { [info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne "" } {
    stop "PATHS_SPEF is set, but PATHS_PARASITICS is placement"
  } else {
    set wire_rc [setting LAYER_PARASITICS_FILE]
    lappend inputs $wire_rc
  }
}
foreach file $inputs {
  if { ![file readable $file] } {
    stop "cannot read $file"
  }
}

# ------------------------------------------------------------------------------
# Netlist of the layout
# ------------------------------------------------------------------------------

if { $step eq "netlist" } {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_def $def
  # Tap, fill and other cells without signal pins are left out, as in the
  # flow's final netlist. A logic cell without a Liberty view stops the step.
  set physical {}
  set unknown {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if { [get_lib_cells -quiet $name] ne "" } {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          incr signals
        }
      }
      if { $signals == 0 } {
        lappend physical $name
      } else {
        dict set unknown $name 1
      }
    }
  }
  foreach instance [[ord::get_db_block] getInsts] {
    set master [[$instance getMaster] getName]
    if { [dict exists $unknown $master] } {
      stop "[$instance getName] is a $master, which no Liberty file holds"
    }
  }
  write_verilog -remove_cells $physical $netlist
  if { ![file exists $netlist] || [file size $netlist] == 0 } {
    stop "no netlist written to $netlist"
  }
  puts "wrote $netlist, [llength $physical] masters without a Liberty view left out"
  exit 0
}

# ------------------------------------------------------------------------------
# Rows of the fix
# ------------------------------------------------------------------------------

set rows {}
set stream [open $fix_nets]
set header [gets $stream]
if { $header ne "start\tkind\tindex\tnet\tloads" } {
  stop "$fix_nets: header '$header' not understood"
}
set line_number 1
while { [gets $stream line] >= 0 } {
  incr line_number
  set fields [split $line "\t"]
  lassign $fields start kind index net loads
  if { [llength $fields] != 5 || ![string is integer -strict $start] || $kind ni {join input} \
         || $net eq "" || ($kind eq "join" && ($loads eq "-" || [llength $loads] == 0)) } {
    stop "$fix_nets:$line_number: row not understood"
  }
  lappend rows $fields
}
close $stream
if { [llength $rows] == 0 } {
  stop "$fix_nets: no rows"
}

# ------------------------------------------------------------------------------
# Layout and constraints
# ------------------------------------------------------------------------------

foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_def $def
if { $parasitics eq "spef" } {
  read_spef $spef
  # The layout has its tree, so the constraints propagate the clock.
  set ::clock_tree_built 1
}
read_sdc $sdc

# Placed layout: no tree yet, so the clock stays ideal, as in the place stage
if { $parasitics eq "placement" } {
  source $wire_rc
  estimate_parasitics -placement
}
puts "parasitics: $parasitics"

proc driver_of { net_name } {
  set net [get_nets -quiet $net_name]
  if { $net eq "" } {
    stop "no net $net_name"
  }
  set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $pins] != 1 } {
    stop "net $net_name has [llength $pins] driving pins"
  }
  return [lindex $pins 0]
}
proc pin_named { name } {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { $pin eq "" } {
    stop "no pin $name"
  }
  return $pin
}
proc latest { pin } {
  expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }
}
proc ps { value } {
  format %.1f $value
}

# ------------------------------------------------------------------------------
# Slack and arrival
# ------------------------------------------------------------------------------

set out [open $fix_slack w]
puts $out [join {start kind index net slack_ps arrival_ps endpoint startpoint} "\t"]
set starts {}
foreach row $rows {
  lassign $row start kind index net_name load_names
  set driver [driver_of $net_name]
  if { $start ni $starts } {
    lappend starts $start
  }

  if { $kind eq "input" } {
    puts $out [join [list $start input - $net_name [ps [get_property $driver slack_max]] \
                       [ps [latest $driver]] - -] "\t"]
    continue
  }

  set worst ""
  set arrival ""
  foreach load_name $load_names {
    set pin [pin_named $load_name]
    set slack [get_property $pin slack_max]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set worst_pin $pin
    }
    set time [latest $pin]
    if { $arrival eq "" || $time > $arrival } {
      set arrival $time
    }
  }
  set paths [find_timing_paths -through $worst_pin -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    stop "start byte $start: no path through [get_full_name $worst_pin]"
  }
  # Path objects do not outlive the next timing query, so read them now.
  set path [lindex $paths 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  puts $out [join [list $start join $index $net_name [ps $worst] [ps $arrival] $endpoint $startpoint] "\t"]
}

# Length bits of each start byte: body bits 0 to 7
foreach start $starts {
  set group [expr { $start / 16 }]
  set base [expr { ($start % 16) * 11 }]
  set worst ""
  set arrival ""
  for { set bit 0 } { $bit < 8 } { incr bit } {
    set pin [pin_named "u_decode.g_f2\[$group\].body_q\[[expr { $base + $bit }]\]\$_DFF_P_/D"]
    set slack [get_property $pin slack_max]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    set time [latest $pin]
    if { $arrival eq "" || $time > $arrival } {
      set arrival $time
    }
  }
  puts $out [join [list $start body - - [ps $worst] [ps $arrival] - -] "\t"]
}
close $out
puts "wrote [llength $rows] rows and [llength $starts] start bytes to $fix_slack"
