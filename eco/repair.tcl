# ============================================================================
# repair.tcl    Timing repair of the ECO with every start cell in place
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
read_stage eco_change {slow fast}
set_propagated_clock [all_clocks]
add_shift_mode
set block [ord::get_db_block]

set start_cells {}
set channel [open $build/start_cells.txt]
foreach line [split [string trimright [read $channel]] \n] {
    dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $channel

# ----------------------------------------------------------------------------
# Margins and scenes
# ----------------------------------------------------------------------------

# The margins of release 1.0's routed repair
set setup_margin 20
set hold_margin  10
set scenes {
    func  SS slow
    func  FF fast
    shift SS shift_slow
    shift FF shift_fast
}

proc extract_corners {} {
    global build platform_dir
    foreach corner {slow fast} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $build/eco_$corner.spef
        foreach scene [list $corner shift_$corner] {
            read_spef -corner $scene $build/eco_$corner.spef
        }
    }
}

proc scene_slacks {} {
    set slacks {}
    foreach {mode code scene} $::scenes {
        foreach delay {max min} {
            set slack [worst_slack -$delay -scene $scene]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                puts stderr "eco_repair: no $delay slack in scene $scene ($slack)"
                exit 1
            }
            dict set slacks $scene $delay $slack
        }
    }
    return $slacks
}

extract_corners
set slacks_before [scene_slacks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Start cells are kept as they are: the repair may buffer their nets but
# never resizes or moves them, and the placer legalizes with them locked.
set cells_before [cell_states]
set pins_before [net_pins]
set wires_before [wire_states]
set marked {}
dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend marked $inst
    }
}

set hold_options [expr {[info exists ::env(FLOW_ECO_HOLD_OPTIONS)] ? $::env(FLOW_ECO_HOLD_OPTIONS) : {}}]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -verbose {*}$hold_options
legalize_new_cells $start_cells

foreach inst $marked {
    $inst setDoNotTouch 0
}

set failures {}
lassign [route_changes eco_repair $pins_before $wires_before] touched destroyed rerouted routing
if {$routing ne ""} {
    lappend failures $routing
}

if {[catch {check_placement -verbose -report_file_name $build/reports/eco_repair.placement.txt}]} {
    lappend failures "illegal placement, see $build/reports/eco_repair.placement.txt"
}

extract_corners
set slacks_after [scene_slacks]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Moves are counted by location, whatever the master, so that a start cell
# resized and pushed aside is never reported as resized only.
lassign [start_cell_changes $start_cells] moved resized removed
lappend failures {*}[start_cell_failures $moved $resized $removed]

set added {}
set eco_resized {}
dict for {name state} [cell_states] {
    if {![dict exists $cells_before $name]} {
        dict incr added [lindex $state 0]
    } elseif {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
        dict incr eco_resized "[lindex [dict get $cells_before $name] 0] to [lindex $state 0]"
    }
}

set report [open $build/reports/eco_repair.txt w]
puts $report "Timing repair of the ECO, margins $setup_margin ps setup and $hold_margin ps hold"
puts $report ""
puts $report "Worst slack (ps)   Setup before  Setup after  Hold before  Hold after"
foreach {mode code scene} $scenes {
    puts $report [format "%-5s %-2s           %12.1f %12.1f %12.1f %11.1f" $mode $code \
                      [dict get $slacks_before $scene max] [dict get $slacks_after $scene max] \
                      [dict get $slacks_before $scene min] [dict get $slacks_after $scene min]]
}
puts $report ""
puts $report [string trimright [format "Cells added      %6d  %s" [tcl::mathop::+ 0 {*}[dict values $added]] [count_list $added]]]
puts $report [string trimright [format "New cells resized%6d  %s" [tcl::mathop::+ 0 {*}[dict values $eco_resized]] [count_list $eco_resized]]]
puts $report [format "Start cells      %6d  moved %d, resized %d, removed %d" [dict size $start_cells] \
                  [llength $moved] [llength $resized] [llength $removed]]
puts $report [format "Nets touched     %6d  wires taken up %d, nets rerouted %d" $touched $destroyed $rerouted]
foreach failure $failures {
    puts $report "FAILED  $failure"
}
close $report

if {[llength $failures]} {
    foreach failure $failures {
        puts stderr "eco_repair: $failure"
    }
    exit 1
}
puts "eco_repair: [tcl::mathop::+ 0 {*}[dict values $added]] cells added, $rerouted nets rerouted"
write_stage eco 1
