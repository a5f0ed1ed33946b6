# ============================================================================
# handoff_sdc_bad.sed    Moves one port delay of the hand-off constraints
# ============================================================================

# trig_in arrives 10 ps later than the flow's constraints allow.
/ \[get_ports trig_in\]$/s/ -max 450 / -max 460 /
