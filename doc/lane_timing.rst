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
leaf that clocks those flops.

Release 2.0 serves two speed grades from one layout, core_clk at 1.0 GHz
and at 1.1 GHz. Its figures at both grades are given in the first section
below, from the layout of run G2 (commit 40e7517). The sections after it
describe the lane structure, which release 2.0 keeps, with the figures of
release 1.2, sign-off run F9 (commit 587825c), and of release 1.1, release
run R5 (commit 374c2c6), where the two were compared. Releases 1.2.1 and
1.3 kept 1.2's lane paths.

Release 2.0 at both grades
==========================

Windows at the pins
-------------------

The pin windows are given in picoseconds and are the same at both grades.
The egress window at the pins is half a period less 380 ps on each side of
the tx_clkN edge, and the duty-cycle term of core_clk (2% of the period)
comes off both sides, so the grade's shorter period takes 45.5 ps off each
side. The windows are listed below.

============================== ============== ==============
Figure                         1.0 GHz        1.1 GHz
============================== ============== ==============
rx data after rx_clkN          120 to 450 ps  120 to 450 ps
rx_clkN after core_clk         150 to 450 ps  150 to 450 ps
tx data stable around tx_clkN  380 ps         380 ps
Egress half window, T/2 - 380  120 ps         74.5 ps
Duty-cycle term, 2% of T       20 ps          18.2 ps
Egress uncertainty, setup/hold 50 / 28 ps     48.2 / 26.2 ps
============================== ============== ==============

Egress margins
--------------

The egress margins are listed below for the worse bit of each lane, as
setup / hold in ps. Sign-off is the sign-off command's worst output check
over both lanes. Flow flat is the flow's timing of the routed netlist with
its SPEF (``make lane-slack``), which is what the chip sees when it times
the block flat. The view is the Liberty model of the grade, mode func, in a
one-instance wrapper under the same port delays (``make
check-timing-model``).

====== ====== =============== =============== =============== =============== =============== ===============
Lane   Corner Sign-off        Sign-off        Flow flat       Flow flat       View            View
              1.0 GHz         1.1 GHz         1.0 GHz         1.1 GHz         1.0 GHz         1.1 GHz
====== ====== =============== =============== =============== =============== =============== ===============
both   SS     +65.0 / +66.8   +21.3 / +23.1   -               -               -               -
0      SS     -               -               +51.9 / +54.2   +8.2 / +10.6    +31.8 / +31.8   -11.8 / -11.9
1      SS     -               -               +51.9 / +56.1   +8.2 / +12.4    +32.0 / +33.7   -11.7 / -10.0
0      TT     -               -               +57.2 / +63.3   +13.5 / +19.6   +41.3 / +47.2   -2.4 / +3.5
1      TT     -               -               +56.7 / +65.4   +13.0 / +21.7   +40.8 / +49.3   -2.9 / +5.6
0      FF     -               -               +59.6 / +68.6   +15.9 / +24.9   +46.7 / +55.5   +3.0 / +11.8
1      FF     -               -               +58.4 / +70.9   +14.7 / +27.3   +45.4 / +58.0   +1.7 / +14.3
both   TT     +65.4 / +71.7   +21.7 / +28.0   -               -               -               -
both   FF     +64.8 / +59.8   +21.1 / +31.0   -               -               -               -
====== ====== =============== =============== =============== =============== =============== ===============

The sign-off hold figure at FF and 1.0 GHz (+59.8 ps) is trig_out's, the
worst output hold of the block; the egress ports have more. The window is
met in sign-off and in flat timing at every corner of both grades. At 1.1
GHz the Liberty views read it short at SS and TT: at SS by 11.8 ps of setup
and 11.9 ps of hold (lane 0), and the sum of setup and hold is -23.7 ps
(lane 0) and -21.7 ps (lane 1). The view gives the egress ports about 22 ps
less at SS than flat timing does, at either grade, because flat timing
credits the clock reconvergence on the core_clk tree that tx_clkN shares
with the lane's flops (about 260 ps of shared insertion), and a Liberty arc
cannot carry that credit. The sum does not depend on where the forwarded
clock sits against the data, so no balancing of the lane recovers it. The
chip must therefore time the egress lanes of a 1.1 GHz part flat, from the
hand-off netlist and SPEF with the grade's SDC of the corner, and may use
the Liberty views for every other port. At 1.0 GHz the views keep the
window met.

Ingress margins
---------------

