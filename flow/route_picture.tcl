# ============================================================================
# route_picture.tcl    Congestion map of the global route
# ============================================================================
# openroad -no_init -exit flow/route_picture.tcl   (PICTURE_DEF, PICTURE_GCELLS,
# PICTURE_FILE set)

source [file join [file dirname [info script]] settings.tcl]

read_kit_lefs
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# Gcells
# ----------------------------------------------------------------------------

# The router's capacity and use of each gcell, as route_global wrote them,
# since this viewer can't read the router's database. Use includes the
# blockages, so macros and the M7 bands show full.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
}
$grid resetGrid
set channel [open $::env(PICTURE_GCELLS)]
while {[gets $channel line] >= 0} {
    set values [lassign $line name]
    if {$name in {x y}} {
        set step [expr {[lindex $values 1] - [lindex $values 0]}]
        $grid addGridPattern[string toupper $name] [lindex $values 0] [llength $values] $step
        continue
    }
    set layer [$tech findLayer $name]
    set y 0
    foreach cell [lassign $values x] {
        lassign [split $cell /] capacity usage
        $grid setCapacity $layer $x $y $capacity
        $grid setUsage $layer $x $y $usage
        incr y
    }
}
close $channel

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set picture_file $::env(PICTURE_FILE)
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -width 900 $::picture_file
} false
