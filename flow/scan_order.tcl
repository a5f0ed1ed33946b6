# ============================================================================
# scan_order.tcl    Scan chains reordered behind the clock trees
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# A link must keep the flow's hold margin at SS and FF before repair, under
# the constraints' 8 ps hold uncertainty. The SI hold time is taken as 9 ps
# at SS and 5 ps at FF, about the library's value for a falling SI at the
# slews of the links (SDFHx1).
set scan_hold_margin  10.0
set scan_uncertainty  8.0
set scan_hold_time    {slow 9.0 fast 5.0}

# Hold repair on the global routes was seen to pad, besides the ends under
# its margin, every end whose hold slack at FF is under about 11% of the
# clock path that launch and capture do not share. A link keeps 15% of that
# path, which costs nothing between flops of one leaf. At 13% and at 17% the
# routed layout kept more scan link cells.
set scan_branch_share {slow 0.0 fast 0.15}

# Chain ends stay within 15 ps of their clock's register mean at SS and FF,
# against the 25 ps rule for port registers, because the routed tree moves
# single leaves by up to 10 ps at SS.
set scan_end_window   15.0
set scan_head_reach   60.0

# A link out of an egress flop loads the lane's kept data net, where no
# repair can pad it, so it is kept short and 5 ps clear of the margin.
set scan_egress_reach 20.0
set scan_kept_guard   5.0

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

# The flop or input port behind a net, through buffers and inverters, and
# whether an odd number of inverters lies between
proc scan_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list $bterm $inverted] }
            }
            return [list NULL $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master] && [[$driver getMTerm] getName] eq "QN"} {
            return [list $inst $inverted]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return [list NULL $inverted]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list NULL $inverted]
}

# The input of the gate behind scan_out[index] that carries the chain's tail
proc scan_tail_pin {index} {
    set net [port_net "scan_out\[$index\]"]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set source [lindex [scan_source [$iterm getNet]] 0]
        if {$source ne "NULL" && [$source getTypeName] eq "dbInst"} { return $iterm }
    }
    return NULL
}

# Drivers of a clock net up to its port, through buffers, inverters and
# clock gates, as pin names: leaf first
proc scan_tree_path {net} {
    set pins {}
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set input CLK
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set input A
        } else {
            break
        }
        lappend pins "[$inst getName]/[[$driver getMTerm] getName]"
        set net [[$inst findITerm $input] getNet]
    }
    return $pins
}

# Early and late arrival of the rising and the falling edge at a pin, from
# the rising edge of a clock: {rise_early rise_late fall_early fall_late}
proc scan_arrival {pin scene clock} {
    sta::with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        return {}
    }
    list $rise_early $rise_late $fall_early $fall_late
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Order from scan_in[index] to the scan-out gate, the net on the head's SI
# pin, the gate's tail input and whether the chain returns its input inverted
proc scan_trace {index} {
    set tail_pin [scan_tail_pin $index]
    if {$tail_pin eq "NULL"} {
        puts stderr "scan_order: no chain behind scan_out\[$index\]"
        exit 1
    }
    set order {}
    set seen {}
    lassign [scan_source [$tail_pin getNet]] source inverted
    set polarity $inverted
    while {$source ne "NULL" && [$source getTypeName] eq "dbInst"} {
        if {[dict exists $seen $source]} {
            puts stderr "scan_order: chain $index meets [$source getName] twice"
            exit 1
        }
        dict set seen $source 1
        set order [linsert $order 0 $source]
        set entry [[$source findITerm SI] getNet]
        lassign [scan_source $entry] source inverted
        set polarity [expr {($polarity + 1 + $inverted) % 2}]
    }
    if {$source eq "NULL" || [$source getName] ne "scan_in\[$index\]"} {
        puts stderr "scan_order: chain $index does not start at scan_in\[$index\]"
        exit 1
    }
    dict create order $order entry $entry tail_pin $tail_pin polarity $polarity
}

# Scan inputs under the hold margin, as the timer finds them at SS and FF
proc scan_inputs_under {} {
    set counts {}
    foreach scene $::scenes {
        set count 0
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::scan_hold_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
            if {[get_property [get_property $path endpoint] lib_pin_name] eq "SI"} { incr count }
        }
        lappend counts $count
    }
    return $counts
}

set scenes {slow fast}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}

