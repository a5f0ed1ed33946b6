.. ============================================================================
.. g1_grade_trial.rst    Run G1, first layout at 1.1 GHz
.. ============================================================================

=================================
G1, first layout at 1.1 GHz
=================================

G1 is the first layout built at the 1.1 GHz grade's period. Synthesis,
placement, the clock trees and every repair ran at 909 ps, with scan, the
clock gates, 5% OCV and the 30 ps and 8 ps uncertainties in, on the frozen
start of 1.2.1 (pin plan with the 15 macros, their places kept). The flow
was otherwise 1.2.1's. It ran at commit 1e8d282 in the build folder on
eight threads, and the sign-off command judged it with the grade's
configuration, signoff/whitney_gmp_1100mhz.toml.

Paths by class
==============

The near-failing func paths (under 50 ps at SS) of the clock tree stage,
with the estimated parasitics of the placement, and of the routed design,
with the flow's extraction, are sorted by class below (``make
path-classes``). No path failed at either stage.

============ ========== ================ ========== ================ ======================================================
Class        Setup      Setup worst      Hold       Hold worst       Worst path, routed
             paths      tree / routed    paths      tree / routed
============ ========== ================ ========== ================ ======================================================
Egress       132        +4.9 / +9.2 ps   132        +11.5 / +9.7 ps  u_egress.tx_data1[1] to tx_data1[1] (setup)
Recurrences  1 / 0      +47.7 / -        7          +35.2 / +36.7    u_eth_fcs_check.e1_count[1] to e2_state[13] (setup)
Counters     0          -                13 / 12    +37.6 / +38.2    scan links only
Injector     0          -                6 / 5      +36.3 / +35.7    scan links only
Capture      0          -                3          +35.8 / +35.9    scan links only
Registers    0          -                46 / 36    +37.4 / +36.8    scan links only
Lanes        0          -                141 / 137  +21.3 / +26.3    scan links only
Crossings    0          -                34 / 9     +43.4 / +45.9    rx capture to lane register
Ports        0          -                0          -                -
============ ========== ================ ========== ================ ======================================================

Synthesis at 909 ps and repair at that period leave every internal path
above 47 ps at SS, against the plan's estimate of 2 to 5 ps for 1.2.1's
structure timed at the shorter period. The synthesis estimate missed
909 ps by 28 ps on core_clk before layout, and the layout's repair closed
that. SLVT stays at 2.5% of the cells, and utilization at 51.0% by the
plan's definition, so no RTL change, Vt swap or sizing beyond the flow's
own repair was needed. The hold entries under 50 ps are scan links, which
func times because SI stays timed while scan_en is 0, and the rx crossing.

The egress window is the grade's limit, as planned: +9.2 ps setup and
+9.7 ps hold in the flow's flat timing at SS, +16.3 and +26.2 ps at FF.
The sign-off command reads it at +21.7 ps setup and +22.0 ps hold at SS.

Sign-off at 1.1 GHz
===================

The sign-off command passed 28 checks and failed two::

    FAIL  sdc          24 of 25 items passed, 647 s
            fail input_delay/func: scan_in[0], scan_in[1]: [0, 0.4545] ns against the mean clock arrival at FF (min at most 0, max at least 0.455)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for whitney_gmp_1100mhz: run once with --record, and commit it

The constraints gave the ports without a budget of their own exactly half
a period, 454.5 ps, where the grade's limits state 455 ps. The budget is
now half a period rounded up to the whole ps (commit of run G2). The record
item needs a recorded run of the final layout, which the release layout
provides. The drop was 2.86% against 3%::

    drop/VSS   2.8581 % (at most 3), 20 mV at u_delay_line.g_bank[2].bank.memory (115.684, 112.128)

Every one of the three worst nodes is a delay-line register file
(fakeregfile_32x46, 6.08 by 16.8 um), at 18.6 to 20.0 mV, where the other
twelve macros read 0.9 to 3.7 mV and the standard cells at most 5.6 mV.
Each register file draws the 1.65 mW of a large SRAM through the straps
that cross its 102 um2, a seventh of a capture SRAM's area, so the drop lies in its own strap, via and
M6 connection, not in the core grid between the M7 bands. Run G2 doubles
its M5 straps.

Figures
=======

============================== ============== ==============
Figure                         B1 (1.0 GHz)   G1 (1.1 GHz)
============================== ============== ==============
Synthesized cells              38,249         38,565
Placed cells                   42,065         42,939
Cell area                      6,741 um2      6,850 um2
SLVT share                     -              2.5%
Setup slack, worst             +63.9 ps       +21.7 ps
Hold slack, worst              +9.8 ps        +9.8 ps
Workload power                 55.97 mW       61.33 mW
  macros                       40.80 mW       44.61 mW
  internal / switching         26.32 / 5.19   28.87 / 5.75
  leakage                      1.97 mW        1.96 mW
Static IR drop                 2.61%          2.86%
Wire length                    318,653 um     320,222 um
Throughput, latency            128.0, 22      140.8, 22
============================== ============== ==============
