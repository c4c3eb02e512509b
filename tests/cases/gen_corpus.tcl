#!/usr/bin/env tclsh
# ======================================================================
# gen_corpus.tcl  Length decode corpus from the system disassembler
# ======================================================================

package require Tcl 8.6

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]

set seed          7411
set prefix_limit  14
set line_count    300
set objdump_tag   "GNU objdump (GNU Binutils for Debian) 2.44"

proc numbers {values} {
    lmap value $values {expr {$value}}
}

set legacy_prefixes [numbers {0xF0 0xF2 0xF3 0x2E 0x36 0x3E 0x26 0x64 0x65 0x66 0x67}]
set mode_names      {16-bit 32-bit 64-bit}
set vex_immediates  [numbers {0x70 0x71 0x72 0x73 0xC2 0xC4 0xC5 0xC6}]

# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

set out_dir $here
set compare 0
if {[llength $argv] == 2 && [lindex $argv 0] eq "-check"} {
    set out_dir [file normalize [lindex $argv 1]]
    set compare 1
    if {$out_dir eq $here} {
        puts stderr "gen_corpus: -check needs a folder other than $here"
        exit 2
    }
} elseif {[llength $argv] != 0} {
    puts stderr "usage: tclsh gen_corpus.tcl ?-check FOLDER?"
    exit 2
}

proc fail {message} {
    puts stderr "gen_corpus: $message"
    exit 1
}

# ----------------------------------------------------------------------
# Opcode tables
# ----------------------------------------------------------------------

set class_codes {. M R i w z M+i M+z M+i? M+z? v a e p j X P}

proc read_tables {path} {
    if {[catch {open $path} channel]} {
        fail "cannot read the opcode tables: $channel"
    }
    set text [read $channel]
    close $channel

    set grids {}
    set grid {}
    foreach line [split $text \n] {
        if {[regexp {^hi/lo\s} $line]} {
            set grid {}
            continue
        }
        if {![regexp {^([0-9A-F])x\s+(.*)$} $line -> high cells]} {
            continue
        }
        set cells [regexp -all -inline {\S+} $cells]
        if {[llength $cells] != 16 || [llength $grid] != 16 * "0x$high"} {
            fail "malformed row ${high}x in $path"
        }
        foreach cell $cells {
            if {$cell ni $::class_codes} {
                fail "unknown code '$cell' in row ${high}x of $path"
            }
        }
        lappend grid {*}$cells
        if {[llength $grid] == 256} {
            lappend grids $grid
        }
    }
    if {[llength $grids] != 4} {
        fail "expected four opcode grids in $path, found [llength $grids]"
    }
    return [dict create 1 [lindex $grids 0] 0F [lindex $grids 1] \
                0F38 [lindex $grids 2] 0F3A [lindex $grids 3]]
}

set tables [read_tables [file join $root doc opcode_tables.rst]]

# Blank entries of Intel's one-byte and 0F maps
set blank_opcodes {
    1:D6 0F:04 0F:0A 0F:0C 0F:0E 0F:0F 0F:24 0F:25 0F:26 0F:27 0F:36
    0F:39 0F:3B 0F:3C 0F:3D 0F:3E 0F:3F 0F:7A 0F:7B 0F:A6 0F:A7
}

# ----------------------------------------------------------------------
# Length model
# ----------------------------------------------------------------------

