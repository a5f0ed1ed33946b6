# ============================================================================
# check_floorplan.tcl    Holds a placed layout to the floorplan and scan plan
# ============================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_DEF set

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

read_kit_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set failures 0

proc um {value} { expr {double($value) / $::dbu} }

proc judge {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells without fill, taps and decap, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
judge utilization [expr {$used <= $utilization + 1e-9}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; at most %.0f%%)" \
         [expr {100 * $used}] $cell_area $macro_area $core_area [expr {100 * $utilization}]]
set share [expr {$cells ? double($slvt) / $cells : 0}]
judge slvt_share [expr {$share <= 0.32}] [format "%.1f%% of %d cells (at most 32%%)" [expr {100 * $share}] $cells]
set ratio [expr {double([$core dx]) / [$core dy]}]
judge aspect_ratio [expr {abs($ratio - $aspect_ratio) <= 0.05}] [format "%.2f (%.2f)" $ratio $aspect_ratio]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
# Macros of each variant by master; the capture store is the first
set expected [dict get {
    base {fakeram_256x64 8 fakeram7_256x32 2 fakeregfile_128x64 2 fakeregfile_32x46 3}
    b    {fakeram_256x128 4 fakeram7_256x32 2 fakeregfile_128x64 2 fakeregfile_32x46 3}
} $variant]
set counts {}
foreach inst $macros { dict incr counts [[$inst getMaster] getName] }
set total 0
dict for {master count} $expected { incr total $count }
judge macro_count [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $expected]}] \
    "$counts ($total macros for $variant)"

set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} { lappend bad "[$inst getName] [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
    if {![$inst isPlaced]} { lappend bad "[$inst getName] unplaced" }
}
judge macro_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "R0 or MY, inside the core"}]

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} { incr overlaps }
    }
}
judge macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

set capture_master [lindex $expected 0]
set capture_count  [lindex $expected 1]
set flush 0
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $capture_master && [string match u_frame_capture.* [$inst getName]]
        && [[$inst getBBox] yMin] == [$core yMin]} { incr flush }
}
judge capture_row [expr {$flush == $capture_count}] \
    "$flush of $capture_count capture macros ($capture_master) on the south edge of the core"

# Keep-out: no standard cell within the halo of a macro
set halo [ord::microns_to_dbu $macro_halo]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo + 1 && [$box xMin] < [$keep xMax] + $halo - 1 &&
            [$box yMax] > [$keep yMin] - $halo + 1 && [$box yMin] < [$keep yMax] + $halo - 1} {
            lappend intruders [$inst getName]
            break
        }
    }
}
judge macro_keepout [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc side_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want [expr {[string match rx_* $name] ? "west" : [string match tx_* $name] ? "east" : "north"}]
    if {![llength [$bterm getBPins]] || [side_of $bterm] ne $want} { lappend misplaced "$name" }
}
judge pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# Each lane's clock pin in the middle of its group
set off_centre {}
foreach side {rx tx} {
    foreach lane {0 1} {
        set ys {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^${side}_(data|valid|frame|clk)$lane" [$bterm getName]] && [llength [$bterm getBPins]]} {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        set ys [lsort -integer $ys]
        set middle [lindex $ys [expr {[llength $ys] / 2}]]
        set box [[lindex [[$block findBTerm ${side}_clk$lane] getBPins] 0] getBBox]
        set clock_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[llength $ys] != 67 || abs($clock_y - $middle) > [ord::microns_to_dbu $side_pin_pitch]} {
            lappend off_centre ${side}_clk$lane
        }
    }
}
judge lane_clock_pins [expr {![llength $off_centre]}] "[expr {[llength $off_centre] ? $off_centre : {each at the centre of its 67 pins}}]"

# ----------------------------------------------------------------------------
# Routing layers and M7 bands
# ----------------------------------------------------------------------------

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
lassign [split $signal_layers -] low_layer high_layer
judge routing_layers [expr {![llength $high] && [[$tech findLayer $high_layer] getRoutingLevel] <= $top_level}] \
    "signals $signal_layers, supply and pins up to $top_layer [lsort -unique $high]"

