# ============================================================================
# keep_route.tcl    One routing pass of the change, the old wiring kept
# ============================================================================
#
# Run by eco/keep_route.py, which names the pass's input DEF, the nets to
# route and the output (ECO_KEEP_INPUT, ECO_KEEP_NETS, ECO_KEEP_OUTPUT, in
# the build folder). The nets to route keep their wiring as regular wiring,
# which the router loads and joins the new pins to; every other net is held
# as special wiring with its shapes as they are, since the router moves
# regular wiring to make way. The signal layers reach the highest layer of
# the kept wiring, as the router lays anew a net with wire above them, and
# the nets to route are held to M2 to M4 as far as the router can.

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] hold.tcl]

read_kit_lefs
read_def $build/$::env(ECO_KEEP_INPUT)
set block [ord::get_db_block]

set channel [open $build/$::env(ECO_KEEP_NETS)]
set to_route [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set to_route $name 1
}
close $channel

# ----------------------------------------------------------------------------
# Held nets, and the top layer of the kept wiring
# ----------------------------------------------------------------------------

set held 0
set held_shapes 0
set nets {}
set top_number [[[ord::get_db_tech] findLayer M4] getNumber]
set top_name M4
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $to_route [$net getName]]} {
        lappend nets $net
        set layer [hold::top_layer [$net getWire]]
        if {$layer ne "NULL" && [$layer getNumber] > $top_number} {
            set top_number [$layer getNumber]
            set top_name [$layer getName]
        }
        continue
    }
    incr held_shapes [hold::net $net]
    incr held
}
if {[llength $nets] != [dict size $to_route]} {
    error "keep_route: [dict size $to_route] nets to route, [llength $nets] found"
}
# A terminal on each stub landing of a net to route, so that the router
# keeps the stub, whose wire ends in no pin (eco/keep_plan.py)
set terminals 0
set channel [open $build/reports/keep_terminals.txt]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line name layer x1 y1 x2 y2
    if {![dict exists $to_route $name]} continue
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net eco_stub_$terminals]
    $bterm setIoType INPUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    incr terminals
}
close $channel

puts "keep_route: $terminals stub terminals; $held nets held as special wiring, $held_shapes shapes; [llength $nets] nets to route, kept wiring up to $top_name"

# ----------------------------------------------------------------------------
# New connections
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-$top_name
set_net_routing -layers M2-M4 $nets
global_route -verbose

set drc_report $build/reports/$::env(ECO_KEEP_OUTPUT).drc.txt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit 3600 -verbose 1

set violations [router_violations $drc_report]
puts "keep_route: $violations violations left by the router"
write_def $build/$::env(ECO_KEEP_OUTPUT)
if {$violations} {
    exit 1
}
