# ============================================================================
# handoff_sdc.tcl    Plain hand-off constraints of one mode
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
# The grade's name with the mode and corner, as whitney_gmp_1100mhz_func_SS
set name   $::env(VIEW_NAME)
set constraints [file normalize [dict get [list func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)] $mode]]
set handoff $views/$name.sdc

# ----------------------------------------------------------------------------
# Routed design at one corner
# ----------------------------------------------------------------------------

# Only this corner's views are loaded, so that each reference register is the
# one that the flow's constraints find in a session at this corner alone.
# The register nearest the mean changes with the corner, and with it the
# clock reconvergence credit of the ports launched beside it, so every corner
# gets a file of its own.
read_views {} $corner
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

# A query is carried as its own text behind a mark, so that the writer can
# tell it from a plain word.
set mark \x01

set references {}
proc reference {clock} {
    global references mark
    if {![dict exists $references $clock]} {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4} {
            error "no register of $clock to place its port delays against"
        }
        set pin [get_full_name [lindex $words 3]]
        dict set references $clock [list -clock $clock -reference_pin $mark[list get_pins $pin]]
        puts [format "%-10s %s" $clock $pin]
    }
    dict get $references $clock
}

# ----------------------------------------------------------------------------
# Constraints as commands
# ----------------------------------------------------------------------------

# The constraints run once more in a bare interpreter, where every command
# that is not Tcl is written down with its arguments evaluated.
set commands {}
set drivers 0
proc record {line args} {
    global commands drivers
    if {[lindex $args 0] eq "set_driving_cell"} {
        if {!$drivers} {
            lappend commands [list $line "# set_driving_cell is left out, because a Liberty view written with it\n# would count the driver into every input arc."]
        }
        incr drivers
        return
    }
    lappend commands [list $line [command_text $args]]
}

proc command_text {words} {
    global mark handle
    set text {}
    foreach word $words {
        if {[string first $mark $word] > 0 || [regexp -all $mark $word] > 1} {
            error "a query result is used as a value in \"[lindex $words 0]\""
        }
        if {[string first $handle $word] >= 0} {
            error "an object of the routed design is used as a value in \"[lindex $words 0]\""
        }
        if {[string index $word 0] eq $mark} {
            lappend text "\[[string range $word 1 end]\]"
        } elseif {[regexp {^[-\w.*/:]+$} $word]} {
            lappend text $word
        } else {
            lappend text [list $word]
        }
    }
    join $text " "
}

# A filtered query is answered from the routed design instead, because the
# constraints walk its objects, as they do to find the macro masters. Each
# object stays in this session behind a handle that only get_property and
# get_name can read, so none of them reaches the file.
set handle \x02
set objects {}

proc query {args} {
    global mark handle objects
    set words [lmap word $args { regsub -all {\s+} [string trim $word] " " }]
    if {"-filter" ni $words} {
        return $mark[list {*}$words]
    }
    set found [{*}$words]
    if {![llength $found] && "-quiet" ni $words} {
        error "$words matches nothing in the routed design"
    }
    lmap object $found {
        lappend objects $object
        string cat $handle [expr {[llength $objects] - 1}]
    }
}

proc resolved {command word args} {
    global handle objects
    if {![regexp "^$handle\\d+\$" $word]} {
        error "$command reads an object of a filtered query only"
    }
    $command [lindex $objects [string range $word 1 end]] {*}$args
}

proc nested {file} {
    global constraints
    expr {[file dirname [file normalize $file]] eq [file dirname $constraints]}
}

proc unresolved {args} {
    error "[lindex $args 0] depends on the corner and has no plain form"
}

