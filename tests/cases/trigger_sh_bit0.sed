# ============================================================================
# trigger_sh_bit0.sed    Reads bit 0 alone of the sync-header injection count
# ============================================================================

# Event 18 counts 2 in a cycle that applies the last target of one frame
# and the first of the next, which bit 0 misses.
s/count\[EV_INJECTED_SH\],/count[EV_INJECTED_SH][0],/
