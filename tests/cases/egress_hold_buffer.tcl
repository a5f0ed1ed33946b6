# ============================================================================
# egress_hold_buffer.tcl    Final database with one egress bit padded
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]

read_views
read_db $build/final.odb

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# The first tx_data bit without a hold buffer gets one ahead of its output
# buffer, named as hold repair names its own. The lane cells and nets are
# marked to be kept, so the marks are lifted for the insertion and set again
# after it.
foreach port [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {![string match tx_data* $port]} continue
    set output [driver_of [[$block findBTerm $port] getNet]]
    set net [[$output findITerm A] getNet]
    if {![regexp {^hold[0-9]+$} [[driver_of $net] getName]]} break
}

$output setDoNotTouch 0
$net setDoNotTouch 0
set buffer [insert_buffer -load_pins [get_pins [$output getName]/A] -buffer_cell BUFx2_ASAP7_75t_R \
                -buffer_name hold -net_name net]
$output setDoNotTouch 1
$net setDoNotTouch 1
puts "egress_hold_buffer: [get_full_name $buffer] ahead of [$output getName] on $port"

write_db $build/egress_hold_buffer.odb
