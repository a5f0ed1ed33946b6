# ============================================================================
# hold_buffers.tcl    Hold buffers of a routed database by cause
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

if {![info exists ::env(HOLD_DB)] || ![file exists $::env(HOLD_DB)]} {
    puts stderr "hold_buffers: HOLD_DB names no database"
    exit 1
}
set database $::env(HOLD_DB)

read_views
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold and a number (hold5637), and the routed
# ECO its own scan link cells eco_link_hold and a number. Setup repair names
# its own rebuffer, split or remap, and the tree stage by its trees.
proc is_hold_buffer {inst} {
    expr {[regexp {^(hold|eco_link_hold)[0-9]+$} [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]}
}

proc is_register {inst} {
    regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]
}

proc is_macro {inst} {
    [$inst getMaster] isBlock
}

proc is_supply {iterm} {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}
}

# ----------------------------------------------------------------------------
# Clock of a register or macro
# ----------------------------------------------------------------------------

# The clock net is followed back through tree buffers, inverters and clock
# gates to its port.
proc clock_port {net} {
    global clock_ports
    set name [$net getName]
    if {[dict exists $clock_ports $name]} {
        return [dict get $clock_ports $name]
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set pin [$inst findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                set port [clock_port [$pin getNet]]
            }
        }
    }
    dict set clock_ports $name $port
    return $port
}
set clock_ports {}

proc clock_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            if {[$iterm getNet] ne "NULL"} {
                return [clock_port [$iterm getNet]]
            }
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Path ends
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Ends that a net reaches, as tags: reg CLOCK for a register input, sram for
# a macro input, port NAME for an output port. The chain goes on through
# buffers and inverters only, the cone through any logic.
proc sinks {net reach} {
    global sink_tags
    set key "$reach [$net getName]"
    if {[dict exists $sink_tags $key]} {
        return [dict get $sink_tags $key]
    }
    dict set sink_tags $key {}
    set tags {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict set tags "port [$bterm getName]" 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_supply $iterm]} continue
        set inst [$iterm getInst]
        if {[is_macro $inst]} {
            dict set tags sram 1
        } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            dict set tags "scan [clock_of $inst]" 1
        } elseif {[is_register $inst]} {
            dict set tags "reg [clock_of $inst]" 1
        } elseif {$reach eq "cone" || [is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach tag [sinks [$output getNet] $reach] { dict set tags $tag 1 }
                }
            }
        } else {
            dict set tags logic 1
        }
    }
    dict set sink_tags $key [dict keys $tags]
    return [dict keys $tags]
}
set sink_tags {}

# Starts of the cone behind a net, as tags: reg CLOCK, sram CLOCK or
# input NAME
proc sources {net} {
    global source_tags
    set name [$net getName]
    if {[dict exists $source_tags $name]} {
        return [dict get $source_tags $name]
    }
    dict set source_tags $name {}
    set tags {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { dict set tags "input [$bterm getName]" 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_macro $inst]} {
            dict set tags "sram [clock_of $inst]" 1
        } elseif {[is_register $inst]} {
            dict set tags "reg [clock_of $inst]" 1
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && ![is_supply $input] && [$input getNet] ne "NULL"} {
                    foreach tag [sources [$input getNet]] { dict set tags $tag 1 }
                }
            }
        }
    }
    dict set source_tags $name [dict keys $tags]
    return [dict keys $tags]
}
set source_tags {}

# First cell or port behind a net that is not a buffer or an inverter
proc start_of {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            return [start_of [[$inst findITerm A] getNet]]
        }
        return [$inst getName]
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------

# Egress wins over the others, since none may stand there. An SRAM input
# comes next, then the rx crossings, then scan links, whose chain ends on
# scan inputs alone.
set causes {sram 0 rx 0 scan 0 egress 0 other 0}
set egress {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
        puts stderr "hold_buffers: [$inst getName] is not connected"
        exit 1
    }
    set cone [sinks $output cone]
    set ends [sinks $output chain]
    set starts [sources $input]
    if {![llength $cone] || ![llength $starts]} {
        puts stderr "hold_buffers: no path through [$inst getName]"
        exit 1
    }

    set ports [lmap tag $cone { expr {[regexp {^port (tx_.*)} $tag -> port] ? $port : [continue]} }]
    if {[llength $ports]} {
        set cause egress
        lappend egress [list [$inst getName] [start_of $input] [join $ports ,]]
    } elseif {"sram" in $ends} {
        set cause sram
    } elseif {("reg rx_clk0" in $starts || "reg rx_clk1" in $starts) && "reg core_clk" in $ends} {
        set cause rx
    } elseif {[llength $ends] && [llength [lsearch -all -inline -not -glob $ends {scan *}]] == 0} {
        set cause scan
    } else {
        set cause other
    }
    dict incr causes $cause
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set total [tcl::mathop::+ {*}[dict values $causes]]
if {!$total} {
    puts stderr "hold_buffers: no cell of $database is named as a hold buffer"
    exit 1
}

set labels {
    sram   "SRAM inputs"
    rx     "rx crossings"
    scan   "scan links"
    egress "egress"
    other  "other"
}
# Scan links stitched by place before the tree took 881 hold cells in
# release 1.1. The chains are ordered behind the tree since release 1.2, so
# they and the whole count are held to the targets below.
set limits {scan 100 egress 0 total 900}
set missed {}
proc count_line {label count share limit} {
    upvar missed missed
    if {$limit eq ""} {
        return [format "%-22s %7d %7s" $label $count $share]
    }
    if {$count > $limit} { lappend missed $label }
    format "%-22s %7d %7s %6d  %s" $label $count $share $limit [expr {$count > $limit ? "MISSED" : "met"}]
}
set lines {}
lappend lines "Hold buffers of [file tail $database] by cause" ""
lappend lines [format "%-22s %7s %7s %6s  %s" Cause Buffers Share Limit Result]
lappend lines [string repeat - 56]
foreach cause {sram rx scan egress other} {
    set count [dict get $causes $cause]
    set limit [expr {[dict exists $limits $cause] ? [dict get $limits $cause] : ""}]
    lappend lines [count_line [dict get $labels $cause] $count [format %.1f%% [expr {100.0 * $count / $total}]] $limit]
}
lappend lines [count_line total $total "" [dict get $limits total]]
if {[llength $egress]} {
    lappend lines "" "Hold buffers on egress paths (buffer, start, port):"
    foreach item [lsort -index 2 $egress] {
        lappend lines [format "  %-12s %-40s %s" {*}$item]
    }
}

puts [join $lines \n]
if {[info exists ::env(HOLD_REPORT)]} {
    set channel [open $::env(HOLD_REPORT) w]
    puts $channel [join $lines \n]
    close $channel
}

if {[llength $egress]} {
    puts stderr "hold_buffers: [llength $egress] hold buffers on egress paths, where none may stand"
}
if {[llength $missed]} {
    puts stderr "hold_buffers: over the limit: [join $missed {, }]"
    exit 1
}
