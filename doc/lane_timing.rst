.. ============================================================================
.. lane_timing.rst    Whitney-GMP lane timing data sheet
.. ============================================================================

==================================
Whitney-GMP lane timing data sheet
==================================

.. sectnum::

Lanes
=====

Whitney-GMP has two ingress lanes on the west edge and two egress lanes on
the east edge. Each lane has 67 pins on M4 (64 data, valid, frame and its
clock in the middle of the group). An ingress lane is captured by 66 flops
on its own rx_clkN beside its pins and passed to core_clk by the lane
register one stage on. An egress lane leaves from 66 output flops on
core_clk, and its clock tx_clkN is core_clk inverted and forwarded from the
leaf that clocks those flops. This data sheet gives each lane's window at
the pins and the margins measured on the layout of commit 4f94b08, which
sign-off run F6 signed off.

Sources
-------

The figures of this layout come from the sources listed below. All but the
tree stage's log read the routed database of commit 4f94b08 or its final
netlist. Figures of the first full pass (sign-off run F3, commit a2a97d5)
appear only in the two tables that compare it with F6, and are named there.

======================================= ===================================== ==========================================
Source                                  Parasitics                            Figures
======================================= ===================================== ==========================================
Sign-off run F6                         extracted by the sign-off command     slack by path, func and shift, SS, TT, FF
Clock report (make clock-report)        the flow's extraction (final SPEF)    insertion, skew, port registers, SS, FF
Lane slack (make lane-slack)            the flow's extraction (final SPEF)    slack of every lane bit, SS, FF
Model check (make check-timing-model)   the flow's extraction (final SPEF)    Liberty views against flat timing, SS, FF
Hold-buffer count (make hold-buffers)   none                                  hold cells by cause
Tree stage log                          estimated from the placement          choice of the egress leaves
======================================= ===================================== ==========================================

The flow's figures are those of the timer that writes the hand-off SPEF and
Liberty views. One set of RC rules serves every corner. The SRAM views are
typical only, but no path of this data sheet passes through a macro, and
each SRAM clock pin is driven by a buffer of its own, so no register arrival
given here depends on those views.

Ingress lanes
=============

Input window
------------

The data, valid and frame pins of a lane change 120 to 450 ps after each
rising edge of rx_clkN at the pins and are captured on the next rising edge.
The constraints set an input delay of 450 ps (max) and 120 ps (min) against
rx_clkN, with the clock's own uncertainty of 30 ps (setup) and 8 ps (hold).

Clock
-----

Each rx_clkN drives only its lane's 66 capture flops. The insertion from the
pin and the skew across the 66 flops are listed below from the clock report
on the layout of F6 (commit 4f94b08), against the limits of the Whitney-GMP
specification, section Clock trees.

====== ============== ============== ========== ========== =============
Lane   Insertion, SS  Insertion, FF  Skew, SS   Skew, FF   Limit
====== ============== ============== ========== ========== =============
0      69.2 ps        40.3 ps        0.9 ps     1.0 ps     100 ps, 30 ps
1      63.0 ps        36.9 ps        0.8 ps     0.8 ps     100 ps, 30 ps
====== ============== ============== ========== ========== =============

Margins at the pins
-------------------

The worst setup and hold slack from the pins to the capture flops in func
is listed below from the timing of sign-off run F6 (commit 4f94b08), with
the pin on which it occurs.

====== ===================== ===================== ==================== ====================
Lane   Setup, SS             Setup, FF             Hold, SS             Hold, FF
====== ===================== ===================== ==================== ====================
0      455.6 (rx_valid0)     495.9 (rx_valid0)     89.1 (rx_data0[13])  93.0 (rx_data0[13])
1      477.5 (rx_data1[47])  504.0 (rx_data1[49])  95.5 (rx_data1[28])  96.3 (rx_data1[28])
====== ===================== ===================== ==================== ====================

All slacks are in ps. Every data, valid and frame pin of both lanes has one
hold buffer (BUFx2 or BUFx4, R) next to its input buffer. The func hold
would be met without it. The binding check is the input hold in scan shift
at FF (`Scan shift`_).

