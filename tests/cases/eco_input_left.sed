# ============================================================================
# eco_input_left.sed    Leaves one spare input of a change list on its tie
# ============================================================================

s/{A word23_n B valid_frame_n Y frame_words}/{A word23_n Y frame_words}/
