# ============================================================================
# clock_report.tcl    Clock insertion, skew, port offsets and forwarded duty
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

set database $::env(CLOCK_DB)
set corner   $::env(CLOCK_CORNER)
# The grade's core period, at which the constraints time the egress window
# and the duty bound is taken
set period   $::env(CORE_PERIOD_PS)

# ----------------------------------------------------------------------------
# Limits (ps)
# ----------------------------------------------------------------------------

set limits {
    core_insertion  350
    core_skew       80
    sram_insertion  350
    axi_balance     25
    rx_insertion    100
    rx_skew         30
    tx_skew         30
    port_offset     25
    gated_balance   10
    gated_sram      0
}
# A run may tighten a limit, never ease it.
if {[info exists ::env(CLOCK_LIMITS)]} {
    dict for {name value} $::env(CLOCK_LIMITS) {
        if {![dict exists $limits $name]} {
            puts stderr "clock_report: no limit named $name"
            exit 2
        }
        dict set limits $name [expr {min($value, [dict get $limits $name])}]
    }
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

read_views {} [dict get {slow SS fast FF} $corner]

read_db $database
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising arrival at a clock pin for each clock that reaches it, midway
# between early and late, from the clock's edge
proc arrivals {pin} {
    sta::with_output_to_variable text {
        report_arrival -digits 3 $pin
    }
    set found {}
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
        set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
        dict set found $clock [expr {($early + $late) / 2.0 - $edge}]
    }
    return $found
}

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Register and SRAM clock pins of every clock
set registers {}
set srams {}
set arrival {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            dict for {clock time} [arrivals $pin] {
                dict lappend srams $clock [list [get_full_name $pin] $time]
            }
        }
    } elseif {[is_register $inst]} {
        set pin [get_pins [$inst getName]/CLK]
        dict for {clock time} [arrivals $pin] {
            dict lappend registers $clock [list [$inst getName] $time]
            dict set arrival [$inst getName] $time
        }
    }
}

