# ============================================================================
# extra_marker_row.sed    Keeps the row number across an early frame marker
# ============================================================================

/^    end else if (marker) begin$/,/^    end else if (assign_position) begin$/{/next_row         <= 2'd0;/d}
