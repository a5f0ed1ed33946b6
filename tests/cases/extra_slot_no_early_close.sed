# ============================================================================
# extra_slot_no_early_close.sed    Reloads a slot without closing its frame
# ============================================================================

s/|| (fetch_read && fetch_read_parity == p\[0\]));/);/
