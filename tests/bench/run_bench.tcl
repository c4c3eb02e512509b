#!/usr/bin/env tclsh
# ==============================================================================
# run_bench.tcl -- top-level testbench runs at a chosen size
# ==============================================================================

package require json
package require cmdline

set options {
    {sim.arg      ""           "simulator command, files and plusargs follow"}
    {models.arg   ""           "cell and macro models, read ahead of the design"}
    {out.arg      ""           "work folder"}
    {design.arg   design.json  "design description"}
    {offsets.arg  ""           "OFFSETS_PER_CYCLE for a copy of the package"}
    {patch.arg    ""           "patch applied to a copy of the RTL"}
    {runs.arg     ""           "run names, default every run of the description"}
    {plusargs.arg ""           "plusargs added to every run"}
    {replace.arg  ""           "list of plusarg and simulator options in its place"}
    {expect.arg   ""           "text that every run must fail with"}
    {timeout.arg  600          "seconds a run"}
}
set usage "tclsh tests/bench/run_bench.tcl -sim CMD -out DIR ?options?"
if {[catch {array set arg [cmdline::getoptions argv $options $usage]} message]} {
    puts stderr $message
    exit 2
}
foreach name {sim out} {
    if {$arg($name) eq ""} {
        puts stderr "run_bench: -$name is required"
        exit 2
    }
}

