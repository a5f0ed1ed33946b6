.. ============================================================================
.. v1_capture_floorplans.rst    Run V1, the two capture floorplans of B
.. ============================================================================

=============================================
V1, the two capture floorplans of B
=============================================

Derivative B holds the capture store in four fakeram_256x128 (16.72 x
84.0 um). Standing on the south edge they reach y = 86.2 um, above the
bottom of lane 1's pins (67.8 um) and of release 2.0's delay-line column
(70.8 um), so 2.0's thin capture row cannot be kept. Both arrangements of
the plan were built from the same sources, those committed in 04c8c11,
except that the constraints found the macro masters by get_lib_cells
-of_objects over the memories, which derates the same masters as the
committed query, with 2.0's flow and
settings at the layout period of 909 ps, scan, clock gates, OCV and
uncertainty in. Both read 2.0's outline, rows, tracks and pins from the
start plan signoff/pin_plan_b.def.

* Row (FLOW_CAPTURE_PLAN=row): the two facing pairs side by side in the
  middle of the south edge, x = 44.1 to 149.4 um, with the delay-line
  column moved above them by 2.0's rule, y = 91.8 to 142.2 um. Built in
  build/b on eight threads.
* Split (FLOW_CAPTURE_PLAN=split): one facing pair under each half, x =
  22.0 to 69.3 and 125.0 to 172.3 um, with the other seven macros at 2.0's
  places. Built in build/b_split on seven threads.

The pictures at global route are doc/layout_b_row_route_global.jpg and
doc/layout_b_split_route_global.jpg.

.. image:: ../doc/layout_b_row_route_global.jpg
   :width: 45%

.. image:: ../doc/layout_b_split_route_global.jpg
   :width: 45%

Comparison
==========

The figures at global route are from the flow's own report and ``make
path-classes CLASS_STAGE=route_global GRADE=whitney_gmp_1100mhz`` (SS, 909
ps), whose capture rows time the paths into the capture macros' inputs and
out of their outputs. Both were then taken to the routed database and
judged by ``signoff run signoff/whitney_gmp_b.toml --only
slack,clocks,power,ir,routing,placement,frozen`` at 1.0 GHz (folders
build/signoff_trial_row and build/signoff_trial_split), and the drop at
the capture macros was read from the sign-off's node voltages. Release 2.0's
layout at global route, rebuilt in the same session, is given for
reference.

The table below gives the figures of the two arrangements.

=========================================== ============= ============= =============
Figure                                      Row           Split         2.0
=========================================== ============= ============= =============
Global route overflow                       0             0             0
Egress window setup, flow SS at 909 ps      +4.1          -0.7          +3.8
Egress window hold, flow SS at 909 ps       +12.5         +11.3         -
Capture write setup / hold, SS 909 ps       +474.5/+107.2 +494.6/+88.8  +414.0/+91.7
Capture read setup / hold, SS 909 ps        +323.5/+213.3 +326.9/+186.7 +299.2/+178.4
Near-failing setup paths besides egress     0             0             3 (+47.1)
Routed wire length (um)                     330,320       342,677       -
Setup, worst mode and corner at 1.0 GHz     +63.3         +61.0         -
Hold, worst mode and corner at 1.0 GHz      +9.9          +9.9          -
core_clk latency / skew, SS (ps)            238.2 / 24.6  234.2 / 34.3  -
Workload power (mW)                         55.69         55.76         -
IR drop, worst rail                         2.10%         2.17%         -
Drop at the capture macros, VDD / VSS (mV)  1.06 / 1.16   2.60 / 2.58   -
Worst drop node                             delay line    delay line    -
=========================================== ============= ============= =============

Both passed frozen (ports, pins, pin order and outline against 2.0's
plan), placement, routing, slack, clocks, power and IR at 1.0 GHz, so
either can be signed off. The capture paths are far from binding in both,
because every bank keeps its pair registers in its own pin channel.

The split was built on seven threads and the row on eight. Its cell count
differs by 397 cells for that reason as well as the plan, so figures within
a few ps or tenths of a percent are not taken as a difference.

Choice
======

The row was taken. The egress window in the flow at SS is the margin that
limited release 2.0 at its layout period, and the row keeps 2.0's figure
(+4.1 against +3.8 ps at global route) where the split loses it (-0.7 ps).
In the split, lane 1's path runs over the tops of the pairs on both edges
and the write bus spans about 100 um between the pairs, which shows in 4%
more wire and 10 ps more core_clk skew. In the row, the west and east strips
keep the full height for the lanes' flops, and the drop at the capture
macros is less than half. Neither plan moves the worst drop, which stays at
the delay line as in 2.0.

Not checked
===========

The split was not taken to the full sign-off, and neither trial ran the
function, mutants, DRC or LVS checks. The congestion maps of both
(build/b*/layout/reports/route_global.congestion.png) showed no hot spot,
as the zero overflow says, and are not committed.
