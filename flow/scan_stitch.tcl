# ============================================================================
# scan_stitch.tcl    Scan chains by location, one clock domain each
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage spare_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc source_of_net {net} {
    if {$net eq "NULL"} { return NULL }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Port and polarity that clock a pin, through buffers, inverters and clock gates
proc clock_of {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [source_of_net $net]
        if {$driver eq "NULL"} { return "" }
        if {[$driver getTypeName] eq "dbBTerm"} {
            return [list [$driver getName] $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A flop is gated when a clock gate lies between it and its port.
proc is_gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [source_of_net $net]
        if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^ICG} $master]} { return 1 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge]} {
        set source [clock_of [$inst findITerm CLK]]
        if {$source eq ""} {
            puts stderr "scan_stitch: no clock port found for [$inst getName]"
            exit 1
        }
        lassign $source port inverted
        set falling [expr {($edge eq "L") != $inverted}]
        dict lappend flops "$port [expr {$falling ? {fall} : {rise}}]" $inst
        dict set domain_of $inst "$port [expr {$falling ? {fall} : {rise}}]"
    }
}

# A synchronizer's first stage is fed from a port or another domain and feeds
# nothing but the D pin of one flop in its own domain. No chain may end on it,
# and its second stage follows it in the chain.
set first_stage {}
set second_of {}
dict for {domain insts} $flops {
    foreach inst $insts {
        set source [data_source_of [$inst findITerm D]]
        if {$source eq "NULL"} continue
        if {[$source getTypeName] ne "dbBTerm" &&
            (![dict exists $domain_of $source] || [dict get $domain_of $source] eq $domain)} continue
        set next [sole_load_of [[$inst findITerm QN] getNet]]
        if {$next ne "NULL" && [dict exists $domain_of $next] && [dict get $domain_of $next] eq $domain} {
            dict set first_stage $inst 1
            dict set second_of $inst $next
        }
    }
}