The ingress margins, from the flow's flat timing of the lane's capture
flops against the pin window, are listed below as setup / hold in ps.
Setup follows the period, because the window ends at 450 ps whatever the
grade, and hold does not.

====== ======= =============== ===============
Lane   Corner  1.0 GHz         1.1 GHz
====== ======= =============== ===============
0      SS      +463.5 / +76.2  +372.5 / +76.2
1      SS      +465.7 / +85.9  +374.7 / +85.9
0      FF      +500.0 / +88.0  +409.0 / +88.0
1      FF      +499.3 / +93.3  +408.3 / +93.3
====== ======= =============== ===============

Forwarded clock duty cycle
--------------------------

The clock tree adds duty-cycle distortion to tx_clkN, because the core_clk
tree passes a falling edge more slowly than a rising one. The clock report
times the core_clk pin to each tx_clkN port for both edges, with late
arrivals and the flow's extraction, and holds the difference to 2% of the
period. The figures are listed below in ps.

====== ======= =============== =============== =============== ====================
Lane   Corner  Rise at pin     Fall at pin     Difference      High time, 1.1 GHz
====== ======= =============== =============== =============== ====================
0      SS      346.2           335.5           10.7            443.8 ps (48.82%)
1      SS      343.6           332.8           10.8            443.7 ps (48.82%)
0      FF      206.5           198.0           8.5             446.0 ps (49.07%)
1      FF      203.7           195.3           8.4             446.1 ps (49.08%)
====== ======= =============== =============== =============== ====================

Rise is tx_clkN's rising edge after core_clk's falling edge at its pin, and
fall is its falling edge after core_clk's rising edge. Almost all of the
difference comes from the shared core_clk tree ahead of the lane's leaf;
the lane's inverter and delay cells added 0.4 ps on G1's layout. With core_clk at 50%
at the pin, tx_clkN is high for 48.8% of the period at SS, and with
core_clk's own 48 to 52% it stays within 46.8 to 50.8%. The egress checks
already time each edge through its own path, so the distortion needs no
term of its own in the window. It is part of the lane budget that the FEC
receives: a tx_clkN high time of at least 46.8% of the period.

Derivative B at 1.0 GHz
-----------------------

Derivative B keeps 2.0's pins, pin windows and lane logic. From release 2.2
its lanes are laid out on B's own rows with a fixed feed of each lane leaf
(run V3, commit 60bc21d, final DEF MD5 9f0fdf16...). Its figures are taken
as 2.0's, at the list's own period of 1,000 ps, and are listed below as
setup / hold in ps for the worse bit of each lane. The sign-off figures are
the sign-off command's worst output checks over both lanes.

====== ====== =============== =============== ===============
Lane   Corner Sign-off        Flow flat       View
====== ====== =============== =============== ===============
both   SS     +64.8 / +64.9   -               -
0      SS     -               +51.5 / +53.4   +30.9 / +29.1
1      SS     -               +51.9 / +52.4   +31.7 / +29.5
0      FF     -               +56.8 / +72.4   -
1      FF     -               +57.3 / +71.4   -
both   TT     +63.3 / +73.4   -               -
both   FF     +62.8 / +61.7   -               -
====== ====== =============== =============== ===============

The window is met in sign-off, in flat timing and in the Liberty views. The
hold at FF in sign-off is axi_rdata[11]'s, the worst output hold of the
block. The forwarded clocks' added duty distortion is 12.5 and 12.8 ps at
SS and 7.0 and 6.9 ps at FF (clock report), inside 2% of the period. The
rx lanes' insertion is 69.4 and 64.4 ps with 1.0 and 0.9 ps of skew, and
the tx lanes' output flops have 2.9 and 3.8 ps of skew.

Derivative B at 1.1 GHz
-----------------------

The same layout is signed off at 909 ps against the 1.1 GHz grade's limits
(whitney_gmp_b_1100mhz). Its figures are listed below as setup / hold in ps
for the worse bit of each lane, with 2.0's at the same grade (run G2,
rebuilt unchanged by R10) for comparison.

====== ====== =============== =============== =============== ===============
Lane   Corner Sign-off, B     Flow flat, B    View, B         Flow flat, 2.0
====== ====== =============== =============== =============== ===============
both   SS     +21.1 / +21.2   -               -               -
0      SS     -               +7.8 / +9.8     -12.7 / -14.6   +8.2 / +10.6
1      SS     -               +8.3 / +8.7     -12.0 / -14.2   +8.2 / +12.4
0      FF     -               +13.2 / +28.7   -               +15.9 / +24.9
1      FF     -               +13.6 / +27.8   -               +14.7 / +27.3
both   TT     +19.6 / +29.8   -               -               -
both   FF     +19.1 / +33.6   -               -               -
====== ====== =============== =============== =============== ===============

