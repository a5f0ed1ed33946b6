.. ============================================================================
.. v2_b_closure.rst    Run V2, hold cells and the full sign-off of B
.. ============================================================================

=============================================
V2, hold cells and the full sign-off of B
=============================================

Run V2 closes derivative B at 1.0 GHz on the row floorplan of run V1. B is
laid out with 2.0's flow and settings at 909 ps on seven threads (cores 8
to 14), in build/b.

.. image:: ../doc/layout_b_final.jpg
   :width: 60%

The picture (doc/layout_b_final.jpg, ``make picture VARIANT=b``) shows
B's final routed layout at commit 031c435: the four capture macros as two
facing pairs in the middle of the south edge, the delay-line column above
them, the history and schedule macros on the north side at 2.0's places,
and the three reserved M7 bands shaded.

Before: hold cells over the limit
=================================

B's layout at commit 2ce70e6 (final DEF MD5 dfcad86d...) passed the sign-off
command (SIGNOFF PASS, 29 passed, recorded in the session before) but not
the project's count of hold cells, which the specification limits to 900::

    Cause                  Buffers   Share  Limit  Result
    --------------------------------------------------------
    SRAM inputs                343   37.5%
    rx crossings               156   17.0%
    scan links                  33    3.6%    100  met
    egress                       0    0.0%      0  met
    other                      383   41.9%
    total                      915            900  MISSED

