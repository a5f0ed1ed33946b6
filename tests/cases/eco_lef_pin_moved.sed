# ============================================================================
# eco_lef_pin_moved.sed    Moves the first shape of one pin in an abstract
# ============================================================================

/^  PIN axi_araddr\[0\]$/,/^  END axi_araddr\[0\]$/ s/RECT  *\([0-9]\)/RECT 1\1/