The window is met in sign-off and in flat timing at SS, TT and FF. The
Liberty views read it short at SS by 12.7 ps of setup and 14.6 ps of hold
(lane 0), about 23 ps under the flat figure, as 2.0's views do (-11.8 /
-11.9 ps), because a Liberty arc cannot carry the reconvergence credit on
the core_clk tree that tx_clkN shares with the lane's flops. The chip must
therefore time B's egress lanes flat at 1.1 GHz, from the hand-off netlist
and SPEF with the grade's SDC of the corner. The duty distortion (12.8 ps
at SS) is judged against 2% of the grade's period, 18.2 ps, by the clock
report in the 1.1 GHz list.

Lane feed of B
--------------

In 2.0 and in B of release 2.1 each leaf hangs on the nearby net of the
tree builder's core_clk tree whose arrival suits it. The builder's tree
above the leaf then changes with every change of netlist or floorplan, and
it passes the falling edge, which makes tx_clkN, later than the rising edge,
which launches the data, by a different amount each time. B's leaf is
therefore fed by a chain that the plan fixes: five BUFx12f (L), named
tx_feed_buffer0_0 to _4 and tx_feed_buffer1_0 to _4, from the deepest
core_clk tree net above 90% of the registers that launch into the lanes'
output flops (on the layout of V3 the level-2 net clknet_2_2__f_core_clk,
above 132 of 133). The chain runs along the row of that net's buffer to
above or below the leaf and on to it, its nets at double width and
spacing, and is kept from repair. Each lane keeps its one leaf, which
clocks the 66 output flops and the forwarding inverter, and no level is
added below the branch to tx_clkN.

The edges at the leaf output and the lane's worst window paths at 909 ps
(make lane-feed) are listed below. Rise and fall are early : late arrivals
in ps, the fall counted from core_clk's falling edge. Shared is the launch
edge at the leaf output, which the data and tx_clkN share, capture the
forwarded clock's network delay and credit the reconvergence pessimism
removed.

====== ====== =============== =============== ========= ======= ======= =======
Lane   Corner Leaf rise       Leaf fall       Fall-rise Shared  Capture Credit
====== ====== =============== =============== ========= ======= ======= =======
0      SS     241.2 : 279.9   252.4 : 291.0   +11.2     279.9   327.9   25.4
1      SS     238.7 : 276.8   250.0 : 288.1   +11.3     276.8   326.0   25.1
0      FF     139.4 : 160.2   142.7 : 164.3   +4.1      160.2   188.7   14.7
1      FF     137.3 : 157.7   140.5 : 161.6   +4.0      157.7   186.7   14.4
====== ====== =============== =============== ========= ======= ======= =======

The buffers and the leaf add 9.3 of the 11.2 ps by which the fall trails
the rise on lane 0 at SS. A feed with two inverters, which takes the gap
to about 0, read the window 12 ps shorter in the flow, because the early
and late arrivals at its leaf lie 4.6 ps further apart while the credit
stays at 25 ps (run V3). A fall after the rise moves the window from hold
to setup, and at 11 ps it centres the window at SS with the forwarded
clock's cells of 2.0. The leaves land within -1.2 and +5.5 ps of core_clk's
register mean at SS and FF at the clock tree stage. Three builds of the
final commit at 7, 4 and 6 threads gave one final DEF, so the figures above
do not spread between builds.

Sources
-------

The figures of release 1.2 come from the sources listed below. All but the
tree stage's log read the routed database of run F9 or its final netlist.
The figures of release 1.1 come from the same reports of the ECO part of
run R5. Figures of the first full pass (sign-off run F3, commit a2a97d5)
appear only where they explain a rule.

======================================= ===================================== ==========================================
Source                                  Parasitics                            Figures
======================================= ===================================== ==========================================
Sign-off run F9                         extracted by the sign-off command     slack by path, func and shift, SS, TT, FF
Clock report (make clock-report)        the flow's extraction (final SPEF)    insertion, skew, port registers, SS, FF
Lane slack (make lane-slack)            the flow's extraction (final SPEF)    slack of every lane bit, SS, FF
Model check (make check-timing-model)   the flow's extraction (final SPEF)    Liberty views against flat timing, SS, FF
Hold-buffer count (make hold-buffers)   none                                  hold cells by cause
Tree stage log                          estimated from the placement          choice of the egress leaves
======================================= ===================================== ==========================================