# Returns {status length map opcode reg} for the 15-byte window, where
# status is known, unknown or bad. Positions from inside on lie past the
# line end. The map is 1, 0F, 0F38, 0F3A, 3DNOW or VEX1..3, EVEX1..7.
proc spec_decode {mode window {inside 15}} {
    global tables legacy_prefixes prefix_limit

    lappend window {*}[lrepeat 8 0]

    # prefix run
    set legacy 0
    set op66 0
    set ad67 0
    set run 0
    while {$run < 15} {
        set byte [lindex $window $run]
        if {$byte in $legacy_prefixes} {
            incr legacy
            if {$byte == 0x66} { set op66 1 }
            if {$byte == 0x67} { set ad67 1 }
        } elseif {!($mode == 2 && ($byte & 0xF0) == 0x40)} {
            break
        }
        incr run
    }
    set rex_w 0
    if {$mode == 2 && $run > 0} {
        set last [lindex $window [expr {$run - 1}]]
        if {($last & 0xF0) == 0x40} {
            set rex_w [expr {($last >> 3) & 1}]
        }
    }

    if {$legacy > min($prefix_limit, 14)} {
        return [list bad 0 - - -]
    }

    # sizes
    switch $mode {
        0 { set opsize [expr {$op66 ? 32 : 16}]
            set adsize [expr {$ad67 ? 32 : 16}] }
        1 { set opsize [expr {$op66 ? 16 : 32}]
            set adsize [expr {$ad67 ? 16 : 32}] }
        2 { set opsize [expr {$rex_w ? 64 : ($op66 ? 16 : 32)}]
            set adsize [expr {$ad67 ? 32 : 64}] }
    }
    set z [expr {$opsize == 16 ? 2 : 4}]

    # highest position that the length depends on
    set last $run
    if {$run == 15} {
        return [list bad 0 - - -]
    }

    # opcode and map
    set p $run
    set op [lindex $window $p]
    set map 1
    set opcode $op
    set pos [expr {$p + 1}]
    set class {}
    set bad_map 0
    if {$op == 0x0F} {
        set second [lindex $window $p+1]
        set last [expr {$p + 1}]
        if {$second == 0x38 || $second == 0x3A} {
            set map [expr {$second == 0x38 ? "0F38" : "0F3A"}]
            set opcode [lindex $window $p+2]
            set last [expr {$p + 2}]
            set pos [expr {$p + 3}]
        } elseif {$second == 0x0F} {
            set map 3DNOW
            set class M+i
            set pos [expr {$p + 2}]
        } else {
            set map 0F
            set opcode $second
            set pos [expr {$p + 2}]
        }
    } elseif {$op == 0xC4 || $op == 0xC5 || $op == 0x62} {
        set next [lindex $window $p+1]
        if {$mode != 2} {
            set last [expr {$p + 1}]
        }
        if {$mode == 2 || ($next & 0xC0) == 0xC0} {
            if {$op == 0xC5} {
                set number 1
                set width 2
                set family VEX
            } elseif {$op == 0xC4} {
                set number [expr {$next & 0x1F}]
                set width 3
                set family VEX
            } else {
                set number [expr {$next & 0x07}]
                set width 4
                set family EVEX
            }
            set map $family$number
            set opcode [lindex $window $p+$width]
            set last [expr {$p + $width}]
            set pos [expr {$p + $width + 1}]
            if {$family eq "VEX"} {
                set bad_map [expr {$number < 1 || $number > 3}]
            } else {
                set bad_map [expr {$number ni {1 2 3 5 6}}]
            }
            if {$family eq "VEX" && $number == 1 && $opcode == 0x77} {
                set class .
            } elseif {$number == 3 || ($number == 1 && $opcode in $::vex_immediates)} {
                set class M+i
            } else {
                set class M
            }
        }
    }
    if {$class eq {}} {
        set class [lindex [dict get $tables $map] $opcode]
    }

    # ModRM, SIB and displacement
    set reg -
    set displacement 0
    if {[string index $class 0] in {M R}} {
        set modrm [lindex $window $pos]
        set last [expr {max($last, $pos)}]
        set mod [expr {$modrm >> 6}]
        set reg [expr {($modrm >> 3) & 7}]
        set rm [expr {$modrm & 7}]
        incr pos
        if {$class ne "R" && $mod != 3} {
            if {$adsize == 16} {
                if {$mod == 0 && $rm == 6 || $mod == 2} {
                    set displacement 2
                } elseif {$mod == 1} {
                    set displacement 1
                }
            } else {
                if {$rm == 4} {
                    set sib [lindex $window $pos]
                    set last [expr {max($last, $pos)}]
                    incr pos
                    if {$mod == 0 && ($sib & 7) == 5} {
                        set displacement 4
                    }
                }
                if {$mod == 0 && $rm == 5 || $mod == 2} {
                    set displacement 4
                } elseif {$mod == 1} {
                    set displacement 1
                }
            }
        }
    }

    # immediate
    set low01 [expr {$reg ne "-" && $reg < 2}]
    switch -- $class {
        .    - M - R { set immediate 0 }
        i    - M+i   { set immediate 1 }
        w            { set immediate 2 }
        z    - M+z   { set immediate $z }
        M+i?         { set immediate [expr {$low01 ? 1 : 0}] }
        M+z?         { set immediate [expr {$low01 ? $z : 0}] }
        v            { set immediate [expr {$opsize / 8}] }
        a            { set immediate [expr {$adsize / 8}] }
        e            { set immediate 3 }
        p            { set immediate [expr {$z + 2}] }
        j            { set immediate [expr {$mode == 2 ? 4 : $z}] }
        default      { fail "code $class reached as an opcode" }
    }
    set length [expr {$pos + $displacement + $immediate}]

    # outcome
    if {min($last, 14) >= $inside} {
        return [list unknown 0 $map $opcode $reg]
    }
    if {$bad_map || $length > 15} {
        return [list bad 0 $map $opcode $reg]
    }
    return [list known $length $map $opcode $reg]
}

# ----------------------------------------------------------------------
# Disassembler
# ----------------------------------------------------------------------

if {[catch {exec objdump --version} version]} {
    fail "objdump cannot run: $version"
}
if {[lindex [split $version \n] 0] ne $objdump_tag} {
    fail "expected '$objdump_tag', found '[lindex [split $version \n] 0]'"
}

set mode_options {
    {-m i8086}
    {-m i386}
    {-m i386:x86-64 -M intel64}
}

# Each case is followed by sixteen NOPs, so the disassembler is back in
# step at the next case whatever it made of this one.
set case_stride 31

proc is_prefix {mode byte} {
    expr {$byte in $::legacy_prefixes || ($mode == 2 && ($byte & 0xF0) == 0x40)}
}

