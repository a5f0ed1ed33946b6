# ============================================================================
# change.tcl    Spare gates joined to the changed registers
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]
# A check's bad input may name another change list.
if {[info exists ::env(ECO_CHANGE_LIST)]} {
    source $::env(ECO_CHANGE_LIST)
} else {
    source [file join [file dirname [info script]] change_list.tcl]
}

read_db $build/start.odb
set block [ord::get_db_block]
set units [$block getDefUnits]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "change: $message"
}

proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
    lassign [center $a] xa ya
    lassign [center $b] xb yb
    expr {(abs($xa - $xb) + abs($ya - $yb)) / double($::units)}
}

# Pins of every signal net, for the touched-net list
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

set start_cells [cell_states]
set pins_before [net_pins]

# ----------------------------------------------------------------------------
# Sources and sites
# ----------------------------------------------------------------------------

set nets {}
foreach {signal spec} $sources {
    lassign $spec cell pin through
    set net [[[find_cell $cell] findITerm $pin] getNet]
    if {$through eq "through"} {
        set inverters {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^INV} [[[$iterm getInst] getMaster] getName]]} {
                lappend inverters [$iterm getInst]
            }
        }
        if {[llength $inverters] != 1} {
            error "$signal: [llength $inverters] inverters on [$net getName]"
        }
        set net [[[lindex $inverters 0] findITerm Y] getNet]
    }
    dict set nets $signal $net
}

set site_cells {}
foreach {register spec} $sites {
    lassign $spec master pins
    set flop [find_cell [dict get $registers $register]]
    set driver [driver_of [[$flop findITerm D] getNet]]
    set gate [$driver getInst]
    if {[[$gate getMaster] getName] ne $master} {
        error "$register: D is driven by [[$gate getMaster] getName], not $master"
    }
    foreach {pin signal} $pins {
        set net [[$gate findITerm $pin] getNet]
        if {[dict exists $nets $signal] && [dict get $nets $signal] ne $net} {
            error "$register: [$gate getName]/$pin is on [$net getName], not on $signal"
        }
        dict set nets $signal $net
    }
    dict set site_cells $register $gate
    puts [format "change: %-12s last gate %s (%s), %.1f um from its register" \
              $register [$gate getName] $master [distance_um $gate $flop]]
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

proc net_of {signal} {
    if {![dict exists $::nets $signal]} {
        dict set ::nets $signal [odb::dbNet_create $::block eco_$signal]
    }
    dict get $::nets $signal
}

# Spares and their tie nets are dont_touch, so both are released for the
# edit and the spare held again afterwards.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch 1
}

set used {}
foreach {name master pins} $cells {
    set inst [find_cell $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "$name is a [[$inst getMaster] getName], not a $master"
    }
    if {[dict exists $used $name]} {
        error "$name is used twice"
    }
    dict set used $name 1
    set listed {}
    foreach {pin signal} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        reconnect $iterm [net_of $signal]
        lappend listed $pin
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni $listed} {
            fail "$name/$pin is left on [[$iterm getNet] getName]"
        }
    }
}

foreach {register pins} $moved_pins {
    set gate [dict get $site_cells $register]
    foreach {pin signal} $pins {
        set iterm [$gate findITerm $pin]
        $iterm disconnect
        $iterm connect [net_of $signal]
    }
}

# ----------------------------------------------------------------------------
# Checks of the change
# ----------------------------------------------------------------------------

dict for {signal net} $nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$drivers != 1 || $loads == 0} {
        fail "$signal ([$net getName]) has $drivers drivers and $loads loads"
    }
}

set cells_after [cell_states]
if {$cells_after ne $start_cells} {
    fail "a cell was added, removed, moved or resized"
}

set touched {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend touched $name
    }
}
set new_nets [llength [lsearch -all -glob $touched eco_*]]
set channel [open $build/reports/change_nets.txt w]
puts $channel [join [lsort $touched] \n]
close $channel
puts "change: [dict size $used] spare gates, [llength $touched] nets touched ($new_nets new)"
if {[llength $touched] != $touched_nets} {
    fail "[llength $touched] nets touched where the change list counts $touched_nets"
}

# ----------------------------------------------------------------------------
# Cluster table
# ----------------------------------------------------------------------------

# Each cluster with the registers that its gates serve, its distance from
# each register and from that register's last gate, and the gates taken
set clusters {}
foreach {name master pins} $cells {
    regexp {^(spare_\d+_\d+)_\d+$} $name -> cluster
    dict lappend clusters $cluster [regsub {_ASAP7_75t_L$} $master {}]
    foreach register [dict get $cell_registers $name] {
        dict set cluster_registers $cluster $register 1
    }
}
set table [open $build/reports/change_clusters.txt w]
puts $table [format "%-12s %-26s %-20s  %s" cluster registers "register/gate (um)" "gates taken"]
dict for {cluster masters} $clusters {
    set first [find_cell ${cluster}_0]
    set served [dict keys [dict get $cluster_registers $cluster]]
    set distances [lmap register $served {
        format %.1f/%.1f [distance_um $first [find_cell [dict get $registers $register]]] \
            [distance_um $first [dict get $site_cells $register]]
    }]
    set counts {}
    foreach master $masters {
        dict incr counts $master
    }
    puts $table [format "%-12s %-26s %-20s  %s" $cluster [join $served ", "] [join $distances ", "] [count_list $counts]]
}
close $table
puts [exec cat $build/reports/change_clusters.txt]

if {[llength $failures]} {
    puts stderr "change: [llength $failures] failures"
    exit 1
}
write_db $build/change.odb
write_def $build/change.def
