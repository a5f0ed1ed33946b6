# ============================================================================
# extra_cm_current_next.sed    Loads cm_current at a frame start from cm_next
# ============================================================================

# A Cm decoded in the cycle of the frame start reaches cm_current only at
# the next frame start.
s/^\( *cm_current *<= *\)cm_next_d;/\1cm_next;/
