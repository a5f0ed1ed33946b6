# ============================================================================
# route_eco.tcl    Timing repair on the extracted routed design
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set clock_tree_built 1
read_stage route {slow fast}
set_propagated_clock [all_clocks]
add_shift_mode

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Margins and scenes
# ----------------------------------------------------------------------------

set setup_margin 20
set hold_margin  10
set scenes {
    func  SS slow
    func  FF fast
    shift SS shift_slow
    shift FF shift_fast
}

# ----------------------------------------------------------------------------
# Parasitics and slack
# ----------------------------------------------------------------------------

proc worst_slacks {} {
    set slacks {}
    foreach {mode code scene} $::scenes {
        foreach delay {max min} {
            set slack [worst_slack -$delay -scene $scene]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                puts stderr "route_eco: no $delay slack in scene $scene ($slack)"
                exit 1
            }
            dict set slacks $scene $delay $slack
        }
    }
    return $slacks
}

# Worst hold endpoint of each scene, for the report
proc hold_ends {} {
    set ends {}
    foreach {mode code scene} $::scenes {
        set path [lindex [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        dict set ends $scene [get_full_name [get_property $path endpoint]]
    }
    return $ends
}

extract_corners
set slacks_before [worst_slacks]

# ----------------------------------------------------------------------------
# Egress lanes
# ----------------------------------------------------------------------------

proc clocks_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Each data port back to its flop, and each forwarded clock back to the leaf
# that clocks the lane's flops. Every cell found is kept as it stands, and
# the data nets are kept too, because hold repair pads a net between two
# kept cells unless the net itself is marked.
set kept_cells {}
set kept_nets {}
set data_ports 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^tx_(data|valid|frame|clk)[01]} $port -> kind]} continue
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend kept_cells $inst
        if {$kind eq "clk"} {
            if {[clocks_flop $net]} break
        } else {
            lappend kept_nets $net
            if {[regexp {^SDF} [[$inst getMaster] getName]]} break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$driver eq "NULL" || $depth == 16} {
        puts stderr "route_eco: no lane cell chain behind $port"
        exit 1
    }
    if {$kind ne "clk"} { incr data_ports }
}

set marked_again {}
foreach inst $kept_cells {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend marked_again [$inst getName]
    }
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
puts [format "route_eco: %d egress cells and %d data nets kept, %d cells marked here" \
          [llength $kept_cells] [llength $kept_nets] [llength $marked_again]]

# ----------------------------------------------------------------------------
# Layout before the repair
# ----------------------------------------------------------------------------

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

set cells_before [cell_states]
set wires_before [wire_states]
set nets_before {}
foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
        dict set nets_before [$inst getName] [signal_nets $inst]
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Both modes are loaded at both corners, so each repair is held to all four
# scenes at once. Hold repair takes further options from the build, where a
# tool needs them to pad only the ends that miss the margin.
set hold_options [expr {[info exists ::env(FLOW_ECO_HOLD_OPTIONS)] ? $::env(FLOW_ECO_HOLD_OPTIONS) : {}}]
remove_fillers
global_route -start_incremental

# Slews on the extracted wires: the scan enable tree kept a few inverters
# over the limit that the estimate at global route did not show.
repair_design -case_ports -slew_margin 5
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -verbose {*}$hold_options

# A scan link out of an egress flop hangs on the flop's kept data net, where
# hold repair cannot reach it. Each such link under the margin gets a hold
# cell in front of its SI pin alone, so that the data path keeps its cells
# and only loses the SI pin's load.
set link_cell BUFx2_ASAP7_75t_R
set links {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[get_property $pin lib_pin_name] ne "SI" || [[$inst findITerm SI] getNet] ni $kept_nets} continue
    dict set links [get_full_name $pin] $inst
}
set link_index 0
dict for {name inst} $links {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] -> x y
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    insert_buffer -load_pins [get_pins $name] -buffer_cell $link_cell \
        -location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]] \
        -buffer_name eco_link_hold$link_index -net_name eco_link_hold_net$link_index
    $inst setDoNotTouch $kept
    $net setDoNotTouch 1
    incr link_index
}
puts "route_eco: $link_index scan links out of egress flops padded"

