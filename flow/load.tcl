# ============================================================================
# load.tcl    Kit views and the previous checkpoint of a stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $threads

set lib_dir $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

# The named corners of define_corners (slow, fast) are read side by side.
# With none, one corner given by its Liberty code is read on its own: SS
# (0.63 V and 100 C) unless another is named.
proc read_views {{corners {}} {code SS}} {
    global lib_dir macro_masters corner_libraries
    read_kit_lefs

    # The SRAM views are typical only and serve every corner under their derate.
    set codes {slow SS fast FF}
    foreach corner [expr {[llength $corners] ? $corners : [list $code]}] {
        set corner_code [expr {[llength $corners] ? [dict get $codes $corner] : $code}]
        set files {}
        foreach flavour {RVT LVT SLVT} {
            foreach group {SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                           AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
                lappend files $lib_dir/asap7sc7p5t_[format $group $flavour $corner_code]
            }
        }
        foreach macro $macro_masters {
            lappend files $lib_dir/$macro.lib
        }
        foreach file $files {
            if {[llength $corners]} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
        dict set corner_libraries $corner $files
    }
}

# With corners the constraints form the mode func, beside which the shift
# mode can be added.
proc read_stage {name {corners {}} {code SS}} {
    global build
    if {[llength $corners]} {
        define_corners {*}$corners
    }
    read_views $corners $code
    read_db $build/$name.odb
    if {[llength $corners]} {
        set_mode func
    }
    read_constraints $::env(FLOW_SDC)
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use
}

# Scan shift as a second mode at the same corners. Its hold checks differ
# from func, since every clock is created at its pin with aligned edges and
# the rx trees are shorter than core_clk's. Commands go back to func.
proc add_shift_mode {} {
    set_mode shift
    dict for {corner files} $::corner_libraries {
        define_scene shift_$corner -mode shift -liberty $files
    }
    read_constraints $::env(FLOW_SHIFT_SDC)
    hold_scan_enable_at_flops
    set_propagated_clock [all_clocks]
    set_mode func
}

# With scan_en held at 1 up to a clock gate's test enable, the timer passes
# no clock edge through the gate and its registers go untimed, where sign-off
# times them. In the flow the constant is therefore set on the flops' scan
# enables only, and the gates stay open to the timer.
proc hold_scan_enable_at_flops {} {
    set gates 0
    set enables {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
            lappend enables [$inst getName]/SE
        } elseif {[regexp {^ICG} $master]} {
            incr gates
        }
    }
    if {!$gates} return
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins $enables]
}

proc write_stage {name {def 0}} {
    global build
    write_db $build/$name.odb
    if {$def} {
        write_def $build/$name.def
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A query in the SDC that finds nothing stops the flow, where the timer would
# only warn and drop the constraint.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        puts stderr "constraints: $message"
        exit 1
    }
}

# Unclocked registers, unconstrained endpoints and ports, loops and dangling
# generated clocks stop the flow. A clock's own port and a pin that a path
# delay bounds (the resets) need nothing more.
proc check_constraints {name} {
    global build
    set report $build/reports/$name.check_setup.txt
    file mkdir [file dirname $report]
    check_setup -verbose > $report
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set gaps {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Warning: (.*)} $line -> heading]} {
            continue
        }
        set item [string trim $line]
        if {$item eq "" || $item in $sources} continue
        set objects [get_ports -quiet $item]
        if {![llength $objects]} {
            set objects [get_pins -quiet $item]
        }
        if {[llength $objects]} {
            sta::with_output_to_variable text {
                report_checks -through $objects -format end
            }
            if {[regexp {\((MET|VIOLATED)\)} $text] && [regexp {^There are \d+ (unconstrained|input|output)} $heading]} continue
        }
        lappend gaps "$heading $item"
    }
    close $channel
    if {[llength $gaps]} {
        puts stderr "constraints: check_setup finds gaps, see $report"
        foreach gap [lrange $gaps 0 9] { puts stderr "  $gap" }
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------

proc report_stage_timing {name} {
    global build
    set report $build/reports/$name.timing.txt
    file mkdir [file dirname $report]
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
    report_wns -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_wns -min -digits 1 >> $report
    report_tns -min -digits 1 >> $report
    report_wns -digits 1
    report_tns -digits 1
    report_wns -min -digits 1
}

# ----------------------------------------------------------------------------
# Database walks shared by the routed repair stage and later changes
# ----------------------------------------------------------------------------

# The cell that drives a net, or NULL where a port or nothing drives it
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Source of a data pin through buffers and inverters: an input port or the
# first other cell
proc data_source_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return $bterm }
            }
            return NULL
        }
        set inst [$driver getInst]
        if {![regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# The one flop whose D pin a net feeds, through buffers and inverters. Scan
# inputs are not counted, so that the answer stays once the chains stand.
proc sole_load_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { return NULL }
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master] && [[[lindex $loads 0] getMTerm] getName] eq "D"} { return $inst }
        if {![regexp {^(INV|BUF|HB)} $master]} { return NULL }
        set net [[$inst findITerm Y] getNet]
    }
    return NULL
}