set scan_placed {}
set chain_of {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [scan_trace $index]
    set clock [lindex $scan_own_chains $index]
    if {$clock eq ""} { set clock $scan_main_clock }
    dict set chain clock $clock
    foreach flop [dict get $chain order] { dict set chain_of $flop $index }
    dict set scan_placed $index $chain
}
if {[dict size $chain_of] != [llength $scan_flops]} {
    puts stderr "scan_order: the chains hold [dict size $chain_of] of [llength $scan_flops] scan flops"
    exit 1
}
set under_placed [scan_inputs_under]

# ----------------------------------------------------------------------------
# Synchronizers and egress flops
# ----------------------------------------------------------------------------

# A first stage is fed from a port or a flop of another clock, and its QN
# feeds, beside scan inputs, only the D pin of the next flop of its chain.
set second_of {}
dict for {index chain} $scan_placed {
    set order [dict get $chain order]
    foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
        set source [data_source_of [$first findITerm D]]
        if {$source eq "NULL"} continue
        if {[$source getTypeName] eq "dbInst" &&
            (![dict exists $chain_of $source] || [dict get $scan_placed [dict get $chain_of $source] clock] eq [dict get $chain clock])} continue
        if {[sole_load_of [[$first findITerm QN] getNet]] eq $second} {
            dict set second_of $first $second
        }
    }
}

set egress {}
foreach net [dict values $lane_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
            dict set egress [$iterm getInst] 1
        }
    }
}

# ----------------------------------------------------------------------------
# Links taken off
# ----------------------------------------------------------------------------

# Every scan input and chain tail is disconnected, so that each flop's
# clock-to-QN is read at its functional load alone, the fastest it can be,
# and a new link's wire can only add to the margin. The egress flops and
# their data nets are kept from repair, and are released for this step only.
set released {}
foreach object [concat $scan_flops $lane_data_nets] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend released $object
    }
}
set entries {}
set old_nets {}
dict for {index chain} $scan_placed {
    dict set entries [[dict get $chain entry] getName] 1
    foreach pin [concat [lmap flop [dict get $chain order] { $flop findITerm SI }] [list [dict get $chain tail_pin]]] {
        lappend old_nets [[$pin getNet] getName]
        $pin disconnect
    }
}

# Buffers and inverters that served the links alone go. The nets from the
# scan-in ports stay for the new heads.
set cells_before [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
    if {![dict exists $entries $name]} { remove_unloaded $name }
}
set link_cells [expr {$cells_before - [llength [$block getInsts]]}]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Per flop and scene: clock early and late at CLK and the earliest QN edge.
# Per clock net: its tree path, whose pins give the common path credit.
set position {}
set leaf_of {}
set leaf_clock {}
set tree_paths {}
set gated {}
set clock_early {}
set clock_late {}
set output_early {}
dict for {index chain} $scan_placed {
    set clock [dict get $chain clock]
    foreach flop [dict get $chain order] {
        dict set position $flop [centre_of $flop]
        set net [[$flop findITerm CLK] getNet]
        set leaf [$net getName]
        dict set leaf_of $flop $leaf
        if {![dict exists $tree_paths $leaf]} {
            dict set tree_paths $leaf [scan_tree_path $net]
            dict set leaf_clock $leaf $clock
            dict set gated $leaf 0
            foreach pin [dict get $tree_paths $leaf] {
                if {[regexp {^ICG} [[[$block findInst [file dirname $pin]] getMaster] getName]]} {
                    dict set gated $leaf 1
                }
            }
        }
        foreach scene $scenes {
            set at_clock [scan_arrival [get_pins [$flop getName]/CLK] $scene $clock]
            set at_output [scan_arrival [get_pins [$flop getName]/QN] $scene $clock]
            if {![llength $at_clock] || ![llength $at_output]} {
                puts stderr "scan_order: no $clock arrival at [$flop getName] in $scene"
                exit 1
            }
            dict set clock_early $flop $scene [lindex $at_clock 0]
            dict set clock_late $flop $scene [lindex $at_clock 1]
            dict set output_early $flop $scene [expr {min([lindex $at_output 0], [lindex $at_output 2])}]
        }
    }
}

# Each tree pin's credit for the common path (late less early) and its
# arrival midway between them
set credit {}
set tree_arrival {}
dict for {leaf pins} $tree_paths {
    foreach pin $pins {
        if {[dict exists $credit $pin]} continue
        foreach scene $scenes {
            dict set credit $pin $scene 0.0
            dict set tree_arrival $pin $scene 0.0
            foreach {early late} [scan_arrival [get_pins $pin] $scene [dict get $leaf_clock $leaf]] {
                if {[string is double -strict $early]} {
                    dict set credit $pin $scene [expr {$late - $early}]
                    dict set tree_arrival $pin $scene [expr {($late + $early) / 2.0}]
                    break
                }
            }
        }
    }
}