# Unchanged cells are locked while the placer legalizes, so that only new
# and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set cells_after [cell_states]
set added {}
set removed {}
set resized {}
set moved {}
set touched_nets {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        dict incr added [lindex $state 0]
    } elseif {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
        dict incr resized "[lindex [dict get $cells_before $name] 0] to [lindex $state 0]"
    } elseif {$state ne [dict get $cells_before $name]} {
        lappend moved $name
    } else {
        continue
    }
    foreach net [signal_nets [$block findInst $name]] { dict set touched_nets $net 1 }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        dict incr removed [lindex $state 0]
        foreach net [dict get $nets_before $name] { dict set touched_nets $net 1 }
    }
}

# The wires of every net on a changed cell are taken up, so that the router
# lays them anew from their guides rather than patch a wire whose pins moved.
set destroyed 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "route_eco: wires of $destroyed nets taken up"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

global_route -end_incremental

set drc_report $build/reports/route_eco.drc.txt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit 3600 -verbose 1

# Plain fillers only, as in detailed routing
filler_placement [filler_masters]
global_connect

set wires_after [wire_states]
set rerouted 0
dict for {name state} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state} {
        incr rerouted
    }
}

extract_corners
set slacks_after [worst_slacks]
set ends_after [hold_ends]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set failures {}

if {[catch {router_violations $drc_report} violations]} {
    lappend failures $violations
    set violations unknown
} elseif {$violations} {
    lappend failures "$violations violations left by the router"
}

if {[catch {check_placement -verbose -report_file_name $build/reports/route_eco.placement.txt}]} {
    lappend failures "illegal placement, see $build/reports/route_eco.placement.txt"
}

# No new cell may have entered an egress chain.
set chain_cells {}
foreach bterm [$block getBTerms] {
    if {![regexp {^tx_(data|valid|frame)[01]} [$bterm getName]]} continue
    set net [$bterm getNet]
    while {[set driver [driver_of $net]] ne "NULL"} {
        set inst [$driver getInst]
        lappend chain_cells $inst
        if {[regexp {^SDF} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
}
foreach inst $chain_cells {
    if {$inst ni $kept_cells} {
        lappend failures "[$inst getName] entered an egress chain"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc total {counts} {
    tcl::mathop::+ 0 {*}[dict values $counts]
}

set report $build/reports/route_eco.changes.txt
set channel [open $report w]
puts $channel "Routed ECO of whitney_gmp, margins $setup_margin ps setup and $hold_margin ps hold"
puts $channel ""
puts $channel "Worst slack (ps)   Setup before  Setup after  Hold before  Hold after  Worst hold end after"
foreach {mode code scene} $scenes {
    puts $channel [format "%-5s %-2s           %12.1f %12.1f %12.1f %11.1f  %s" $mode $code \
                       [dict get $slacks_before $scene max] [dict get $slacks_after $scene max] \
                       [dict get $slacks_before $scene min] [dict get $slacks_after $scene min] \
                       [dict get $ends_after $scene]]
}
puts $channel ""
set changed [expr {[total $added] + [total $resized] + [llength $moved] + [total $removed] + $rerouted}]
if {$changed} {
    foreach line [list \
            [format "Cells added      %6d  %s" [total $added] [count_list $added]] \
            [format "Cells resized    %6d  %s" [total $resized] [count_list $resized]] \
            [format "Cells moved      %6d  %s" [llength $moved] [join [lrange $moved 0 19] ", "]] \
            [format "Cells removed    %6d  %s" [total $removed] [count_list $removed]] \
            [format "Nets rerouted    %6d" $rerouted]] {
        puts $channel [string trimright $line]
    }
} else {
    puts $channel "Nothing changed: no cell was added, resized, moved or removed, and no net was rerouted."
}
puts $channel [format "Egress cells     %6d  kept, behind %d data ports and both forwarded clocks" [llength $kept_cells] $data_ports]
puts $channel [format "  found marked   %6d" [expr {[llength $kept_cells] - [llength $marked_again]}]]
puts $channel [string trimright [format "  marked here    %6d  %s" [llength $marked_again] [join $marked_again ", "]]]
puts $channel [format "Egress nets      %6d  kept" [llength $kept_nets]]
puts $channel [format "Router violations %5s" $violations]
close $channel

set channel [open $report]
puts [read -nonewline $channel]
close $channel

write_stage eco 1

if {[llength $failures]} {
    foreach failure $failures { puts stderr "route_eco: $failure" }
    exit 1
}
