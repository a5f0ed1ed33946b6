# ============================================================================
# history_no_refusal.sed    Serves history reads during a snapshot
# ============================================================================

s/history_error <= history_busy && (history_offset < HISTORY_SPAN);/history_error <= 1'b0;/