# Register mean of each chain clock, midway between early and late
set register_mean {}
foreach scene $scenes {
    set sums {}
    set counts {}
    dict for {flop index} $chain_of {
        set clock [dict get $scan_placed $index clock]
        if {![dict exists $sums $clock]} {
            dict set sums $clock 0.0
        }
        dict set sums $clock [expr {[dict get $sums $clock]
                                    + ([dict get $clock_early $flop $scene] + [dict get $clock_late $flop $scene]) / 2.0}]
        dict incr counts $clock
    }
    dict for {clock sum} $sums {
        dict set register_mean $clock $scene [expr {$sum / [dict get $counts $clock]}]
    }
}

# ----------------------------------------------------------------------------
# Link rules
# ----------------------------------------------------------------------------

# The last tree pin that two leaves share, or none below the port
proc scan_common_pin {from_leaf to_leaf} {
    global tree_paths common_pins
    set key "$from_leaf $to_leaf"
    if {![dict exists $common_pins $key]} {
        set common ""
        foreach pin [dict get $tree_paths $from_leaf] {
            if {$pin in [dict get $tree_paths $to_leaf]} {
                set common $pin
                break
            }
        }
        dict set common_pins $key $common
    }
    dict get $common_pins $key
}
set common_pins {}

# Hold slack of a link beyond what it needs, at the worse scene, as the
# timer finds it without the link's wire: clock-to-QN of the launch flop
# less the skew to the capture flop, the SI hold time and the uncertainty.
# A link into an egress flop needs the margin alone, one out of an egress
# flop the margin and the guard, and any other also its share of the clock
# path apart.
proc scan_link_excess {from to} {
    global clock_early clock_late output_early leaf_of scan_hold_time scan_uncertainty credit tree_arrival
    set common [scan_common_pin [dict get $leaf_of $from] [dict get $leaf_of $to]]
    set worst inf
    foreach scene $::scenes {
        set shared [expr {$common eq "" ? 0.0 : [dict get $tree_arrival $common $scene]}]
        set apart [expr {([dict get $clock_early $from $scene] + [dict get $clock_late $from $scene]
                          + [dict get $clock_early $to $scene] + [dict get $clock_late $to $scene]) / 2.0 - 2 * $shared}]
        set slack [expr {[dict get $output_early $from $scene] - [dict get $clock_late $to $scene]
                         + ($common eq "" ? 0.0 : [dict get $credit $common $scene])
                         - [dict get $scan_hold_time $scene] - $scan_uncertainty}]
        if {[dict exists $::egress $to]} {
            set need $::scan_hold_margin
        } elseif {[dict exists $::egress $from]} {
            set need [expr {$::scan_hold_margin + $::scan_kept_guard}]
        } else {
            set need [expr {max($::scan_hold_margin, [dict get $::scan_branch_share $scene] * $apart)}]
        }
        set worst [expr {min($worst, $slack - $need)}]
    }
    return $worst
}

