# ============================================================================
# picture.tcl    Close-up of the ECO's spare gates and rerouted nets
# ============================================================================
# openroad -no_init -exit eco/picture.tcl   (PICTURE_DEF, PICTURE_NETS,
# PICTURE_FILE and ECO_CHANGE_LIST set)

source [file join [file dirname [info script]] .. flow settings.tcl]
source $::env(ECO_CHANGE_LIST)

read_kit_lefs
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set channel [open $::env(PICTURE_NETS)]
set rerouted [split [string trim [read $channel]] \n]
close $channel

# Spares taken by the change, and the box around them with 5 um to spare
set used [lsort -unique [lmap {name master pins serves distance} $cells {set name}]]
set box {}
foreach name $used {
    set cell [[$block findInst $name] getBBox]
    if {![llength $box]} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                  [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
}
set units [$block getDefUnits]
set zoom [lmap value $box margin {-5 -5 5 5} {expr {double($value) / $units + $margin}}]
puts "picture: [llength $used] spare gates and [llength $rerouted] nets marked"

set picture_file $::env(PICTURE_FILE)
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name $::used {
        select -type Inst -name $name -highlight 2
    }
    foreach name $::rerouted {
        select -type Net -name $name -highlight 4
    }
    save_image -area $::zoom -width 900 $::picture_file
} false
