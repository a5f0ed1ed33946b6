# ============================================================================
# timing_model_known_bad.sed    Spoils the list of known model differences
# ============================================================================

# The egress setup bound at SS falls below the measured difference.
/^func  *SS  *tx_data\*  *setup /s/-24\.3 /-15.0 /

# An entry for trig_in, which the model times within the limit
$a\
func    SS      trig_in      setup  -10.0   no such difference