# Disassembles every 15-byte window of cases and returns, per case, the
# Intel length of its first instruction, or -1 where the disassembler
# rejects it. The count of each correction goes to ::corrections.
proc intel_lengths {mode cases} {
    set lengths {}
    for {set first 0} {$first < [llength $cases]} {incr first 20000} {
        lappend lengths {*}[intel_chunk $mode [lrange $cases $first $first+19999]]
    }
    return $lengths
}

proc intel_chunk {mode cases} {
    set blob {}
    set filler [string repeat \x90 16]
    foreach window $cases {
        append blob [binary format c15 $window] $filler
    }
    set channel [file tempfile path]
    fconfigure $channel -translation binary
    puts -nonewline $channel $blob
    close $channel
    set status [catch {exec objdump -D -z -b binary --insn-width=16 \
                           {*}[lindex $::mode_options $mode] $path} text]
    file delete $path
    if {$status} {
        fail "objdump failed: [string range $text 0 200]"
    }

    # parse the listing, keeping the lines inside each case
    set starts {}
    set previous -1
    foreach line [split $text \n] {
        set fields [split $line \t]
        if {[llength $fields] == 3 && [scan [lindex $fields 0] " %x:" address] == 1} {
            if {$address % $::case_stride < 15} {
                dict set starts $address [list [llength [lindex $fields 1]] [lindex $fields 2]]
            }
            set previous $address
        } elseif {[llength $fields] == 2 && [dict exists $starts $previous]} {
            lassign [dict get $starts $previous] length mnemonic
            incr length [llength [lindex $fields 1]]
            dict set starts $previous [list $length $mnemonic]
        } elseif {[llength $fields] == 2 && $previous >= 0} {
            continue
        } elseif {$line ne "" && ![regexp {file format binary$|^Disassembly of section|^0+ <\.data>:$} $line]} {
            fail "unparsed listing line '$line' in [lindex $::mode_names $mode] mode"
        }
    }

    set lengths {}
    set offset 0
    foreach window $cases {
        if {![dict exists $starts $offset]} {
            fail "disassembler out of step at case [hex $window]"
        }
        lassign [dict get $starts $offset] length mnemonic
        set rejected [string match *(bad)* $mnemonic]

        # A prefix printed alone belongs to the instruction after it.
        while {[prefix_only $mode [lrange $window 0 $length-1]]
               && [dict exists $starts [expr {$offset + $length}]]} {
            lassign [dict get $starts [expr {$offset + $length}]] more mnemonic
            if {[string match *(bad)* $mnemonic]} {
                set rejected 1
            }
            incr length $more
            dict incr ::corrections joined_prefix
        }

        if {[prefix_only $mode [lrange $window 0 $length-1]]} {
            set rejected 1
        }

        # WAIT is one instruction even where an x87 opcode follows it.
        set run 0
        while {$run < min($length, 15) && [is_prefix $mode [lindex $window $run]]} {
            incr run
        }
        if {[lindex $window $run] == 0x9B && $length > $run + 1} {
            set length [expr {$run + 1}]
            set rejected 0
            dict incr ::corrections split_wait
        }

        lappend lengths [expr {$rejected || $length > 15 ? -1 : $length}]
        incr offset $::case_stride
    }
    return $lengths
}

