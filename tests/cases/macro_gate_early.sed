# ============================================================================
# macro_gate_early.sed    Enables a capture pair's macro clock a cycle early
# ============================================================================

# The gate takes the D of chip_enable_q, so it passes the edge before the one
# at which the macros read, and a capture read returns the old word.
/clock_gate u_macro_gate (/,/);/s/\.enable      (chip_enable_q)/.enable      (bank_write || bank_read)/
