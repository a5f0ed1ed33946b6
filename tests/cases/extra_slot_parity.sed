# ============================================================================
# extra_slot_parity.sed    Matches candidates to slots by frame parity alone
# ============================================================================

s/own_frame\[w\]\[p\] = (cand_parity\[w\] == p\[0\]) && !cand_older\[w\]\[p\];/own_frame[w][p] = (cand_parity[w] == p[0]);/