proc is_filler {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

# Master, location and orientation of every cell but the fillers, by name
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        if {[is_filler $inst]} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Wire length and shape count of every routed net, by name
proc wire_states {} {
    set states {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set states [$net getName] [list [$wire getLength] [$wire length]]
        }
    }
    return $states
}

# Violations in a router report, which the router writes even when clean.
# A missing report, or one with text but no violation in it, is an error.
proc router_violations {report} {
    if {![file exists $report]} {
        error "no router report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set violations [regexp -all -line {^\s*violation type:} $text]
    if {!$violations && [string trim $text] ne ""} {
        error "router report $report not understood"
    }
    return $violations
}

# "KEY COUNT, ..." of a dictionary of counts, sorted by key
proc count_list {counts} {
    set items {}
    foreach {key count} [lsort -stride 2 -index 0 $counts] {
        lappend items "$key $count"
    }
    join $items ", "
}

# Parasitics of the routed database at both corners, written to
# $build/route_eco_CORNER.spef and read into each mode at that corner.
# The rules file holds one model (index 0), so both corners get the same
# wire values and differ in their cell libraries only.
proc extract_corners {} {
    global build platform_dir
    foreach corner {slow fast} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $build/route_eco_$corner.spef
        foreach scene [list $corner shift_$corner] {
            read_spef -corner $scene $build/route_eco_$corner.spef
        }
    }
}

# ----------------------------------------------------------------------------
# Floorplan steps that both variants share
# ----------------------------------------------------------------------------

# The M7 bands over the whole height of the die. The other port's buses use
# these tracks, so nothing of this block may enter.
proc cut_bands {block core_x0 core_w die_h} {
    global band_layer band_centres band_width
    set layer [[[ord::get_db] getTech] findLayer $band_layer]
    foreach centre $band_centres {
        set x0 [expr {$core_x0 + ($centre - $band_width / 2) * $core_w}]
        set x1 [expr {$core_x0 + ($centre + $band_width / 2) * $core_w}]
        odb::dbObstruction_create $block $layer [ord::microns_to_dbu $x0] 0 [ord::microns_to_dbu $x1] [ord::microns_to_dbu $die_h]
    }
}

# Every macro FIRM, R0 or MY, inside the core and clear of the others, and
# as many as the variant has; the stage stops otherwise.
proc check_macros {block count} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus FIRM
            lappend macros $inst
        }
    }
    set illegal {}
    set core [$block getCoreArea]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MY}} {
            lappend illegal "[$inst getName] is [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend illegal "[$inst getName] leaves the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set near [$other getBBox]
            if {[$box xMax] > [$near xMin] && [$near xMax] > [$box xMin] && [$box yMax] > [$near yMin] && [$near yMax] > [$box yMin]} {
                lappend illegal "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    if {[llength $macros] != $count || [llength $illegal]} {
        puts stderr "floorplan: [llength $macros] macros placed, [join [lrange $illegal 0 4] {; }]"
        exit 1
    }
}

# Tap and end cells, kept a halo away from the macros
proc place_taps {} {
    global tap_distance tap_master macro_halo
    tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
}