proc fail {message} {
    puts stderr "run_bench: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set design [json::json2dict [read_text $arg(design)]]
set rtl_files [dict get $design files]
set bench [dict get $design bench]
set bench_files [dict get $bench files]
set run_list [dict get $bench plusargs]
if {![llength $rtl_files] || ![llength $bench_files] || ![llength $run_list]} {
    fail "$arg(design) lists no RTL, bench files or runs"
}
foreach path [concat $rtl_files $bench_files $arg(models)] {
    if {![file isfile $path]} { fail "missing source $path" }
}

set out $arg(out)
file mkdir $out
set copy_dir [file join $out src]
file delete -force $copy_dir

# The RTL is read from a copy whenever it is changed
if {$arg(offsets) ne "" || $arg(patch) ne ""} {
    foreach path $rtl_files {
        file mkdir [file join $copy_dir [file dirname $path]]
        file copy $path [file join $copy_dir $path]
    }
    set rtl_files [lmap path $rtl_files { file join $copy_dir $path }]
}

if {$arg(patch) ne ""} {
    if {![file isfile $arg(patch)]} { fail "missing patch $arg(patch)" }
    if {[catch {exec patch --batch --forward -p1 -d $copy_dir -i [file normalize $arg(patch)]} message]} {
        fail "patch $arg(patch) does not apply: $message"
    }
    puts "patched: [file tail $arg(patch)]"
}

# The size is a package parameter, which no simulator option reaches
set size_pattern {(parameter\s+int\s+OFFSETS_PER_CYCLE\s*=\s*)(\d+)}
set size ""
set size_files {}
foreach path $rtl_files {
    set text [read_text $path]
    if {[regexp $size_pattern $text -> prefix value]} {
        lappend size_files $path
        set size $value
        if {$arg(offsets) ne ""} {
            regsub $size_pattern $text "\\1$arg(offsets)" text
            write_text $path $text
            set size $arg(offsets)
        }
    }
}
if {[llength $size_files] != 1} {
    fail "OFFSETS_PER_CYCLE is set in [llength $size_files] files, expected one"
}
if {$size ni {32 64}} { fail "OFFSETS_PER_CYCLE = $size, accepted are 32 and 64" }
puts "offsets per cycle: $size"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

proc run_name {plusargs} {
    foreach word $plusargs {
        if {[regexp {^\+test=(\S+)$} $word -> name]} { return $name }
    }
    return ""
}

set selected {}
foreach entry $run_list {
    set name [run_name $entry]
    if {$name eq ""} { fail "run without +test=NAME: $entry" }
    if {$arg(runs) eq "" || $name in $arg(runs)} {
        lappend selected $name $entry
    }
}
foreach name $arg(runs) {
    if {![dict exists $selected $name]} { fail "no run named $name in $arg(design)" }
}

set results {}
set failures 0
foreach {name entry} $selected {
    set words {}
    foreach word [concat $entry $arg(plusargs)] {
        if {[dict exists $arg(replace) $word]} {
            lappend words {*}[dict get $arg(replace) $word]
        } else {
            lappend words $word
        }
    }
    set log [file join $out $name.log]
    set start [clock milliseconds]
    set code 0
    if {[catch {exec timeout $arg(timeout) {*}$arg(sim) {*}$arg(models) {*}$rtl_files {*}$bench_files \
                     {*}$words >& $log} message options]} {
        set code 1
        set status [lindex [dict get $options -errorcode] 0]
        if {$status eq "CHILDSTATUS"} {
            set code [lindex [dict get $options -errorcode] 2]
        }
    }
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set text [read_text $log]
    set lines [lsearch -all -inline -not [split $text \n] {}]
    set last [lindex $lines end]

    set seed "?"
    regexp -line "^test $name seed (\\d+)" $text -> seed
    set edges "?"
    regexp -line {^edges (\d+)} $text -> edges

    # Pass as the sign-off command judges a run
    set passed [expr {$code == 0 && $last eq "BENCH PASS" && $seed ne "?"
                      && ![regexp {BENCH (FAIL|ERROR)} $text]}]
    if {$code == 124} {
        set verdict "timeout"
    } elseif {$passed} {
        set verdict "pass"
    } else {
        set verdict "fail"
    }

    # With -expect every run must fail, and with the named text
    if {$arg(expect) ne ""} {
        set caught [expr {!$passed && $code != 124 && [string first $arg(expect) $text] >= 0}]
        set verdict [expr {$caught ? "caught" : "missed"}]
        if {!$caught} { incr failures }
        set count 0
        foreach line $lines {
            if {[string first $arg(expect) $line] >= 0} { incr count }
        }
        puts [format "%-14s %-8s seed %-22s edges %-6s %6.1f s  %d lines with the text" \
                  $name $verdict $seed $edges $seconds $count]
    } else {
        if {!$passed} { incr failures }
        puts [format "%-14s %-8s seed %-22s edges %-6s %6.1f s" $name $verdict $seed $edges $seconds]
    }
    dict set results $name $text
}

# ------------------------------------------------------------------------------
# Workload figures
# ------------------------------------------------------------------------------

# The line goal scales with the size: 1,000 lines per 1,000 cycles at 64
# offsets, 500 at 32.
if {$arg(expect) eq "" && $arg(runs) eq "" && ![dict exists $results workload]} {
    puts "no workload run, so no figures"
    incr failures
}
if {$arg(expect) eq "" && [dict exists $results workload]} {
    set text [dict get $results workload]
    set goals [list \
        lookup_latency_cycles <= 5 \
        lookups_per_kcycle    >= 1000 \
        lines_per_kcycle      >= [expr {1000 * $size / 64}] \
        offsets_per_cycle     == $size]
    foreach {figure relation goal} $goals {
        set found [regexp -all -line "^FIGURE $figure (\\S+)\$" $text -> value]
        if {$found != 1 || ![string is integer -strict $value]} {
            puts [format "%-24s %-8s %s" $figure "?" "not printed once by the workload run"]
            incr failures
            continue
        }
        set met [expr "$value $relation $goal"]
        if {!$met} { incr failures }
        puts [format "%-24s %-8s %s %s  %s" $figure $value $relation $goal [expr {$met ? "met" : "MISSED"}]]
    }
}

if {$failures} {
    puts "run_bench: $failures failures at $size offsets per cycle, logs in $out"
    exit 1
}
puts "run_bench: all [expr {[llength $selected] / 2}] runs as expected at $size offsets per cycle"
