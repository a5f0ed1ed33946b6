# ============================================================================
# grade_design_bad.sed    Moves one bench run's rx phase in the grade file
# ============================================================================

s/"+test=gapped +rx_phase0=150 /"+test=gapped +rx_phase0=160 /
