# ============================================================================
# eco_source_m5.sed    Takes the capture source at its flop's own net
# ============================================================================

# That net reaches M5 and M6, which the metal-only change must keep.
s/^\(lappend sources capture_source {.*QN\) through}$/\1}/
