#!/usr/bin/env tclsh
# ==============================================================================
# check_withdrawn.tcl -- no withdrawn SRAM shape in design files
# ==============================================================================

set withdrawn fakeram_256x128

set findings 0
set broken 0

proc finding {path line text} {
    global findings
    incr findings
    puts "FOUND [join [concat $path $line] :]: $text"
}

proc broken {path text} {
    global broken
    incr broken
    puts "ERROR $path: $text"
}

proc read_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

proc line_of {text index} {
    expr {[regexp -all \n [string range $text 0 $index]] + 1}
}

# Comments are blanked, not removed, so that line numbers stay right.
proc blank {text pattern} {
    set pieces {}
    set from 0
    foreach match [regexp -all -inline -indices -- $pattern $text] {
        lassign $match first last
        lappend pieces [string range $text $from [expr {$first - 1}]]
        lappend pieces [regsub -all {[^\n]} [string range $text $first $last] " "]
        set from [expr {$last + 1}]
    }
    lappend pieces [string range $text $from end]
    join $pieces ""
}

# ------------------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------------------

proc check_verilog {path text} {
    global withdrawn
    if {![regexp {\mendmodule\M\s*$} $text]} {
        broken $path "not a whole Verilog netlist (no endmodule at the end)"
        return
    }
    set text [blank $text {//[^\n]*|/\*(?:[^*]|\*+[^*/])*\*+/}]
    set name [string map [list NAME $withdrawn] {(?:^|[^A-Za-z0-9_$.])\\?(NAME)(?![A-Za-z0-9_$])}]
    set instance_pattern [string map [list NAME $withdrawn] \
        {^NAME\s*(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[[^\]]*\]\s*)?\(}]
    foreach {whole found} [regexp -all -inline -indices -- $name $text] {
        set first [lindex $found 0]
        set line [line_of $text $first]
        set before [string range $text [expr {max(0, $first - 40)}] [expr {$first - 1}]]
        set after [string range $text $first [expr {$first + 400}]]
        if {[regexp {\mmodule\s+\\?$} $before]} {
            finding $path $line "module definition of $withdrawn"
        } elseif {[regexp -- $instance_pattern $after -> instance]} {
            finding $path $line "instance $instance of $withdrawn"
        } else {
            finding $path $line "name $withdrawn"
        }
    }
}

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

proc check_def {path text} {
    global withdrawn
    if {![regexp {\mDESIGN\s+\S+\s*;} $text] || ![regexp {\mEND\s+DESIGN\M} $text]} {
        broken $path "not a whole DEF (no DESIGN statement or no END DESIGN)"
        return
    }
    set text [blank $text {#[^\n]*}]
    if {![regexp -indices {\mCOMPONENTS\s+\d+\s*;} $text header]} return
    set start [expr {[lindex $header 1] + 1}]
    if {![regexp -indices -start $start {\mEND\s+COMPONENTS\M} $text footer]} {
        broken $path "COMPONENTS section without its end"
        return
    }
    set offset $start
    foreach statement [split [string range $text $start [expr {[lindex $footer 0] - 1}]] ";"] {
        if {[regexp -indices {^\s*-\s+(\S+)\s+(\S+)} $statement -> instance master]} {
            if {[string range $statement {*}$master] eq $withdrawn} {
                set line [line_of $text [expr {$offset + [lindex $master 0]}]]
                finding $path $line "component [string range $statement {*}$instance] of $withdrawn"
            }
        }
        incr offset [expr {[string length $statement] + 1}]
    }
}

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

proc check_lef {path text} {
    global withdrawn
    if {![regexp {\mEND\s+LIBRARY\M} $text]} {
        broken $path "not a whole LEF (no END LIBRARY)"
        return
    }
    set text [blank $text {#[^\n]*}]
    set text [blank $text {PROPERTYDEFINITIONS.*?END\s+PROPERTYDEFINITIONS}]
    foreach {whole found} [regexp -all -inline -indices "\\mMACRO\\s+($withdrawn)\\M" $text] {
        finding $path [line_of $text [lindex $found 0]] "macro $withdrawn"
    }
}

# ------------------------------------------------------------------------------
# Lists of views
# ------------------------------------------------------------------------------

# A file list or make include names views by path, so a word whose file name
# starts with the shape counts, as does the bare name.
proc check_list {path text} {
    global withdrawn
    if {[string trim $text] eq ""} {
        broken $path "empty list"
        return
    }
    set text [blank $text {#[^\n]*}]
    set word [string map [list NAME $withdrawn] {(?:^|[^A-Za-z0-9_$])(NAME)(?:\.[A-Za-z0-9_.]+)?(?![A-Za-z0-9_$])}]
    foreach {whole found} [regexp -all -inline -indices -- $word $text] {
        finding $path [line_of $text [lindex $found 0]] "reference to $withdrawn"
    }
}

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# Every structure name counts, referenced or not, including a reference to a
# structure that the file lacks.
proc check_gds {path} {
    global withdrawn env
    set python [expr {[info exists env(PYTHON_EXE)] ? $env(PYTHON_EXE) : "python3"}]
    set program {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
names = [cell.name for cell in layout.each_cell()]
for name in names:
    print("STRUCTURE " + name)
print("STRUCTURES %d" % len(names))
}
    if {[catch {exec $python -c $program $path 2>@1} output]} {
        set reason [lsearch -inline -not -all [split $output \n] {child process exited abnormally}]
        broken $path "klayout could not read the GDS: [lindex $reason end]"
        return
    }
    set names {}
    set count -1
    foreach line [split $output \n] {
        if {[regexp {^STRUCTURE (.+)$} $line -> name]} {
            lappend names $name
        } elseif {![regexp {^STRUCTURES (\d+)$} $line -> count]} {
            broken $path "unexpected output from klayout: $line"
            return
        }
    }
    if {$count != [llength $names] || $count == 0} {
        broken $path "klayout listed no structures"
        return
    }
    foreach name $names {
        if {$name eq $withdrawn} { finding $path {} "structure $withdrawn" }
    }
}

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

if {![llength $argv]} {
    puts stderr "usage: check_withdrawn.tcl FILE ..."
    exit 1
}

foreach path $argv {
    if {![file isfile $path] || ![file readable $path]} {
        broken $path "missing or unreadable"
        continue
    }
    set kind [string tolower [file extension [regsub {\.gz$} $path {}]]]
    if {$kind in {.gds .gds2 .gdsii .oas}} {
        check_gds $path
        continue
    }
    if {[catch {read_text $path} text]} {
        broken $path "cannot read: $text"
        continue
    }
    switch -- $kind {
        .v - .sv - .vg { check_verilog $path $text }
        .def           { check_def $path $text }
        .lef           { check_lef $path $text }
        default        { check_list $path $text }
    }
}

set checked [llength $argv]
if {$broken || $findings} {
    puts "check_withdrawn: FAIL, $findings findings of $withdrawn, $broken of $checked files not checked"
    exit 1
}
puts "check_withdrawn: PASS, no $withdrawn in $checked files"