# The same for a head behind the scan-in port, whose input delay is taken
# from a register at the clock's mean: the whole of both clock paths counts
# as apart.
proc scan_head_excess {entry head clock} {
    global scan_entry_early
    set key [$entry getName]
    if {![dict exists $scan_entry_early $key]} {
        set driver [driver_of $entry]
        set pin [expr {$driver eq "NULL" ? [get_ports [[lindex [$entry getBTerms] 0] getName]]
                       : [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]}]
        foreach scene $::scenes {
            set at [scan_arrival $pin $scene $clock]
            dict set scan_entry_early $key $scene [expr {min([lindex $at 0], [lindex $at 2])}]
        }
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set worst inf
    foreach scene $::scenes {
        set mid [expr {([dict get $::clock_early $head $scene] + [dict get $::clock_late $head $scene]) / 2.0}]
        set apart [expr {$mid + [dict get $::register_mean $clock $scene] - 2 * $edge}]
        set slack [expr {[dict get $scan_entry_early $key $scene] - [dict get $::clock_late $head $scene]
                         - [dict get $::scan_hold_time $scene] - $::scan_uncertainty}]
        set need [expr {max($::scan_hold_margin, [dict get $::scan_branch_share $scene] * $apart)}]
        set worst [expr {min($worst, $slack - $need)}]
    }
    return $worst
}
set scan_entry_early {}

proc scan_distance {from to} {
    lassign [dict get $::position $from] x1 y1
    lassign [dict get $::position $to] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc scan_distance_to {flop point} {
    lassign [dict get $::position $flop] x y
    expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

proc scan_length {order} {
    set length 0.0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        set length [expr {$length + [scan_distance $from $to]}]
    }
    return $length
}

# A link is allowed when it keeps the hold margin, and out of an egress flop
# only within reach.
proc scan_allowed {from to} {
    if {[dict exists $::egress $from] && [scan_distance $from $to] > $::scan_egress_reach} { return 0 }
    expr {[scan_link_excess $from $to] >= 0.0}
}

proc scan_end_offset {flop clock} {
    set worst 0.0
    foreach scene $::scenes {
        set mid [expr {([dict get $::clock_early $flop $scene] + [dict get $::clock_late $flop $scene]) / 2.0}]
        set worst [expr {max($worst, abs($mid - [dict get $::register_mean $clock $scene]))}]
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The units are visited in the order of the clock tree, all units of a
# branch before any other, so that a link crosses high in the tree only where
# one branch hands over to the next, a few times a chain. Branches are taken
# nearest first and the head's first. A unit stands on the leaf of the flop
# that it is left by. Where one leaf hands over to the next, the pair of
# flops is the nearest whose link is allowed, and each leaf is walked by
# nearest neighbour from the one to the other.
proc scan_tree_walk {units head} {
    global leaf_of tree_paths walk
    set below {}
    set group {}
    foreach unit $units {
        set path [dict get $tree_paths [dict get $leaf_of [lindex $unit end]]]
        set child "leaf [lindex $path 0]"
        dict lappend group $child $unit
        foreach parent [concat $path [list ""]] {
            dict set below $parent $child 1
            set child $parent
        }
    }
    set walk [dict create below $below group $group inside {} sequence {} first $head last [list $head]]
    scan_sequence ""
    set sequence [dict get $walk sequence]

    # Flops where each leaf is entered and left
    set enter [dict create [lindex $sequence 0] $head]
    set leave {}
    foreach this [lrange $sequence 0 end-1] next [lrange $sequence 1 end] {
        set from_units [dict get $group $this]
        if {[llength $from_units] > 1} {
            set from_units [lsearch -all -inline -not -exact $from_units [dict get $enter $this]]
        }
        set pairs {}
        foreach from $from_units {
            foreach to [dict get $group $next] {
                lappend pairs [list $from $to [scan_distance [lindex $from end] [lindex $to 0]]]
            }
        }
        set best ""
        set best_excess -inf
        foreach pair [lsort -real -index 2 $pairs] {
            lassign $pair from to
            if {[scan_allowed [lindex $from end] [lindex $to 0]]} {
                set best $pair
                break
            }
            set excess [scan_link_excess [lindex $from end] [lindex $to 0]]
            if {$excess > $best_excess} {
                set best_pair $pair
                set best_excess $excess
            }
        }
        if {$best eq ""} {
            set best $best_pair
        }
        dict set leave $this [lindex $best 0]
        dict set enter $next [lindex $best 1]
    }

    set order {}
    foreach name $sequence {
        set first [dict get $enter $name]
        set last [expr {[dict exists $leave $name] ? [dict get $leave $name] : ""}]
        set left [lsearch -all -inline -not -exact [dict get $group $name] $first]
        if {$last ne ""} {
            set left [lsearch -all -inline -not -exact $left $last]
        }
        lappend order $first
        while {[llength $left]} {
            set from [lindex $order end end]
            set best ""
            set best_rank {}
            foreach unit $left {
                set distance [scan_distance $from [lindex $unit 0]]
                if {$best ne "" && [lindex $best_rank 0] == 1 && $distance >= [lindex $best_rank 1]} continue
                set rank [expr {[scan_allowed $from [lindex $unit 0]] ? [list 1 $distance]
                                : [list 0 [expr {-[scan_link_excess $from [lindex $unit 0]]}]]}]
                if {$best eq "" || [lindex $rank 0] > [lindex $best_rank 0] ||
                    ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
                    set best $unit
                    set best_rank $rank
                }
            }
            lappend order $best
            set left [lsearch -all -inline -not -exact $left $best]
        }
        if {$last ne "" && $last ne $first} {
            lappend order $last
        }
    }
    return $order
}

proc scan_centre {units} {
    set x 0.0
    set y 0.0
    foreach unit $units {
        lassign [dict get $::position [lindex $unit 0]] ux uy
        set x [expr {$x + $ux}]
        set y [expr {$y + $uy}]
    }
    list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]
}

# Units under a node of the walk's tree
proc scan_inside {node} {
    global walk
    if {[dict exists $walk inside $node]} { return [dict get $walk inside $node] }
    if {[dict exists $walk group $node]} {
        set units [dict get $walk group $node]
    } else {
        set units {}
        foreach child [dict keys [dict get $walk below $node]] {
            lappend units {*}[scan_inside $child]
        }
    }
    dict set walk inside $node $units
    return $units
}

# Leaves in the order of a depth-first walk of the tree. Of the branches
# left at a node, the walk takes the nearest that the last leaf has an
# allowed link into, and enters it by that link's flop.
proc scan_sequence {node} {
    global walk
    if {[dict exists $walk group $node]} {
        dict lappend walk sequence $node
        dict set walk last [dict get $walk group $node]
        if {[dict get $walk first] in [dict get $walk group $node]} {
            dict set walk first ""
        }
        return
    }
    set children [dict keys [dict get $walk below $node]]
    foreach child $children {
        if {[dict get $walk first] in [scan_inside $child]} {
            scan_sequence $child
            set children [lsearch -all -inline -not -exact $children $child]
            break
        }
    }
    while {[llength $children]} {
        lassign [scan_centre [dict get $walk last]] x y
        set ranked {}
        foreach child $children {
            lassign [scan_centre [scan_inside $child]] cx cy
            lappend ranked [list $child [expr {abs($cx - $x) + abs($cy - $y)}]]
        }
        set best ""
        set best_excess -inf
        foreach item [lrange [lsort -real -index 1 $ranked] 0 5] {
            set child [lindex $item 0]
            lassign [scan_handover [dict get $walk last] [scan_inside $child]] excess entry
            if {$excess > $best_excess} {
                set best $child
                set best_entry $entry
                set best_excess $excess
            }
            if {$excess >= 0.0} break
        }
        dict set walk first $best_entry
        scan_sequence $best
        set children [lsearch -all -inline -not -exact $children $best]
    }
}

# The best link from a leaf into a branch, among the few flops of each
# nearest to the other: its excess slack and the unit it enters
proc scan_handover {from_units to_units} {
    set from_centre [scan_centre $from_units]
    set to_centre [scan_centre $to_units]
    set exits [lrange [lsort -real -index 1 [lmap unit $from_units {
        list $unit [scan_distance_to [lindex $unit end] $to_centre] }]] 0 9]
    set entries [lrange [lsort -real -index 1 [lmap unit $to_units {
        list $unit [scan_distance_to [lindex $unit 0] $from_centre] }]] 0 9]
    set best {-inf ""}
    foreach exit $exits {
        foreach entry $entries {
            set excess [scan_link_excess [lindex $exit 0 end] [lindex $entry 0 0]]
            if {$excess > [lindex $best 0]} {
                set best [list $excess [lindex $entry 0]]
            }
        }
    }
    return $best
}

# The tail is moved to the end from where it costs the least wire, the wire
# to the scan-out gate included, with every link that it makes allowed, or
# failing that from where the worse of its links has the most slack.
proc scan_place_tail {order candidates gate} {
    set best ""
    set best_cost {0 inf}
    set last [lindex $order end end]
    for {set position 1} {$position < [llength $order]} {incr position} {
        set flop [lindex $order $position 0]
        if {$flop ni $candidates} continue
        set cost [scan_distance_to $flop $gate]
        set excess inf
        if {$position < [llength $order] - 1} {
            set before [lindex $order [expr {$position - 1}] end]
            set after [lindex $order [expr {$position + 1}] 0]
            set excess [expr {min([scan_link_excess $before $after], [scan_link_excess $last $flop])}]
            set cost [expr {$cost + [scan_distance $before $after] + [scan_distance $last $flop]
                            - [scan_distance $before $flop] - [scan_distance $flop $after]}]
        }
        set rank [expr {$excess >= 0.0 ? [list 1 [expr {-$cost}]] : [list 0 $excess]}]
        if {$best eq "" || [lindex $rank 0] > [lindex $best_cost 0] ||
            ([lindex $rank 0] == [lindex $best_cost 0] && [lindex $rank 1] > [lindex $best_cost 1])} {
            set best $position
            set best_cost $rank
        }
    }
    if {$best eq ""} { return {} }
    concat [lreplace $order $best $best] [list [lindex $order $best]]
}

# A link that is not allowed is mended by moving in between a unit from
# elsewhere in the chain that makes both links allowed, and whose old place
# closes with an allowed link, at the least added wire.
proc scan_mend {order} {
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        set from [lindex $order $index end]
        set to [lindex $order [expr {$index + 1}] 0]
        if {[scan_allowed $from $to]} continue
        set best ""
        set best_cost inf
        for {set other 1} {$other < [llength $order] - 1} {incr other} {
            if {$other == $index || $other == $index + 1} continue
            set unit [lindex $order $other]
            set before [lindex $order [expr {$other - 1}] end]
            set after [lindex $order [expr {$other + 1}] 0]
            set cost [expr {[scan_distance $from [lindex $unit 0]] + [scan_distance [lindex $unit end] $to]
                            - [scan_distance $from $to] + [scan_distance $before $after]
                            - [scan_distance $before [lindex $unit 0]] - [scan_distance [lindex $unit end] $after]}]
            if {$cost >= $best_cost} continue
            if {[scan_allowed $from [lindex $unit 0]] && [scan_allowed [lindex $unit end] $to] && [scan_allowed $before $after]} {
                set best $other
                set best_cost $cost
            }
        }
        if {$best eq ""} continue
        set unit [lindex $order $best]
        set order [lreplace $order $best $best]
        set order [linsert $order [expr {$best < $index ? $index : $index + 1}] $unit]
    }
    return $order
}

# Units are moved one at a time to the link nearby where they cost the
# least wire, head and tail held, as long as every link made is allowed.
proc scan_shorten {order radius} {
    set count [llength $order]
    set next {}
    set previous {}
    set members {}
    set grid {}
    for {set index 0} {$index < $count} {incr index} {
        set unit [lindex $order $index]
        set id [lindex $unit 0]
        dict set members $id $unit
        if {$index > 0} { dict set previous $id [lindex $order [expr {$index - 1}] 0] }
        if {$index < $count - 1} { dict set next $id [lindex $order [expr {$index + 1}] 0] }
        lassign [dict get $::position $id] x y
        dict lappend grid "[expr {int($x / $radius)}] [expr {int($y / $radius)}]" $id
    }
    set head [lindex $order 0 0]
    set tail [lindex $order end 0]
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach unit [lrange $order 1 end-1] {
            set id [lindex $unit 0]
            set last [lindex $unit end]
            set before [lindex [dict get $members [dict get $previous $id]] end]
            set after [dict get $next $id]
            if {![scan_allowed $before $after]} continue
            set gain [expr {[scan_distance $before $id] + [scan_distance $last $after] - [scan_distance $before $after]}]
            lassign [dict get $::position $id] x y
            set column [expr {int($x / $radius)}]
            set row [expr {int($y / $radius)}]
            set best ""
            set best_cost $gain
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set cell "[expr {$column + $dx}] [expr {$row + $dy}]"
                    if {![dict exists $grid $cell]} continue
                    foreach other [dict get $grid $cell] {
                        if {$other eq $id || $other eq $tail || [dict get $next $other] eq $id} continue
                        set from [lindex [dict get $members $other] end]
                        set to [dict get $next $other]
                        set cost [expr {[scan_distance $from $id] + [scan_distance $last $to] - [scan_distance $from $to]}]
                        if {$cost < $best_cost - 0.01 && [scan_allowed $from $id] && [scan_allowed $last $to]} {
                            set best $other
                            set best_cost $cost
                        }
                    }
                }
            }
            if {$best eq ""} continue
            set before_id [dict get $previous $id]
            dict set next $before_id $after
            dict set previous $after $before_id
            set after_best [dict get $next $best]
            dict set next $best $id
            dict set previous $id $best
            dict set next $id $after_best
            dict set previous $after_best $id
            incr moved
        }
        set order {}
        for {set id $head} {1} {set id [dict get $next $id]} {
            lappend order [dict get $members $id]
            if {$id eq $tail} break
        }
        if {!$moved} break
    }
    return $order
}

