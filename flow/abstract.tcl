# ============================================================================
# abstract.tcl    LEF abstract of the block with the M7 bands open
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_views
read_db $build/final.odb

set block [ord::get_db_block]
set views $::env(VIEW_DIR)
set name  $::env(VIEW_NAME)

# The band blockages would be written as obstructions, and the other port's
# buses must pass there. This session is never saved, so they are removed.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $band_layer} {
        lappend bands [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        odb::dbObstruction_destroy $obstruction
    }
}
if {[llength $bands] != [llength $band_centres]} {
    puts stderr "abstract: [llength $bands] M7 bands found, want [llength $band_centres]"
    exit 1
}

write_abstract_lef $views/$name.lef

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# No pin or obstruction of the abstract on M7 inside a band
set layer ""
set blocked 0
set channel [open $views/$name.lef]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {$layer ne $band_layer || ![regexp {^\s*RECT\s+(\S+)\s+\S+\s+(\S+)} $line -> x0 x1]} continue
    foreach band $bands {
        if {$x1 > [lindex $band 0] && $x0 < [lindex $band 1]} {
            incr blocked
        }
    }
}
close $channel
if {$blocked} {
    puts stderr "abstract: $blocked M7 shapes inside the bands"
    exit 1
}
