# ============================================================================
# extra_arm_trigger.sed    Keeps a trigger that reaches the store in the arm cycle
# ============================================================================

/^    end else if (arm) begin$/,/post_remaining   <= post_count;/s/trigger_waiting  <= 1'b0;/trigger_waiting  <= trigger_now;/
