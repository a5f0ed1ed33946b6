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

proc connections {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $pins
}

proc netlist_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_filler $inst]} {
            dict set states [$inst getName] [connections $inst]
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

# The wires of every net whose pins changed are taken up, so that the
# router lays them anew rather than patch a wire that ends on a moved pin.
proc take_up_wires {nets_before} {
    set block [ord::get_db_block]
    set touched {}
    set nets_after [netlist_states]
    dict for {name pins} $nets_after {
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
        foreach {pin net} $pins { dict set touched $net 1 }
        if {[dict exists $nets_before $name]} {
            foreach {pin net} [dict get $nets_before $name] { dict set touched $net 1 }
        }
    }
    dict for {name pins} $nets_before {
        if {![dict exists $nets_after $name]} {
            foreach {pin net} $pins { dict set touched $net 1 }
        }
    }
    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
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

# Detailed routing of what the incremental global route left open, then
# plain fillers and the supply pins. The router's report must be empty.
proc route_changes {name} {
    global build
    set report $build/reports/$name.drc.txt
    file delete $report
    detailed_route -output_drc $report -droute_end_iter 64 -droute_time_limit 3600 -verbose 1
    filler_placement [filler_masters]
    global_connect
    if {![file exists $report]} {
        return "no router report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set violations [regexp -all -line {^\s*violation type:} $text]
    if {!$violations && [string trim $text] ne ""} {
        return "router report $report not understood"
    } elseif {$violations} {
        return "$violations violations left by the router"
    }
    return ""
}

proc count_list {counts} {
    set items {}
    foreach {key count} [lsort -stride 2 -index 0 $counts] {
        lappend items "$key $count"
    }
    join $items ", "
}
