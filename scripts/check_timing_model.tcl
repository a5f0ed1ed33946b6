# ============================================================================
# check_timing_model.tcl    Liberty model against the flat block
# ============================================================================

source [file join [file dirname [info script]] slack_report.tcl]

set limit 5.0
set argv [lassign $argv report known_file]
if {$known_file eq "" || ![llength $argv] || [llength $argv] % 3} {
    puts stderr "check_timing_model: give a report and the list of known differences, then a session,\
        a flat report and a model report for each session"
    exit 2
}

# ----------------------------------------------------------------------------
# Known differences
# ----------------------------------------------------------------------------

# Each entry bounds the difference (model less flat slack) of the matching
# ports, with its sign, so that a difference that turns the other way is a
# miss and not a listed one.
proc read_known {file} {
    global limit
    if {![file readable $file]} {
        error "no list of known differences $file"
    }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set entries {}
    set index 0
    foreach line $lines {
        incr index
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\w+)\s+(\w+)\s+(\S+)\s+(setup|hold)\s+([-+]\d+(?:\.\d+)?)\s+(\S.*)$} $line \
                -> mode corner pattern side bound cause]} {
            error "[file tail $file] line $index is not an entry: $line"
        }
        if {abs($bound) <= $limit} {
            error "[file tail $file] line $index bounds a difference within the limit of $limit ps"
        }
        lappend entries [dict create mode $mode corner $corner pattern $pattern side $side \
            bound $bound cause $cause line $index ports {} differences {}]
    }
    if {![llength $entries]} {
        error "[file tail $file] holds no entry"
    }
    return $entries
}

# Index of the first entry for the port, or -1
proc known_entry {session port side} {
    global known
    lassign $session mode corner
    set index 0
    foreach entry $known {
        if {[dict get $entry mode] eq $mode && [dict get $entry corner] eq $corner
                && [dict get $entry side] eq $side && [string match [dict get $entry pattern] $port]} {
            return $index
        }
        incr index
    }
    return -1
}

