# ============================================================================
# route.tcl    Routing of the changed nets, every other wire held
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] hold.tcl]

set touched_file $build/reports/change_nets.txt

# ----------------------------------------------------------------------------
# Scratch session from the changed DEF
# ----------------------------------------------------------------------------

# The router moves neighbours and trunks of regular nets when it may, so
# every net that the change did not touch becomes special wiring with its
# shapes as they are. Only the touched nets are left to route.
read_kit_lefs
read_def $build/change.def
set block [ord::get_db_block]

set channel [open $touched_file]
set touched [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
}
close $channel

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# A touched net is laid anew from M2 up to the highest layer of the old
# wiring of all touched nets, and at least to M4: every mask from there down
# changes in any case, and the upper layers keep the new paths short.
set highest 0
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $touched [$net getName]]} {
        set layer [hold::top_layer $wire]
        if {$layer ne "NULL" && [$layer getNumber] > $highest} {
            set highest [$layer getNumber]
            set highest_name [$layer getName]
            set highest_net [$net getName]
        }
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    incr held_shapes [hold::net $net]
    incr held
}
puts "route: $held nets held as special wiring, $held_shapes shapes; [dict size $touched] nets to route"
set channel [open $build/reports/route_layers.txt w]
puts $channel "highest layer of the touched nets' old wiring: $highest_name ($highest_net)"
close $channel
puts "route: highest layer of the touched nets' old wiring $highest_name ($highest_net)"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set top_layer [expr {$highest > [[[ord::get_db_tech] findLayer M4] getNumber] ? $highest_name : "M4"}]
set_routing_layers -signal M2-$top_layer
global_route -verbose

set drc_report $build/reports/route.drc.txt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit 3600 -verbose 1

set violations [router_violations $drc_report]
puts "route: $violations violations left by the router"
if {$violations} {
    exit 1
}
write_def $build/route.def