The flow's figures are those of the timer that writes the hand-off SPEF and
Liberty views. One set of RC rules serves every corner. The SRAM views are
typical only, but no path of this data sheet passes through a macro. Every
SRAM clock pin is driven by a BUFx12 that drives SRAM clock pins only, so no
register arrival given here depends on those views.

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
of each release, against the limits of the Whitney-GMP specification,
section Clock trees.

====== ======= ============== ============== ========== ========== =============
Lane   Release Insertion, SS  Insertion, FF  Skew, SS   Skew, FF   Limit
====== ======= ============== ============== ========== ========== =============
0      1.2     72.5 ps        41.9 ps        1.2 ps     1.4 ps     100 ps, 30 ps
0      1.1     69.2 ps        40.3 ps        0.9 ps     1.0 ps     100 ps, 30 ps
1      1.2     75.6 ps        43.7 ps        1.3 ps     1.5 ps     100 ps, 30 ps
1      1.1     63.0 ps        36.9 ps        0.8 ps     0.8 ps     100 ps, 30 ps
====== ======= ============== ============== ========== ========== =============

Margins at the pins
-------------------

The worst setup and hold slack from the pins to the capture flops in func
is listed below from the sign-off timing of runs F9 and R5, with the pin on
which it occurs.

====== ======= ===================== ===================== ==================== ====================
Lane   Release Setup, SS             Setup, FF             Hold, SS             Hold, FF
====== ======= ===================== ===================== ==================== ====================
0      1.2     459.8 (rx_data0[55])  498.0 (rx_data0[55])  86.0 (rx_data0[10])  91.9 (rx_data0[10])
0      1.1     455.6 (rx_valid0)     495.9 (rx_valid0)     89.1 (rx_data0[13])  93.0 (rx_data0[13])
1      1.2     461.7 (rx_data1[12])  499.3 (rx_data1[12])  85.8 (rx_data1[13])  91.5 (rx_data1[59])
1      1.1     477.5 (rx_data1[49])  504.0 (rx_data1[49])  95.5 (rx_data1[28])  96.3 (rx_data1[28])
====== ======= ===================== ===================== ==================== ====================

All slacks are in ps. In the final netlist of F9, as in 1.1, every data,
valid and frame pin of both lanes has one hold buffer (BUFx2 or BUFx4, R)
between its input buffer and its capture flop. The func hold would be met
without it. The binding check is the input hold in scan shift at FF
(`Scan shift`_).

scan_in[0] and scan_in[1] feed the scan input of the head of chains 0 and
1, a capture flop of each lane. They are timed against rx_clkN in func as
well, with a minimum input delay of 0 against the mean arrival of rx_clkN
at the lane's flops. The chains were reordered in release 1.2, so the head
flops differ from 1.1's. Their worst slacks in func are listed below from
the sign-off of runs F9 and R5.

=========== ======= ============================ ========== ========== ==========
Pin         Release Flop                         Setup, SS  Hold, SS   Hold, FF
=========== ======= ============================ ========== ========== ==========
scan_in[0]  1.2     u_rx_lane0.capture_data[21]  350.3 ps   52.6 ps    18.8 ps
scan_in[0]  1.1     u_rx_lane0.capture_data[48]  336.3 ps   57.3 ps    20.7 ps
scan_in[1]  1.2     u_rx_lane1.capture_data[8]   353.5 ps   34.3 ps    12.9 ps
scan_in[1]  1.1     u_rx_lane1.capture_data[63]  371.4 ps   21.9 ps    12.0 ps
=========== ======= ============================ ========== ========== ==========

In release 1.1 the 21.9 ps of scan_in[1] at SS was the smallest functional
hold slack of the block at SS. In release 1.2 that is 25.8 ps, on the scan
link from the egress flop u_egress.tx_data1[58] to u_egress.mask_data[56].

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
tx_leaf_buffer1) at the centre of its 66 output flops, fed from a nearby
net of the core_clk tree. It is a BUFx12f (L) in release 1.2 and was a
BUFx12 (L) in 1.1. The leaf clocks the 66 flops and the lane's inverter.
Three BUFx2 delay cells follow the inverter, ahead of the tx_clkN port
buffer, and match the clock's path to the data's clock-to-output and output
buffer. The cells behind the leaf are listed below as the final netlist of
F9 holds them. They are the cells of 1.1.

