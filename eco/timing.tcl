# ============================================================================
# timing.tcl    Changed registers of the Cm mend at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]
source $::env(ECO_CHANGE_LIST)

# One corner a session, SS or FF, with the constraints' derates, at the
# period in CORE_PERIOD_PS. The change stage has placement parasitics only;
# the final stage its extraction.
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
# Changed registers, by group
# ----------------------------------------------------------------------------

set groups {
    cm_current  u_gmp_positions.cm_current*
    cm_frame    u_gmp_positions.cm_frame*
    cm_offset   u_gmp_positions.cm_offset*
    acc         u_gmp_positions.acc*
    group_data  u_gmp_positions.group_data*
    p_client    u_gmp_positions.p_client*
    param       u_core_registers.simple_read_q*
}

set name [expr {[info exists ::env(ECO_TIMING_NAME)] ? $::env(ECO_TIMING_NAME) : "timing_${stage}_$corner"}]
set report $build/reports/$name.txt
set channel [open $report w]
puts $channel [format "%-12s %-4s %10s %10s  %s" registers corner "setup (ps)" "hold (ps)" result]
set missed 0
foreach {group pattern} $groups {
    set pins [get_pins -quiet "$pattern/D"]
    if {![llength $pins]} {
        puts stderr "timing: no D pin of $pattern"
        exit 1
    }
    set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -to $pins -path_delay min] 0] slack]
    set result [expr {$setup < 0 || $hold < 0 ? "MISSED" : "met"}]
    puts $channel [format "%-12s %-4s %10.1f %10.1f  %s" $group $corner $setup $hold $result]
    if {$result eq "MISSED"} {
        incr missed
    }
}

set outputs {}
foreach {spare master pins serves distance} $cells {
    lappend outputs [get_pins $spare/Y]
}
set worst [find_timing_paths -through $outputs -path_delay max -group_path_count 1]
if {[llength $worst]} {
    puts $channel [format "%-12s %-4s %10.1f" "spares" $corner [get_property [lindex $worst 0] slack]]
} else {
    puts $channel [format "%-12s %-4s %10s" "spares" $corner "no path"]
}

# Slew and capacitance limits, over the whole design
sta::with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -violators
}
set over [regexp -all -line {VIOLATED} $limits]
puts $channel [format "%-12s %-4s %10d  %s" "limits" $corner $over [expr {$over ? "MISSED" : "met"}]]
if {$over} {
    incr missed
}
close $channel
puts $limits

report_checks -through $outputs -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -through $outputs -path_delay min -group_path_count 3 -digits 1 >> $report
puts [exec sed -n {1,8p} $report]
# The change stage is accepted here; the routed database is judged by the
# sign-off command, and its report serves the run records.
if {$missed && $stage ne "final"} {
    puts stderr "timing: $missed groups of changed registers miss at $corner"
    exit 1
} elseif {$missed} {
    puts "timing: $missed groups of changed registers below 0 at $corner in the flow's extraction"
}