scan_in[0] and scan_in[1] feed the scan input of the first capture flop of
chains 0 and 1. They are timed against rx_clkN in func as well, with a
minimum input delay of 0 against the mean arrival of rx_clkN at the lane's
flops. Their worst slacks in func are listed below from sign-off run F6
(commit 4f94b08).

=========== ============================ ========== ========== ==========
Pin         Flop                         Setup, SS  Hold, SS   Hold, FF
=========== ============================ ========== ========== ==========
scan_in[0]  u_rx_lane0.capture_data[48]  336.3 ps   57.3 ps    20.7 ps
scan_in[1]  u_rx_lane1.capture_data[63]  371.4 ps   21.9 ps    12.0 ps
=========== ============================ ========== ========== ==========

The 21.9 ps of scan_in[1] at SS is the smallest functional hold slack of the
block at SS.

Egress lanes
============

Output window
-------------

The data, valid and frame pins of a lane are stable from 380 ps before to
380 ps after each rising edge of tx_clkN at the pins, as the FEC encoder
needs. The constraints set an output delay of 380 ps (max) and -380 ps (min)
against tx_clkN. The egress paths carry 50 ps (setup) and 28 ps (hold) of
uncertainty, which include the 20 ps by which the 48 to 52% duty cycle of
core_clk moves the tx_clkN edge.

Forwarded clock
---------------

Each lane has a leaf buffer of its own (tx_leaf_buffer0 and
tx_leaf_buffer1, BUFx12, L) at the centre of its 66 output flops, fed from a
nearby net of the core_clk tree. The leaf clocks the 66 flops and the lane's
inverter. Three BUFx2 delay cells follow the inverter, ahead of the tx_clkN
port buffer, and match the clock's path to the data's clock-to-output and
output buffer. The cells behind the leaf are listed below as the final
netlist of commit 4f94b08 holds them.

============== ============================================= ==================================
Path           Cells from the leaf buffer                    Cell at the pin
============== ============================================= ==================================
Data           output flop SDFHx4, inverter INVx3 or INVx4   output buffer BUFx6f or BUFx12f
Clock          inverter INVx3, 3 x BUFx2                     port buffer BUFx6f
============== ============================================= ==================================

Every cell in the table is SL. The lane's cells and data nets are kept out
of resizing and hold repair in every stage, and no egress path carries a
hold cell (egress 0 of 1,643 hold cells in the hold-buffer count, make
hold-buffers, on the final database of commit 4f94b08).

In shift the outputs are held against core_clk's mean arrival, so a lane
clocked early would need hold cells ahead of its output buffers, and these
would lengthen the func window's data path. The leaf is therefore sized so
that the lane's flops arrive at core_clk's mean or up to 6 ps after it at SS
and FF. The arrival of each lane's flops against the mean arrival of
core_clk's registers is listed below from the clock arrivals of sign-off run
F6 (commit 4f94b08).

====== ======================== ========================= =========================
Lane   Leaf fed from            SS                        FF
====== ======================== ========================= =========================
0      clkbuf_leaf_38_core_clk  +5.1 (+2.1 to +6.1)       +8.8 (+5.3 to +9.8)
1      clkbuf_leaf_37_core_clk  +3.9 (+0.8 to +4.8)       +6.7 (+3.2 to +7.8)
====== ======================== ========================= =========================

The figures are in ps, the lane's mean first and the range over its 66
flops in parentheses. Both lanes meet the aim at SS. At FF their means lie
2.8 ps (lane 0) and 0.7 ps (lane 1) past it, and the tree stage, on
estimated wires, found no leaf size that met it at FF and took the nearest
(+7.0 and +6.6 ps). Every flop stays within the 25 ps that the clock report
allows a port register (9.9 ps at FF, lane 0). The forwarded clock comes
from the same leaf, so the func window does not move with the leaf.

The delays from the output of lane 0's leaf buffer to the pins are listed
below from the worst setup path at SS (tx_data0[3]) and the worst hold path
at FF (tx_data0[29]) of sign-off run F6 (commit 4f94b08).