============== ============================================= ==================================
Path           Cells from the leaf buffer                    Cell at the pin
============== ============================================= ==================================
Data           output flop SDFHx4, inverter INVx3 or INVx4   output buffer BUFx6f or BUFx12f
Clock          inverter INVx3, 3 x BUFx2                     port buffer BUFx6f
============== ============================================= ==================================

Every cell in the table is SL. The lane's cells and data nets are kept out
of resizing and hold repair in every stage, and no egress path carries a
hold cell (egress 0 of 546 hold cells in the hold-buffer count of F9, and 0
of 1,643 in R5). The data net of an output flop also feeds the SI pin of
the next flop in its scan chain. Where such a link is short of the hold
margin, the routed repair stage puts a hold cell (BUFx2, R) in front of the
SI pin alone, so the data net drives that cell in place of the SI pin and
the data path keeps its cells. In F9 this was done on three links, from
u_egress.tx_data0[30], u_egress.tx_data0[31] and u_egress.tx_valid1.

In shift the outputs are held against core_clk's mean arrival, so a lane
clocked early would need hold cells ahead of its output buffers, and these
would lengthen the func window's data path. The leaf is therefore sized so
that the lane's flops arrive at core_clk's mean or up to 6 ps after it at SS
and FF. The arrival of each lane's flops against the mean arrival of
core_clk's registers is listed below from the clock arrivals in the
sign-off of runs F9 and R5.

====== ======= ======================== ========================= =========================
Lane   Release Leaf fed from            SS                        FF
====== ======= ======================== ========================= =========================
0      1.2     clkbuf_leaf_24_core_clk  +1.4 (-1.9 to +2.3)       +3.4 (-0.4 to +4.3)
0      1.1     clkbuf_leaf_38_core_clk  +5.0 (+2.0 to +6.0)       +8.7 (+5.3 to +9.8)
1      1.2     clkbuf_leaf_23_core_clk  +3.0 (-0.9 to +4.0)       +5.8 (+1.4 to +6.9)
1      1.1     clkbuf_leaf_37_core_clk  +3.8 (+0.7 to +4.7)       +6.6 (+3.1 to +7.7)
====== ======= ======================== ========================= =========================

The figures are in ps, the lane's mean first and the range over its 66
flops in parentheses. In release 1.2 the means of both lanes meet the aim
at SS and FF, and the earliest flops lie 1.9 ps (lane 0) and 0.9 ps (lane 1)
ahead of the mean at SS. The tree stage, on estimated wires, placed lane 0
at +0.7 and +3.3 ps and lane 1 at -0.5 and +2.8 ps at SS and FF, lane 1
0.5 ps ahead of the aim at SS. In release 1.1 both means lay past the aim
at FF. Every flop stays within the 25 ps that the clock report allows a
port register (7.6 ps at FF, lane 1, in F9). The forwarded clock comes from
the same leaf, so the func window does not move with the leaf.

The delays from the output of lane 0's leaf buffer to the pins are listed
below from the worst setup path at SS and the worst hold path at FF of
sign-off runs F9 (tx_data0[17] and tx_data0[30]) and R5 (tx_data0[3] and
tx_data0[29]).

========================== ========== ========== ========== ==========
Delay from leaf to pin     1.2, SS    1.2, FF    1.1, SS    1.1, FF
                           setup      hold       setup      hold
========================== ========== ========== ========== ==========
Data (tx_data0)            89.4 ps    42.4 ps    88.9 ps    42.2 ps
Forwarded clock (tx_clk0)  74.9 ps    52.5 ps    75.8 ps    53.0 ps
Data less clock            14.5 ps    -10.1 ps   13.1 ps    -10.8 ps
========================== ========== ========== ========== ==========

Skew and window margins
-----------------------

The skew across each lane's 66 output flops is 4.1 ps (lane 0) and 4.7 ps
(lane 1) at SS, and 4.6 ps and 5.4 ps at FF, against a limit of 30 ps
(clock report of F9). In release 1.1 it was 3.9 ps on both lanes at SS, and
4.4 ps and 4.5 ps at FF.

The worst slack of the window at the pins in release 1.2 is listed below by
the way it is timed, with the pin on which it occurs. The flow's flat
figures come from the lane slack report, the Liberty view figures from the
model check, both on the layout of F9, and the sign-off figures from run F9
on the same layout. The model check times each Liberty view with every
reference pin of the hand-off constraints replaced by its arrival.

