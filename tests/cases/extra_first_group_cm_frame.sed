# ============================================================================
# extra_first_group_cm_frame.sed    First group of a frame decided from cm_frame
# ============================================================================

# Words 1 to 3 of row 0 send and keep next_data and acc_next, from
# cm_frame, as every other group.
s/^\( *p_client\[[01]\] *<= *\)first_group ? first_data : /\1/
/^ *end else if (first_group) begin$/,/^ *group_data *<= *first_data;$/d
