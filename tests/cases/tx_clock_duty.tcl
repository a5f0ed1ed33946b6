# ============================================================================
# tx_clock_duty.tcl    Forwarded clock of lane 1 on hold buffers
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]

read_views
read_db $build/final.odb

# The three delay cells of lane 1 become HB4xp67 (R) hold buffers, whose
# output falls far more slowly than it rises. Nets and routes are kept, so
# the final parasitics still apply. The wider cells overlap their fillers,
# which the timer does not see.
set hold_buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match tx_delay1_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    $inst swapMaster $hold_buffer
    $inst setDoNotTouch 1
    incr swapped
}
if {$swapped != 3} {
    puts stderr "tx_clock_duty: $swapped delay cells on lane 1, want 3"
    exit 1
}

write_db $build/tx_clock_duty.odb
