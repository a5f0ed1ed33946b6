# ============================================================================
# macro_rename.sed    Puts one capture macro under a generate scope
# ============================================================================

s/\\u_frame_capture\.g_bank\[0\]\.g_half\[0\]\.u_sram\.u_macro /\\u_frame_capture.g_bank[0].genblk1.g_half[0].u_sram.u_macro /
