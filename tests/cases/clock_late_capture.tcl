# ============================================================================
# clock_late_capture.tcl    Tree with one rx capture flop clocked late
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]

# The built tree, or a later stage that carries it
set stage [expr {[info exists ::env(CLOCK_BAD_STAGE)] ? $::env(CLOCK_BAD_STAGE) : "cts"}]

read_views
read_db $build/$stage.odb

# Three buffers in front of one capture flop put it some 50 ps behind the
# other 65 of its lane.
set pin u_rx_lane0.capture_data\[0\]\$_DFF_P_/CLK
for {set stage 0} {$stage < 3} {incr stage} {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name late_capture$stage -net_name late_capture$stage
}

write_db $build/clock_late_capture.odb
