.. ============================================================================
.. e1_routed_eco.rst    Run E1, the routed ECO stage on F3's database
.. ============================================================================

=============================================
E1, the routed ECO stage on F3's database
=============================================

The route_eco stage (commit 1d81cd1) was first run on the routed database
of F3, commit a2a97d5, before any other change of this round reached the
layout. F3 had left +6.9 ps (shift) and +8.4 ps (func) of hold at FF, under
the flow's own margin of 10 ps, and no stage repaired the routed database.
Figures are the stage's own report (route_eco.changes.txt), on the flow's
extraction, and a sign-off slack run on the result.

==================== ============ ============ ============ ============
Mode, corner         Setup before Setup after  Hold before  Hold after
==================== ============ ============ ============ ============
func, SS             27.8         27.8         25.2         25.2
func, FF             47.0         47.0         9.1          9.9
shift, SS            5,524.2      5,524.2      17.2         17.2
shift, FF            5,748.7      5,748.7      7.2          8.3
==================== ============ ============ ============ ============

All figures are in ps. The stage added 17 BUFx2 (R) between rx_data1 or
scan_in[1] and the lane-1 capture flops, resized 14 BUFx2 to BUFx4, moved
and removed nothing, and routed 52 nets again without a violation. Both ends
that stay under 10 ps lie on egress nets, which the stage keeps out of hold
repair by design. Sign-off's slack check on the result (36 of 36 items, a
partial run) read func hold at FF +9.9 ps against +8.4 in F3, shift hold
at FF +9.6 ps against +6.9, and func setup at SS unchanged at +42.2 ps.

Without the layout tool's option to pad only the ends under the margin
(tools/README.rst), the same repair took 344 buffers and 190 resized cells
and routed 899 nets again, for the same worst hold.

Hold cells by cause
===================

The count of hold repair's cells by cause (make hold-buffers) on F3's final
database is the baseline for this round.

==================== ========
Cause                F3
==================== ========
SRAM inputs          2,597
rx crossings, shift  1,111
egress               11
other                568
total                4,287
==================== ========

The 11 egress cells are on tx_data0[28], [29], [31], [32], [33], [35],
tx_frame0, tx_data1[33], [35], tx_valid1 and tx_frame1, and the count
refuses F3's database for them.

Not checked
===========

The stage was not run on F3 through the final stage, views or a full
sign-off; the figures after this round are in the record of run F5.