====== ============ ==================== ==================== ==================== ====================
Lane   Timing       Setup, SS            Hold, SS             Setup, FF            Hold, FF
====== ============ ==================== ==================== ==================== ====================
0      flow, flat   45.8 (tx_data0[17])  53.4 (tx_valid0)     55.3 (tx_data0[1])   69.0 (tx_data0[30])
0      Liberty      27.0 (tx_data0[17])  30.6 (tx_valid0)     42.5 (tx_data0[1])   56.3 (tx_data0[30])
0      sign-off F9  62.1 (tx_data0[17])  69.5 (tx_data0[30])  63.3 (tx_data0[1])   77.2 (tx_data0[30])
1      flow, flat   46.7 (tx_data1[61])  47.3 (tx_valid1)     57.2 (tx_data1[63])  63.7 (tx_valid1)
1      Liberty      27.9 (tx_data1[61])  24.5 (tx_valid1)     44.1 (tx_data1[62])  50.8 (tx_valid1)
1      sign-off F9  64.8 (tx_data1[61])  66.1 (tx_valid1)     66.4 (tx_data1[63])  73.4 (tx_valid1)
====== ============ ==================== ==================== ==================== ====================

All slacks are in ps. The chip should take the flow's flat figures as the
egress margin, 45.8 ps of setup and 47.3 ps of hold at SS. They are the
figures of the timer and extraction that wrote the hand-off SPEF and Liberty
views. Sign-off reads 16 to 19 ps more on the same paths at SS, and 8 to 10
ps more at FF, because it credits more clock reconvergence pessimism across
the rise and fall of the tree that data and tx_clkN share. On tx_data0[17]
at SS it credits 39.3 ps against the flow's 23.3 ps, which is 16.0 ps of the
16.3 ps between the two slacks, and on lane 1 it credits 41.8 ps against
23.4 ps. Run X1 (egress setup slack in the flow and in sign-off) traced the
same difference on the layout of F3 to the timers' credit and found the two
extractions in agreement. A chip timer that credits less across the two
transitions reads less than the flow. Timed by the Liberty views, which can
carry no such credit, the window reads about 21 ps less at SS and 13 ps less
at FF than flat timing, and the chip must allow for that when it times the
block by its views.

These measured margins replace the estimate of the egress budget in the
Whitney-GMP specification, section Egress window. Since the first full
pass, no egress bit carries a hold cell. In F3 eleven bits did, which made
the data path from leaf to pin 115.6 ps long at SS and left 27.8 ps of
setup in the flow. The two releases are compared below. The slacks are the
worst of both lanes, and the delays and edges are those of lane 0's worst
setup path at SS in sign-off.

=============================================== ========== ==========
Item                                            1.1 (R5)   1.2 (F9)
=============================================== ========== ==========
Egress bits with a hold cell                    0          0
Rising edge at the leaf output, SS              249.7 ps   260.0 ps
Falling edge at the leaf output, SS             222.4 ps   227.3 ps
Data path from leaf to pin, SS                  88.9 ps    89.4 ps
Forwarded clock from leaf to pin, SS            75.8 ps    74.9 ps
Reconvergence credit, sign-off, SS              37.8 ps    39.3 ps
Setup slack at SS, flow                         51.4 ps    45.8 ps
Setup slack at SS, sign-off                     67.0 ps    62.1 ps
Setup slack at SS, Liberty view                 33.7 ps    27.0 ps
Hold slack at SS, flow                          49.6 ps    47.3 ps
Hold slack at SS, sign-off                      65.1 ps    66.1 ps
Hold slack at FF, sign-off                      76.8 ps    73.4 ps
=============================================== ========== ==========

The edges are counted from the core_clk edge that launches them. The
setup check launches the data on the rising edge and compares it with the
forwarded clock, which the falling edge makes. On the longer tree of 1.2
the rising edge reaches lane 0's leaf 10.3 ps later than in 1.1 and the
falling edge 4.9 ps later. The 5.4 ps by which the two drift apart and the
1.4 ps that the paths from the leaf add come off the setup slack, less the
1.5 ps of extra credit, so sign-off loses 5.3 ps on lane 0. The flow loses
6.1 ps there.

Per-bit spread
--------------

The worst slack of each egress lane and its spread over the lane's 66 bits
(best less worst) are listed below from the lane slack report (make
lane-slack) on the layout of F9, in ps.

