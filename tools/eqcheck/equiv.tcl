#!/usr/bin/env tclsh
# ==============================================================================
# equiv.tcl -- prove an lpd netlist equal to its RTL
# ==============================================================================

set top $env(TOP)
set netlist [file normalize $env(NETLIST)]
set template [file join [file dirname [file normalize [info script]]] job.yaml.in]

# Scan outputs are tied low in the RTL and follow the chains in a stitched
# netlist, so both sides lose them and the chains are left to the shift test.
set removed scan_out

proc fail {message} {
    puts stderr "equiv: $message"
    exit 1
}

# Exit code of a tool, with its output passed through.
proc run {args} {
    if {![catch {exec {*}$args >@stdout 2>@stderr} message options]} { return 0 }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} { return [lindex $code 2] }
    fail "[lindex $args 0] did not run: $message"
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

if {![file isfile $netlist]} { fail "no netlist $netlist" }

# ------------------------------------------------------------------------------
# Run folder
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved build folder with its inputs in in/.
set folder [file join [file normalize $env(EQUIV_DIR)] [file rootname [file tail $netlist]]]
file delete -force $folder
file mkdir [file join $folder in]

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

set options {}
foreach library $env(SYNTH_LIBS) { lappend options --lib $library }
foreach include $env(RTL_INCLUDES) { lappend options -I $include }
foreach define $env(RTL_DEFINES) { lappend options -D $define }
set status [run gatesyn ref --top $top {*}$options --remove-port $removed \
    --findings $folder/in/ref.findings -o $folder/in/ref.v {*}$env(RTL_FILES)]
if {$status} { fail "gatesyn ref exited with $status" }

# The job keeps golden_x free, so the netlist must match every value that an
# x of the RTL can take. Findings are listed, and the proof decides.
set unknowns 0
foreach line [split [read_file $folder/in/ref.findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case z}} {
        puts "equiv: RTL finding: $line"
        incr unknowns
    }
}
puts "equiv: $unknowns unknown-value findings in the RTL, golden_x free"

# ------------------------------------------------------------------------------
# Netlist without the scan outputs
# ------------------------------------------------------------------------------

set text [read_file $netlist]
set header_pattern [string map [list TOP $top] {\mmodule\s+TOP\s*\(([^;]*)\)\s*;}]
if {![regexp -indices $header_pattern $text header ports]} { fail "no module $top in $netlist" }
set end [string first endmodule $text [lindex $header 1]]
if {$end < 0} { fail "module $top in $netlist has no end" }
set port_list [string range $text {*}$ports]
set body [string range $text [expr {[lindex $header 1] + 1}] [expr {$end - 1}]]

# Netlist writers of the flow declare ports in the body, not in the header.
set names [lmap name [split $port_list ,] { string trim $name }]
if {$removed ni $names} { fail "no port $removed in the header of $top" }
set port_list [join [lsearch -all -inline -not -exact $names $removed] ", "]
set declaration [string map [list PORT $removed] {\moutput\s+((?:\[[^\]]*\]\s*)?)PORT\s*;}]
if {[regsub $declaration $body "wire \\1$removed;" body] != 1} {
    fail "no single output declaration of $removed in $top"
}
set copy "[string range $text 0 [expr {[lindex $header 0] - 1}]]module ${top}($port_list);$body[string range $text $end end]"
write_file $folder/in/net.v $copy

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# A routed netlist at 800 ps has its cones rebuilt and its cells swapped by
# repair, and a metal-only ECO's netlist is an older layout's with spare
# cells wired in, so the inner stages of the RTL's synthesis lead eqcheck
# astray: on the 1.25 GHz grade's routed netlist it gave no answer in 13
# minutes with them (run R29) and proved it in half a minute with the
# register map alone. EQUIV_HINT=map gives the synthesis register map alone
# as the hint, with each register that a spare flop now holds moved to that
# flop (EQUIV_REGISTER_MAP: lines of RTL register and instance, optional).
# eqcheck believes nothing in a hint.
set hints {}
set register_map [expr {[info exists env(EQUIV_REGISTER_MAP)] ? $env(EQUIV_REGISTER_MAP) : ""}]
set hint_kind [expr {[info exists env(EQUIV_HINT)] && $env(EQUIV_HINT) ne "" ? $env(EQUIV_HINT) : "stages"}]
if {$hint_kind ni {stages map}} { fail "EQUIV_HINT is $hint_kind, not stages or map" }
if {$register_map ne "" && $hint_kind ne "map"} { fail "EQUIV_REGISTER_MAP needs EQUIV_HINT=map" }
if {$hint_kind eq "map"} {
    if {$register_map ne "" && ![file isfile $register_map]} { fail "no register map $register_map" }
    if {![file isfile $env(STAGES)/ladder.txt]} { fail "no synthesis register map in $env(STAGES)" }
    set moved {}
    set lines [expr {$register_map eq "" ? {} : [split [read_file $register_map] "\n"]}]
    foreach line $lines {
        if {[regexp {^\s*(#|$)} $line]} { continue }
        if {![regexp {^(\S+)\s+(\S+)\s*$} $line -> register instance]} {
            fail "unparsed line in $register_map: $line"
        }
        dict set moved $register $instance
    }
    set ladder {}
    set found {}
    foreach line [split [read_file $env(STAGES)/ladder.txt] "\n"] {
        set fields [split $line "\t"]
        if {[string match #* $line] || [llength $fields] != 6} { continue }
        set register [lindex $fields 0]
        if {[dict exists $moved $register]} {
            lset fields 2 [dict get $moved $register]
            lappend found $register
        }
        lappend ladder [join $fields "\t"]
    }
    foreach register [dict keys $moved] {
        if {$register ni $found} { fail "register $register of $register_map is not in the synthesis register map" }
    }
    file mkdir $folder/in/stages
    set source [expr {$register_map eq "" ? "the synthesis map" : "the synthesis map and [file tail $register_map]"}]
    write_file $folder/in/stages/ladder.txt "# register map of [file tail $netlist], from $source\n[join $ladder \n]\n"
    set hints 'in/stages'
    puts "equiv: register map hint, [llength $ladder] registers, [dict size $moved] on spare flops"
} elseif {[file isdirectory $env(STAGES)]} {
    file copy [file normalize $env(STAGES)] $folder/in/stages
    set hints 'in/stages'
} else {
    puts "equiv: no synthesis stages in $env(STAGES), the search runs without hints"
}

set liberty [join [lmap library $env(SYNTH_LIBS) { string cat ' $library ' }] ", "]
set job [string map [list @TOP@ $top @LIBERTY@ $liberty @HINTS@ $hints \
    @THREADS@ $env(EQUIV_THREADS) @BUDGET@ $env(EQUIV_BUDGET)] [read_file $template]]
write_file $folder/job.yaml $job

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

cd $folder
set status [run eqcheck --config job.yaml]
set meanings {0 equivalent 1 "not equivalent" 2 "no answer" 3 "netlist refused"
    4 "job, library or reference refused" 5 "could not run"}
set meaning [expr {[dict exists $meanings $status] ? [dict get $meanings $status] : "ended abnormally"}]
if {$status} {
    puts "equiv: FAIL, $netlist: $meaning (exit $status), see $folder"
    exit 1
}
puts "equiv: PASS, $netlist is equivalent to the RTL of $top"
