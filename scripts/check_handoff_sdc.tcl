# ============================================================================
# check_handoff_sdc.tcl    Hand-off constraints against the flow's
# ============================================================================

source [file join [file dirname [info script]] slack_report.tcl]

set limit 1.0
if {![llength $argv] || [llength $argv] % 3} {
    puts stderr "check_handoff_sdc: give a session, a flow report and a hand-off report for each session"
    exit 2
}

set rows {}
set misses {}
set credited 0
set failed 0
foreach {session flow handoff} $argv {
    if {[catch {
        set expected [read_slack_report $flow]
        set found    [read_slack_report $handoff]
    } message]} {
        puts stderr "check_handoff_sdc: $session: $message"
        set failed 1
        continue
    }

    foreach port [dict keys $expected] {
        if {![dict exists $found $port]} {
            lappend misses [format "%-9s %-18s missing from the hand-off report" $session $port]
        }
    }
    foreach port [dict keys $found] {
        if {![dict exists $expected $port]} {
            lappend misses [format "%-9s %-18s missing from the flow report" $session $port]
        }
    }

    set largest 0.0
    set worst "-"
    dict for {port values} $expected {
        if {![dict exists $found $port]} continue
        foreach side {setup hold} index {1 4} {
            lassign [lrange $values $index $index+1] flow_slack flow_crpr
            lassign [lrange [dict get $found $port] $index $index+1] handoff_slack handoff_crpr
            set difference [slack_difference $flow_slack $handoff_slack]
            # A miss shows the reconvergence credit of both worst paths,
            # which changes where the two name different reference registers.
            if {$difference eq "INF" || abs($difference) > $limit} {
                lappend misses [format "%-9s %-18s %-5s flow %10s  hand-off %10s  MISSED  (reconvergence credit %s and %s)" \
                    $session $port $side $flow_slack $handoff_slack $flow_crpr $handoff_crpr]
                if {$difference ne "INF" && abs($difference - ($handoff_crpr - $flow_crpr)) <= $limit} {
                    incr credited
                }
            }
            if {$largest eq "INF"} continue
            if {$difference eq "INF"} {
                set largest INF
                set worst "$port $side"
            } elseif {abs($difference) > $largest} {
                set largest [expr {abs($difference)}]
                set worst "$port $side"
            }
        }
    }
    if {$largest ne "INF"} {
        set largest [format %.3f $largest]
    }
    lappend rows [format "%-9s %6d %12s   %s" $session [dict size $expected] $largest $worst]
}

puts "Port slack under the hand-off constraints against the flow's (limit $limit ps)\n"
puts [format "%-9s %6s %12s   %s" Session Ports Difference "Worst port"]
puts [string repeat - 58]
puts [join $rows \n]
if {[llength $misses]} {
    puts ""
    puts "[llength $misses] misses. In $credited of them the difference is, to within $limit ps, that of the\
        credit\nfor clock reconvergence pessimism between the launching and the reference register.\n"
    puts [join $misses \n]
    puts stderr "check_handoff_sdc: [llength $misses] port slacks differ by over $limit ps or are missing"
}
if {$failed} {
    puts stderr "check_handoff_sdc: a report could not be read"
}
if {[llength $misses] || $failed} {
    exit 1
}