====== ====== ====== ============ ============= =========== ============ ====================
Lane   Mode   Corner Setup worst  Setup spread  Hold worst  Hold spread  Worst bit, hold
====== ====== ====== ============ ============= =========== ============ ====================
0      func   SS     45.8         6.5           53.4        5.3          tx_valid0
0      func   FF     55.3         6.3           69.0        5.1          tx_data0[30]
0      shift  SS     5,855.6      6.5           34.1        5.3          tx_valid0
0      shift  FF     5,898.0      6.3           15.5        5.1          tx_data0[30]
1      func   SS     46.7         6.7           47.3        5.3          tx_valid1
1      func   FF     57.2         6.7           63.7        5.3          tx_valid1
1      shift  SS     5,853.0      6.7           34.5        5.3          tx_valid1
1      shift  FF     5,895.0      6.7           16.8        5.3          tx_valid1
====== ====== ====== ============ ============= =========== ============ ====================

The bits of a lane differ by at most 6.7 ps of setup slack and 5.3 ps of
hold slack in either mode (6.2 and 4.8 ps in release 1.1), so the window
is set by the shared clock path and not by any one bit.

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
the sign-off of runs F9 and R5, with the lane register on which they occur.

====== ======= ===================== ===================== ===================== =====================
Lane   Release Setup, SS             Setup, FF             Hold, SS              Hold, FF
====== ======= ===================== ===================== ===================== =====================
0      1.2     442.0 (lane_data[63]) 500.9 (lane_data[63]) 47.7 (lane_valid)     72.2 (lane_valid)
0      1.1     440.6 (lane_data[46]) 503.7 (lane_data[46]) 43.3 (lane_data[34])  72.9 (lane_data[34])
1      1.2     436.9 (lane_data[2])  499.6 (lane_data[40]) 52.5 (lane_data[1])   74.7 (lane_data[36])
1      1.1     432.7 (lane_frame)    491.6 (lane_frame)    44.9 (lane_data[33])  74.2 (lane_data[33])
====== ======= ===================== ===================== ===================== =====================

All slacks are in ps. The crossing depends on the difference between the
mean clock arrivals of the two sides, which are listed below from the
sign-off of runs F9 and R5.

=========== ========== ========== ========== ==========
Clock       1.2, SS    1.2, FF    1.1, SS    1.1, FF
=========== ========== ========== ========== ==========
core_clk    243.7 ps   141.2 ps   230.4 ps   132.7 ps
rx_clk0     71.8 ps    41.3 ps    69.1 ps    40.0 ps
rx_clk1     74.8 ps    43.1 ps    62.5 ps    36.5 ps
=========== ========== ========== ========== ==========

At SS core_clk's registers see their edge 172 ps (lane 0) and 169 ps
(lane 1) after the capture flops, against 161 ps and 168 ps in release 1.1.
The hold-buffer count finds 148 hold cells on the rx-to-core paths of F9,
against 74 in R5. In the first full pass (F3, commit a2a97d5) the shift
hold check of the crossing saw that difference with aligned clocks at the
pins, and hold repair padded every lane data path for it with 1,111 hold
cells, which left 144.1 ps of func setup at SS. That check has been left
out since.

A capture cycle with all clocks aligned at the pins would race on these
paths in the same way, so a tester must pulse rx_clkN and core_clk in
separate capture cycles or mask the lane registers.

Scan shift
==========

In scan shift every clock, rx_clkN included, runs at 10 ns with its edges
aligned at the pins, and the tester's inputs and outputs are timed 4.0 ns
either side of the chain's clock. Only hold is close in this mode. The worst
hold slacks of the lane paths in shift are listed below from the sign-off of
runs F9 and R5.

===================================== ====== ======= ===================== =====================
Path                                  Lane   Release Hold, SS              Hold, FF
===================================== ====== ======= ===================== =====================
Pins to the capture flops             0      1.2     32.4 (rx_data0[10])   10.3 (rx_data0[10])
Pins to the capture flops             0      1.1     32.8 (rx_data0[13])   10.1 (rx_data0[13])
Pins to the capture flops             1      1.2     35.2 (rx_data1[13])   11.6 (rx_data1[59])
Pins to the capture flops             1      1.1     33.1 (rx_data1[28])   10.1 (rx_data1[28])
scan_in to the head of the chain      0      1.2     52.6 (scan_in[0])     18.8 (scan_in[0])
scan_in to the head of the chain      0      1.1     57.3 (scan_in[0])     20.7 (scan_in[0])
scan_in to the head of the chain      1      1.2     34.3 (scan_in[1])     12.9 (scan_in[1])
scan_in to the head of the chain      1      1.1     21.9 (scan_in[1])     12.0 (scan_in[1])
Output flops to the pins              0      1.2     58.5 (tx_data0[30])   31.4 (tx_data0[30])
Output flops to the pins              0      1.1     63.4 (tx_data0[37])   35.9 (tx_data0[29])
Output flops to the pins              1      1.2     58.7 (tx_valid1)      32.6 (tx_valid1)
Output flops to the pins              1      1.1     62.0 (tx_data1[34])   33.8 (tx_frame1)
Capture flops to the lane registers   0, 1   both    not timed             not timed
===================================== ====== ======= ===================== =====================

