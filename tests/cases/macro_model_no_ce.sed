# ============================================================================
# macro_model_no_ce.sed    Writes the 256 x 128 SRAM model with ce_in low
# ============================================================================

# The write moves out of the chip enable, so every cycle with we_in high
# writes, while reads still wait for ce_in. The three lines are replaced
# together, so the recipe changes all of them or none.
/^    if (ce_in) begin$/{
N
N
s/^\(    if (ce_in) begin\)\n      if (we_in)\n        memory\[addr_in\] <= wd_in;$/    if (we_in)\n      memory[addr_in] <= wd_in;\n\n\1/
}
