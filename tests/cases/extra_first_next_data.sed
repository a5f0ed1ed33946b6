# ============================================================================
# extra_first_next_data.sed    First boundary of a frame takes next_data
# ============================================================================

# Word 1 of row 0 sends next_data, from cm_frame, in place of first_data;
# acc and group_data still take first_acc and first_data, from the frame's
# Cm.
s/^\( *p_client\[[01]\] *<= *\)first_group ? first_data : /\1/
