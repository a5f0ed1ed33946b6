# ============================================================================
# extra_arm_waiting.sed    Keeps a trigger that waits for a word at the arm
# ============================================================================

/^    end else if (arm) begin$/,/post_remaining   <= post_count;/s/trigger_waiting  <= 1'b0;/trigger_waiting  <= trigger_waiting;/
