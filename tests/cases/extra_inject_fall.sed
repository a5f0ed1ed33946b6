# ============================================================================
# extra_inject_fall.sed    Applies flips while inject_enable is already low
# ============================================================================

s/slot_live\[p\] = slot_open\[p\] && inject_enable;/slot_live[p] = slot_open[p];/