========================== ========== ==========
Delay from leaf to pin     SS, setup  FF, hold
========================== ========== ==========
Data (tx_data0)            88.8 ps    42.2 ps
Forwarded clock (tx_clk0)  75.7 ps    52.9 ps
Data less clock            13.1 ps    -10.7 ps
========================== ========== ==========

Skew and window margins
-----------------------

The skew across each lane's 66 output flops is 3.9 ps at SS on both lanes,
and 4.4 ps (lane 0) and 4.5 ps (lane 1) at FF, against a limit of 30 ps
(clock report, commit 4f94b08).

The worst slack of the window at the pins is listed below by the way it is
timed, with the pin on which it occurs. The flow's flat figures come from
the lane slack report, the Liberty view figures from the model check, both
on the layout of commit 4f94b08, and the sign-off figures from run F6 on the
same layout. The model check times each Liberty view with every reference
pin of the hand-off constraints replaced by its arrival.

====== ============ ==================== ==================== ==================== ====================
Lane   Timing       Setup, SS            Hold, SS             Setup, FF            Hold, FF
====== ============ ==================== ==================== ==================== ====================
0      flow, flat   51.9 (tx_data0[3])   49.6 (tx_data0[37])  56.8 (tx_data0[1])   69.1 (tx_data0[29])
0      Liberty      34.1 (tx_data0[3])   27.9 (tx_data0[37])  44.4 (tx_data0[63])  56.8 (tx_data0[29])
0      sign-off F6  67.4 (tx_data0[3])   65.1 (tx_data0[37])  64.4 (tx_data0[1])   76.8 (tx_data0[29])
1      flow, flat   51.4 (tx_data1[3])   50.0 (tx_data1[34])  56.4 (tx_data1[0])   69.7 (tx_frame1)
1      Liberty      33.8 (tx_data1[3])   28.4 (tx_data1[34])  44.2 (tx_data1[0])   57.6 (tx_frame1)
1      sign-off F6  67.0 (tx_data1[7])   65.6 (tx_data1[34])  63.8 (tx_data1[0])   77.4 (tx_frame1)
====== ============ ==================== ==================== ==================== ====================

All slacks are in ps. The chip should take the flow's flat figures as the
egress margin, 51.4 ps of setup and 49.6 ps of hold at SS. They are the
figures of the timer and extraction that wrote the hand-off SPEF and
Liberty views. Sign-off reads about 15 ps more on the same paths because
it credits more clock reconvergence pessimism across the rise and fall of
the tree that data and tx_clkN share. On tx_data0[3] at SS it credits
37.8 ps against the flow's 22.3 ps, and the 15.5 ps between the two credits
is the whole difference of the slacks. Run X1 (egress setup slack in the
flow and in sign-off) traced the same difference on the layout of F3 to the
timers' credit and found the two extractions in agreement. A chip timer that credits less across the two
transitions reads less than the flow. Timed by the Liberty views, which can
carry no such credit, the window reads about 20 ps less at SS and 12 ps
less at FF than flat timing, and the chip must allow for that when it times
the block by its views.

These measured margins replace the estimate of the egress budget in the
Whitney-GMP specification, section Egress window. The main change since the
first full pass is that no egress bit carries a hold cell. The effect is
shown below, comparing sign-off runs F3 (commit a2a97d5) and F6 (commit
4f94b08). The slacks are the worst of both lanes and the delays are those
of lane 0's worst setup path. The flow's figures are those of the clock
report on each layout.

=============================================== ========== ==========
Item                                            F3         F6
=============================================== ========== ==========
Egress bits with a hold cell                    11         0
Data path from leaf to pin, SS                  115.6 ps   88.8 ps
Forwarded clock from leaf to pin, SS            76.0 ps    75.7 ps
Setup slack at SS, flow                         27.8 ps    51.4 ps
Setup slack at SS, sign-off                     42.2 ps    67.0 ps
Hold slack at SS, flow                          47.3 ps    49.6 ps
Hold slack at FF, sign-off                      75.3 ps    76.8 ps
=============================================== ========== ==========

