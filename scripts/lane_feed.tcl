# ============================================================================
# lane_feed.tcl    Egress lane leaf edges and window paths
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

read_views {} $::env(FEED_CORNER)
read_db $::env(FEED_DB)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FEED_SPEF)

set core_clock [lindex [get_clocks core_clk] 0]
set period     [sta::time_sta_ui [$core_clock period]]
set half       [sta::time_sta_ui [lindex [$core_clock waveform] 1]]

# Early and late arrival of one edge at a pin, from the core_clk edge that
# makes it
proc edge_arrival {pin edge} {
    sta::with_output_to_variable text {
        report_arrival -digits 3 $pin
    }
    set pattern [expr {$edge eq "rise" ? {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} : {\(core_clk v\) r ---:--- f ([-\d.]+):([-\d.]+)}}]
    if {![regexp $pattern $text -> early late]} {
        puts stderr "lane_feed: no $edge arrival at $pin"
        exit 1
    }
    set offset [expr {$edge eq "rise" ? 0.0 : $::half}]
    list [expr {$early - $offset}] [expr {$late - $offset}]
}

# A number from a line of a path report
proc report_value {text label} {
    if {![regexp "\\n\\s*(\[-\\d.\]+)\\s+\[-\\d.\]+\\s+$label" $text -> value]} {
        puts stderr "lane_feed: no $label in the window path"
        exit 1
    }
    return $value
}

puts "Lane feed at $::env(FEED_CORNER), core period [format %.0f $period] ps"
puts [format "%-5s %-5s %-16s %-16s %-10s %-9s %-9s %-9s %s" Lane Check "Leaf rise" "Leaf fall" "Fall-rise" Shared Capture Credit Slack]
foreach lane {0 1} {
    lassign [edge_arrival tx_leaf_buffer$lane/Y rise] rise_early rise_late
    lassign [edge_arrival tx_leaf_buffer$lane/Y fall] fall_early fall_late
    set ports [get_ports "tx_data$lane* tx_valid$lane tx_frame$lane"]
    foreach check {max min} {
        sta::with_output_to_variable text {
            report_checks -to $ports -path_delay $check -format full_clock_expanded -digits 3
        }
        if {![regexp {\n\s*[-\d.]+\s+([-\d.]+) \^ tx_leaf_buffer\d/Y} $text -> shared]} {
            puts stderr "lane_feed: the lane $lane window path passes no leaf"
            exit 1
        }
        set shared [expr {$shared - ($check eq "min" ? $period : 0.0)}]
        set capture [report_value $text {clock network delay \(propagated\)}]
        set credit  [report_value $text {clock reconvergence pessimism}]
        if {![regexp {([-\d.]+)\s+slack \(} $text -> slack]} {
            puts stderr "lane_feed: no slack in the lane $lane window path"
            exit 1
        }
        puts [format "%-5d %-5s %6.1f : %6.1f  %6.1f : %6.1f  %+8.1f  %8.1f  %8.1f  %8.1f  %+7.1f" $lane \
                  [dict get {max setup min hold} $check] $rise_early $rise_late $fall_early $fall_late \
                  [expr {$fall_late - $rise_late}] $shared $capture [expr {abs($credit)}] $slack]
    }
}
