.. ============================================================================
.. p1_revision3_layouts.rst    Runs P1 to P4, layouts of revision 3
.. ============================================================================

=====================================
P1 to P4, layouts of PARAM revision 3
=====================================

Commit b4d802e puts the Cm mend of release 2.3 into rtl/ beside the two
injector mends, and PARAM[19:16] reads 3 (specification, sections Events
and counters and Errata). These runs build both layouts of that RTL, close
the three misses that the first build showed and sign off the four
configurations. Every layout was built on make's pinned threads (2.0 on
eight, B on seven), from empty folders for P1 and from the clock tree stage
on for the others.

Function
========

* The extra bench's errata run (nine cuts 1 to 3 words after JC3, Cm from
  180 to 170, 180 to 190 and 190 to 180) passes on rtl/ with the other
  seven extra runs (make check-bad-extra-bench), and on the RTL of commit
  1b4a10b, before the mend, it fails with 30 errors on 2.0 and on B (make
  errata at that commit).
* check-bad-extra-bench refuses the four recipes that each undo one part of
  the Cm mend in the errata run, and check-bad-bench refuses
  first_data_above.sed in the trigger run, with the refusals that were
  there before.
* The locked bench, which expects revision 3, passes (signoff lock, design
  and bench on whitney_gmp.toml).
* The model's 79 unit tests pass; the new one, an early-cut frame that
  takes the decoded Cm, fails on a copy of the model that keeps the
  previous Cm.

P1, first layouts
=================

At commit b4d802e both layouts were built (final DEF MD5 2.0
587a9b691b83c7f984520ecb5e00d633, B e8fd5d20ed4c8daff0197d1288b676ef).
Three own checks missed:

* B's hold cells were 1,536 against 900. The clock tree stage fed B's
  egress lanes from the deepest core_clk net above 90% of the registers
  that launch into them, and that net now lay at level 5
  (clknet_5_14__f_core_clk, above 123 of 133). The six-cell chain, whose
  length was set for a level-2 feed, put both lane leaves 99 ps after
  core_clk's mean at SS, and the egress paths missed hold by 47 ps (TNS
  -4.6 ns) before repair.
* 2.0's own clock report missed at SS: rx_clk1's insertion was 159.1 ps
  against 100. The builder had grown rx_clk1 six levels deep over flops
  packed within about 6 um of the pin (22 buffers, three single buffers in
  a row below the root), where rx_clk0 beside it had two levels (80.5 ps).
* The specification asks for a tree of one or two levels on each rx_clkN
  (section Clock trees); P1's rx_clk1 on 2.0 broke that too.

2.0's hold cells were 625 (rx crossings 12, with rx_clk1 that late).

P2, B's feed at level 2
=======================

The feed is now the deepest such net at level 2 or above (flow/settings.tcl,
lane_feed_level): clknet_1_1__f_core_clk, above 133 of 133. B's leaves
landed -1.8 and -5.9 ps from core_clk's mean at SS (BUFx10 each, clock
slew 71.5 and 72.5 ps at SS). B's final DEF became
a48fd523f64ddf3de1f1de4870318c58, and 2.0's came out unchanged. B's hold
cells fell to 947, still over the target:

================ ========== ==========
Cause            B, P1      B, P2
================ ========== ==========
SRAM inputs      26         20
rx crossings     456        459
scan links       45         43
egress           0          0
other            1,009      425
total            1,536      947
================ ========== ==========

A worst rx-to-core crossing path of B (rx_clk1 to u_rx_lane1.lane_data,
read with the flow's timer on P2's final database) kept 80.2 ps of hold
at FF with two hold buffers in it; the crossing binds at SS, where
core_clk's insertion (about 260 ps at the lane_data registers) stands
about 195 ps after the rx clocks' (66 ps), against 158 ps of hold
uncertainty.

P3, rx trees of two levels
==========================

The clock tree stage takes every buffer between the root and the leaf
buffers out of each rx tree and hangs the leaves on the root. On 2.0 nine
inner buffers of rx_clk1 left it (root and 12 leaves); rx_clk0 on 2.0 and
both rx trees of B already had two levels and were not touched. 2.0's
final DEF became 050b13e2b7bfceda5bfc54fdd5cdc271: rx_clk1's insertion
64.2 ps at SS, the clock report met, and 509 hold cells (rx crossings 135).

P4, rx roots sized
==================

