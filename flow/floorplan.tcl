# ============================================================================
# floorplan.tcl    Outline, macros, taps, blockages and pins
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_views
read_verilog $::env(FLOW_NETLIST)
link_design whitney_gmp
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Area of every register as its scan twin, which the swap after the floorplan
# puts in.
set cell_area  0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_w     [um [$site getWidth]]
set row_h      [um [$site getHeight]]
if {[llength $core_size] == 2} {
    lassign $core_size core_w core_h
} else {
    set core_area [expr {($cell_area * (1 + $repair_growth) + $macro_area) / $utilization}]
    set core_w    [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_w]
    set core_h    [snap [expr {$core_area / $core_w}] $row_h]
}
set die_w      [expr {$core_w + 2 * $core_margin}]
set die_h      [expr {$core_h + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_w $core_h]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_w}]
set core_y1 [expr {$core_margin + $core_h}]

# ----------------------------------------------------------------------------
# M7 bands
# ----------------------------------------------------------------------------

cut_bands $block $core_x0 $core_w $die_h

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc width_of {master} { um [[$::db findMaster $master] getWidth] }
proc height_of {master} { um [[$::db findMaster $master] getHeight] }

# Two macros facing each other over their pin channel, left edge at x
proc place_pair {names master x y channel} {
    set width [width_of $master]
    place_macro -macro_name [lindex $names 0] -location [list $x $y] -orientation MY
    place_macro -macro_name [lindex $names 1] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
    expr {2 * $width + $channel}
}

# Capture store: four facing pairs flush with the south edge, the slack of the
# width going to the pin channels
set capture [macros_of fakeram_256x64]
set width   [width_of fakeram_256x64]
set channel [expr {floor(($core_w - 8 * $width) / 4.0 / $site_w) * $site_w}]
if {[llength $capture] != 8 || $channel < $pin_channel} {
    puts stderr "floorplan: [llength $capture] capture macros and a channel of $channel um, want 8 and $pin_channel"
    exit 1
}
set x $core_x0
foreach {first second} $capture {
    set x [expr {$x + [place_pair [list $first $second] fakeram_256x64 $x $core_y0 $channel]}]
}
set capture_top [expr {$core_y0 + [height_of fakeram_256x64]}]

# Delay line: one column on the main path at about 60% of the width
set delay_line [macros_of fakeregfile_32x46]
set height [height_of fakeregfile_32x46]
set x [snap [expr {$core_x0 + $delay_line_x * $core_w - [width_of fakeregfile_32x46] / 2}] $site_w]
set y [snap [expr {($capture_top + $core_y1) / 2 - 1.5 * $height}] $row_h]
foreach name $delay_line {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set y [expr {$y + $height}]
}

# Schedule at the north-east, history north-west of centre
set schedule [macros_of fakeram7_256x32]
set pair_w [expr {2 * [width_of fakeram7_256x32] + $pin_channel}]
set x [snap [expr {$core_x1 - $schedule_east - $pair_w}] $site_w]
set y [expr {$core_y0 + [snap_down [expr {$core_h - $north_gap - [height_of fakeram7_256x32]}] $row_h]}]
place_pair $schedule fakeram7_256x32 $x $y $pin_channel

set history [macros_of fakeregfile_128x64]
set pair_w [expr {2 * [width_of fakeregfile_128x64] + $pin_channel}]
set x [snap [expr {$core_x0 + $history_x * $core_w - $pair_w / 2}] $site_w]
set y [expr {$core_y0 + [snap_down [expr {$core_h - $north_gap - [height_of fakeregfile_128x64]}] $row_h]}]
place_pair $history fakeregfile_128x64 $x $y $pin_channel

# Every macro R0 or MY, inside the core and clear of the others
check_macros $block 15

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

place_taps

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Lane group top to bottom, clock in the middle
proc lane_pins {side lane centre} {
    set names [concat [lreverse [ports "${side}_data$lane\[*\]"]] [list ${side}_frame$lane ${side}_clk$lane ${side}_valid$lane]]
    set data [lrange $names 0 63]
    set order [concat [lrange $data 0 31] [lrange $names 64 66] [lrange $data 32 63]]
    set x [expr {$side eq "rx" ? 0.0 : $::die_w}]
    set y [expr {$centre + 33 * $::side_pin_pitch}]
    foreach name $order {
        place_pin -pin_name $name -layer $::side_pin_layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y - $::side_pin_pitch}]
    }
}

set lane_span [expr {$core_y1 - $capture_top}]
foreach side {rx tx} {
    lane_pins $side 0 [snap [expr {$capture_top + 0.70 * $lane_span}] $row_h]
    lane_pins $side 1 [snap [expr {$capture_top + 0.35 * $lane_span}] $row_h]
}

# North edge west to east, core_clk at the centre
set axi_in  {}
set axi_out {}
foreach name [ports axi_*] {
    if {$name in {axi_clk axi_rst_n}} continue
    if {[get_property [get_ports $name] direction] eq "input"} {
        lappend axi_in $name
    } else {
        lappend axi_out $name
    }
}
set north [concat [ports scan_in*] scan_en scan_mode $axi_in axi_rst_n axi_clk core_clk core_rst_n \
               trig_in trig_out $axi_out [ports scan_out*]]
set x [expr {$die_w / 2 - [lsearch $north core_clk] * $north_pin_pitch}]
foreach name $north {
    place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_h] -force_to_die_boundary
    set x [expr {$x + $north_pin_pitch}]
}

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
    puts stderr "floorplan: $placed of [llength [$block getBTerms]] pins placed"
    exit 1
}

write_stage floorplan 1
