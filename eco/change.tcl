# ============================================================================
# change.tcl    Spare gates joined for the Cm mend
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]
source $::env(ECO_CHANGE_LIST)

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

proc unloaded_nets {} {
    set names {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
        set loads 0
        set drivers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            if {[$iterm isOutputSignal]} { incr drivers }
        }
        if {$drivers && !$loads} {
            lappend names [$net getName]
        }
    }
    return $names
}
set start_cells [cell_states]
set unloaded_before [unloaded_nets]
set pins_before [net_pins]

# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------

set nets {}
dict for {signal name} $sources {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "source $signal: no net $name"
    }
    dict set nets $signal $net
}

proc net_of {signal} {
    if {![dict exists $::nets $signal]} {
        dict set ::nets $signal [odb::dbNet_create $::block eco_$signal]
    }
    dict get $::nets $signal
}

# Spares and their tie nets are dont_touch: both are released for the edit
# and the spare is held again afterwards.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
}

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

set used {}
foreach {name master pins serves distance} $cells {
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
        # An input listed as tie stays on its cluster's tie-low net.
        if {$signal eq "tie"} {
            set tie [driver_of [$iterm getNet]]
            if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
                fail "$name/$pin is not on a tie-low net"
            }
        } else {
            reconnect $iterm [net_of $signal]
        }
        lappend listed $pin
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni $listed} {
            fail "$name/$pin is left on [[$iterm getNet] getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Moved pins
# ----------------------------------------------------------------------------

foreach {cell pin signal} $moved_pins {
    set iterm [[find_cell $cell] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$cell has no pin $pin"
    }
    reconnect $iterm [net_of $signal]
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

# Nets that the moves leave without a load are listed, not removed.
set unloaded {}
foreach name [unloaded_nets] {
    if {$name ni $unloaded_before} {
        lappend unloaded $name
    }
}

if {[cell_states] ne $start_cells} {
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
puts "change: [dict size $used] spare gates, [expr {[llength $moved_pins] / 3}] pins moved,\
      [llength $touched] nets touched ($new_nets new)"

# ----------------------------------------------------------------------------
# Cluster table
# ----------------------------------------------------------------------------

set clusters {}
foreach {name master pins serves distance} $cells {
    regexp {^(spare_\d+_\d+)_\d+$} $name -> cluster
    dict lappend clusters $cluster [list [regsub {_ASAP7_75t_L$} $master {}] $serves $distance]
}
set table [open $build/reports/change_clusters.txt w]
puts $table [format "%-12s %-5s %-9s %s" cluster gates "aim (um)" "serves"]
dict for {cluster gates} $clusters {
    set served [lsort -unique [lmap gate $gates { lindex $gate 1 }]]
    set far [tcl::mathfunc::max {*}[lmap gate $gates { lindex $gate 2 }]]
    puts $table [format "%-12s %-5d %-9.1f %s" $cluster [llength $gates] $far [join $served ", "]]
}
puts $table "\nnets that the change leaves without a load: [llength $unloaded]"
foreach name [lsort $unloaded] {
    puts $table "  $name"
}
close $table
puts [exec cat $build/reports/change_clusters.txt]

if {[llength $failures]} {
    puts stderr "change: [llength $failures] failures"
    exit 1
}
write_db $build/change.odb
write_def $build/change.def
