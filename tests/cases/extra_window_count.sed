# ============================================================================
# extra_window_count.sed    Holds bit 8 of the lock search's header count at 0
# ============================================================================

# The count then never reaches 1,023, so the invalid headers of a window
# are never cleared while lock holds.
s/^\(    count         = \)state\.count + 11'd1;$/\1(state.count + 11'd1) \& 11'h6FF;/
