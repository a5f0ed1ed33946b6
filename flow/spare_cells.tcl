# ============================================================================
# spare_cells.tcl    Spare gate clusters on a grid over the core
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage place_global

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} { expr {double($value) / [$::block getDefUnits]} }

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------

set masters {}
set inputs  0
set ties    0
foreach {cell count} $spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
        puts stderr "spare_cells: no cell ${cell}_ASAP7_75t_$spare_flavour in the kit"
        exit 1
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend masters $master
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
        }
        if {[string match TIELO* $cell]} { incr ties }
    }
}
if {!$ties || $inputs > $ties * $spare_tie_fanout} {
    puts stderr "spare_cells: $inputs inputs on $ties tie cells, at most $spare_tie_fanout each"
    exit 1
}
set width 0
foreach master $masters {
    incr width [$master getWidth]
}

# ----------------------------------------------------------------------------
# Free row spans
# ----------------------------------------------------------------------------

# Macros with their halo, fixed cells (taps) and placement blockages block a
# row. The other cells are not legal yet, and detailed placement moves them
# off the clusters. The M7 bands hold no cell pin, so they block nothing.
set halo [ord::microns_to_dbu $macro_halo]
set boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each row as x0 y0 x1 y1, site width, orientation and blocked x spans
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient] {}]
}
set rows [lsort -integer -index 1 $rows]
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] row_x0 row_y0 row_x1 row_y1
        if {$row_y1 <= $y0 || $row_y0 >= $y1 || $row_x1 <= $x0 || $row_x0 >= $x1} continue
        lset rows $index 6 [concat [lindex $rows $index 6] [list [list $x0 $x1]]]
    }
}

# Nearest free start on the site grid for a span of the cluster's width
# centred at x, or an empty list
proc free_start {row x} {
    global width
    lassign $row row_x0 - row_x1 - site - blocked
    set best {}
    set from $row_x0
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list $row_x1 $row_x1]]] {
        lassign $span low high
        set first [expr {$row_x0 + (($from - $row_x0 + $site - 1) / $site) * $site}]
        set last  [expr {$row_x0 + (($low - $width - $row_x0) / $site) * $site}]
        if {$low - $width >= $row_x0 && $first <= $last} {
            set want [expr {$row_x0 + round(($x - $width / 2.0 - $row_x0) / $site) * $site}]
            set start [expr {min(max($want, $first), $last)}]
            if {$best eq "" || abs($start - $want) < abs($best - $want)} { set best $start }
        }
        set from [expr {max($from, $high)}]
    }
    return $best
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Grid points at the centres of equal cells of the core. A cluster goes to
# the free span whose centre lies nearest its point, measured along x and y.
lassign $spare_grid columns rows_of_grid
set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows_of_grid}]
set clusters {}
set moves {}
for {set grid_row 0} {$grid_row < $rows_of_grid} {incr grid_row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set y [expr {[$core yMin] + ($grid_row + 0.5) * $pitch_y}]
        set best {}
        set best_cost inf
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set row [lindex $rows $index]
            set distance_y [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2.0 - $y)}]
            if {$distance_y >= $best_cost} continue
            set start [free_start $row $x]
            if {$start eq ""} continue
            set cost [expr {abs($start + $width / 2.0 - $x) + $distance_y}]
            if {$cost < $best_cost} {
                set best [list $index $start]
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            puts stderr "spare_cells: no free span for cluster $grid_row $column"
            exit 1
        }
        lassign $best index start
        set row [lindex $rows $index]
        lset rows $index 6 [concat [lindex $row 6] [list [list $start [expr {$start + $width}]]]]
        lappend clusters [list ${spare_prefix}${grid_row}_$column $start [lindex $row 1] [lindex $row 5] \
                              [expr {([lindex $row 1] + [lindex $row 3]) / 2.0}]]
        lappend moves [list ${spare_prefix}${grid_row}_$column [um $x] [um $y] [um $best_cost]]
    }
}

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------

# Tie cells in mix order take the inputs in equal shares, in order along the
# row. Outputs stay open.
set per_tie [expr {($inputs + $ties - 1) / $ties}]
foreach cluster $clusters {
    lassign $cluster name x y orient
    set cells {}
    set index 0
    foreach master $masters {
        set inst [odb::dbInst_create $block $master ${name}_$index]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        lappend cells $inst
        incr index
    }
    set nets {}
    foreach inst $cells {
        if {![string match TIELO* [[$inst getMaster] getName]]} continue
        set net [odb::dbNet_create $block ${name}_tie[llength $nets]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        lappend nets $net
    }
    set pin 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
            $iterm connect [lindex $nets [expr {$pin / $per_tie}]]
            incr pin
        }
    }
}
global_connect

# Kept as placed, so that no repair sizes, moves or removes them
set_dont_touch [get_cells ${spare_prefix}*]
set_dont_touch [get_nets ${spare_prefix}*]

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

set count 0
set area 0.0
set faults {}
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} continue
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "[$inst getName] not kept"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] open"
        }
    }
}
set want [expr {[llength $clusters] * [llength $masters]}]
if {$count != $want} {
    lappend faults "$count spare cells, want $want"
}
if {[llength $faults]} {
    puts stderr "spare_cells: [join [lrange $faults 0 4] {; }]"
    exit 1
}

file mkdir $build/reports
set report [open $build/reports/spare_cells.txt w]
puts $report [format "Spare cells: %d clusters of %d cells, %d cells, %.1f um2, pitch %.2f x %.2f um" \
                  [llength $clusters] [llength $masters] $count $area [um $pitch_x] [um $pitch_y]]
puts $report ""
puts $report [format "%-12s %9s %9s %9s %9s %9s" cluster grid_x grid_y placed_x placed_y moved]
foreach cluster $clusters move $moves {
    lassign $move name x y moved
    puts $report [format "%-12s %9.2f %9.2f %9.2f %9.2f %9.2f" $name $x $y \
                      [um [expr {[lindex $cluster 1] + $width / 2.0}]] [um [lindex $cluster 4]] $moved]
}
close $report
set largest [tcl::mathfunc::max {*}[lmap move $moves { lindex $move 3 }]]
puts [format "spare_cells: %d clusters, %d cells, %.1f um2, largest move %.1f um" [llength $clusters] $count $area $largest]

write_stage spare_cells