# The clock gate between a clock net and its port, through buffers and
# inverters, or "" where there is none
proc gate_of {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} { return [$driver getName] }
        if {![regexp {^(BUF|INV)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# A register is gated when a clock gate lies between it and its port.
proc is_gated {inst} {
    expr {[gate_of [[$inst findITerm CLK] getNet]] ne ""}
}

proc times {items} { lmap item $items { lindex $item 1 } }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers behind a port through any logic, forward from an input and back
# from an output, not through registers or macros
proc port_registers {port} {
    set bterm [$::block findBTerm $port]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set found {}
    set seen {}
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$input != [$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                dict set found [$inst getName] 1
            } elseif {![[$inst getMaster] isBlock]} {
                foreach other [$inst getITerms] {
                    if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    dict keys $found
}

# Ports and the group they are reported in. Clocks, resets (bounded by a
# path delay alone) and the ports held by case analysis are left out, and
# scan_out carries no chain tail in func.
set groups {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(core_clk|axi_clk|rx_clk\d|tx_clk\d|core_rst_n|axi_rst_n|scan_en|scan_mode|scan_out.*)$} $name]} continue
    if {[regexp {^(rx|tx)_(?:data|valid|frame)(\d)} $name -> side lane]} {
        set group $side$lane
    } elseif {[regexp {^(axi|trig|scan)_} $name -> group]} {
    } else {
        set group other
    }
    foreach register [port_registers $name] {
        dict set groups $group $register 1
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set rows {}
set failed 0
proc row {item pins value limit {detail ""}} {
    global rows failed
    set result [expr {$value <= $limit ? "met" : "MISSED"}]
    if {$value > $limit} { set failed 1 }
    lappend rows [format "%-34s %6d %9.1f %7.1f  %-6s %s" $item $pins $value $limit $result $detail]
}

set means {}
foreach clock {core_clk axi_clk rx_clk0 rx_clk1} {
    if {![dict exists $registers $clock]} {
        puts stderr "clock_report: $clock reaches no register"
        exit 1
    }
    set values [times [dict get $registers $clock]]
    dict set means $clock [mean $values]
}

# core_clk
set values [times [dict get $registers core_clk]]
row "core_clk register insertion" [llength $values] [tcl::mathfunc::max {*}$values] [dict get $limits core_insertion]
row "core_clk register skew" [llength $values] [spread $values] [dict get $limits core_skew]
set values [times [dict get $srams core_clk]]
set offset [expr {[mean $values] - [dict get $means core_clk]}]
row "core_clk SRAM insertion" [llength $values] [tcl::mathfunc::max {*}$values] [dict get $limits sram_insertion] \
    [format "skew %.1f, mean %+.1f from registers" [spread $values] $offset]

# Macro clock pins behind a gate, each against its clock's register mean
set gated_pins {}
dict for {clock items} $srams {
    foreach item $items {
        lassign $item pin time
        set gate [gate_of [[$block findITerm $pin] getNet]]
        if {$gate ne ""} {
            dict lappend gated_pins "$gate $clock" [expr {$time - [dict get $means $clock]}]
        }
    }
}
dict for {key offsets} $gated_pins {
    lassign $key gate clock
    row "gated SRAM pins, latest from mean" [llength $offsets] [tcl::mathfunc::max {*}$offsets] [dict get $limits gated_sram] \
        [format "%s (%s), %+.1f to %+.1f ps" $gate $clock [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Gated against free core_clk registers
set gated {}
set free {}
foreach item [dict get $registers core_clk] {
    if {[is_gated [$block findInst [lindex $item 0]]]} {
        lappend gated [lindex $item 1]
    } else {
        lappend free [lindex $item 1]
    }
}
set gates [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^ICG}]]
if {$gates && ![llength $gated]} {
    puts stderr "clock_report: $gates clock gates but no gated register on core_clk"
    exit 1
}
if {[llength $gated]} {
    set offset [expr {[mean $gated] - [mean $free]}]
    row "core_clk gated against free mean" [llength $gated] [expr {abs($offset)}] [dict get $limits gated_balance] \
        [format "gated %+.1f from free (%d free), gated skew %.1f" $offset [llength $free] [spread $gated]]
}

# axi_clk
set values [times [dict get $registers axi_clk]]
set offset [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]
row "axi_clk mean against core_clk" [llength $values] [expr {abs($offset)}] [dict get $limits axi_balance] \
    [format "insertion %.1f, skew %.1f" [tcl::mathfunc::max {*}$values] [spread $values]]

# rx lanes
foreach lane {0 1} {
    set values [times [dict get $registers rx_clk$lane]]
    row "rx_clk$lane insertion" [llength $values] [tcl::mathfunc::max {*}$values] [dict get $limits rx_insertion]
    row "rx_clk$lane skew" [llength $values] [spread $values] [dict get $limits rx_skew]
}

# tx lanes and their window
foreach lane {0 1} {
    set values [lmap register [dict keys [dict get $groups tx$lane]] { dict get $arrival $register }]
    set ports [get_ports "tx_data$lane\[*\] tx_valid$lane tx_frame$lane"]
    set setup [tcl::mathfunc::min {*}[lmap port $ports { get_property $port slack_max }]]
    set hold  [tcl::mathfunc::min {*}[lmap port $ports { get_property $port slack_min }]]
    row "tx$lane output flop skew" [llength $values] [spread $values] [dict get $limits tx_skew] \
        [format "window slack setup %.1f, hold %.1f" $setup $hold]
}

# Port registers against their clock's mean
foreach group [lsort [dict keys $groups]] {
    set worst -1
    set worst_register ""
    set count 0
    foreach register [dict keys [dict get $groups $group]] {
        if {![dict exists $arrival $register]} continue
        set clock ""
        dict for {name items} $registers {
            if {[lsearch -exact -index 0 $items $register] >= 0} { set clock $name }
        }
        set off [expr {abs([dict get $arrival $register] - [dict get $means $clock])}]
        incr count
        if {$off > $worst} {
            set worst $off
            set worst_register "$register ($clock)"
        }
    }
    row "$group port registers from mean" $count $worst [dict get $limits port_offset] $worst_register
}

# ----------------------------------------------------------------------------
# Forwarded clock duty cycle
# ----------------------------------------------------------------------------

# A lane may add as much duty-cycle distortion as core_clk's own allowance
# of 2% of the period, so that tx_clkN stays within 46 to 54% at its pin.
set duty_bound_pct 2.0

# Slack summary of func, taken before the forwarded clocks are retimed
sta::with_output_to_variable slack_summary {
    report_wns -digits 1
    report_tns -digits 1
    report_wns -min -digits 1
    report_tns -min -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# The timer gives no path to a generated clock's own port, and its arrival
# at the core_clk pin is the ideal edge, without the driving cell. Each
# lane's clock is therefore timed as data from the core_clk pin to its port.
# That drops the tx_clkN constraints, so these rows must come last.
foreach lane {0 1} {
    delete_generated_clock [get_clocks tx_clk$lane]
    set_output_delay 0 -clock core_clk [get_ports tx_clk$lane]
}

# Late arrival of one edge at the port and of the core_clk edge that
# launches it at the core_clk pin
proc forward_arrivals {port edge} {
    set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
    set points [expr {[llength $paths] ? [[lindex $paths 0] points] : {}}]
    if {[llength $points] < 2 || [get_full_name [[lindex $points 0] pin]] ne "core_clk"
        || [get_full_name [[lindex $points end] pin]] ne $port} {
        puts stderr "clock_report: no path from the core_clk pin to a $edge at $port"
        exit 1
    }
    lmap point [list [lindex $points 0] [lindex $points end]] { sta::time_sta_ui [$point arrival] }
}

set core_fall [sta::time_sta_ui [lindex [[lindex [get_clocks core_clk] 0] waveform] 1]]
foreach lane {0 1} {
    lassign [forward_arrivals tx_clk$lane rise] launch_fall port_rise
    lassign [forward_arrivals tx_clk$lane fall] launch_rise port_fall
    if {$launch_fall < $core_fall || $launch_rise >= $core_fall} {
        puts stderr "clock_report: tx_clk$lane is not core_clk inverted"
        exit 1
    }
    set rise [expr {$port_rise - $launch_fall}]
    set fall [expr {$port_fall - $launch_rise}]
    set difference [expr {$rise - $fall}]

    # High time with core_clk at exactly 50% at its pin
    set high [expr {$period / 2.0 - $difference}]
    row "tx_clk$lane added duty distortion" 1 [expr {abs($difference)}] [expr {$duty_bound_pct * $period / 100.0}] \
        [format "late, rise %.1f, fall %.1f, difference %+.1f, high %.1f ps (%.2f%%)" \
             $rise $fall $difference $high [expr {100.0 * $high / $period}]]
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

puts "Clock report at $corner ([file tail $database]), core period $period ps\n"
puts [format "%-34s %6s %9s %7s  %-6s %s" Item Pins Value Limit Result Detail]
puts [string repeat - 100]
puts [join $rows \n]
puts ""
puts -nonewline $slack_summary

if {$failed} {
    puts stderr "clock_report: a figure at $corner misses its limit"
    exit 1
}
