# ============================================================================
# timing_model_bad.sed    Slows one arc of a Liberty model
# ============================================================================

# Every value of the clock-to-output rise tables of trig_out gains a leading
# 1, which adds about 1 ns to the delay.
/^    pin("trig_out") {/,/^    }/{
    /cell_rise/,/}/s/\([",]\)\([0-9]\)/\11\2/g
}