# One chain for each clock of the map, the rest on the main clock
foreach domain [dict keys $flops] {
    lassign $domain port edge
    if {$edge ne "rise" || ($port ni $scan_own_chains && $port ne $scan_main_clock)} {
        puts stderr "scan_stitch: [llength [dict get $flops $domain]] flops on $port $edge, which has no chain"
        exit 1
    }
}
set main_chains [expr {$scan_chains - [llength $scan_own_chains]}]
set main_flops [expr {[dict exists $flops "$scan_main_clock rise"] ? [llength [dict get $flops "$scan_main_clock rise"]] : 0}]
foreach port $scan_own_chains {
    set length [expr {[dict exists $flops "$port rise"] ? [llength [dict get $flops "$port rise"]] : 0}]
    if {$length == 0 || $length > $scan_chain_max} {
        puts stderr "scan_stitch: $length flops on $port for its one chain"
        exit 1
    }
}
if {$main_flops > $main_chains * $scan_chain_max} {
    puts stderr "scan_stitch: $main_flops flops on $scan_main_clock need more than $main_chains chains"
    exit 1
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The main clock's flops are cut into strips of equal count by x, and each
# chain is walked from its northmost free flop to the nearest flop next. The
# head and the tail are timed to the scan ports in func, so neither may sit
# behind a clock gate.
proc walk {insts} {
    set left {}
    set free {}
    foreach inst $insts {
        dict set left $inst [centre_of $inst]
        if {![is_gated $inst]} { lappend free $inst }
    }
    if {![llength $free]} {
        puts stderr "scan_stitch: a chain holds only gated flops"
        exit 1
    }
    set start [lindex [lsort -integer -decreasing -index 1 [lmap inst $free { list $inst [lindex [dict get $left $inst] 1] }]] 0 0]
    set order [list $start]
    lassign [dict get $left $start] x y
    dict unset left $start
    while {[dict size $left]} {
        set best ""
        set best_distance inf
        dict for {inst place} $left {
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lappend order $best
        lassign [dict get $left $best] x y
        dict unset left $best
    }
    return $order
}

proc settle {order} {
    global first_stage second_of
    dict for {first second} $second_of {
        set at [lsearch -exact $order $first]
        set from [lsearch -exact $order $second]
        if {$at < 0 || $from < 0 || $from == $at + 1} continue
        set order [lreplace $order $from $from]
        set at [lsearch -exact $order $first]
        set order [linsert $order [expr {$at + 1}] $second]
    }
    # The move above can take the head's place from a free flop: the first
    # free flop outside every synchronizer then heads the chain.
    set seconds [dict values $second_of]
    for {set head 0} {$head < [llength $order]} {incr head} {
        set inst [lindex $order $head]
        if {![is_gated $inst] && ![dict exists $first_stage $inst] && $inst ni $seconds} break
    }
    if {$head == [llength $order]} {
        puts stderr "scan_stitch: a chain has no free flop outside a synchronizer for its head"
        exit 1
    }
    if {$head > 0} {
        set order [concat [list [lindex $order $head]] [lreplace $order $head $head]]
    }
    for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
        set inst [lindex $order $tail]
        if {![dict exists $first_stage $inst] && ![is_gated $inst]} break
    }
    if {$tail <= 0} {
        puts stderr "scan_stitch: a chain has no free flop for its tail besides its head"
        exit 1
    }
    set last [lindex $order $tail]
    if {[dict exists $second_of $last]} {
        return $order
    }
    concat [lreplace $order $tail $tail] [list $last]
}

set chains {}
foreach port $scan_own_chains {
    lappend chains [list "$port rise" [settle [walk [dict get $flops "$port rise"]]]]
}
set insts [dict get $flops "$scan_main_clock rise"]
set sorted [lmap item [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [centre_of $inst] 0] }]] { lindex $item 0 }]
set size [expr {([llength $sorted] + $main_chains - 1) / $main_chains}]
set strips {}
for {set strip 0} {$strip < $main_chains} {incr strip} {
    set part [lrange $sorted [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    if {![llength $part]} {
        puts stderr "scan_stitch: too few flops on $scan_main_clock for $main_chains chains"
        exit 1
    }
    lappend strips $part
}

# A strip across the gated counter banks may hold too few free flops for a
# head and a tail. It then trades gated flops for the nearest free ones of
# the strips beside it, which keep two or more.
proc free_of {part} {
    set free {}
    foreach inst $part {
        if {![is_gated $inst]} { lappend free $inst }
    }
    return $free
}
for {set strip 0} {$strip < $main_chains} {incr strip} {
    set part [lindex $strips $strip]
    for {set distance 1} {[llength [free_of $part]] < 2 && $distance < $main_chains} {incr distance} {
        foreach donor [list [expr {$strip - $distance}] [expr {$strip + $distance}]] {
            if {$donor < 0 || $donor >= $main_chains} continue
            set given [lindex $strips $donor]
            set offered [free_of $given]
            while {[llength $offered] > 2 && [llength [free_of $part]] < 2} {
                set gated [lmap inst $part { expr {[is_gated $inst] ? $inst : [continue]} }]
                set xs [lmap inst $part { lindex [centre_of $inst] 0 }]
                set edge [expr {$donor > $strip ? [tcl::mathfunc::max {*}$xs] : [tcl::mathfunc::min {*}$xs]}]
                set free [lindex [lsort -real -index 1 [lmap inst $offered {
                    list $inst [expr {abs([lindex [centre_of $inst] 0] - $edge)}] }]] 0 0]
                set back [lindex [lsort -real -index 1 [lmap inst $gated {
                    list $inst [expr {abs([lindex [centre_of $inst] 0] - [lindex [centre_of $free] 0])}] }]] 0 0]
                set part  [lreplace $part [lsearch -exact $part $back] [lsearch -exact $part $back] $free]
                set given [lreplace $given [lsearch -exact $given $free] [lsearch -exact $given $free] $back]
                set offered [free_of $given]
            }
            lset strips $donor $given
        }
    }
    if {[llength [free_of $part]] < 2} {
        puts stderr "scan_stitch: no two free flops for chain strip $strip"
        exit 1
    }
    lset strips $strip $part
}
foreach part $strips {
    lappend chains [list "$scan_main_clock rise" [settle [walk $part]]]
}
foreach chain $chains {
    set order [lindex $chain 1]
    foreach end [list [lindex $order 0] [lindex $order end]] {
        if {[is_gated $end]} {
            puts stderr "scan_stitch: chain end [$end getName] is behind a clock gate"
            exit 1
        }
    }
}

# ----------------------------------------------------------------------------
# Scan-out gates
# ----------------------------------------------------------------------------

# The gate behind scan_out[i] and its input that the RTL ties low
proc tail_pin_of {index} {
    set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    set driver [source_of_net $net]
    while {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm" &&
           [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set driver [source_of_net [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"} { return NULL }
    foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set source [source_of_net [$iterm getNet]]
        if {[$iterm getNet] eq "NULL" || $source eq "NULL" ||
            ([$source getTypeName] eq "dbITerm" && [regexp {^TIE} [[[$source getInst] getMaster] getName]])} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set index 0
foreach chain $chains {
    lassign $chain domain order
    set tail_pin [tail_pin_of $index]
    if {$tail_pin eq "NULL"} {
        puts stderr "scan_stitch: no tied tail pin behind scan_out\[$index\]"
        exit 1
    }
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $net
    }
    set link 0
    foreach inst $order {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${index}_$link"]
            $output connect $net
        }
        incr link
    }
    $tail_pin disconnect
    $tail_pin connect $net
    incr index
}

# Tie cells that fed only the tails
foreach inst [$block getInsts] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} { set used 1 }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The placed order, in the form of the chain report that the clock tree
# stage writes once it has ordered the chains by clock arrival. Every link is
# direct, so a chain returns its input inverted when its length is odd.
proc link_length {order} {
    set length 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        lassign [centre_of $from] x1 y1
        lassign [centre_of $to] x2 y2
        incr length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    }
    expr {double($length) / [$::block getDefUnits]}
}

proc report_name {inst} {
    string map {\\ ""} [$inst getName]
}

file mkdir $build/reports
set report [open $build/reports/scan_chains_placed.txt w]
puts $report "Scan chains of whitney_gmp, placed order after global placement"
puts $report ""
puts $report [format "%-6s %-14s %6s %9s %12s  %s" Chain Domain Flops Inverted "Length (um)" "Head .. tail"]
set total 0.0
set index 0
foreach chain $chains {
    lassign $chain domain order
    set length [link_length $order]
    set total [expr {$total + $length}]
    puts $report [format "%-6d %-14s %6d %9d %12.1f  %s .. %s" $index [join $domain /] [llength $order] \
                      [expr {[llength $order] % 2}] $length [report_name [lindex $order 0]] [report_name [lindex $order end]]]
    incr index
}
puts $report ""
puts $report [format "Links %.1f um in all" $total]
set index 0
foreach chain $chains {
    puts $report ""
    puts $report "Chain $index"
    set rank 0
    foreach inst [lindex $chain 1] {
        puts $report [format "%6d  %s" [incr rank] [report_name $inst]]
    }
    incr index
}
close $report

puts "scan_stitch: [llength $chains] chains, [dict size $first_stage] synchronizer first stages kept off the tails"
write_stage scan_stitch
