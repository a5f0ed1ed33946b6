# ============================================================================
# pdn.tcl    Supply grid with M7 straps as the block's pins
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage floorplan

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

proc stripe {grid layer values} {
    lassign $values width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
stripe core M5 $m5_strap
stripe core M6 $m6_strap
stripe core M7 $m7_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array breaks the 45 nm cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 rails, reached by M5 straps over each one
set halo [lrepeat 4 [expr {$macro_halo / 2}]]
define_pdn_grid -name macros -voltage_domains CORE -macro -halo $halo \
    -cells [lmap master $macro_masters { if {$master in $dense_macros} continue; set master }]
stripe macros M5 $macro_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

define_pdn_grid -name dense_macros -voltage_domains CORE -macro -cells $dense_macros -halo $halo
stripe dense_macros M5 $dense_strap
add_pdn_connect -grid dense_macros -layers {M4 M5}
add_pdn_connect -grid dense_macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every supply pin on its net, each net one piece
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts stderr "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr loose
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/reports/pdn_$net.txt} result]} {
        puts stderr "pdn: $net fails check_power_grid"
        incr loose
    }
}

# Nothing in the M7 bands
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $band_layer} {
        lappend bands [list [$box xMin] [$box xMax]]
    }
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne $band_layer} continue
            foreach band $bands {
                if {[$sbox xMax] > [lindex $band 0] && [$sbox xMin] < [lindex $band 1]} {
                    puts stderr "pdn: $net strap in an M7 band at x [$sbox xMin]"
                    incr loose
                }
            }
        }
    }
}
if {$loose} {
    exit 1
}

write_stage pdn
