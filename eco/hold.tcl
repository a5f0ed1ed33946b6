# ============================================================================
# hold.tcl    Wiring held as special wiring, and a wire's top layer
# ============================================================================
#
# Sourced by the routing stages of the metal-only change (eco/route.tcl,
# eco/keep_route.tcl). The router moves regular wiring to make way and does
# not route special nets, so every net that a stage must not change becomes
# special wiring with its shapes as they are.

namespace eval hold {
    variable iterator [odb::dbWireShapeItr]
    variable shape [odb::dbShape]
}

# The net's regular wire becomes special wiring of the same shapes, and the
# net special. Returns the count of shapes moved.
proc hold::net {net} {
    variable iterator
    variable shape
    set moved 0
    set wire [$net getWire]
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
            incr moved
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    return $moved
}

# The highest layer of a regular wire (a via counts by its top layer), or
# NULL for no wire.
proc hold::top_layer {wire} {
    variable iterator
    variable shape
    set top NULL
    if {$wire eq "NULL"} {
        return $top
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
        } else {
            set layer [$shape getTechLayer]
        }
        if {$top eq "NULL" || [$layer getNumber] > [$top getNumber]} {
            set top $layer
        }
    }
    return $top
}
