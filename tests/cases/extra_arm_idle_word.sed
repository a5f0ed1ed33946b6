# ============================================================================
# extra_arm_idle_word.sed    Stores the word merged in an idle store's arm cycle
# ============================================================================

s/^\(      central_valid <= m_valid && \)armed;$/\1(armed || arm);/
s/^\(  assign central_load = m_valid && \)armed;$/\1(armed || arm);/
