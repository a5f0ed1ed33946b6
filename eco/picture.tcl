# ============================================================================
# picture.tcl    Layout picture of the ECO with its new cells marked
# ============================================================================
# openroad -no_init -exit eco/picture.tcl   (PICTURE_DEF, PICTURE_START,
# PICTURE_FILE and PICTURE_ZOOM_FILE set)

source [file join [file dirname [info script]] .. flow settings.tcl]

read_kit_lefs
read_def $::env(PICTURE_DEF)

# Cells absent from the start list are the ECO's.
set start_cells {}
set channel [open $::env(PICTURE_START)]
foreach line [split [string trimright [read $channel]] \n] {
    dict set start_cells [lindex $line 0] 1
}
close $channel

set block [ord::get_db_block]
set new_cells {}
set box {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells [$inst getName]
        set cell [$inst getBBox]
        if {![llength $box]} {
            set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                      [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
}

# The close-up holds the new cells with 5 um around them.
set units [$block getDefUnits]
set zoom [lmap value $box margin {-5 -5 5 5} {expr {double($value) / $units + $margin}}]
puts "picture: [llength $new_cells] new cells marked"

set picture_file $::env(PICTURE_FILE)
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name $::new_cells {
        select -type Inst -name $name -highlight 2
    }
    save_image -width 900 $::picture_file
    save_image -area $::zoom -width 900 $::env(PICTURE_ZOOM_FILE)
} false