Each rx root buffer is now the smallest of BUFx12, BUFx8, BUFx6f and
BUFx4 whose flops' mean insertion at SS stays within 88 ps in the flow's
estimate, with the leaf inputs' slew within 80 ps. A few ps more on the rx
side serve all 128 crossing paths at once, where hold cells serve one
each; the trees keep two levels, and the ingress hold at FF keeps the
120 ps at the pins less the insertion.

============ ======== ============================== ==================
Tree         Root     Estimate at the clock tree      Routed, clock
                      stage, SS (ps)                  report, SS (ps)
============ ======== ============================== ==================
2.0 rx_clk0  BUFx12   87.0                            80.9
2.0 rx_clk1  BUFx4    84.7                            81.8
B rx_clk0    BUFx4    82.1                            76.9
B rx_clk1    BUFx4    83.9                            80.9
============ ======== ============================== ==================

Final DEF MD5s: 2.0 1da48b210435f74051455107fae12b7b, B
f819085ff73e44820bc23c1e89c239e1 (commit 68a880f).

================ ========== ==========
Cause            2.0, P4    B, P4
================ ========== ==========
SRAM inputs      17         21
rx crossings     98         352
scan links       36         40
egress           0          0
other            358        413
total            509        826
================ ========== ==========

The lane windows in the flow's flat timing at SS (make lane-slack, worst
lane, setup / hold in ps): 2.0 +44.4 / +60.6 at 1.0 GHz and +0.7 / +16.9
at 1.1 GHz; B +53.7 / +49.4 and +10.0 / +5.7. The ingress hold in the
same timing reads +77.1 ps at SS and +87.9 ps at FF on 2.0, +82.7 and
+90.0 ps on B (func). Measures at the final stage: utilization 51.0% (2.0)
and 51.1% (B), against 52%.

The own clock reports met every limit at both grades. At SS:

================================== ============= =============
Figure                             2.0           B
================================== ============= =============
core_clk register insertion / skew 249.2 / 25.1  285.5 / 29.4
Gated against free mean            +2.7          +8.5
rx_clk0, rx_clk1 insertion         80.9, 81.8    76.9, 80.9
tx0, tx1 output flop skew          4.3, 3.5      4.5, 4.0
tx_clkN duty distortion            12.8, 12.5    15.4, 15.8
================================== ============= =============

B's duty distortion bound at 1.1 GHz is 18.2 ps.

B's Liberty view check then counted its two axi_arvalid entries stale: on
P4's layout that arc differs from the flat block by 5 ps or less, so the
entries left B's list (commit after 68a880f).

P4, sign-off
============

At commit 68a880f the four configurations were signed off with
``--record`` on P4's layouts (seven threads each, two at a time)::

    SIGNOFF PASS whitney_gmp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whitney_gmp_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whitney_gmp_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whitney_gmp_b_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst slacks in ps (register and port paths; TNS 0 everywhere):

=============================== ================= ================= ================= =================
Figure                          2.0 at 1.0 GHz    2.0 at 1.1 GHz    B at 1.0 GHz      B at 1.1 GHz
=============================== ================= ================= ================= =================
Setup, func SS / TT / FF        +56.8/+57.8/+57.7 +13.1/+14.1/+14.0 +66.7/+63.4/+62.3 +23.0/+19.7/+18.6
Hold, func SS / TT / FF         +23.2/+16.3/+11.1 +23.2/+16.3/+11.1 +25.6/+16.6/+10.2 +18.2/+16.6/+10.2
Shift hold, FF                  +10.0             +10.0             +10.2             +10.2
Workload power (mW)             56.16             61.54             56.21             61.65
Static IR drop                  2.16%             2.37%             2.11%             2.32%
Clock slew at TT, at most 60    46.7 ps           46.7 ps           53.6 ps           53.6 ps
Mutants (all / control)         93.3% / 95.0%     93.3% / 95.0%     93.3% / 95.0%     93.3% / 95.0%
Lines / branches                99.7% / 98.4%     99.4% / 98.0%     99.7% / 98.4%     99.4% / 98.0%
Sign-off cell count             38,709            same netlist      38,617            same netlist
Cell area (um2), wire (um)      6,849.7, 320,023  same layout       6,873.0, 327,230  same layout
=============================== ================= ================= ================= =================

Lines and branches at 1.1 GHz count the locked bench alone, since the
extra bench is named only in the 1.0 GHz configurations. Hold at SS on B at
1.1 GHz is the egress output hold (+18.2 ps); the register hold is +25.6
ps as at 1.0 GHz.
