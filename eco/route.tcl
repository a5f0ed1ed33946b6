# ============================================================================
# route.tcl    Routing of the changed nets, every other wire held
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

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

# A touched net is laid anew on M2 to M4, so its old wiring must not reach
# V4 or above: those masks are kept.
set kept_levels [[[ord::get_db_tech] findLayer V4] getNumber]
set reaching {}
set held 0
set held_shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $touched [$net getName]]} {
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
                } else {
                    set layer [$shape getTechLayer]
                }
                if {[$layer getNumber] >= $kept_levels} {
                    lappend reaching [$net getName]
                    break
                }
            }
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route: $held nets held as special wiring, $held_shapes shapes; [dict size $touched] nets to route"
if {[llength $reaching]} {
    puts stderr "route: touched nets with wiring on V4 or above: [join $reaching {, }]"
    exit 1
}

# ----------------------------------------------------------------------------
# Changed nets on M2 to M4
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M4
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
