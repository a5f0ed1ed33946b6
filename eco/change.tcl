# ============================================================================
# change.tcl    Schedule loop end added to the release 1.0 database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $eco_dir/change_list.tcl

set clock_tree_built 1
read_stage start
set block [ord::get_db_block]
set db [ord::get_db]

set start_cells [cell_states]
set pins_before [net_pins]
set wires_before [wire_states]
set failures {}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

proc pin_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on $inst_name/$pin"
    }
    return [$iterm getNet]
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

# Nets of the tree below a source through buffers and inverters, each with
# its polarity against the source
proc tree_nets {net} {
    set found [list $net 0]
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set polarity $inverted
            } elseif {[regexp {^INV} $master]} {
                set polarity [expr {!$inverted}]
            } else {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend found $output $polarity
            lappend queue $output $polarity
        }
    }
    return $found
}

set nets {}
foreach {signal spec} $sources {
    dict set nets $signal [pin_net {*}$spec]
}

# A reset copy of the source's polarity, whose nearest load is closest to
# the given cell
set reset_tree [tree_nets [pin_net {*}$reset_source]]
foreach {signal near} $reset_taps {
    lassign [location_of [$block findInst $near]] x0 y0
    set best ""
    set best_distance inf
    foreach {net inverted} $reset_tree {
        if {$inverted} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [location_of [$iterm getInst]] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    dict set nets $signal $best
    puts [format "eco: %s from %s, %.1f um from %s" $signal [$best getName] \
              [expr {$best_distance / double([$block getDefUnits])}] $near]
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

proc net_of {signal} {
    if {![dict exists $::nets $signal]} {
        dict set ::nets $signal [odb::dbNet_create $::block eco_net_$signal]
    }
    dict get $::nets $signal
}

set new_cells {}
foreach {name master_name pins} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        puts stderr "eco: no master $master_name"
        exit 1
    }
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        puts stderr "eco: cell $name exists already"
        exit 1
    }
    foreach {pin signal} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            puts stderr "eco: $master_name has no pin $pin"
            exit 1
        }
        $iterm connect [net_of $signal]
    }
    lappend new_cells $inst
}

foreach {spec signal} $moved_pins {
    lassign $spec inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [net_of $signal]
}

# Every new net has one driver and at least one load.
dict for {signal net} $nets {
    if {![string match eco_* [$net getName]]} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads < 1} {
        lappend failures "net [$net getName] has $drivers drivers and $loads loads"
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Next flop of a chain, and whether its link inverts, through the hold cells
# and the repair's buffers and inverters on the link
proc next_in_chain {inst} {
    foreach {net inverted} [tree_nets [[$inst findITerm QN] getNet]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list [$iterm getInst] $inverted]
            }
        }
    }
    return [list NULL 0]
}

# Last flop, length and inversions from a flop to the end of its chain
proc chain_tail {inst} {
    set length 1
    set inversions 1
    while {1} {
        lassign [next_in_chain $inst] next inverted
        if {$next eq "NULL"} break
        set inst $next
        incr length
        incr inversions [expr {$inverted + 1}]
    }
    list $inst $length $inversions
}

set scan_flops {}
foreach inst $new_cells {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

set before [$block findInst $scan_before]
set tail_before [lindex [chain_tail $before] 0]

# The changed chain's row of the release 1.0 stitching report
set channel [open $build/reports/scan_chains.start.txt]
set rows [split [string trimright [read $channel]] \n]
close $channel
set chain_row {}
foreach row $rows {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+) \.\. (\S+)$} $row -> index domain flops head tail]
            && [$block findInst $tail] eq $tail_before} {
        lappend chain_row $index $domain $flops $head
    }
}
if {[llength $chain_row] != 4} {
    puts stderr "eco_change: no single row of the stitching report ends on [$tail_before getName]"
    exit 1
}
lassign $chain_row chain domain reported_flops head
set head_flop [$block findInst $head]
lassign [chain_tail $head_flop] -> length_before inversions_before
if {$length_before != $reported_flops} {
    lappend failures "chain $chain: the report gives $reported_flops flops, the netlist $length_before"
}

# The new flops are linked in the order of the change list, from the cell
# that fed the link. They are not placed yet, so their order is not chosen
# by place.
set link [$before findITerm SI]
set net [$link getNet]
$link disconnect
set order $scan_flops
foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
}
$link connect $net