proc prefix_only {mode bytes} {
    foreach byte $bytes {
        if {![is_prefix $mode $byte]} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------
# Random numbers
# ----------------------------------------------------------------------

expr {srand($seed)}

proc random {n} {
    expr {int(rand() * $n)}
}

proc pick {items} {
    lindex $items [random [llength $items]]
}

proc random_bytes {n} {
    set bytes {}
    for {set i 0} {$i < $n} {incr i} {
        lappend bytes [random 256]
    }
    return $bytes
}

proc hex {bytes} {
    binary scan [binary format c* $bytes] H* text
    return $text
}

# ----------------------------------------------------------------------
# Instruction builders
# ----------------------------------------------------------------------

set continuations [numbers {0x00 0x04 0x05 0x0F 0x38 0x3A 0x44 0x66 0x80 0xC0 0xC4 0xFF}]

# ModRM and SIB for one of ten addressing forms, covering every
# displacement rule at both address widths
proc address_form {form reg} {
    switch $form {
        0 { set modrm [expr {0xC0 | [random 8]}] }
        1 { set modrm [pick {0 1 2 3 7}] }
        2 { set modrm 5 }
        3 { set modrm 4
            set base [pick {0 1 2 3 4 6 7}] }
        4 { set modrm 4
            set base 5 }
        5 { set modrm [expr {0x40 | [pick {0 1 2 3 5 6 7}]}] }
        6 { set modrm 0x44 }
        7 { set modrm [expr {0x80 | [pick {0 1 2 3 5 6 7}]}] }
        8 { set modrm 0x84 }
        9 { set modrm 6 }
    }
    set modrm [expr {$modrm | ($reg << 3)}]
    if {[info exists base]} {
        return [list $modrm [expr {[random 256] & 0xF8 | $base}]]
    }
    return [list $modrm]
}

proc random_legacy_run {count} {
    set run {}
    for {set i 0} {$i < $count} {incr i} {
        lappend run [pick $::legacy_prefixes]
    }
    return $run
}

proc random_rex {} {
    expr {0x40 | [random 16]}
}

proc window {bytes} {
    set bytes [numbers [lrange $bytes 0 14]]
    concat $bytes [random_bytes [expr {15 - [llength $bytes]}]]
}

# VEX or EVEX prefix bytes for map number, with the fixed bits that the
# mode needs so that C4, C5 and 62 are not read as LES, LDS or BOUND
proc vex_prefix {mode family number} {
    set high [expr {$mode == 2 ? [random 4] << 6 : 0xC0}]
    if {$family eq "C5"} {
        return [list 0xC5 [expr {$high | [random 64]}]]
    }
    if {$family eq "C4"} {
        return [list 0xC4 [expr {$high | ([random 2] << 5) | $number}] [random 256]]
    }
    set p0 [expr {$high | ([random 4] << 4) | $number}]
    set p1 [expr {[random 256] | 0x04}]
    set p2 [random 256]
    if {$mode != 2} {
        set p0 [expr {$p0 | 0x10}]
        set p2 [expr {$p2 | 0x08}]
    }
    return [list 0x62 $p0 $p1 $p2]
}

set amd_3dnow [numbers {0x0C 0x0D 0x1C 0x1D 0x8A 0x8E 0x90 0x94 0x96 0x97 0x9A 0x9E
               0xA0 0xA4 0xA6 0xA7 0xAA 0xAE 0xB0 0xB4 0xB6 0xB7 0xBB 0xBF}]

# ----------------------------------------------------------------------
# Candidate encodings
# ----------------------------------------------------------------------

proc opcode_bytes {map opcode} {
    switch $map {
        1    { return [list $opcode] }
        0F   { return [list 0x0F $opcode] }
        0F38 { return [list 0x0F 0x38 $opcode] }
        0F3A { return [list 0x0F 0x3A $opcode] }
    }
}

proc has_modrm {map opcode} {
    expr {[string index [lindex [dict get $::tables $map] $opcode] 0] in {M R}}
}

proc usable_opcode {mode map opcode} {
    set class [lindex [dict get $::tables $map] $opcode]
    if {$class in {X P}} {
        return 0
    }
    if {$map eq "1" && $mode == 2 && ($opcode & 0xF0) == 0x40} {
        return 0
    }
    if {$map eq "0F" && $opcode == 0x0F} {
        return 0
    }
    return 1
}

proc directed_candidates {mode} {
    set cases {}
    set mandatory {{} 0x66 0xF3 0xF2}

    # every opcode of the legacy maps with every addressing form
    foreach map {1 0F 0F38 0F3A} {
        for {set opcode 0} {$opcode < 256} {incr opcode} {
            if {![usable_opcode $mode $map $opcode]} {
                continue
            }
            set body [opcode_bytes $map $opcode]
            if {[has_modrm $map $opcode]} {
                set forms {0 1 2 3 4 5 6 7 8 9}
                if {$map in {0F38 0F3A}} {
                    set forms {0 2 4 6 8 1 3 5}
                }
                foreach form $forms {
                    set prefix [expr {$map eq "1" ? {} : [lindex $mandatory [expr {$form % 4}]]}]
                    set modrm [address_form $form [expr {($form + $opcode) & 7}]]
                    if {$map eq "1" && $opcode in {98 196 197} && $mode != 2} {
                        set modrm [lreplace $modrm 0 0 [expr {[lindex $modrm 0] & 0x7F}]]
                    }
                    lappend cases [window [concat $prefix $body $modrm]]
                }
                foreach prefix {0x66 0x67} {
                    lappend cases [window [concat $prefix $body [address_form [random 10] [random 8]]]]
                }
            } else {
                foreach prefix {{} 0x66 0x67 0xF3} {
                    lappend cases [window [concat $prefix $body]]
                }
            }
        }
    }

    # every reg field of the groups, in memory and register form
    set groups {
        1 {0x80 0x81 0x83 0x8F 0xC0 0xC1 0xC6 0xC7 0xD0 0xD1 0xD2 0xD3 0xD8 0xD9
           0xDA 0xDB 0xDC 0xDD 0xDE 0xDF 0xF6 0xF7 0xFE 0xFF}
        0F {0x00 0x01 0x0D 0x18 0x71 0x72 0x73 0xAE 0xB9 0xBA 0xC7}
    }
    foreach {map opcodes} $groups {
        foreach opcode $opcodes {
            for {set reg 0} {$reg < 8} {incr reg} {
                foreach form [list 0 [expr {1 + [random 9]}]] {
                    set prefix [expr {$opcode in {113 114 115} ? 0x66 : {}}]
                    lappend cases [window [concat $prefix [opcode_bytes $map $opcode] [address_form $form $reg]]]
                }
            }
        }
    }

    # group 3 immediates by reg field and operand size
    foreach opcode {0xF6 0xF7} {
        for {set reg 0} {$reg < 8} {incr reg} {
            foreach prefix {0x66 0x67} {
                lappend cases [window [concat $prefix $opcode [address_form [random 10] $reg]]]
            }
        }
    }

    # size-dependent immediates and offsets
    set sizes {{} 0x66 0x67 {0x66 0x67}}
    if {$mode == 2} {
        lappend sizes 0x48 0x49 0x4F {0x66 0x48} {0x48 0x66} {0x67 0x48} {0x48 0x67}
    }
    foreach prefix $sizes {
        foreach opcode {0xA0 0xA1 0xA2 0xA3 0xB8 0xBB 0xBF 0x68 0x05 0xA9 0xC2 0xCA
                        0xC8 0x9A 0xEA 0xE3 0xE8 0xE9 0xEB} {
            lappend cases [window [concat $prefix $opcode]]
        }
        foreach opcode {0x80 0x84 0x85 0x8F} {
            lappend cases [window [concat $prefix 0x0F $opcode]]
        }
        lappend cases [window [concat $prefix 0xC7 0xF8]]
        lappend cases [window [concat $prefix 0xFF [address_form [random 10] 3]]]
        lappend cases [window [concat $prefix 0xFF [address_form [random 10] 5]]]
    }

    # 3DNow!
    foreach suffix $::amd_3dnow {
        set form [random 10]
        set bytes [concat 0x0F 0x0F [address_form $form [random 8]]]
        set window [window $bytes]
        set length [lindex [spec_decode $mode $window] 1]
        lappend cases [lreplace $window $length-1 $length-1 $suffix]
    }

    # WAIT before x87 and other prefixes
    set wait_forms {
        {0x9B 0xDB 0xE3} {0x9B 0xDB 0xE2} {0x9B 0xD9 0x38} {0x9B 0xD9 0x30}
        {0x9B 0xDD 0x38} {0x9B 0xDD 0x30} {0x9B 0xDF 0xE0} {0x9B 0xD8 0xC0}
        {0x9B 0xDE 0xC9} {0x66 0x9B 0xDB 0xE3} {0x9B 0x66 0xDB 0xE3}
        {0x9B 0x9B 0xDB 0xE3} {0xF3 0x9B 0xDB 0xE3} {0x9B 0x90} {0x9B 0x2E 0xD9 0x38}
    }
    if {$mode == 2} {
        lappend wait_forms {0x48 0x9B 0xDB 0xE3} {0x9B 0x48 0xDB 0xE3}
    }
    foreach bytes $wait_forms {
        lappend cases [window $bytes]
    }

    # REX that is not last in the run
    if {$mode == 2} {
        foreach bytes {
            {0x48 0x66 0xB8 0x34 0x12} {0x66 0x48 0x66 0xB8 0x34 0x12}
            {0x40 0x40 0x90} {0x48 0xF0 0x01 0x00} {0x48 0x49 0x4A 0x90}
            {0x4F 0x67 0xA1} {0x48 0x2E 0x0F 0x84} {0x44 0xF3 0x0F 0xB8 0xC0}
        } {
            lappend cases [window $bytes]
        }
    }

    # runs of legacy prefixes up to the 15-byte limit
    for {set count 1} {$count <= 14} {incr count} {
        foreach body {{0x90} {0x04} {0x01 0xC0} {0x0F 0x0B}} {
            if {$count + [llength $body] <= 15} {
                lappend cases [window [concat [random_legacy_run $count] $body]]
            }
        }
        if {$mode == 2 && $count <= 13} {
            lappend cases [window [concat [random_legacy_run $count] [random_rex] 0x90]]
            lappend cases [window [concat [random_rex] [random_legacy_run $count] 0x90]]
        }
    }
    return $cases
}

proc vex_candidates {mode} {
    set cases {}
    for {set opcode 0} {$opcode < 256} {incr opcode} {
        foreach try {0 1 2} {
            foreach number {1 2 3} {
                set body [concat [vex_prefix $mode C4 $number] $opcode [address_form [random 10] [random 8]]]
                lappend cases [window $body]
            }
            set body [concat [vex_prefix $mode C5 1] $opcode [address_form [random 10] [random 8]]]
            lappend cases [window $body]
            foreach number {1 2 3 5 6} {
                set body [concat [vex_prefix $mode 62 $number] $opcode [address_form [random 10] [random 8]]]
                lappend cases [window $body]
            }
        }
    }
    return $cases
}

proc random_candidates {mode count} {
    set cases {}
    set maps {1 1 1 0F 0F 0F38 0F3A}
    for {set i 0} {$i < $count} {incr i} {
        set prefix {}
        set roll [random 10]
        if {$roll >= 5} {
            set prefix [random_legacy_run [expr {$roll >= 9 ? 1 + [random 8] : 1 + [random 2]}]]
        }
        if {$mode == 2 && [random 3] == 0} {
            lappend prefix [random_rex]
        }
        if {[random 8] == 0} {
            set family [pick {C4 C5 62}]
            set number [expr {$family eq "62" ? [pick {1 2 3 5 6}] : ($family eq "C5" ? 1 : 1 + [random 3])}]
            set body [concat [vex_prefix $mode $family $number] [random 256] [address_form [random 10] [random 8]]]
        } else {
            set map [pick $maps]
            set opcode [random 256]
            while {![usable_opcode $mode $map $opcode]} {
                set opcode [random 256]
            }
            set body [opcode_bytes $map $opcode]
            if {[has_modrm $map $opcode]} {
                lappend body {*}[address_form [random 10] [random 8]]
            }
        }
        lappend cases [window [concat $prefix $body]]
    }
    return $cases
}

# ----------------------------------------------------------------------
# Checks against the length model
# ----------------------------------------------------------------------

# Returns why an encoding stays out of the corpus, or an empty string
proc exclusion {mode window decode} {
    lassign $decode status length map opcode reg
    if {$status ne "known"} {
        return "$status by the length rules"
    }
    set key [format %s:%02X $map $opcode]
    if {$key in $::blank_opcodes} {
        return "blank in Intel's table ($key)"
    }
    if {$key eq "1:D5" && $mode == 2} {
        return "D5 in 64-bit mode, APX REX2"
    }
    if {$key eq "1:8F" && $reg != 0} {
        return "8F /1 to /7, AMD XOP"
    }
    set prefixes [lrange $window 0 [lsearch $window 15]-1]
    if {$key in {0F:78 0F:79} && (102 in $prefixes || 242 in $prefixes)} {
        return "66 or F2 0F 78 and 0F 79, AMD SSE4a"
    }
    return ""
}

proc keep_known {mode cases} {
    set checked {}
    set decodes {}
    foreach window $cases {
        if {[dict exists $::seen $mode $window]} {
            continue
        }
        dict set ::seen $mode $window 1
        set decode [spec_decode $mode $window]
        set reason [exclusion $mode $window $decode]
        if {$reason ne ""} {
            dict incr ::excluded "$reason"
            continue
        }
        lappend checked $window
        lappend decodes $decode
    }

    set kept {}
    foreach window $checked decode $decodes length [intel_lengths $mode $checked] {
        lassign $decode status model
        if {$length < 0} {
            continue
        }
        if {$length != $model} {
            lappend ::mismatches [format "%s %s disassembler %d rules %d" \
                [lindex $::mode_names $mode] [hex $window] $length $model]
        } else {
            lappend kept [list $window $length]
        }
    }
    return $kept
}

# ----------------------------------------------------------------------
# Boundaries typed in from Intel's rules
# ----------------------------------------------------------------------

# Each entry is modes, instruction bytes and length. They hold the
# disassembler corrections and the 64-bit branch rule to Intel's manual.
set typed {
    {0 1 2} {9B DB E3}                                 1
    {0 1 2} {9B DB E2}                                 1
    {0 1 2} {9B D9 38}                                 1
    {0 1 2} {9B DD 38}                                 1
    {0 1 2} {9B DF E0}                                 1
    {0 1 2} {9B D8 C0}                                 1
    {0 1 2} {9B 9B DB E3}                              1
    {0 1 2} {9B 66 DB E3}                              1
    {0 1 2} {9B 2E D9 38}                              1
    {0 1 2} {66 9B DB E3}                              2
    {0 1 2} {F3 9B DB E3}                              2
    {2}     {48 9B DB E3}                              2
    {2}     {9B 48 DB E3}                              1
    {2}     {48 66 B8 34 12}                           5
    {2}     {66 48 66 B8 34 12}                        6
    {2}     {40 40 90}                                 3
    {2}     {48 F0 01 00}                              4
    {2}     {48 49 4A 90}                              4
    {0 1 2} {2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 90} 15
    {0 1 2} {66 66 66 66 66 66 66 66 66 66 66 66 66 66 90} 15
    {2}     {2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 48 48 90} 15
    {2}     {2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 48 90} 15
    {2}     {66 E8 00 00 00 00}                        6
    {2}     {66 E9 00 00 00 00}                        6
    {2}     {66 0F 84 00 00 00 00}                     7
    {1}     {66 E8 00 00}                              4
    {1}     {66 0F 84 00 00}                           5
    {0}     {66 E8 00 00 00 00}                        6
    {1}     {0F 20 05}                                 3
    {2}     {0F 22 84}                                 3
}

proc typed_bytes {text} {
    lmap byte $text {expr {"0x$byte"}}
}

proc typed_candidates {mode} {
    set cases {}
    foreach {modes text length} $::typed {
        if {$mode in $modes} {
            lappend cases [window [typed_bytes $text]]
        }
    }
    return $cases
}

proc check_typed {mode records} {
    foreach {modes text length} $::typed {
        if {$mode ni $modes} {
            continue
        }
        set bytes [typed_bytes $text]
        set found 0
        foreach record $records {
            lassign $record window kept
            if {[lrange $window 0 [llength $bytes]-1] eq $bytes} {
                if {$kept != $length} {
                    fail "[lindex $::mode_names $mode] $text gives $kept bytes, Intel's rule $length"
                }
                set found 1
            }
        }
        if {!$found} {
            fail "[lindex $::mode_names $mode] $text is missing, rejected by the disassembler"
        }
    }
}

# ----------------------------------------------------------------------
# Single instructions
# ----------------------------------------------------------------------

set seen {}
set excluded {}
set mismatches {}
set corrections {}

foreach mode {0 1 2} {
    set cases [concat [typed_candidates $mode] [directed_candidates $mode] \
                   [vex_candidates $mode] [random_candidates $mode 1500]]
    set records($mode) [keep_known $mode $cases]
}

if {[llength $mismatches] > 0} {
    puts stderr [join [lrange $mismatches 0 49] \n]
    fail "[llength $mismatches] encodings where the disassembler and the opcode tables differ"
}

foreach mode {0 1 2} {
    check_typed $mode $records($mode)
}

# ----------------------------------------------------------------------
# Lines
# ----------------------------------------------------------------------

# Encodings that are bad at the default prefix limit
set bad_encodings {
    {0 1 2} {2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 90}
    {0 1 2} {F3 66 F3 66 F3 66 F3 66 F3 66 F3 66 F3 66 F3 90}
    {1 2}   {2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 05 11 22 33 44}
    {0}     {2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 81 06 34 12 78 56}
    {2}     {2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 48 90}
    {0 1 2} {C4 E0 78 58 C0}
    {0 1 2} {C4 E4 78 58 C0}
    {0 1 2} {62 F4 7C 08 58 C0}
    {0 1 2} {62 F0 7C 08 58 C0}
    {2}     {62 F7 7C 08 58 C0}
}

foreach mode {0 1 2} {
    set pool($mode) {}
    foreach record $records($mode) {
        lassign $record window length
        lappend pool($mode) [lrange $window 0 $length-1]
        dict lappend by_length($mode) $length [lrange $window 0 $length-1]
    }
    set bad($mode) {}
    foreach {modes text} $bad_encodings {
        if {$mode in $modes} {
            set bytes [typed_bytes $text]
            if {[lindex [spec_decode $mode [window $bytes]] 0] ne "bad"} {
                fail "[lindex $mode_names $mode] $text should be bad"
            }
            lappend bad($mode) $bytes
        }
    }
}

# Returns {entry bytes starts}, where bytes runs past the line end and
# starts lists the instruction starts from the entry on.
proc build_line {mode} {
    set entry [expr {[random 10] < 7 ? 0 : 1 + [random 20]}]
    set bytes [random_bytes $entry]
    set starts {}
    set bad_used 0
    while {[llength $bytes] < 64} {
        set remaining [expr {64 - [llength $bytes]}]
        if {$remaining <= 15 && [random 25] == 0 && [dict exists $::by_length($mode) $remaining]} {
            set instruction [pick [dict get $::by_length($mode) $remaining]]
        } elseif {!$bad_used && [random 300] == 0} {
            set instruction [pick $::bad($mode)]
            set bad_used 1
        } else {
            set instruction [pick $::pool($mode)]
        }
        lappend starts [llength $bytes]
        lappend bytes {*}$instruction
    }
    lappend bytes {*}[random_bytes 15]
    return [list $entry $bytes $starts]
}

# Walks the chain by the length rules. Returns the expected fields and
# the chain steps whose window runs past the line end.
proc resolve_line {mode entry bytes starts} {
    set vector 0
    set spill_valid 0
    set spill 0
    set partial {}
    set start $entry
    while 1 {
        if {$start ni $starts} {
            fail "[lindex $::mode_names $mode] chain leaves the instruction stream at $start: [hex $bytes]"
        }
        set vector [expr {$vector | (1 << $start)}]
        set window [lrange $bytes $start $start+14]
        set inside [expr {min(15, 64 - $start)}]
        lassign [spec_decode $mode $window $inside] status length
        if {$inside < 15 && $status ne "bad"} {
            lappend partial [list $window $inside $status $length]
        }
        if {$status ne "known"} {
            break
        }
        if {$start + $length >= 64} {
            set spill_valid 1
            set spill [expr {$start + $length - 64}]
            break
        }
        incr start $length
    }
    return [list $vector $spill_valid $spill $partial $status]
}

# Continuations for a window cut at inside bytes: the stream's own bytes,
# zeros and ones, each with one byte past the line end varied.
proc continuations {window inside} {
    set head [lrange $window 0 $inside-1]
    set count [expr {15 - $inside}]
    set variants {}
    foreach base [list [lrange $window $inside end] [lrepeat $count 0] [lrepeat $count 255]] {
        lappend variants [concat $head $base]
        for {set i 0} {$i < $count} {incr i} {
            foreach value $::continuations {
                lappend variants [concat $head [lreplace $base $i $i $value]]
            }
        }
    }
    return [lsort -unique $variants]
}

set unknown_by_rule_only 0
set outcomes {}
foreach mode {0 1 2} {
    set lines($mode) {}
    set steps {}
    for {set i 0} {$i < $line_count} {incr i} {
        lassign [build_line $mode] entry bytes starts
        lassign [resolve_line $mode $entry $bytes $starts] vector spill_valid spill partial status
        lappend lines($mode) [list $entry [lrange $bytes 0 63] $vector $spill_valid $spill]
        if {$status ne "known"} {
            dict incr outcomes "chain stopped $status"
        } elseif {$spill == 0} {
            dict incr outcomes "chain ended at byte 64"
        } else {
            dict incr outcomes "chain crossed the line end"
        }
        lappend steps {*}$partial
    }

    # Empirical check of every chain step that reads past the line end
    set variants {}
    set spans {}
    foreach step $steps {
        lassign $step window inside
        set cut [continuations $window $inside]
        lappend spans [llength $cut]
        lappend variants {*}$cut
    }
    set lengths [intel_lengths $mode $variants]
    set first 0
    foreach step $steps span $spans {
        lassign $step window inside status length
        set slice [lrange $lengths $first [expr {$first + $span - 1}]]
        incr first $span
        set decoded [lsort -unique [lsearch -all -inline -not $slice -1]]
        set some_rejected [expr {-1 in $slice}]
        set map [lindex [spec_decode $mode $window] 2]

        # A 3DNow! suffix is an opcode to the disassembler but an
        # immediate byte to the length rules.
        if {$map eq "3DNOW" && $status eq "known"} {
            set some_rejected 0
        }
        set agreed [expr {[llength $decoded] == 1 && !$some_rejected}]
        if {$status eq "known" && !($agreed && $decoded == $length)} {
            fail "[lindex $mode_names $mode] [hex $window] cut at $inside: rules give $length, disassembler $decoded"
        }
        if {$status eq "unknown" && $agreed} {
            incr unknown_by_rule_only
        }
    }
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

set header "# Generated by tests/cases/gen_corpus.tcl from $objdump_tag, seed $seed. Do not edit."

proc write_file {path lines} {
    set channel [open $path w]
    fconfigure $channel -translation lf
    puts -nonewline $channel [join $lines \n]\n
    close $channel
}

set text [list $header "# MODE LEN HEX"]
foreach mode {0 1 2} {
    foreach record $records($mode) {
        lassign $record window length
        lappend text "$mode $length [hex $window]"
    }
}
file mkdir $out_dir
write_file [file join $out_dir decode_lengths.txt] $text

set text [list $header "# MODE ENTRY LINE VECTOR SPILL_VALID SPILL"]
foreach mode {0 1 2} {
    foreach line $lines($mode) {
        lassign $line entry bytes vector spill_valid spill
        lappend text [format "%d %d %s %016llx %d %d" $mode $entry \
                          [hex [lreverse $bytes]] $vector $spill_valid $spill]
    }
}
write_file [file join $out_dir decode_lines.txt] $text

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

foreach mode {0 1 2} {
    puts "[lindex $mode_names $mode]: [llength $records($mode)] instructions, [llength $lines($mode)] lines"
}
puts "corrections: $corrections"
puts "steps unknown by the structural rule alone: $unknown_by_rule_only"
foreach {outcome count} $outcomes {
    puts "$outcome: $count"
}
foreach mode {0 1 2} {
    set covered {}
    foreach record $records($mode) {
        lassign [spec_decode $mode [lindex $record 0]] status length map opcode
        dict set covered $map $opcode 1
    }
    set missing {}
    foreach map {1 0F} {
        for {set opcode 0} {$opcode < 256} {incr opcode} {
            set escape [expr {$mode == 2 && $map eq "1" && $opcode in {98 196 197}}]
            if {[usable_opcode $mode $map $opcode] && !$escape && ![dict exists $covered $map $opcode]} {
                lappend missing [format %s:%02X $map $opcode]
            }
        }
    }
    puts "[lindex $mode_names $mode] opcodes without a record: $missing"
    foreach map {0F38 0F3A VEX1 VEX2 VEX3 EVEX1 EVEX2 EVEX3 EVEX5 EVEX6} {
        set count [expr {[dict exists $covered $map] ? [dict size [dict get $covered $map]] : 0}]
        puts "[lindex $mode_names $mode] $map opcodes covered: $count"
    }
}
foreach {reason count} $excluded {
    puts "excluded, $reason: $count"
}

# ----------------------------------------------------------------------
# Comparison with the committed corpus
# ----------------------------------------------------------------------

if {$compare} {
    set differ 0
    foreach name {decode_lengths.txt decode_lines.txt} {
        set committed [file join $here $name]
        if {![file exists $committed]} {
            puts stderr "gen_corpus: $committed is missing"
            set differ 1
            continue
        }
        set old [split [string trimright [read [set channel [open $committed]]] \n] \n]
        close $channel
        set new [split [string trimright [read [set channel [open [file join $out_dir $name]]]] \n] \n]
        close $channel
        for {set i 0} {$i < max([llength $old], [llength $new])} {incr i} {
            if {[lindex $old $i] ne [lindex $new $i]} {
                puts stderr "gen_corpus: $name differs from the generator at line [expr {$i + 1}]"
                puts stderr "  committed: [lindex $old $i]"
                puts stderr "  generated: [lindex $new $i]"
                set differ 1
                break
            }
        }
    }
    if {$differ} {
        exit 1
    }
    puts "committed corpus matches the generator"
}