set reader [interp create]
interp alias $reader record {} record
interp alias $reader at_mean_arrival {} reference
interp alias $reader mean_clock_arrival {} unresolved mean_clock_arrival
interp alias $reader nested {} nested
foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
              all_inputs all_outputs all_clocks all_registers} {
    interp alias $reader $name {} query $name
}
foreach name {get_property get_name get_full_name} {
    interp alias $reader $name {} resolved $name
}
$reader eval [list set constraints $constraints]
$reader eval {
    # Line of the constraints that issued a command: the innermost one that
    # lies in the statement being run, so that a procedure's own lines count
    # as its call.
    proc origin {} {
        global constraints
        set lines {}
        for {set level 1} {$level < [info frame]} {incr level} {
            set frame [info frame $level]
            if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $constraints} {
                lappend lines [dict get $frame line]
            }
        }
        set line 0
        foreach inner $lines {
            if {$inner >= [lindex $lines 0]} {
                set line $inner
            }
        }
        return $line
    }

    rename unknown {}
    proc unknown {args} {
        record [origin] {*}$args
    }

    # The sign-off command's procedure file stays behind, since its
    # procedures are resolved here. A file beside the constraints is read as
    # part of them.
    rename source tcl_source
    proc source {file} {
        if {[nested $file]} {
            uplevel #0 [list tcl_source $file]
        }
    }
}
$reader eval [list tcl_source $constraints]
interp delete $reader

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------

set channel [open $constraints]
set lines [split [read $channel] \n]
close $channel

# The first comment block is the source's banner, which a new one replaces.
set first 0
while {$first < [llength $lines] && [string match "#*" [lindex $lines $first]]} {
    incr first
}
set units "ps, fF"
regexp {\(([^)]*)\)\s*$} [lindex $lines 1] -> units
set rule [string repeat = 76]

set output {}
lappend output "# $rule" \
    "# [file tail $handoff]    Hand-off constraints of whitney_gmp, $mode at $corner ($units)" \
    "# $rule" "" \
    "# Generated by flow/handoff_sdc.tcl from constraints/[file tail $constraints] and the" \
    "# routed database. Port delays count from the clock pin of the register" \
    "# nearest the mean arrival of their clock at $corner, named by -reference_pin." \
    "# Use this file at $corner only, because another corner has its own register." \
    "# The core period is $::env(CORE_PERIOD_PS) ps, the grade's: a grade's file serves that grade alone." ""

# Comments and blank lines of the source are carried up to each command's
# line, once. A blank line is kept only where it separates groups, not
# between a comment and its commands.
set done $first
proc carry {until} {
    global done lines output
    for {set index $done} {$index < $until - 1} {incr index} {
        set line [string trimright [lindex $lines $index]]
        set last [lindex $output end]
        if {$line eq ""} {
            if {$last ne "" && (![string match "#*" $last] || [regexp {^# [-=]+$} $last])} {
                lappend output ""
            }
        } elseif {[string match "#*" [string trimleft $line]]} {
            lappend output [string trimleft $line]
        }
    }
    set done [expr {max($done, $until - 1)}]
}

foreach command $commands {
    lassign $command line text
    carry $line
    lappend output $text
}
carry [expr {[llength $lines] + 1}]
while {[lindex $output end] eq ""} {
    set output [lrange $output 0 end-1]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Nothing that a chip run could not read: no file, procedure or path of this
# build.
set faults {}
foreach line $output {
    if {[string match "#*" $line] || $line eq ""} continue
    if {[regexp {^(source|proc|namespace|package)\s} $line]} {
        lappend faults "command: $line"
    }
    if {[regexp {(^|[\s\{"])/[A-Za-z]} $line]} {
        lappend faults "path: $line"
    }
}
if {[string first [file dirname [file dirname $constraints]] [join $output \n]] >= 0} {
    lappend faults "the repository's path"
}
if {[llength $faults]} {
    puts stderr "handoff_sdc: $handoff would hold what a chip run cannot read"
    foreach fault [lrange $faults 0 9] { puts stderr "  $fault" }
    exit 1
}

set channel [open $handoff w]
puts $channel [join $output \n]
close $channel
puts "handoff_sdc: $mode at $corner, [llength $commands] lines written, set_driving_cell left out $drivers times,\
    [dict size $references] reference registers"