Release 2.0's layout has 39 at SRAM inputs. Tracing each hold cell of B to
the macro pins that it reaches gave 238 at the data pins of the capture
macros, 86 at the delay-line register files' write data, 16 at capture
addresses and three at enables. At FF, bank 1's data pin wd_in[5] read::

    127.0  clock network delay, launch (write_data_q[5] of pair 1)
    164.5  QN;  182.6  hold8302/Y (BUFx4);  197.0  INVx1;  197.4  wd_in[5]
    120.0  clock network delay, capture (bank 1's macro)
      8.0  clock uncertainty;  -3.4  clock reconvergence pessimism
     50.0  library hold time;  174.6  data required;  22.8  slack with the cell

Without the cell the path has about 4.7 ps, under the flow's hold margin
of 10 ps. The same path in 2.0 has the macro clocked 11.7 ps before its
write register at FF and 7.7 ps of reconvergence credit, and meets hold by
17.4 ps with no cell. In B the macro clock led by 7.0 ps and shared less of
the tree with the registers (3.4 ps of credit). The clock tree stage aims
each SRAM clock pin 50 ps ahead of its registers' mean at SS; banks 0 and
1 reached 56 ps at SS but only 28 ps at FF against their write registers'
mean, 3 to 6 ps less than 2.0's banks, which left two banks' data pins just
under the margin.

Fix
===

B's SRAM clock pins lead their registers' mean by 75 ps at SS instead of
50 (flow/settings.tcl, sram_lead per variant; commit 031c435). The paths
into and out of the macros have over 300 ps of setup to spare (run V1:
capture write setup +474.5 ps and read setup +323.5 ps at 909 ps), and the
earlier clock gives the macros' read paths more time. 2.0 keeps 50 ps, and
its final DEF was rebuilt to the same MD5 (203a2045...).

After
=====

B's final DEF at commit 031c435 has MD5 42f84601... (seven threads). The
hold cells::

    Cause                  Buffers   Share  Limit  Result
    --------------------------------------------------------
    SRAM inputs                  0    0.0%
    rx crossings               259   37.5%
    scan links                  43    6.2%    100  met
    egress                       0    0.0%      0  met
    other                      389   56.3%
    total                      691            900  met

The rx crossings took 103 cells more, because the tree changed around the
SRAM clock buffers and the rx lanes' capture flops to core_clk see a
different skew; the total is 224 cells lower. The clock report at SS
moved as below.

============================================ ============= =============
Figure (clock report, SS)                    SRAM lead 50  SRAM lead 75
============================================ ============= =============
core_clk register insertion / skew           253.4 / 25.3  268.1 / 30.1
core_clk SRAM pins from register mean        -53.8         -79.7
Capture gates, latest from mean              -46 to -72    -66 to -108
Gated against free mean                      +2.1          +7.1
axi_clk mean against core_clk                3.5           12.6
Egress window slack, tx0 / tx1, setup        52.1 / 51.7   50.3 / 49.2
============================================ ============= =============

The gated registers' mean sits 7.1 ps after the free ones', inside the
10 ps rule, and is B's thinnest clock figure.

Full sign-off
=============

``signoff run signoff/whitney_gmp_b.toml -j 7 --record --out
build/b/signoff/full`` on commit 031c435's layout and views ended::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS whitney_gmp_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its slack items at the worst corners::

    output_setup/func/SS | 0.064769 ns (at least 0), u_egress.tx_data0[61]$_DFF_P_/QN to tx_data0[61]
    hold/func/FF | 0.01018 ns (at least 0), u_egress.tx_data0[37]$_DFF_P_/QN to u_egress.tx_data0[62]$_DFF_P_/SI
    hold/shift/FF | 0.009883 ns (at least 0), rx_data1[47] to u_rx_lane1.capture_data[47]$_DFF_P_/D
    drop/VDD | 1.9837 % (at most 3), 13.9 mV at u_delay_line.g_bank[0].bank.memory (115.684, 100.368)
    drop/VSS | 2.0974 % (at most 3), 14.7 mV at u_delay_line.g_bank[1].bank.memory (115.684, 116.4)

Every own check of B's list of ``make signoff`` passed on this layout, each
run as its step: clock report, scan shift through all 16 chains, four-state
reset, measures, hold cells, the hand-off SDC check with the macro derate
and its refusal, the Liberty view check at SS, TT and FF, the lane windows,
the rows and tracks against the start plan with its refusal, the start plan
against its generator with its refusal, the macro model lockstep and 2.0's
macro names, each with its refusal.

2.0 against B at 1.0 GHz
========================

2.0's figures are run R10's (release commit ab2bdb9, final DEF 203a2045...).
B's are run V2's (commit 031c435, final DEF 42f84601...). Slacks in ps, the
egress window as setup / hold; sign-off by the worst output check, flow flat
and Liberty view by lane from ``make lane-slack`` and ``make
check-timing-model``; power at TT on the workload test; clock figures from
the clock report at SS.

================================== =================== ===================
Figure                             2.0 (R10)           B (V2)
================================== =================== ===================
Sign-off                           SIGNOFF PASS        SIGNOFF PASS
Setup, func SS / TT / FF           +65.0/+65.4/+64.8   +64.8/+66.1/+65.8
Hold, func SS / TT / FF            +25.2/+16.3/+9.8    +25.0/+16.1/+10.2
Setup, shift SS / TT / FF          +5566/+5707/+5777   +5528/+5680/+5765
Hold, shift SS / TT / FF           +25.2/+16.3/+9.5    +25.0/+15.8/+9.9
Egress, sign-off SS                +65.0 / +66.8       +64.8 / +66.7
Egress, flow flat SS, lane 0       +51.9 / +54.2       +50.3 / +52.2
Egress, flow flat SS, lane 1       +51.9 / +56.1       +49.2 / +52.5
Egress, flow flat FF, lane 0 / 1   +59.6/+68.6,        +59.2/+68.0,
                                   +58.4/+70.9         +58.3/+68.4
Egress, view SS, lane 0            +31.8 / +31.8       +30.0 / +29.2
Egress, view SS, lane 1            +32.0 / +33.7       +28.3 / +29.0
Egress, view FF, lane 0 / 1        -                   +46.1/+54.8,
                                                       +44.9/+54.8
Egress, flow flat SS at 909 ps,    +8.2/+10.6,         +6.7/+8.5,
lane 0 / 1                         +8.2/+12.4          +5.5/+8.9
tx_clkN duty distortion SS / FF    10.8 / 8.5 ps       9.5 / 8.3 ps
Workload power                     56.41 mW            55.71 mW
  internal / switching / leakage   26.64/5.30/1.96     26.38/5.39/1.45
  clock                            3.66 mW             3.35 mW
  sequential                       9.01 mW             8.90 mW
  combinational                    2.99 mW             3.17 mW
  macro                            40.75 mW            40.30 mW
Static IR drop, VDD / VSS          2.00% / 2.16%       1.98% / 2.10%
Worst drop node                    delay line          delay line bank 1,
                                                       14.7 mV (VSS)
SLVT share                         2.6%                2.8%
Placed cells (spare cells)         43,182 (432)        43,701 (432)
Cell area                          6,886 um2           6,845 um2
Utilization (plan / sign-off)      51.1% / 51.61%      51.0% / 51.56%
Hold cells                         586                 691
  SRAM inputs                      39                  0
  rx crossings                     82                  259
  scan links                       43                  43
  egress                           0                   0
  other                            422                 389
core_clk insertion / skew          265.2 / 39.5 ps     268.1 / 30.1 ps
Gated against free mean            -0.3 ps             +7.1 ps
rx0, rx1 insertion / skew          79.7/1.4, 70.2/1.0  62.6/1.1, 67.9/1.3
tx0, tx1 output flop skew          4.1, 3.7 ps         3.0, 3.7 ps
Port registers from mean           14.3 ps             10.3 ps
Wire length                        320,447 um          329,311 um
Macros (capture)                   15 (8)              11 (4)
Throughput, latency, spread        128.0, 22, 0        128.0, 22, 0
Mutants, all / control             93.3% / 95.0%       93.3% / 95.0%
Lines / branches covered           99.4% / 97.9%       99.5% / 98.1%
================================== =================== ===================

B's coverage counts the extra bench, which 2.0's R10 figures predate; with
it 2.0 also reads 99.5% / 98.1% (test plan, section Release 2.1). The
Liberty view of B is 1.8 to 4.6 ps thinner than 2.0's and the flow's window
1.6 to 3.6 ps, within the spread that the tree builder's leaf choice gives
(2.0's three layouts at 909 ps read +3.4 to +9.2 ps of setup). At 909 ps,
B's egress window in the flow at SS is +5.5 ps of setup on lane 1, 2.7 ps
under 2.0's; B has no 1.1 GHz grade, so this is a figure, not a target.

Not checked in V2
=================

The split floorplan was not taken further (run V1). B's figures at 909 ps
other than the egress window were not judged, since B has no 1.1 GHz grade.
The sign-off command's antenna item is not applicable for this kit, and the
rebuilt, levels and faults items have nothing to judge in B's configuration.