lassign [chain_tail $head_flop] tail_after length_after inversions_after
if {$tail_after ne $tail_before || $length_after != $length_before + [llength $order]} {
    lappend failures "chain $chain runs to [$tail_after getName] with $length_after flops after the insertion"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects to, and the
# placer then takes it to the nearest free sites. No start cell moves.

# Mean centre of the cells on an instance's nets: a new cell at its
# estimate, a start cell where it stands. New cells without an estimate and
# nets of over 40 pins are left out. Empty when nothing is left.
proc mean_position {inst estimates start_cells} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 40} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {[dict exists $estimates [$cell getName]]} {
                lassign [dict get $estimates [$cell getName]] cx cy
            } elseif {[dict exists $start_cells [$cell getName]]} {
                lassign [location_of $cell] cx cy
            } else {
                continue
            }
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# The first estimate counts start cells only, and a cell with none sits
# beside the chain's insertion point. Four passes then move each new cell
# to the mean of its neighbours' latest estimates.
set estimates {}
foreach inst $new_cells {
    set position [mean_position $inst {} $start_cells]
    if {![llength $position]} {
        set position [location_of $before]
    }
    dict set estimates [$inst getName] $position
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set position [mean_position $inst $estimates $start_cells]
        if {[llength $position]} {
            dict set estimates [$inst getName] $position
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $estimates [$inst getName]] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
legalize_new_cells $start_cells

set displaced 0.0
foreach inst $new_cells {
    lassign [dict get $estimates [$inst getName]] x y
    lassign [location_of $inst] fx fy
    set displaced [expr {max($displaced, abs($fx - $x) + abs($fy - $y))}]
}
puts [format "eco: %d cells placed, at most %.1f um from their estimate" [llength $new_cells] \
          [expr {$displaced / [$block getDefUnits]}]]

if {[catch {check_placement -verbose -report_file_name $build/reports/eco_change.placement.txt}]} {
    lappend failures "illegal placement, see $build/reports/eco_change.placement.txt"
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

lassign [route_changes eco_change $pins_before $wires_before] touched destroyed rerouted routing
if {$routing ne ""} {
    lappend failures $routing
}

lassign [start_cell_changes $start_cells] moved resized removed
lappend failures {*}[start_cell_failures $moved $resized $removed]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set added {}
foreach inst $new_cells {
    dict incr added [[$inst getMaster] getName]
}
set report [open $build/reports/eco_change.txt w]
puts $report "Schedule loop end on the release 1.0 database"
puts $report ""
puts $report [format "Cells added      %6d  %s" [llength $new_cells] [count_list $added]]
puts $report [format "Start cells      %6d  moved %d, resized %d, removed %d" [dict size $start_cells] \
                  [llength $moved] [llength $resized] [llength $removed]]
puts $report [format "Pins moved       %6d  %s" [expr {[llength $moved_pins] / 2}] \
                  [join [lmap {spec signal} $moved_pins {join $spec /}] ", "]]
puts $report [format "Scan flops added %6d  ahead of %s in chain %d, %d flops before and %d after" \
                  [llength $order] [$before getName] $chain $length_before $length_after]
puts $report [format "Nets touched     %6d  wires taken up %d, nets rerouted %d" $touched $destroyed $rerouted]
foreach failure $failures {
    puts $report "FAILED  $failure"
}
close $report

# Stitching report of release 1.0 with the changed chain's row brought to
# the ECO, and the chain's polarity traced through its links
set channel [open $build/reports/scan_chains.txt w]
foreach row $rows {
    if {[regexp {^(\d+)\s} $row -> index] && $index == $chain} {
        set row [format "%-5d %-14s %6d  %s .. %s" $chain $domain $length_after $head [$tail_after getName]]
    }
    puts $channel $row
}
puts $channel ""
puts $channel [format "Chain %d: %d flops inserted ahead of %s by the ECO, %d flops from %s to %s, %s" \
                   $chain [llength $order] [$before getName] $length_after $head [$tail_after getName] \
                   [expr {$inversions_after % 2 ? "returns its input inverted" : "returns its input as it is"}]]
close $channel

if {[llength $failures]} {
    foreach failure $failures {
        puts stderr "eco_change: $failure"
    }
    exit 1
}
puts "eco_change: [llength $new_cells] cells added, [llength $order] scan flops in chain $chain, $rerouted nets rerouted"
write_stage eco_change 1

# The start cells as they stand, for the stages that follow
set channel [open $build/start_cells.txt w]
dict for {name state} $start_cells {
    puts $channel [list $name {*}$state]
}
close $channel
