# ============================================================================
# extra_arm_freeze.sed    Lets the freeze win over an arm in its cycle
# ============================================================================

s/^\(    end else if (arm\)) begin$/\1 \&\& !(write_now \&\& triggered \&\& post_remaining == 10'd1)) begin/
