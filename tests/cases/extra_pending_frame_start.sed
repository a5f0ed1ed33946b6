# ============================================================================
# extra_pending_frame_start.sed    cm_frame and cm_offset load at frame starts
# ============================================================================

# The pending registers, 2 and 3 cycles behind cm_next, still hold the
# previous Cm when the marker comes 1 to 3 cycles after JC3.
s/^\( *end else if (\)row0_window\() begin\)$/\1frame_start\2/