# A stretch of single flops is run backwards where that saves wire, as
# long as every link that it makes or turns round is allowed.
proc scan_reverse {order radius span} {
    for {set pass 0} {$pass < 4} {incr pass} {
        set grid {}
        set at {}
        for {set index 0} {$index < [llength $order]} {incr index} {
            set id [lindex $order $index 0]
            dict set at $id $index
            lassign [dict get $::position $id] x y
            dict lappend grid "[expr {int($x / $radius)}] [expr {int($y / $radius)}]" $id
        }
        set moved 0
        for {set first 0} {$first < [llength $order] - 2} {incr first} {
            set from [lindex $order $first end]
            set next [lindex $order [expr {$first + 1}] 0]
            lassign [dict get $::position $from] x y
            set column [expr {int($x / $radius)}]
            set row [expr {int($y / $radius)}]
            set best ""
            set best_gain 0.01
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set cell "[expr {$column + $dx}] [expr {$row + $dy}]"
                    if {![dict exists $grid $cell]} continue
                    foreach other [dict get $grid $cell] {
                        set last [dict get $at $other]
                        if {$last <= $first + 1 || $last >= [llength $order] - 1 || $last - $first > $span} continue
                        set after [lindex $order [expr {$last + 1}] 0]
                        set gain [expr {[scan_distance $from $next] + [scan_distance $other $after]
                                        - [scan_distance $from $other] - [scan_distance $next $after]}]
                        if {$gain > $best_gain} {
                            set best $last
                            set best_gain $gain
                        }
                    }
                }
            }
            if {$best eq ""} continue
            set stretch [lrange $order [expr {$first + 1}] $best]
            set flops [concat {*}$stretch]
            if {[llength $flops] != [llength $stretch]} continue
            set turned [lreverse $flops]
            set links [concat [list $from] $turned [list [lindex $order [expr {$best + 1}] 0]]]
            set allowed 1
            foreach a [lrange $links 0 end-1] b [lrange $links 1 end] {
                if {![scan_allowed $a $b]} {
                    set allowed 0
                    break
                }
            }
            if {!$allowed} continue
            set order [lreplace $order [expr {$first + 1}] $best {*}[lmap flop $turned { list $flop }]]
            for {set index [expr {$first + 1}]} {$index <= $best} {incr index} {
                dict set at [lindex $order $index 0] $index
            }
            incr moved
        }
        if {!$moved} break
    }
    return $order
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set scan_new {}
set placed_length 0.0
set new_length 0.0
dict for {index chain} $scan_placed {
    set placed [dict get $chain order]
    set clock [dict get $chain clock]

    # Units and lanes
    set units {}
    set seconds [dict values $second_of]
    set lanes {}
    foreach flop $placed {
        if {$flop in $seconds} continue
        if {[dict exists $egress $flop]} {
            dict lappend lanes [dict get $leaf_of $flop] $flop
        } elseif {[dict exists $second_of $flop]} {
            lappend units [list $flop [dict get $second_of $flop]]
        } else {
            lappend units [list $flop]
        }
    }

    # The egress flops of a lane form one unit with the flop that they leave
    # by: the nearest within reach that a lane flop may link to, or failing
    # that the one whose link has the most slack. The lane is swept from its
    # far end towards the lane flop that leaves, which keeps every link on
    # the lane's data nets short.
    dict for {leaf flops} $lanes {
        set exit ""
        set best_rank {}
        foreach flop $flops {
            foreach unit $units {
                if {[llength $unit] > 1} continue
                set distance [scan_distance $flop $unit]
                if {$distance > $scan_egress_reach} continue
                set rank [list [expr {min(0.0, [scan_link_excess $flop $unit])}] [expr {-$distance}]]
                if {$exit eq "" || [lindex $rank 0] > [lindex $best_rank 0] ||
                    ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] > [lindex $best_rank 1])} {
                    set exit $flop
                    set target $unit
                    set best_rank $rank
                }
            }
        }
        if {$exit eq ""} {
            puts stderr "scan_order: egress flops of chain $index on $leaf have no flop within reach"
            exit 1
        }
        if {[lindex $best_rank 0] < 0.0} {
            puts [format "scan_order: egress flops of chain %d on %s leave %.1f ps short of their need" \
                      $index $leaf [expr {-[lindex $best_rank 0]}]]
        }
        set units [lsearch -all -inline -not -exact $units $target]
        set others [lsearch -all -inline -not -exact $flops $exit]
        set lane [lmap item [lsort -real -decreasing -index 1 [lmap flop $others { list $flop [scan_distance $flop $exit] }]] {
            lindex $item 0
        }]
        lappend units [concat $lane [list $exit $target]]
    }

    # Ends: ungated single flops near the register mean. The head, within
    # reach of the scan-in side where any is, is the nearest whose link from
    # the port keeps its margin, or else the one that misses it least. The
    # tail is off the egress lanes.
    set ends {}
    foreach unit $units {
        set flop [lindex $unit 0]
        if {[llength $unit] == 1 && ![dict get $gated [dict get $leaf_of $flop]]
            && [scan_end_offset $flop $clock] <= $scan_end_window} {
            lappend ends $flop
        }
    }
    set entry [dict get $chain entry]
    set entry_driver [driver_of $entry]
    set entry_point [centre_of [expr {$entry_driver eq "NULL" ? [lindex [$entry getBTerms] 0] : [$entry_driver getInst]}]]
    set gate_point [centre_of [[dict get $chain tail_pin] getInst]]
    set near [lmap flop $ends { expr {[scan_distance_to $flop $entry_point] <= $scan_head_reach ? $flop : [continue]} }]
    set head ""
    set best_rank {}
    foreach flop [expr {[llength $near] ? $near : $ends}] {
        set rank [list [expr {min(0.0, [scan_head_excess $entry $flop $clock])}] [expr {-[scan_distance_to $flop $entry_point]}]]
        if {$head eq "" || [lindex $rank 0] > [lindex $best_rank 0] ||
            ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] > [lindex $best_rank 1])} {
            set head $flop
            set best_rank $rank
        }
    }
    set tails [lmap flop $ends { expr {$flop eq $head || [dict exists $egress $flop] ? [continue] : $flop} }]
    if {$head eq "" || ![llength $tails]} {
        puts stderr "scan_order: chain $index has no two free flops within $scan_end_window ps of the register mean"
        exit 1
    }

    # Walk, tail and improvement
    set walked [scan_place_tail [scan_tree_walk $units [list $head]] $tails $gate_point]
    if {![llength $walked]} {
        puts stderr "scan_order: chain $index has no tail off a lane's data net"
        exit 1
    }
    set walked [scan_shorten [scan_mend $walked] 6.0]
    set walked [scan_shorten [scan_reverse $walked 6.0 80] 6.0]
    set order [concat {*}$walked]
    if {[lsort $order] ne [lsort $placed]} {
        puts stderr "scan_order: chain $index lost or gained flops"
        exit 1
    }

    # Links short of their need, by the same rules, in both orders
    set short {}
    foreach item [list $placed $order] {
        set count 0
        foreach from [lrange $item 0 end-1] to [lrange $item 1 end] {
            if {![scan_allowed $from $to]} { incr count }
        }
        lappend short $count
    }
    set placed_length [expr {$placed_length + [scan_length $placed]}]
    set new_length [expr {$new_length + [scan_length $order]}]
    puts [format "scan_order: chain %2d %-8s %3d flops, links %7.1f um placed and %7.1f um now, %3d and %3d links short of their need" \
              $index $clock [llength $order] [scan_length $placed] [scan_length $order] {*}$short]
    dict set scan_new $index $order
}
puts [format "scan_order: scan links %.1f um placed, %.1f um now" $placed_length $new_length]

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------

