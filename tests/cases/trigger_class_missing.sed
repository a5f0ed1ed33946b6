# ============================================================================
# trigger_class_missing.sed    Leaves FCS out of the capture's code 63
# ============================================================================

s/^\(                                 && \)gmp_pkg::any_injection(event_count);$/\1|{event_count[gmp_pkg::EV_INJECTED_JC], event_count[gmp_pkg::EV_INJECTED_SH]};/
