# ============================================================================
# common.tcl    Bookkeeping shared by the ECO's layout stages
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

set eco_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Cells and wires
# ----------------------------------------------------------------------------

proc is_filler {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

# Master, location and orientation of every cell but the fillers
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_filler $inst]} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc wire_states {} {
    set states {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set states [$net getName] [list [$wire getLength] [$wire length]]
        }
    }
    return $states
}

# Start cells are the cells of the release 1.0 database, fillers aside.
# Each is locked while the placer legalizes, so that only new cells move.
proc legalize_new_cells {start_cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Start cells compared by location and orientation, whatever their master
proc start_cell_changes {start_cells} {
    set block [ord::get_db_block]
    set moved {}
    set resized {}
    set removed {}
    dict for {name state} $start_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend removed $name
            continue
        }
        lassign $state master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $name
        }
    }
    return [list $moved $resized $removed]
}

proc start_cell_failures {moved resized removed} {
    set failures {}
    foreach {list what} [list $moved moved $resized resized $removed removed] {
        if {[llength $list]} {
            lappend failures "[llength $list] start cells $what: [lrange $list 0 9]"
        }
    }
    return $failures
}

# Pins of every signal net, cell and pin names sorted
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# Only the nets that gained or lost a pin have their wires taken up, so
# that the router lays them anew rather than patch a wire that ends on a
# moved pin. Every other wire, the clock tree's too, stays as it is.
proc take_up_wires {pins_before} {
    set block [ord::get_db_block]
    set touched {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    set destroyed 0
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return [list [dict size $touched] $destroyed]
}

proc count_rerouted {wires_before} {
    set rerouted 0
    dict for {name state} [wire_states] {
        if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state} {
            incr rerouted
        }
    }
    return $rerouted
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The wires of the nets whose pins changed are taken up, the incremental
# global route is closed, and the detailed router lays what it left open.
# Plain fillers and the supply pins follow. Returns the nets touched, the
# wires taken up, the nets rerouted and a failure, empty when the router's
# report is empty.
proc route_changes {name pins_before wires_before} {
    global build
    lassign [take_up_wires $pins_before] touched destroyed
    global_route -end_incremental
    set report $build/reports/$name.drc.txt
    file delete $report
    detailed_route -output_drc $report -droute_end_iter 64 -droute_time_limit 3600 -verbose 1
    filler_placement [filler_masters]
    global_connect
    set rerouted [count_rerouted $wires_before]
    set failure ""
    if {![file exists $report]} {
        set failure "no router report $report"
    } else {
        set channel [open $report]
        set text [read $channel]
        close $channel
        set violations [regexp -all -line {^\s*violation type:} $text]
        if {!$violations && [string trim $text] ne ""} {
            set failure "router report $report not understood"
        } elseif {$violations} {
            set failure "$violations violations left by the router"
        }
    }
    list $touched $destroyed $rerouted $failure
}

proc count_list {counts} {
    set items {}
    foreach {key count} [lsort -stride 2 -index 0 $counts] {
        lappend items "$key $count"
    }
    join $items ", "
}
