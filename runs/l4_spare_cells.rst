.. ============================================================================
.. l4_spare_cells.rst    Runs L4 and L5, spare cell clusters
.. ============================================================================

==================================
L4 and L5, spare cell clusters
==================================

L5 (commit 71de56c) adds the layout stage spare_cells between global
placement and scan stitching. It places clusters of spare gates for later
metal-only changes. L4 is the same flow without the stage (commit 188965e).
Both were built from synthesis to the final database in an empty build
folder, and the same make targets were run on each.

Clusters
========

Each cluster is one row of abutted cells, fixed in place. Every input is
tied low, nine or ten inputs on each tie cell, and every output is left
open. The cells and their tie nets are under dont_touch from the stage on.
Every cell is LVT, since a spare can stand 20 um from the logic that it
patches and must drive that wire at 1 GHz. The drives are the smallest that
the flow's dont_use list allows, with a BUFx4 to drive a long or loaded net
again. XOR2x2 is used because the kit draws it narrower than XOR2x1. A
cluster contains the cells below.

========== ========= ==============
Cell       Cluster   36 clusters
========== ========= ==============
INVx2      2         72
BUFx4      1         36
NAND2x1    2         72
NOR2x1     2         72
AOI21x1    1         36
OAI21x1    1         36
XOR2x2     1         36
TIELOx1    2         72
Total      12        432
========== ========= ==============

The grid has 6 columns and 6 rows at 31.53 x 24.25 um, one point at the
centre of each cell of the core. A cluster is 3.89 um wide and takes the
free row span nearest its point, clear of the macros with their 1.08 um
halo, the taps and the other clusters. The two lowest grid rows lie on the
capture macros, so their 12 clusters moved 4.2 to 19.9 um into the pin
channels or just above the row, and the second and fourth channels hold two
clusters each. No other cluster moved more than 6 um.

Results
=======

The table compares the two runs. Slacks are the routed repair stage's own
figures after its repair, on the flow's extraction.

============================== ============== ==============
Figure                         L4             L5
============================== ============== ==============
Placed cells, final            43,317         43,404
Spare cells                    0              432
Cell area, final               6,827.2 um2    6,842.4 um2
Utilization, place_detail      49.97%         50.10%
Utilization, final             50.91%         50.97%
Setup, func SS / FF            +50.0 / +55.3  +24.6 / +56.7
Hold, func SS / FF             -11.3 / -8.1   +18.1 / +6.0
Hold, shift SS / FF            -11.3 / -8.1   +18.1 / +6.0
Hold cells                     1,788          1,519
Router violations              0              0
============================== ============== ==============

The spares carry no timed path. The slacks move because the fixed clusters
shift the legal places of the cells around them, after which repair and the
clock trees take other turns. L4's worst hold, on the scan link from
u_egress.tx_data0[0] into u_egress.mask_data[69], is a failure of the flow
at 188965e without spares. L5's worst setup path, from
u_error_injector.ev_inj_jc[1] to u_core_registers.inject_jc_count[31], keeps
the flow's 20 ps margin.

Checks
======

The checks ended as listed below.

============================== ============================ ==============================
Check                          L4                           L5
============================== ============================ ==============================
make measures (final)          pass                         pass, 36 of 36 clusters
make check                     utilization fails (49.97%)   pass
make check-bad-floorplan       refused                      refused
make check-bad-measures        fails, utilization missed    refused, spare cells 431
make hold-buffers              pass                         pass
make equiv                     not run                      equivalent
Sign-off, four checks          not run                      pass
============================== ============================ ==============================

The four sign-off checks were structure, electrical, placement and routing.
Structure finds no unlisted constant output, unread input or undriven net.
Electrical notes that neither Liberty nor the constraints limit fanout, so
the tie cells are held to the flow setting of 10 inputs. Sign-off's equiv
check also passed on L5. Its frozen check could not run, because the start
that it reads, the pin plan, holds no cell. That has nothing to do with the
spares, and the check was not run on L4.

The repair in placement, clock tree and routed stages reports each of the
72 spare tie cells as holding too many inputs and leaves it, as dont_touch
asks. By its own rule every tied input gets a tie cell of its own.