All slacks are in ps. Every path of the table has at least 5.8 ns of setup
slack in shift, and the crossing keeps its setup check, with 9.9 ns of
slack. In release 1.2 the 10.3 ps of lane 0 at FF (rx_data0[10], 10.25 ps)
is the smallest hold slack of the lanes. The smallest of the block in
either mode is 10.1 ps, on scan_in[2] into the head of chain 2. In release
1.1 the lane figure of 10.1 ps was the smallest of the block.

The flow's timing reads less on the output flops (34.1 and 34.5 ps at SS,
15.5 and 16.8 ps at FF, from the lane slack report above). The two place
the tester's reference at different registers near core_clk's mean (the
flow at u_event_counters.g_counter[38].value[43] at SS, sign-off at
u_client_compactor.pack_second[6]), and the difference was not traced
further. The flow's figure is the one to plan on. The model check's shift
sessions, which replace the reference pin by its late arrival and so take
no reconvergence credit, read less still. At SS they give -2.3 ps (flat)
and -2.4 ps (Liberty view) of hold on tx_valid0 and -2.0 ps on tx_valid1,
where release 1.1 read +2.1 ps at the least. These are bounds of the
check's own construction, and the check compares the two with each other
only.

Release 1.2 against 1.1
=======================

Release 1.1 was an ECO of 118 cells in the injector and the register block
on 1.0's routed database. It rerouted no lane net and moved or resized no
lane cell, so its lane figures agree with 1.0's within 0.1 ps in func.
Release 1.2 is laid out anew from the RTL, with gated macro clocks, spare
cells and the scan chains reordered behind the clock trees, so every lane
figure above was measured again. The rules of this data sheet are listed
below with the figures of both releases.

=============================================== ======================== ========================
Rule                                            1.2 (F9)                 1.1 (R5)
=============================================== ======================== ========================
rx insertion at most 100 ps, SS                 72.5 and 75.6 ps         69.2 and 63.0 ps
rx and tx lane skew at most 30 ps               5.4 ps at most           4.5 ps at most
One hold buffer on each ingress lane pin        132 of 132 pins          132 of 132 pins
No hold cell on an egress path                  0                        0
Lane means at core_clk's mean to 6 ps after,    +1.4 to +5.8 ps          +3.8 to +8.7 ps
SS and FF
Lane flops within 25 ps of core_clk's mean      7.6 ps at most           9.8 ps at most
Egress window, flow, SS (setup, hold)           45.8 and 47.3 ps         51.4 and 49.6 ps
Liberty view less flat, SS and FF               about 21 and 13 ps       about 20 and 12 ps
Crossing hold check in shift                    not timed                not timed
=============================================== ======================== ========================

Every rule holds for release 1.2. The lane means now meet the leaf aim at
FF as well. The egress setup margin at SS is 5.6 ps smaller than in 1.1
(`Skew and window margins`_), and three scan link hold cells now hang on
egress data nets beside the data path (`Forwarded clock`_). The tester's
rule for capture cycles on the crossing is unchanged, because the
constraints of 1.2 are those of 1.1.

Open figures
============

The figures above belong to the layout of run F9 (commit 587825c), whose
final DEF the release run R6 of commit ab140b3 rebuilt to the same MD5.
They must be measured again on every new layout. The following are not
measured.

* The duty cycle of tx_clkN at the pins is measured by no run.
* At TT the lanes are timed by sign-off alone. Sign-off run F9 gives an
  egress setup slack of 63.7 ps (tx_data0[1]) and hold slack of 70.3 ps
  (tx_valid1) at TT, against 65.5 ps (tx_data1[63]) and 72.5 ps
  (tx_data0[30]) in release 1.1. The clock report, the lane slack report
  and the model check run at SS and FF only, so the flow's and the views'
  figures have no TT counterpart in this data sheet.
* No chip-level run has timed the block by its Liberty views or by the
  hand-off SPEF with the chip's own timer, so the reconvergence credit that
  the chip will take on the egress is not known.

No figure of this data sheet rests on the typical-only SRAM views. The
block's figures that do (paths through a macro, power and IR drop) are given
in the Whitney-GMP integration notes.