Per-bit spread
--------------

The worst slack of each egress lane and its spread over the lane's 66 bits
(best less worst) are listed below from the lane slack report (make
lane-slack) on the layout of commit 4f94b08, in ps.

====== ====== ====== ============ ============= =========== ============ ====================
Lane   Mode   Corner Setup worst  Setup spread  Hold worst  Hold spread  Worst bit, hold
====== ====== ====== ============ ============= =========== ============ ====================
0      func   SS     51.9         5.7           49.6        4.6          tx_data0[37]
0      func   FF     56.8         6.0           69.1        4.6          tx_data0[29]
0      shift  SS     5,854.7      5.7           39.1        4.6          tx_data0[37]
0      shift  FF     5,895.2      6.0           21.9        4.6          tx_data0[29]
1      func   SS     51.4         6.0           50.0        4.8          tx_data1[34]
1      func   FF     56.4         6.2           69.7        4.8          tx_frame1
1      shift  SS     5,856.2      6.0           37.5        4.8          tx_data1[34]
1      shift  FF     5,897.6      6.2           19.7        4.8          tx_frame1
====== ====== ====== ============ ============= =========== ============ ====================

The bits of a lane differ by at most 6.2 ps of setup slack and 4.8 ps of
hold slack in either mode, so the window is set by the shared clock path and
not by any one bit.

Crossing to core_clk
====================

The lane register on core_clk takes the capture flops' outputs. The
constraints place the rx_clkN edge at the centre of its window, 300 ps after
core_clk, and add the window's half-width of 150 ps to the inter-clock
uncertainty, which is 180 ps for setup and 158 ps for hold. The setup check
therefore sees the rx_clkN edge at 450 ps and the hold check at 150 ps. No
path runs from core_clk to an rx_clkN register.

In scan shift the crossing is timed for setup only. Every flop takes SI in
shift and the lanes shift on chains of their own, so these paths end on D
pins that the scan mux ignores, and the shift constraints leave out their
hold check. The worst slacks of the crossing in func are listed below from
sign-off run F6 (commit 4f94b08), with the lane register on which they
occur.

====== ===================== ===================== ===================== =====================
Lane   Setup, SS             Setup, FF             Hold, SS              Hold, FF
====== ===================== ===================== ===================== =====================
0      440.6 (lane_data[46]) 503.7 (lane_data[46]) 43.3 (lane_data[34])  72.9 (lane_data[34])
1      432.7 (lane_frame)    491.6 (lane_frame)    44.9 (lane_data[33])  74.2 (lane_data[33])
====== ===================== ===================== ===================== =====================

All slacks are in ps. The crossing depends on the difference between the
mean clock arrivals of the two sides, which are listed below from sign-off
run F6 (commit 4f94b08).

=========== ========== ==========
Clock       SS         FF
=========== ========== ==========
core_clk    230.2 ps   132.6 ps
rx_clk0     69.1 ps    40.0 ps
rx_clk1     62.5 ps    36.5 ps
=========== ========== ==========

At SS core_clk's registers see their edge 161 ps (lane 0) and 168 ps
(lane 1) after the capture flops. In the first full pass the shift hold
check of the crossing saw that difference with aligned clocks at the pins,
and hold repair padded every lane data path for it, at the cost of func
setup. The change is shown below, comparing sign-off runs F3 (commit
a2a97d5) and F6 (commit 4f94b08), each row the worst of both lanes. The
hold cells are those of the hold-buffer count on each final database (for
F3, as given in the record of run E1).

=============================================== ========== ==========
Item                                            F3         F6
=============================================== ========== ==========
Hold check of the crossing in shift             timed      not timed
Hold cells on the rx-to-core paths              1,111      74
Setup slack at SS, func                         144.1 ps   432.7 ps
Hold slack at SS, func                          280.3 ps   43.3 ps
Hold slack at FF, func                          170.9 ps   72.9 ps
=============================================== ========== ==========

