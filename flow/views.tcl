# ==============================================================================
# views.tcl -- hand-off abstract and timing models of lpd
# ==============================================================================

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL  $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_files { files } {
  foreach file $files {
    if { ![file readable $file] } {
      puts "FAIL  cannot read $file"
      exit 1
    }
  }
}

set step  [setting VIEWS_STEP]
set views [setting VIEWS_DIR]
set top   $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Abstract and functional constraints
# ------------------------------------------------------------------------------

if { $step eq "abstract" } {
  set odb        [setting VIEWS_ODB]
  set spef       [setting VIEWS_SPEF]
  set sdc        [setting VIEWS_SDC]
  set model_sdc  [setting VIEWS_MODEL_SDC]
  set libraries  [setting SLOW_LIB_FILES]
  need_files [concat $odb $spef $sdc $libraries]

  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb
  read_spef $spef

  set ::clock_tree_built 1
  read_sdc $sdc

  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_sdc -no_timestamp $views/$top.sdc

  # The model SDC drops every driving cell, because write_timing_model adds
  # the clock port's driver into each arc and the core's own clock tree
  # would then count it twice.
  set source [open $views/$top.sdc r]
  set target [open $model_sdc w]
  set dropped 0
  while { [gets $source line] >= 0 } {
    if { [string match "set_driving_cell *" $line] } {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  if { $dropped == 0 } {
    puts "FAIL  $views/$top.sdc has no set_driving_cell line to drop"
    exit 1
  }
  puts "model constraints: $model_sdc, $dropped driving cells dropped"
  exit 0
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

if { $step eq "model" } {
  set corner     [setting VIEWS_CORNER]
  set odb        [setting VIEWS_ODB]
  set spef       [setting VIEWS_SPEF]
  set model_sdc  [setting VIEWS_MODEL_SDC]
  switch $corner {
    slow    { set libraries [setting SLOW_LIB_FILES] }
    fast    { set libraries [setting FAST_LIB_FILES] }
    typical { set libraries [concat [setting TC_NLDM_LIB_FILES] [setting VIEWS_TYPICAL_MACRO_LIBS]] }
    default {
      puts "FAIL  unknown corner '$corner'"
      exit 1
    }
  }
  need_files [concat $odb $spef $model_sdc $libraries]

  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb
  read_spef $spef
  read_sdc $model_sdc

  write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
  puts "timing model: $views/${top}_$corner.lib"
  exit 0
}

# ------------------------------------------------------------------------------
# Check of the written views
# ------------------------------------------------------------------------------

# First entry of the late table of one arc, at the smallest clock slew and
# load. The early arcs carry an sdf_cond and are passed over.
proc late_arc { file pin type table } {
  set stream [open $file r]
  set in_pin 0
  set found ""
  while { $found eq "" && [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^pin\("?([^")]+)"?\)} $line -> name] } {
      set in_pin [expr { $name eq $pin }]
      set wanted 0
      continue
    }
    if { !$in_pin } {
      continue
    }
    if { $line eq "timing() \{" } {
      set timing_type ""
      set early 0
      set wanted 0
    } elseif { [regexp {^timing_type : (\w+);} $line -> timing_type] } {
    } elseif { [string match "sdf_cond *" $line] } {
      set early 1
    } elseif { [string match "$table\(*" $line] } {
      set wanted [expr { $timing_type eq $type && !$early }]
    } elseif { $wanted && [regexp {^values\("([-0-9.eE]+)} $line -> value] } {
      set found $value
    }
  }
  close $stream
  return $found
}

if { $step eq "check" } {
  set signal_pins 712
  set width       149.472
  set height      222.480
  set failures    0
  set output_delay {}
  set tech_lef    [setting TECH_LEF]
  set corners     {slow typical fast}
  need_files [concat $tech_lef $views/$top.lef]

  # Abstract
  read_lef $tech_lef
  read_lef $views/$top.lef
  set master [[ord::get_db] findMaster $top]
  if { $master eq "NULL" } {
    puts "FAIL  $views/$top.lef has no macro $top"
    exit 1
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set lef_width  [expr { [$master getWidth] / double($dbu) }]
  set lef_height [expr { [$master getHeight] / double($dbu) }]
  if { abs($lef_width - $width) > 1e-3 || abs($lef_height - $height) > 1e-3 } {
    puts "FAIL  outline $lef_width x $lef_height, not $width x $height"
    incr failures
  } else {
    puts "ok    outline $lef_width x $lef_height"
  }
  set signals 0
  set supplies {}
  foreach mterm [$master getMTerms] {
    switch [$mterm getSigType] {
      SIGNAL  { incr signals }
      CLOCK   { incr signals }
      POWER   { lappend supplies "[$mterm getName]:POWER" }
      GROUND  { lappend supplies "[$mterm getName]:GROUND" }
    }
  }
  if { $signals != $signal_pins } {
    puts "FAIL  $signals signal pins in the abstract, not $signal_pins"
    incr failures
  } else {
    puts "ok    $signals signal pins"
  }
  if { [lsort $supplies] ne {VDD:POWER VSS:GROUND} } {
    puts "FAIL  supply pins '$supplies', not VDD and VSS"
    incr failures
  } else {
    puts "ok    supply pins $supplies"
  }

  # Timing models
  foreach corner $corners {
    set model $views/${top}_$corner.lib
    need_files $model
    read_liberty $model
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if { [llength $cell] != 1 } {
      puts "FAIL  $model has no cell $top"
      incr failures
      continue
    }
    set ports [llength [get_lib_pins -quiet ${top}_$corner/$top/*]]
    set clocks [llength [get_lib_pins -quiet -filter "is_clock == 1" ${top}_$corner/$top/*]]
    set clock_to_output [late_arc $model response_valid rising_edge cell_rise]
    set setup [late_arc $model fill_valid setup_rising rise_constraint]
    puts [format "%-8s %4d ports  %d clock  response_valid clock to output %8s ps  fill_valid setup %8s ps" \
      $corner $ports $clocks $clock_to_output $setup]
    if { $ports != $signal_pins || $clocks != 1 || $clock_to_output eq "" || $setup eq "" } {
      puts "FAIL  $model is incomplete"
      incr failures
      continue
    }
    dict set output_delay $corner $clock_to_output
  }

  # A fast model no quicker than the slow one was written with the wrong
  # corner loaded.
  if { [dict exists $output_delay slow] && [dict exists $output_delay fast] } {
    if { [dict get $output_delay fast] >= [dict get $output_delay slow] } {
      puts "FAIL  fast clock to output is not below the slow one"
      incr failures
    }
  }

  if { $failures > 0 } {
    puts "FAIL  $failures view checks failed"
    exit 1
  }
  puts "PASS  views of $top"
  exit 0
}

puts "FAIL  unknown VIEWS_STEP '$step'"
exit 1