dict for {index order} $scan_new {
    set chain [dict get $scan_placed $index]
    set net [dict get $chain entry]
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    [dict get $chain tail_pin] connect $net
}
foreach object $released {
    $object setDoNotTouch 1
}
puts "scan_order: $link_cells link cells removed"

# The chains are traced again and held to the order.
set scan_polarity {}
dict for {index order} $scan_new {
    set chain [scan_trace $index]
    if {[dict get $chain order] ne $order} {
        puts stderr "scan_order: chain $index does not trace to its new order"
        exit 1
    }
    dict set scan_polarity $index [dict get $chain polarity]
}

estimate_parasitics -placement
set under_new [scan_inputs_under]
puts [format "scan_order: scan inputs under the %.0f ps hold margin at SS and FF, %d and %d placed, %d and %d now" \
          $scan_hold_margin {*}$under_placed {*}$under_new]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Flop names are written without the escapes of the database.
proc scan_name {inst} {
    string map {\\ ""} [$inst getName]
}

set report [open $build/reports/scan_chains.txt w]
puts $report "Scan chains of whitney_gmp, ordered by clock arrival behind the clock trees"
puts $report ""
puts $report [format "%-6s %-14s %6s %9s %12s  %s" Chain Domain Flops Inverted "Length (um)" "Head .. tail"]
dict for {index order} $scan_new {
    puts $report [format "%-6d %-14s %6d %9d %12.1f  %s .. %s" $index "[dict get $scan_placed $index clock]/rise" \
                      [llength $order] [dict get $scan_polarity $index] [scan_length $order] \
                      [scan_name [lindex $order 0]] [scan_name [lindex $order end]]]
}
puts $report ""
puts $report [format "Links %.1f um in all, against %.1f um in the placed order" $new_length $placed_length]
dict for {index order} $scan_new {
    puts $report ""
    puts $report "Chain $index"
    set rank 0
    foreach flop $order {
        puts $report [format "%6d  %s" [incr rank] [scan_name $flop]]
    }
}
close $report
