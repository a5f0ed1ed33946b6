# ============================================================================
# extra_arm_lost_word.sed    Drops the word written in the arm cycle
# ============================================================================

s/^\(  assign write_now    = central_valid && armed\);$/\1 \&\& !arm;/
