# ============================================================================
# floorplan_b.tcl    Derivative B in release 2.0's outline and pins
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_views
read_verilog $::env(FLOW_NETLIST)
link_design whitney_gmp
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} { ord::dbu_to_microns $value }
proc snap {value step} { expr {round($value / $step) * $step} }

# ----------------------------------------------------------------------------
# Outline, rows, tracks and pins
# ----------------------------------------------------------------------------

# The start plan holds 2.0's die, rows, tracks and pins, and the macros other
# than the capture store at 2.0's places. Reading it, not deriving the pins
# from the capture row, keeps every pin where 2.0 has it.
read_def -floorplan_initialize $start_plan
set_routing_layers -signal $signal_layers -clock $clock_layers

set die     [$block getDieArea]
set core    [$block getCoreArea]
set die_w   [um [$die xMax]]
set die_h   [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_w [um [$site getWidth]]
set row_h  [um [$site getHeight]]
puts [format "floorplan: die %.3f x %.3f um from %s, capture plan %s" $die_w $die_h $start_plan $capture_plan]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    puts stderr "floorplan: [llength $unplaced] pins not in $start_plan, such as [lindex $unplaced 0]"
    exit 1
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The plan's rows are 2.0's, already cut around 2.0's eight capture macros.
# Each row is laid again over the whole core width, at the plan's height and
# orientation, and the taps cut them around B's own macros below.
set site_dbu [$site getWidth]
set sites    [expr {round($core_w / $site_w)}]
set orients  [dict create]
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {[dict exists $orients $y] && [dict get $orients $y] ne [$row getOrient]} {
        puts stderr "floorplan: rows at y = [um $y] um differ in orientation"
        exit 1
    }
    dict set orients $y [$row getOrient]
    odb::dbRow_destroy $row
}
set heights [lsort -integer [dict keys $orients]]
if {[llength $heights] != round($core_h / $row_h)} {
    puts stderr "floorplan: the plan has rows at [llength $heights] heights, the core [expr {round($core_h / $row_h)}]"
    exit 1
}
set index 0
foreach y $heights {
    odb::dbRow_create $block ROW_$index $site [$core xMin] $y [dict get $orients $y] HORIZONTAL $sites $site_dbu
    incr index
}
puts [format "floorplan: %d rows of %d sites over the core" $index $sites]

# ----------------------------------------------------------------------------
# M7 bands
# ----------------------------------------------------------------------------

cut_bands $block $core_x0 $core_w $die_h

# ----------------------------------------------------------------------------
# Capture banks
# ----------------------------------------------------------------------------

# The capture macros are the block instances of the capture store, which the
# plan leaves out.
set capture {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_frame_capture.* [$inst getName]]} {
        lappend capture [$inst getName]
    }
}
set capture [lsort -dictionary $capture]
if {[llength $capture] != 4} {
    puts stderr "floorplan: [llength $capture] capture macros, want 4"
    exit 1
}
set master [[[$block findInst [lindex $capture 0]] getMaster] getName]
set width  [um [[$db findMaster $master] getWidth]]
set height [um [[$db findMaster $master] getHeight]]
set pair_w [expr {2 * $width + $capture_channel}]

# Two banks face each other over their pin channel, flush with the south edge.
proc place_pair {names x} {
    global core_y0 width capture_channel
    place_macro -macro_name [lindex $names 0] -location [list $x $core_y0] -orientation MY
    place_macro -macro_name [lindex $names 1] -location [list [expr {$x + $width + $capture_channel}] $core_y0] -orientation R0
}

switch $capture_plan {
    row {
        # The delay line moves above the row, at 2.0's column and rule,
        # before the row takes its old place.
        set capture_top [expr {$core_y0 + $height}]
        set delay_line {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match u_delay_line.* [$inst getName]]} {
                lappend delay_line [$inst getName]
            }
        }
        set delay_line [lsort -dictionary $delay_line]
        set line_master [$db findMaster [[[$block findInst [lindex $delay_line 0]] getMaster] getName]]
        set line_h [um [$line_master getHeight]]
        set x [snap [expr {$core_x0 + $delay_line_x * $core_w - [um [$line_master getWidth]] / 2}] $site_w]
        set y [snap [expr {($capture_top + $core_y1) / 2 - 1.5 * $line_h}] $row_h]
        foreach name $delay_line {
            [$block findInst $name] setPlacementStatus NONE
        }
        foreach name $delay_line {
            place_macro -macro_name $name -location [list $x $y] -orientation R0
            set y [expr {$y + $line_h}]
        }

        # Both pairs side by side in the middle of the south edge
        set x [snap [expr {$core_x0 + ($core_w - 2 * $pair_w - $capture_gap) / 2}] $site_w]
        place_pair [lrange $capture 0 1] $x
        place_pair [lrange $capture 2 3] [expr {$x + $pair_w + $capture_gap}]
    }
    split {
        # One pair under each half, the other macros at 2.0's places
        foreach {first second} $capture left $capture_split_x {
            place_pair [list $first $second] [snap [expr {$core_x0 + $left}] $site_w]
        }
    }
    default {
        puts stderr "floorplan: capture plan $capture_plan is neither row nor split"
        exit 1
    }
}

# Every macro R0 or MY, inside the core and clear of the others
check_macros $block 11

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

place_taps

write_stage floorplan 1
