# ============================================================================
# route_global.tcl    Global routes, antennas and timing after them
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# Port delays are taken against the built tree. Hold is repaired at the fast
# corner too, where the scan inputs into the rx capture flops bind.
set clock_tree_built 1
read_stage cts {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# M2 and M3 hold the pin access beside the delay line and the capture
# channels, so they keep spare tracks for the detailed router. M6 already
# loses a seventh of its tracks to the straps and carries the west-to-east
# buses, and M7 loses a third to the bands, so neither is cut further.
set layer_adjustments {
    M2 0.30
    M3 0.20
    M4 0.10
    M5 0.10
    M6 0.00
    M7 0.00
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

file mkdir $build/reports
global_route -allow_congestion -verbose -congestion_report_file $build/reports/route_global.congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF holds no antenna rules, so the check is expected to pass
# untouched. A repair would add cells, so the routes are brought up to date.
if {[check_antennas -report_file $build/reports/route_global.antenna.txt]} {
    global_route -start_incremental
    repair_antennas -ratio_margin 30
    detailed_placement
    global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

proc report_route_timing {report} {
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
    foreach delay {max min} {
        report_worst_slack -$delay -digits 1 >> $report
        report_tns -$delay -digits 1 >> $report
    }
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

estimate_parasitics -global_routing
report_route_timing $build/reports/route_global.unrepaired.timing.txt

# The scan enable tree's inverters came out up to 18 ps over the 320 ps
# slew limit once routed and extracted. scan_en is constant in both modes,
# so its tree is repaired only when asked, and with a margin.
global_route -start_incremental
repair_design -case_ports -slew_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold

# Shift hold on the routes, func still loaded beside it
add_shift_mode
estimate_parasitics -global_routing
repair_timing -hold
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Overflow per layer, from the grid that the router left in the database. A
# cell's use counts blockages, so the bands show full and never over.
set grid   [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set overflow 0
set channel [open $build/route_global.gcells w]
puts $channel "x $grid_x"
puts $channel "y $grid_y"
foreach name [dict keys $layer_adjustments] {
    set layer [$tech findLayer $name]
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
        set column {}
        for {set y 0} {$y < [llength $grid_y]} {incr y} {
            set capacity [$grid getCapacity $layer $x $y]
            set usage [$grid getUsage $layer $x $y]
            if {$usage > $capacity} {
                set overflow [expr {$overflow + $usage - $capacity}]
            }
            lappend column [format %g/%g $capacity $usage]
        }
        puts $channel "$name $x $column"
    }
}
close $channel
puts [format "route_global: overflow %g tracks" $overflow]

# No guide of this block may enter an M7 band. Guides cover whole routing
# cells, so a cell that only straddles a band edge is left to the detailed
# route's exact check of the wires.
set gcell_pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $band_layer} {
        lappend bands [list [expr {[$box xMin] + $gcell_pitch}] [expr {[$box xMax] - $gcell_pitch}]]
    }
}
set intruders {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne $band_layer} continue
        set box [$guide getBox]
        foreach band $bands {
            if {[$box xMax] > [lindex $band 0] && [$box xMin] < [lindex $band 1]} {
                lappend intruders [$net getName]
            }
        }
    }
}
if {[llength $bands] != [llength $band_centres] || [llength $intruders]} {
    puts stderr "route_global: [llength $bands] bands, entered by [lrange [lsort -unique $intruders] 0 9]"
    exit 1
}

estimate_parasitics -global_routing
report_route_timing $build/reports/route_global.timing.txt
write_stage route_global 1

# Detailed routing starts only from a route without overflow.
if {$overflow > 0} {
    puts stderr "route_global: $overflow tracks of overflow, see $build/reports/route_global.congestion.rpt"
    exit 1
}
