# ============================================================================
# capture_read_gate.sed    Opens the capture address gate on writes only
# ============================================================================

# A pair address gate enabled by the write alone stays shut on reads, and
# every read then returns the last entry written in its bank.
s/^\(    assign address_load = \)bank_write || bank_read;$/\1bank_write;/
