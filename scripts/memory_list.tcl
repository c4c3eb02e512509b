#!/usr/bin/env tclsh
# ==============================================================================
# memory_list.tcl -- flow memory list from the installed kit
# ==============================================================================

set withdrawn {fakeram_256x128}
set kit_relative platforms/asap7

proc fail {message} {
    puts stderr "memory_list: $message"
    exit 1
}

proc read_text {path} {
    if {[catch {open $path r} channel]} { fail "cannot read $path" }
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

set output ""
set used {}
set words $argv
while {[llength $words]} {
    set words [lassign $words word]
    switch -- $word {
        -o      { set words [lassign $words output] }
        -use    { set words [lassign $words shape]; lappend used $shape }
        default { fail "usage: memory_list.tcl ?-o FILE? -use SHAPE ?-use SHAPE ...?" }
    }
}
if {![llength $used]} { fail "name at least one shape that the design instantiates (-use)" }
if {![info exists env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }

set kit [file join $env(FLOW_HOME) $kit_relative]
foreach folder {lef lib/NLDM} {
    if {![file isdirectory [file join $kit $folder]]} { fail "no folder $folder in $kit" }
}

# ------------------------------------------------------------------------------
# Liberty views
# ------------------------------------------------------------------------------

# Each view is classed by its default operating condition, since the kit names
# its memory views without a corner.
proc view_role {path} {
    set text [read_text $path]
    if {![regexp {default_operating_conditions\s*:\s*"?([A-Za-z0-9_.]+)} $text -> condition]} {
        fail "no default_operating_conditions in $path"
    }
    switch -regexp -- [string tolower $condition] {
        {^(ss|slow|wc|worst)} { return slow }
        {^(tt|typ|tc|nom)}    { return typical }
        {^(ff|fast|bc|best)}  { return fast }
    }
    fail "cannot tell the corner of $path from its condition $condition"
}

# A single-port macro has one clock pin and one address bus.
proc is_single_port {path} {
    set text [read_text $path]
    set clocks [regexp -all {clock\s*:\s*true} $text]
    set addresses [regexp -all {bus\s*\(\s*[A-Za-z_]*addr[A-Za-z0-9_]*\s*\)} $text]
    expr {$clocks == 1 && $addresses == 1}
}

set shapes {}
set multi_port {}
set lef_only {}
foreach lef [lsort -dictionary [glob -nocomplain -directory [file join $kit lef] fake*.lef]] {
    set shape [file rootname [file tail $lef]]
    set text [regsub -all {PROPERTYDEFINITIONS.*?END PROPERTYDEFINITIONS} [read_text $lef] {}]
    if {![regexp "\\mMACRO\\s+$shape\\M" $text] || ![regexp {END LIBRARY} $text]} {
        fail "$lef does not hold a whole macro $shape"
    }
    set views [glob -nocomplain -directory [file join $kit lib NLDM] $shape.lib $shape.lib.gz $shape\_*.lib $shape\_*.lib.gz]
    if {![llength $views]} {
        lappend lef_only $shape
        continue
    }
    if {![is_single_port [lindex $views 0]]} {
        lappend multi_port $shape
        continue
    }
    set entry [dict create lef $lef]
    foreach view [lsort $views] {
        set role [view_role $view]
        if {[dict exists $entry $role]} { fail "$shape has two $role views" }
        dict set entry $role $view
    }
    if {![dict exists $entry typical]} { fail "$shape has no typical view" }
    set gds [glob -nocomplain -directory [file join $kit gds] $shape.gds $shape.gds.gz]
    if {[llength $gds]} { dict set entry gds [lindex $gds 0] }
    dict set shapes $shape $entry
}
if {![dict size $shapes]} { fail "no single-port memory in $kit" }

foreach shape $withdrawn {
    if {[dict exists $shapes $shape]} { set shapes [dict remove $shapes $shape] }
}
foreach shape $used {
    if {$shape in $withdrawn} { fail "$shape is withdrawn and cannot be used" }
    if {![dict exists $shapes $shape]} { fail "$shape is not a single-port memory of the kit" }
}

# ------------------------------------------------------------------------------
# Header notes
# ------------------------------------------------------------------------------

proc flow_path {path} {
    global env
    string map [list $env(FLOW_HOME) {$(FLOW_HOME)}] $path
}

proc roles_of {entry} {
    set roles {}
    foreach role {slow typical fast} {
        if {[dict exists $entry $role]} { lappend roles $role }
    }
    return $roles
}

set typical_only {}
set without_gds {}
dict for {shape entry} $shapes {
    if {[roles_of $entry] eq {typical}} { lappend typical_only $shape }
    if {![dict exists $entry gds]} { lappend without_gds $shape }
}

proc comment {text} {
    set lines {}
    set line "#"
    foreach word $text {
        if {[string length "$line $word"] > 80} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    join $lines \n
}

set rule [string repeat = 78]
set thin [string repeat - 78]
set out {}
lappend out "# $rule" "# memory_list.mk -- single-port SRAM macros of the kit" "# $rule"
lappend out [comment "Generated by scripts/memory_list.tcl from\
    [flow_path $kit] (make memory-list). Edit the generator, not this file,\
    and commit both together."]
lappend out "#"
if {[llength $typical_only] == [dict size $shapes]} {
    lappend out [comment "The kit ships one Liberty view per macro, characterized\
        at the typical corner. No slow or fast view exists, so the slow and fast\
        variables name the typical view and every slow-corner or fast-corner figure\
        of a macro is an estimate."]
} elseif {[llength $typical_only]} {
    lappend out [comment "These shapes have a typical Liberty view only, which\
        stands in for the slow and fast views, so their slow-corner and fast-corner\
        figures are estimates: $typical_only."]
}
if {[llength $without_gds] == [dict size $shapes]} {
    lappend out "#" [comment "No GDS ships for these macros, so their layout stays empty in the merged GDS."]
}
lappend out "#" [comment "Left out: the withdrawn shape [join $withdrawn {, }]."]
if {[llength $multi_port]} {
    lappend out [comment "Left out as not single-port: [join $multi_port {, }]."]
}
if {[llength $lef_only]} {
    lappend out [comment "Left out for lack of a Liberty view: [join $lef_only {, }]."]
}

# ------------------------------------------------------------------------------
# Variables
# ------------------------------------------------------------------------------

proc section {title} {
    global thin
    return [list "" "# $thin" "# $title" "# $thin" ""]
}

set width 0
dict for {shape entry} $shapes {
    set width [expr {max($width, [string length "MEMORY_LIB_TYPICAL_$shape"])}]
}
proc assign {name value} {
    global width
    format "%-*s := %s" $width $name $value
}

lappend out {*}[section "Shapes"]
set indent [string repeat " " [expr {$width + 4}]]
lappend out [assign MEMORY_SHAPES [join [dict keys $shapes] " \\\n$indent"]]

lappend out {*}[section "Views by shape"]
dict for {shape entry} $shapes {
    if {$shape ne [lindex [dict keys $shapes] 0]} { lappend out "" }
    lappend out [assign MEMORY_VIEWS_$shape [roles_of $entry]]
    lappend out [assign MEMORY_LEF_$shape [flow_path [dict get $entry lef]]]
    foreach role {typical slow fast} {
        set name MEMORY_LIB_[string toupper $role]_$shape
        if {[dict exists $entry $role]} {
            lappend out [assign $name [flow_path [dict get $entry $role]]]
        } else {
            lappend out [assign $name "\$(MEMORY_LIB_TYPICAL_$shape)"]
        }
    }
    if {[dict exists $entry gds]} {
        lappend out [assign MEMORY_GDS_$shape [flow_path [dict get $entry gds]]]
    }
}

lappend out {*}[section "Shapes in the design"]
lappend out [assign MEMORY_USED $used]
lappend out [assign MEMORY_LEFS {$(foreach shape,$(MEMORY_USED),$(MEMORY_LEF_$(shape)))}]
foreach role {slow typical fast} {
    set upper [string toupper $role]
    lappend out [assign MEMORY_LIBS_$upper "\$(foreach shape,\$(MEMORY_USED),\$(MEMORY_LIB_${upper}_\$(shape)))"]
}

set text "[join $out \n]\n"
if {$output eq ""} {
    puts -nonewline $text
} else {
    set channel [open $output w]
    puts -nonewline $channel $text
    close $channel
}
