.. ============================================================================
.. g2_grade_closure.rst    Run G2, layout of release 2.0 at both grades
.. ============================================================================

==============================================
G2, layout of release 2.0 at both grades
==============================================

G2 answers the two findings of run G1 and is the layout of release 2.0. It
was built at commit 40e7517 in the build folder on eight threads, and each
grade's configuration judged it with ``--record``, which wrote the figures
of runs/signoff.csv. The commits after it change no input of the
layout.

Fixes
=====

The ports without a budget of their own (the scan ports in func) now take
half a period rounded up to the whole ps, 455 ps at 1.1 GHz and 500 ps at
1.0 GHz, which is the grade's limit. G1 gave them 454.5 ps and failed the
sdc item.

The three delay-line register files held G1's worst drop. They get a macro
grid of their own with M5 straps at 1.08 um, half the pitch of the other
macros, so that each of their M4 rails meets twice as many straps and each
M6 strap twice as many M5 straps. The first offset (0.54 um) put the last
strap over the rails' ends, and the grid builder dropped its 22 vias::

    [WARNING PDN-0195] Removing 2 via(s) between M4 and M5 at (118.5760 um, 70.8480 um) for VSS

At 0.27 um every strap lands on the rails, and the warnings are back to
the eight of the schedule macros' M5 to M6 vias that every earlier layout
had. The grid took no routing from elsewhere: the straps lie over three
macros of 6.08 by 16.8 um.

Result
======

Both configurations ended SIGNOFF PASS with 29 checks passed and the
record, antenna, rebuilt, levels and faults checks not applicable. The
drop at the register files fell from 20.0 to 16.6 mV at 1.1 GHz::

    drop/VSS   2.3693 % (at most 3), 16.6 mV at u_delay_line.g_bank[2].bank.memory (115.684, 112.128)

Every own check passed on G2 (clock report, scan shift, four-state reset,
measures, hold cells, the hand-off SDC and model checks at both grades and
at SS, TT and FF, the lane windows at both grades, the pin plan and the
grade design file, each with its bad input refused), once six entries of
the model check's known differences were removed. They had been measured on
G1 (shift, AXI valid inputs, 5.2 to 5.9 ps), and on G2 every shift port
lies within 0.8 ps, so the check refused them as stale.

Figures
=======

Slacks are in ps and are the sign-off command's, the worst of both modes
unless a mode is named. The clock figures are the clock report's at SS.

============================== ============== ============== ==============
Figure                         G1 (1.1 GHz)   G2, 1.0 GHz    G2, 1.1 GHz
============================== ============== ============== ==============
Setup, func SS / TT / FF       +21.7/+22.6/   +65.0/+65.4/   +21.3/+21.7/
                               +22.1          +64.8          +21.1
Hold, func SS / TT / FF        +22.0/+15.7/   +25.2/+16.3/   +23.1/+16.3/
                               +9.9           +9.8           +9.8
Egress setup / hold, SS        +21.7 / +22.0  +65.0 / +66.8  +21.3 / +23.1
Workload power                 61.33 mW       56.41 mW       61.82 mW
Static IR drop                 2.86%          2.16%          2.37%
Placed cells                   42,939         43,182         43,182
Cell area                      6,850 um2      6,886 um2      6,886 um2
SLVT share                     2.5%           2.6%           2.6%
Utilization (plan)             51.0%          51.1%          51.1%
core_clk insertion / skew      -              265.2 / 39.5   265.2 / 39.5
Wire length                    320,222 um     320,447 um     320,447 um
============================== ============== ============== ==============

The egress window in the flow's flat timing at 1.1 GHz is +8.2 ps setup and
+10.6 ps hold at SS (lane 0) and +8.2 and +12.4 ps (lane 1), and at FF
+15.9 / +24.9 and +14.7 / +27.3 ps. The Liberty views at 1.1 GHz read it
short at SS by 11.8 ps setup and 11.9 ps hold (lane 0), the reconvergence
credit of about 22 ps on the shared core_clk tree that flat timing gives
and a view cannot. The lane data sheet gives every figure by lane, corner
and grade.
