# ============================================================================
# port_slack.tcl    Worst setup and hold slack at every port
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

set corner $::env(SLACK_CORNER)
set report $::env(SLACK_REPORT)

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

read_views {} $corner
if {[info exists ::env(SLACK_MODEL)]} {
    read_lef $::env(SLACK_ABSTRACT)
    read_liberty $::env(SLACK_MODEL)
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)

# The parasitics go in ahead of the constraints, so that port delays are
# placed against the routed tree, and again after them, because a load set
# later is timed wrongly until they are read anew.
set parasitics [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : ""}]
if {$parasitics ne ""} {
    read_spef $parasitics
}

# Further files, such as the input drivers that the hand-off constraints
# leave to the chip, are read after the main one.
set ::clock_tree_built 1
read_constraints $::env(SLACK_SDC)
if {[info exists ::env(SLACK_EXTRA_SDC)]} {
    foreach file $::env(SLACK_EXTRA_SDC) {
        read_constraints $file
    }
}
set_propagated_clock [all_clocks]
if {$parasitics ne ""} {
    read_spef $parasitics
}

# ----------------------------------------------------------------------------
# Slack by port
# ----------------------------------------------------------------------------

set sources {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend sources [get_full_name $pin]
    }
}

# Worst path through a port on one side: slack, the credit for clock
# reconvergence pessimism and the kind of check, in ps
proc worst {port side} {
    set slack [get_property $port slack_$side]
    if {$slack eq "INF"} {
        return {INF 0.0 none}
    }
    sta::with_output_to_variable text {
        report_checks -through $port -path_delay $side -format json -digits 3
    }
    set kind -
    set crpr 0.0
    regexp {"type": "([^"]+)"} $text -> kind
    if {[regexp {"crpr": ([-+.\deE]+)} $text -> seconds]} {
        set crpr [expr {abs($seconds) * 1e12}]
    }
    list [format %.3f $slack] [format %.3f $crpr] $kind
}

set rows {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output inout}} continue
    if {$name in $sources} {
        set direction clock
    }
    lappend rows [format "%-18s %-7s %10s %8s %-13s %10s %8s %s" $name $direction \
        {*}[worst $port max] {*}[worst $port min]]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "# [file tail $::env(SLACK_SDC)] on [file tail $::env(SLACK_NETLIST)] at $corner"
puts $channel [format "# %-16s %-7s %10s %8s %-13s %10s %8s %s" port kind setup crpr path hold crpr path]
puts $channel [join [lsort -dictionary $rows] \n]
close $channel
puts "port_slack: [llength $rows] ports at $corner"

# ----------------------------------------------------------------------------
# Port delays as numbers
# ----------------------------------------------------------------------------

# Each -reference_pin of the constraints becomes the pin's arrival at this
# corner, for a netlist that lacks the pin: late on the launch side (input
# -max, output -min) and early on the capture side.
if {[info exists ::env(SLACK_NUMBERS)]} {
    set channel [open $::env(SLACK_SDC)]
    set lines [split [read $channel] \n]
    close $channel
    set output [list "# Reference pins resolved at $corner for timing without them" ""]
    foreach line $lines {
        if {![regexp {^(set_(input|output)_delay) (.*)-reference_pin \[get_pins (\{[^\}]*\}|\S+)\] (.*)$} \
                $line -> command direction before pin after]} {
            lappend output $line
            continue
        }
        set pin [lindex $pin 0]
        regexp -- {-clock (\S+)} $line -> clock
        sta::with_output_to_variable text {
            report_arrival -digits 3 [get_pins $pin]
        }
        if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
            puts stderr "port_slack: no rising arrival of $clock at $pin"
            exit 1
        }
        set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
        set early [expr {$early - $edge}]
        set late  [expr {$late - $edge}]
        if {![regexp -- {-(max|min) (\S+)} $after -> side delay]} {
            puts stderr "port_slack: no -max or -min in: $line"
            exit 1
        }
        if {$direction eq "input"} {
            set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
        } else {
            set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
        }
        regsub -- {-(max|min) \S+} $after "-$side [format %.3f $delay]" after
        lappend output "$command $before$after"
    }
    if {[llength [lsearch -all -regexp $output {^[^#].*-reference_pin}]]} {
        puts stderr "port_slack: a -reference_pin is left in $::env(SLACK_NUMBERS)"
        exit 1
    }
    set channel [open $::env(SLACK_NUMBERS) w]
    puts -nonewline $channel [join $output \n]
    close $channel
}
