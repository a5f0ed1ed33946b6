# ============================================================================
# path_classes.tcl    Worst func paths of a stage, sorted by class
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

set database $::env(CLASS_DB)
set corner   $::env(CLASS_CORNER)
# Paths with less slack than this are counted as near-failing
set near     [expr {[info exists ::env(CLASS_NEAR)] ? $::env(CLASS_NEAR) : 50.0}]

read_views {} $corner
read_db $database
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLASS_SPEF)]} {
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# The first pattern that matches the endpoint, else the startpoint, names
# the class. Paths between different clocks are crossings.
set classes {
    egress      {^tx_(data|valid|frame)}
    ports       {^(axi_|trig_|scan_|core_rst_n|axi_rst_n)}
    recurrences {^u_(eth_fcs_check|pcs_descrambler|pcs_block_sync|gmp_overhead|gmp_positions|client_compactor|pcs_decoder)\.}
    counters    {^u_(event_counters|counter_history)\.}
    injector    {^u_error_injector\.}
    capture     {^u_frame_capture\.}
    registers   {^u_(core_registers|axi_lite_slave|domain_handshake_axi|domain_handshake_core)\.}
    lanes       {^u_(rx_lane|ingress|delay_line|egress)}
}

proc class_of {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set launch  [get_full_name [get_property $path startpoint_clock]]
    set capture [get_full_name [get_property $path endpoint_clock]]
    if {$launch ne $capture && ![string match tx_clk* $capture]} {
        return crossings
    }
    foreach point [list $end $start] {
        foreach {name pattern} $::classes {
            if {[regexp $pattern $point]} { return $name }
        }
    }
    return other
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Path classes of [file tail $database] at $corner, func, near-failing under $near ps\n"
foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set paths [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 \
                   -slack_max $near -sort_by_slack]
    set found {}
    foreach path $paths {
        set class [class_of $path]
        dict lappend found $class $path
    }
    puts [format "%-6s %-12s %8s %10s  %s" Check Class Paths "Worst ps" "Worst path"]
    puts [string repeat - 110]
    foreach class [concat [dict keys $classes] crossings other] {
        if {![dict exists $found $class]} {
            puts [format "%-6s %-12s %8d %10s  %s" $check $class 0 - -]
            continue
        }
        set list [dict get $found $class]
        set worst [lindex $list 0]
        puts [format "%-6s %-12s %8d %10.1f  %s -> %s" $check $class [llength $list] \
                  [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
                  [get_full_name [get_property $worst endpoint]]]
    }
    puts ""
}

# ----------------------------------------------------------------------------
# Capture macros
# ----------------------------------------------------------------------------

# Writes end at the capture macros' inputs, reads start at their outputs.
set capture_macros [lsearch -all -inline -glob [lmap cell [get_cells -hierarchical -filter is_memory] { get_full_name $cell }] u_frame_capture.*]
if {![llength $capture_macros]} {
    puts stderr "path_classes: no capture macro found"
    exit 1
}
set write_pins [get_pins -quiet [lmap cell $capture_macros { string cat $cell /* }] -filter "direction == input"]
set read_pins  [get_pins -quiet [lmap cell $capture_macros { string cat $cell /* }] -filter "direction == output"]
puts [format "Capture macros: %d\n" [llength $capture_macros]]
puts [format "%-6s %-12s %10s  %s" Check Paths "Worst ps" "Worst path"]
puts [string repeat - 110]
foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    foreach {kind option pins} [list write -to $write_pins read -through $read_pins] {
        set path [lindex [find_timing_paths -path_delay $delay $option $pins -sort_by_slack] 0]
        if {$path eq ""} {
            puts stderr "path_classes: no capture $kind path"
            exit 1
        }
        puts [format "%-6s %-12s %10.1f  %s -> %s" $check "capture $kind" [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
