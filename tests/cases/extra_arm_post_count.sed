# ============================================================================
# extra_arm_post_count.sed    Takes the post-trigger count at the trigger
# ============================================================================

/^      if (trigger_word) begin$/a\        post_remaining   <= post_count;
