# ============================================================================
# route_detail.tcl    Detailed routes, fill and supply connections
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set clock_tree_built 1
read_stage route_global
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# A route that has not closed within the hour stops with its violations left,
# and the count below fails the stage.
set drc_report $build/reports/route_detail.drc.txt
detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit 3600 -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, since decap cells added after routing can break the
# spacing to wires.
filler_placement [filler_masters]
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set violations [router_violations $drc_report]
puts "route_detail: $violations violations left by the router"

if {[catch {check_placement -verbose -report_file_name $build/reports/route_detail.placement.txt}]} {
    puts stderr "route_detail: illegal placement, see $build/reports/route_detail.placement.txt"
    exit 1
}

set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}

# No wire of this block in an M7 band
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $band_layer} {
        lappend bands [list [$box xMin] [$box xMax]]
    }
}
set intruders {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        if {$band_layer ni $layers} continue
        foreach band $bands {
            if {[$shape xMax] > [lindex $band 0] && [$shape xMin] < [lindex $band 1]} {
                lappend intruders [$net getName]
            }
        }
    }
}

write_stage route 1

if {$violations || $loose || [llength $intruders]} {
    puts stderr "route_detail: $violations violations, $loose supply pins loose, band entered by [lrange [lsort -unique $intruders] 0 9]"
    exit 1
}
