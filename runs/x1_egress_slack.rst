.. ============================================================================
.. x1_egress_slack.rst    Run X1, egress setup slack in the flow and sign-off
.. ============================================================================

=====================================================
X1, egress setup slack in the flow and in sign-off
=====================================================

In F3 the flow's timing of the routed database gave about 15 ps less egress
setup slack at SS than sign-off (28.5 and 27.8 ps against 43.6 and 42.2 ps),
and the hand-off SPEF and Liberty views carry the flow's figure. X1 timed one
path of F3's routed database, from u_egress.tx_data1[35] to tx_data1[35] in
func at SS, with each timer and each extraction, to find which of the two
makes the difference.

========================================== ========== ================ ==========
Timer and parasitics                       Arrival    Reconvergence    Slack
========================================== ========== ================ ==========
Flow's timer, flow's SPEF                  355.4 ps   21.4 ps          27.8 ps
Flow's timer, sign-off's SPEF              357.1 ps   21.6 ps          27.7 ps
OpenSTA, flow's SPEF, same_pin             .          35.9 ps          42.3 ps
OpenSTA, flow's SPEF, same_transition      .          0.0 ps           6.4 ps
Sign-off run F3                            357.1 ps   36.1 ps          42.2 ps
========================================== ========== ================ ==========

The two extractions agree within 2 ps on this path, so the difference is the
timer's credit for clock reconvergence pessimism. Data leaves on the rising
edge of core_clk and the forwarded clock is its falling edge, so the 240 ps
that the two share to the lane's leaf carry opposite transitions. OpenSTA's
default mode (same_pin), which sign-off uses, credits the whole derate of
that shared path, 36 ps. Its same_transition mode credits none, and the
flow's timer credits 21 ps.

The Liberty views carry no credit for the shared path at all, so a chip that
times the block by its views reads the window about 20 ps below the flow at
SS. The lane timing data sheet gives the flow's figure for a chip that times
the block flat with its SPEF, with sign-off's beside it, and the views'
figure for a chip that times it by its views. The lines above come from
report_checks -format full_clock_expanded in each timer.
