# ============================================================================
# extra_lock_stale_word.sed    Leaves the compactor's output valid under core reset
# ============================================================================

# The block sync then takes a stale client word after each core reset and
# starts its hunt from another bit.
s/^\(      c_valid    <= \)1'b0;$/\11'b1;/
