# ============================================================================
# timing.tcl    Changed paths through the spares at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] change_list.tcl]

# One corner a session, SS or FF, with the constraints' derates. The change
# stage has placement parasitics only; the final stage its extraction.
set corner $::env(ECO_TIMING_CORNER)
set stage  $::env(ECO_TIMING_STAGE)
set clock_tree_built 1

read_stage $stage {} $corner
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
    read_spef $build/final.spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Changed registers and the spares' outputs
# ----------------------------------------------------------------------------

set name [expr {[info exists ::env(ECO_TIMING_NAME)] ? $::env(ECO_TIMING_NAME) : "timing_${stage}_$corner"}]
set report $build/reports/$name.txt
set channel [open $report w]
puts $channel [format "%-12s %-4s %10s %10s  %s" register corner "setup (ps)" "hold (ps)" result]
set missed 0
dict for {register flop} $registers {
    set pin [get_pins "[string map {[ \\[ ] \\]} $flop]/D"]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    set result [expr {$setup < 0 || $hold < 0 ? "MISSED" : "met"}]
    puts $channel [format "%-12s %-4s %10.1f %10.1f  %s" $register $corner $setup $hold $result]
    if {$result eq "MISSED"} {
        incr missed
    }
}

set outputs {}
foreach {name master pins} $cells {
    lappend outputs [get_pins $name/Y]
}
# On the start database the spares drive nothing, and no path runs through.
set worst [find_timing_paths -through $outputs -path_delay max -group_path_count 1]
if {[llength $worst]} {
    puts $channel [format "%-12s %-4s %10.1f" "spares" $corner [get_property [lindex $worst 0] slack]]
} else {
    puts $channel [format "%-12s %-4s %10s" "spares" $corner "no path"]
}
close $channel

report_checks -through $outputs -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -through $outputs -path_delay min -group_path_count 3 -digits 1 >> $report
puts [exec sed -n {1,5p} $report]
if {$missed} {
    puts stderr "timing: $missed changed registers miss at $corner"
    exit 1
}