set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $band_layer} { lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
}
set bands [lsort -integer -index 0 $bands]
set band_faults {}
if {[llength $bands] != [llength $band_centres]} { lappend band_faults "[llength $bands] bands" }
foreach band $bands centre $band_centres {
    if {$band eq "" || $centre eq ""} continue
    lassign $band x0 x1 y0 y1
    set width [expr {[um [expr {$x1 - $x0}]] / [um [$core dx]]}]
    set middle [expr {([um [expr {($x0 + $x1) / 2}]] - [um [$core xMin]]) / [um [$core dx]]}]
    if {abs($width - $band_width) > 0.005 || abs($middle - $centre) > 0.01 || $y0 > [$die yMin] || $y1 < [$die yMax]} {
        lappend band_faults [format "band at %.3f of the width is %.3f wide" $middle $width]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne $band_layer} continue
            foreach band $bands {
                if {[$sbox xMax] > [lindex $band 0] && [$sbox xMin] < [lindex $band 1]} { lappend band_faults "[$net getName] wire in a band" }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $band_layer} continue
            foreach band $bands {
                if {[$box xMax] > [lindex $band 0] && [$box xMin] < [lindex $band 1]} { lappend band_faults "[$bterm getName] pin in a band" }
            }
        }
    }
}
judge m7_bands [expr {![llength $band_faults]}] [expr {[llength $band_faults] ? [lrange [lsort -unique $band_faults] 0 3] : "[llength $bands] blocked and free, a ninth of the width each"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_port {object} { string match *dbBTerm $object }
proc is_inst {object} { string match *dbInst $object }

proc driver_of {net} {
    if {$net eq "NULL"} { return NULL }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[is_port $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|CKINV|BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flop or port that drives a pin through buffers and inverters
proc source_of {iterm} {
    source_of_net [$iterm getNet]
}

proc source_of_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [is_port $driver]} { return $driver }
        set inst [$driver getInst]
        if {![regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Walk each chain back from its scan_out gate to its scan_in port
set flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} { incr flops }
}
set chain_faults {}
set lengths {}
set seen 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set gate [source_of_net [[$block findBTerm "scan_out\[$index\]"] getNet]]
    set tail NULL
    if {$gate ne "NULL" && [is_inst $gate]} {
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} continue
            set source [source_of $iterm]
            if {$source ne "NULL" && [is_inst $source] && [regexp {^SDF} [[$source getMaster] getName]]} { set tail $source }
        }
    }
    if {$tail eq "NULL"} {
        lappend chain_faults "scan_out\[$index\] has no chain"
        continue
    }
    set clocks {}
    set length 0
    set inst $tail
    while {1} {
        incr length
        dict set clocks [clock_of [$inst findITerm CLK]] 1
        set previous [source_of [$inst findITerm SI]]
        if {$previous eq "NULL" || $length > $flops} {
            lappend chain_faults "chain $index broken after $length flops"
            break
        }
        if {[is_port $previous]} {
            if {[$previous getName] ne "scan_in\[$index\]"} { lappend chain_faults "chain $index starts at [$previous getName]" }
            break
        }
        set inst $previous
    }
    incr seen $length
    lappend lengths $length
    if {$length > $scan_chain_max} { lappend chain_faults "chain $index holds $length flops" }
    if {[dict size $clocks] != 1} { lappend chain_faults "chain $index spans [dict keys $clocks]" }

    # A tail fed from a port or another clock, feeding one flop of its own
    # clock, is a synchronizer's first stage.
    set source [source_of [$tail findITerm D]]
    set foreign [expr {$source ne "NULL" && ([is_port $source] ||
                       ([regexp {^SDF} [[$source getMaster] getName]] && [clock_of [$source findITerm CLK]] ne [dict keys $clocks]))}]
    set loads {}
    foreach iterm [[[$tail findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI} && [$iterm getInst] ne $gate} { lappend loads $iterm }
    }
    while {[llength $loads] == 1 && [regexp {^(INV|BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set loads [lmap iterm [[[[[lindex $loads 0] getInst] findITerm Y] getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    }
    if {$foreign && [llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        lappend chain_faults "chain $index ends on the synchronizer stage [$tail getName]"
    }
}
judge scan_chains [expr {![llength $chain_faults] && $seen == $flops}] \
    "[llength $lengths] chains of $lengths flops, $seen of $flops scan flops [lrange $chain_faults 0 3]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