if {[catch {set known [read_known $known_file]} message]} {
    puts stderr "check_timing_model: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Comparison by session
# ----------------------------------------------------------------------------

# Likely cause of an unlisted miss, from the worst flat path
proc cause {flat model difference} {
    lassign $flat  slack crpr path
    lassign $model model_slack model_crpr
    if {$difference eq "INF"} {
        return "timed in one view only"
    }
    if {$path eq "path_delay"} {
        return "path delay that ignores clock latency, while the model's check arc holds the capture clock's insertion"
    }
    if {$crpr > $model_crpr && abs(abs($difference) - ($crpr - $model_crpr)) <= $::limit} {
        return "clock reconvergence pessimism credited in the flat path, which no arc of the model carries"
    }
    return "the model's arc differs from the flat path"
}

proc largest {current difference} {
    if {$current eq "INF" || $difference eq "INF"} {
        return INF
    }
    expr {max($current, abs($difference))}
}

set lines {}
set rows {}
set misses {}
set sessions {}
set listed_total 0
set failed 0
foreach {session flat_report model_report} $argv {
    if {[catch {
        set flat  [read_slack_report $flat_report]
        set model [read_slack_report $model_report]
    } message]} {
        puts stderr "check_timing_model: $session: $message"
        set failed 1
        continue
    }
    lappend sessions $session

    set compared 0
    set largest 0.0
    set worst "-"
    set others 0.0
    set other_worst "-"
    set listed 0
    set missed 0
    # Clock pins are left out, because their slack in the flat block is that
    # of the paths inside it.
    dict for {port values} $flat {
        if {[lindex $values 0] eq "clock"} continue
        if {![dict exists $model $port]} {
            lappend misses [list $session $port "missing from the model's report" -]
            lappend lines [format "%-9s %-18s %-5s %10s %10s %10s  MISSED  missing from the model's report" \
                $session $port - - - -]
            incr missed
            continue
        }
        incr compared
        foreach side {setup hold} index {1 4} {
            set flat_side  [lrange $values $index $index+2]
            set model_side [lrange [dict get $model $port] $index $index+2]
            set difference [slack_difference [lindex $flat_side 0] [lindex $model_side 0]]
            if {[lindex $flat_side 0] eq "INF" && [lindex $model_side 0] eq "INF"} {
                lappend lines [format "%-9s %-18s %-5s %10s %10s %10s  untimed" $session $port $side INF INF -]
                continue
            }
            set shown INF
            if {$difference ne "INF"} {
                set shown [format %.3f $difference]
            }
            set row [format "%-9s %-18s %-5s %10s %10s %10s" $session $port $side \
                [lindex $flat_side 0] [lindex $model_side 0] $shown]

            set new [largest $largest $difference]
            if {$new ne $largest} {
                set largest $new
                set worst "$port $side"
            }
            if {$difference ne "INF" && abs($difference) <= $limit} {
                lappend lines "$row  met"
                set new [largest $others $difference]
                if {$new ne $others} {
                    set others $new
                    set other_worst "$port $side"
                }
                continue
            }

            set entry [known_entry $session $port $side]
            if {$entry >= 0} {
                set item [lindex $known $entry]
                dict lappend item ports $port
                dict lappend item differences $difference
                lset known $entry $item
                set bound [dict get $item bound]
                set why [dict get $item cause]
                if {$difference ne "INF" && $difference * $bound > 0 && abs($difference) <= abs($bound)} {
                    lappend lines "$row  listed  $why"
                    incr listed
                    continue
                }
                set why "beyond the listed bound of $bound ps ($why)"
            } else {
                set why [cause $flat_side $model_side $difference]
            }
            lappend misses [list $session "$port $side" $why $shown]
            lappend lines "$row  MISSED  $why"
            incr missed
            set new [largest $others $difference]
            if {$new ne $others} {
                set others $new
                set other_worst "$port $side"
            }
        }
    }
    foreach port [dict keys $model] {
        if {![dict exists $flat $port]} {
            lappend misses [list $session $port "missing from the flat report" -]
            lappend lines [format "%-9s %-18s %-5s %10s %10s %10s  MISSED  missing from the flat report" \
                $session $port - - - -]
            incr missed
        }
    }
    incr listed_total $listed
    foreach name {largest others} {
        if {[set $name] ne "INF"} {
            set $name [format %.3f [set $name]]
        }
    }
    lappend rows [format "%-9s %6d %10s  %-22s %10s  %-22s %6d %6d" \
        $session $compared $largest $worst $others $other_worst $listed $missed]
}

# ----------------------------------------------------------------------------
# Stale entries
# ----------------------------------------------------------------------------

# An entry of a compared session that no difference over the limit used is
# stale, whether or not its pattern names a port.
set stale {}
set unjudged 0
foreach entry $known {
    dict with entry {
        if {"$mode $corner" ni $sessions} {
            incr unjudged
            continue
        }
        if {![llength $ports]} {
            lappend stale [format "%-9s %-18s %-5s %7s  line %d, no port differs by over %s ps" \
                "$mode $corner" $pattern $side $bound $line $limit]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set summary {}
lappend summary "Port slack of the Liberty model against the flat block (limit $limit ps)" ""
lappend summary [format "%-9s %6s %10s  %-22s %10s  %-22s %6s %6s" \
    Session Ports Largest "Worst port" Unlisted "Worst unlisted port" Listed Missed]
lappend summary [string repeat - 102]
lappend summary {*}$rows

# Differences found for each entry, smallest and largest, against its bound
set groups {}
foreach entry $known {
    dict with entry {
        if {![llength $ports]} continue
        set sizes [lmap difference $differences { expr {$difference eq "INF" ? "INF" : abs($difference)} }]
        set sizes [lsort -real [lsearch -all -inline -not $sizes INF]]
        set range [expr {[llength $sizes] ? [format "%6.1f to %6.1f" [lindex $sizes 0] [lindex $sizes end]] : "-"}]
        lappend groups [format "  %-9s %-12s %-5s %6d  %-16s %7s  %s" \
            "$mode $corner" $pattern $side [llength $ports] $range $bound $cause]
    }
}
if {[llength $groups]} {
    lappend summary "" "Differences by entry of [file tail $known_file] (ps)" ""
    lappend summary [format "  %-9s %-12s %-5s %6s  %-16s %7s  %s" Session Ports Check Found Range Bound Cause]
    lappend summary "  [string repeat - 100]" {*}$groups
}

# Misses grouped by cause, with the range of differences and the first
# few ports
set causes {}
foreach miss $misses {
    lassign $miss session port why shown
    dict lappend causes [list $session $why] [list $port $shown]
}
if {[dict size $causes]} {
    lappend summary "" "Misses by cause"
    dict for {group items} $causes {
        lassign $group session why
        set sizes [lmap item $items { expr {[string is double -strict [lindex $item 1]] ? abs([lindex $item 1]) : "INF"} }]
        set sizes [lsort -real [lsearch -all -inline -not $sizes INF]]
        set range ""
        if {[llength $sizes]} {
            set range [format " (%.1f to %.1f ps)" [lindex $sizes 0] [lindex $sizes end]]
        }
        set ports [lmap item [lrange $items 0 3] { lindex $item 0 }]
        if {[llength $items] > 4} {
            lappend ports "[expr {[llength $items] - 4}] more"
        }
        lappend summary "  $session, [llength $items]$range: $why" "    [join $ports {, }]"
    }
}
if {[llength $stale]} {
    lappend summary "" "Stale entries of [file tail $known_file]" {*}[lmap item $stale { string cat "  " $item }]
}
lappend summary "" "Sessions [llength $sessions], listed $listed_total, missed [llength $misses],\
    stale entries [llength $stale], entries of other sessions $unjudged"

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $summary \n]
puts $channel ""
puts $channel [format "%-9s %-18s %-5s %10s %10s %10s  %s" Session Port Side Flat Model Difference Result]
puts $channel [join $lines \n]
close $channel

puts [join $summary \n]
if {[llength $misses]} {
    puts stderr "check_timing_model: [llength $misses] misses over $limit ps, listed in $report"
}
if {[llength $stale]} {
    puts stderr "check_timing_model: [llength $stale] stale entries in [file tail $known_file]"
}
if {$failed} {
    puts stderr "check_timing_model: a report could not be read"
}
if {[llength $misses] || [llength $stale] || $failed} {
    exit 1
}
