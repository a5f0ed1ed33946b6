# ============================================================================
# trigger_code62.sed    Decodes code 62 at trig_out for any injection
# ============================================================================

s/^\(  assign trig_any_injection = (trig_out_select == \)gmp_pkg::EV_ANY_INJECTION)/\16'd62)/