A capture cycle with all clocks aligned at the pins would race on these
paths in the same way, so a tester must pulse rx_clkN and core_clk in
separate capture cycles or mask the lane registers.

Scan shift
==========

In scan shift every clock, rx_clkN included, runs at 10 ns with its edges
aligned at the pins, and the tester's inputs and outputs are timed 4.0 ns
either side of the chain's clock. Only hold is close in this mode. The worst
hold slacks of the lane paths in shift are listed below from sign-off run F6
(commit 4f94b08).

===================================== ====== ===================== =====================
Path                                  Lane   Hold, SS              Hold, FF
===================================== ====== ===================== =====================
Pins to the capture flops             0      32.8 (rx_data0[13])   10.1 (rx_data0[13])
Pins to the capture flops             1      33.1 (rx_data1[28])   10.1 (rx_data1[28])
scan_in to the first capture flop     0      57.3 (scan_in[0])     20.7 (scan_in[0])
scan_in to the first capture flop     1      21.9 (scan_in[1])     12.0 (scan_in[1])
Output flops to the pins              0      63.1 (tx_data0[37])   37.2 (tx_data0[29])
Output flops to the pins              1      61.6 (tx_data1[34])   35.1 (tx_frame1)
Capture flops to the lane registers   0, 1   not timed             not timed
===================================== ====== ===================== =====================

All slacks are in ps. Every path of the table has at least 5.8 ns of setup
slack in shift, and the crossing keeps its setup check, with 9.9 ns of
slack. The 10.1 ps of lane 0 at FF (rx_data0[13], 10.07 ps) is the smallest
hold slack of the block in either mode.

The flow's timing reads less on the output flops (39.1 and 37.5 ps at SS,
21.9 and 19.7 ps at FF, from the lane slack report above). The two place the
tester's reference at different registers near core_clk's mean (the flow at
u_error_injector.staged_low[5], sign-off at a register of its own choice),
and the difference was not traced further. The flow's figure is the one to
plan on.

Release 1.1
===========

The ECO of release 1.1 adds 118 cells in the injector and the register
block and reroutes no lane net, and no lane cell is resized or moved. The
lane figures of its release run R5 (commit 374c2c6) were compared with
those of 1.0 from the 1.0 part of the same run, which rebuilt F6's layout.
The clock report's lane rows (rx insertion and skew, tx output flop skew and
window slack, and the lane port registers from the mean) agree within 0.1 ps
at SS and FF, and so are the lane slacks of func from the flow's timing by
port. Only the shift figures of the egress lanes move, because their port
delays are placed against core_clk's mean, which the 26 new flops shift.
They are listed below, the worst bit of both lanes in ps.

====== ====== ======= ============ ============
Lane   Corner Check   Release 1.0  Release 1.1
====== ====== ======= ============ ============
tx0    SS     hold    39.1         38.5
tx0    FF     hold    21.9         21.5
tx1    SS     hold    37.5         36.8
tx1    FF     hold    19.7         19.3
tx0    SS     setup   5,854.7      5,854.2
tx1    SS     setup   5,856.2      5,855.7
====== ====== ======= ============ ============

The rest of this data sheet therefore holds for release 1.1 as it stands.

Open figures
============

The figures above belong to the layout of commit 4f94b08 and must be
measured again on every new layout. The following are not measured.

* The duty cycle of tx_clkN at the pins is measured by no run.
* At TT the lanes are timed by sign-off alone. Sign-off run F6 gives an
  egress setup slack of 65.5 ps (tx_data1[63]) and hold slack of 72.5 ps
  (tx_data0[30]) at TT. The clock report, the lane slack report and the
  model check run at SS and FF only, so the flow's and the views' figures
  have no TT counterpart in this data sheet.
* No chip-level run has timed the block by its Liberty views or by the
  hand-off SPEF with the chip's own timer, so the reconvergence credit that
  the chip will take on the egress is not known.

No figure of this data sheet rests on the typical-only SRAM views. The
block's figures that do (paths through a macro, power and IR drop) are given
in the Whitney-GMP integration notes.
