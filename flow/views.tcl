# ==============================================================================
# views.tcl -- hand-off abstract, constraints and timing models of lpd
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
set odb   [setting VIEWS_ODB]
set top   $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if { $step eq "abstract" } {
  need_files $odb
  read_db $odb
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  puts "abstract: $views/$top.lef"
  exit 0
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# The committed constraints source the sign-off helper, which places the port
# delays at the registers' mean clock arrival. They are read on the routed
# block and written out resolved, so the copy stands alone.
if { $step eq "constraints" } {
  set mode      [setting VIEWS_MODE]
  set sdc       [setting VIEWS_SDC]
  set spef      [setting VIEWS_SPEF]
  set model_sdc [setting VIEWS_MODEL_SDC]
  set libraries [setting SLOW_LIB_FILES]
  need_files [concat $odb $spef $sdc $libraries]

  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb
  read_spef $spef

  set ::clock_tree_built 1
  read_sdc $sdc

  set written $views/${top}_$mode.sdc.new
  write_sdc -no_timestamp $written
  set source [open $written r]
  set text [read $source]
  close $source
  file delete $written
  set target [open $views/${top}_$mode.sdc w]
  puts $target "# Mode $mode of $top, written by flow/views.tcl from [file tail $sdc] on the routed block."
  puts -nonewline $target $text
  close $target
  puts "constraints: $views/${top}_$mode.sdc"

  if { $mode ne "func" } {
    exit 0
  }

  # The model constraints drop every driving cell, because write_timing_model
  # adds the clock port's driver into each arc and the core's own clock tree
  # would then count it twice.
  set target [open $model_sdc w]
  set dropped 0
  foreach line [split $text "\n"] {
    if { [string match "set_driving_cell *" $line] } {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $target
  if { $dropped == 0 } {
    puts "FAIL  $views/${top}_$mode.sdc has no set_driving_cell line to drop"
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

puts "FAIL  unknown VIEWS_STEP '$step'"
exit 1
