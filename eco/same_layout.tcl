# ==============================================================================
# same_layout.tcl -- the ECO's layout file equals the base's but for thresholds
# ==============================================================================
#
#   tclsh eco/same_layout.tcl BASE ECO
#
# BASE and ECO are two DEF or two SPEF files. Each cell name that ends in a
# threshold tag (_ASAP7_75t_L, _R or _SL) is read with the tag taken off, and
# SPEF's date line is left out. A DEF must then agree line for line, so the
# placement and the wires are the base's. A SPEF must hold the same nets in
# the same order, each with the same total capacitance and connections. The
# extractor may number a net's nodes in another order when the net's pins were
# touched, so a net whose resistors and capacitances differ only inside is
# counted and named, not failed, as long as its capacitances and resistances
# each sum to within 1% of the base's. Exit 1 on a difference beyond that, or
# when a file can't be read.

proc fail { message } {
  puts "same-layout: FAIL: $message"
  exit 1
}

if { [llength $argv] != 2 } {
  fail "usage: same_layout.tcl BASE ECO"
}
lassign $argv base eco
set spef [string equal -nocase [file extension $base] .spef]

set files {}
foreach path [list $base $eco] {
  if { [catch {open $path} channel] } {
    fail "can't read $path"
  }
  fconfigure $channel -buffersize 1000000
  lappend files $channel
}
lassign $files a b

proc untag { line } {
  return [regsub -all {_ASAP7_75t_(SL|L|R)\M} $line {_ASAP7_75t}]
}

# ------------------------------------------------------------------------------
# Line by line
# ------------------------------------------------------------------------------

set line 0
set tags 0
set net ""
set section ""
set inside {}
while { 1 } {
  set na [gets $a la]
  set nb [gets $b lb]
  incr line
  if { $na < 0 && $nb < 0 } { break }
  if { $na < 0 || $nb < 0 } {
    fail "$eco has [expr {$na < 0 ? {more} : {fewer}}] lines than $base (line $line)"
  }

  # The net and the part of it that the lines belong to, with the sums of
  # its capacitances and resistances in both files
  if { $spef } {
    if { [string match {\*D_NET *} $la] } {
      set net [lindex $la 1]
      set section header
      set sums {CAP {0.0 0.0} RES {0.0 0.0}}
    } elseif { [string match {\*END*} $la] } {
      if { [dict exists $inside $net] } {
        foreach part {CAP RES} {
          lassign [dict get $sums $part] sa sb
          if { abs($sa - $sb) > 0.01 * max(abs($sa), 1e-30) } {
            fail "net $net: $part sums to $sa in $base and $sb in $eco"
          }
        }
      }
      set net ""
    } elseif { $net ne "" && [regexp {^\*(CONN|CAP|RES)} $la -> part] } {
      set section $part
    } elseif { $net ne "" && $section in {CAP RES} } {
      lassign [dict get $sums $section] sa sb
      dict set sums $section [list [expr {$sa + [lindex $la end]}] [expr {$sb + [lindex $lb end]}]]
    }
  }

  if { $la eq $lb } { continue }
  if { [string match {\*DATE *} $la] && [string match {\*DATE *} $lb] } { continue }
  if { [untag $la] eq [untag $lb] } {
    incr tags
    continue
  }
  if { $spef && $net ne "" && $section in {CAP RES} } {
    dict set inside $net 1
    continue
  }
  fail "line $line differs beyond a threshold tag:\n  $base: $la\n  $eco: $lb"
}
close $a
close $b

set message "same-layout: PASS: $eco equals $base in $line lines but for $tags lines with another threshold"
if { [dict size $inside] > 0 } {
  append message ", and [dict size $inside] nets with the same total capacitance and connections whose\
    resistors and capacitances are numbered in another order ([join [lrange [dict keys $inside] 0 9] {, }])"
}
puts $message
