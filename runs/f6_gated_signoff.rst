.. ============================================================================
.. f6_gated_signoff.rst    Runs F5 and F6, sign-off of the gated design
.. ============================================================================

===============================================
F5 and F6, sign-off of the clock-gated design
===============================================

F5 and F6 ran the full sign-off on the first layouts of the gated RTL (freeze
commit c4603b1). Between F3 and these runs the RTL gained 167 clock gates,
the core_clk tree became the builder's alone with the SRAM clock pins 50 ps
ahead and the egress leaves at core_clk's mean, shift stopped timing hold
on the rx-to-core paths, and a routed ECO stage was added.

F5, on the layout of commit a71eda9, ended
SIGNOFF FAIL on the record check alone, because every main figure had moved
from F3's recorded values (cells, power, setup slack, exceptions). Every
other check passed. Its worst hold, 9.2 ps at FF, lay on three scan links
between egress flops, which hang on a kept data net that hold repair cannot
reach. The ECO stage now pads those links alone (commit 4f94b08). The bench
files changed while F5 ran, so its bench, gate-level and mutant items mix
two benches, and none of its figures is used.

F6 ran on the layout of commit 4f94b08, with --record, and ended SIGNOFF
PASS. The lock check passed beside the locked limits, and the die-area goal
held at 28,993.3 um2. The record check wrote 16 figures to runs/signoff.csv
and compared none.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed
    PASS  clocks       28 of 28 items passed
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS whitney_gmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
================

The table compares F3 with F6. Clock figures at SS and FF come from the
project's clock report on the routed database with the flow's SPEF, the
others from sign-off.

================================== ================= ================= ============
Figure                             F3                F6                Limit
================================== ================= ================= ============
Setup slack, func SS / TT / FF     +42.2 / +50.3 /   +67.0 / +65.5 /   >= 0
                                   +54.7 ps          +63.8 ps
Hold slack, func SS / TT / FF      +25.2 / +15.8 /   +21.9 / +15.6 /   >= 0
                                   +8.4 ps           +10.2 ps
Hold slack, shift SS / TT / FF     +22.2 / +12.7 /   +21.9 / +15.6 /   >= 0
                                   +6.9 ps           +10.1 ps
core_clk insertion, SS / FF        264.1 / 162.2 ps  248.9 / 141.9 ps  <= 350
core_clk skew, SS / FF             40.9 / 22.6 ps    36.6 / 20.1 ps    <= 80
Gated against free mean, SS / FF   none              +1.3 / +0.3 ps    about 10
SRAM clock pins from registers, SS not reported      -45.5 ps mean     \-
Port registers from mean, SS / FF  22.0 ps           16.1 / 9.9 ps     <= 25
Sign-off clock latency, skew       249.5, 40.5 ps    237.8, 38.2 ps    \-
Sign-off port skew                 22.3 ps           19.1 ps           30
Registers, gated                   9,346, none       9,399, 4,564      \-
Synthesized cells                  40,728            38,694            \-
Placed cells                       48,478            43,291            about 50,000
Utilization, plan                  52.5%             50.9%             52%
Static IR drop                     2.62%             2.61%             <= 3%
Power, workload                    99.7 mW           91.2 mW           \-
Clock and register power           6.3 + 14.0 mW     3.6 + 8.9 mW      \-
DRC, router violations             0, 0              0, 0              0
================================== ================= ================= ============

Power and IR drop rest on the SRAMs' typical-only views and are estimates.
The macros account for 75.7 mW of the workload power in both runs, and the
rest fell from 24.0 to 15.5 mW, most of it in the clock and register power
that the gates save. The utilization
fell below the plan's 52% because synthesis and hold repair placed 5,187
cells fewer on the outline fixed at RTL freeze; nothing was added to make
up for it.

Hold cells by cause
===================

The hold cells are counted by make hold-buffers on each final database.

==================== ========= =========
Cause                F3        F6
==================== ========= =========
SRAM inputs          2,597     306
rx crossings         1,111     74
scan links           196       881
egress               11        0
other                372       382
total                4,287     1,643
==================== ========= =========

The SRAM inputs lost their cells to the 50 ps lead of the SRAM clock pins,
and the rx crossings to the shift constraint, which no longer times hold on
paths that end on D pins the scan mux ignores. The 74 left are func hold
cells of the crossing. The egress lanes carry none, since their leaves
arrive at core_clk's mean and their cells and nets stay out of hold repair.
Scan links rose from 196 to 881. The chains are ordered by place, and a
link between a gated and a free flop, or between two leaves, now sees the
skew of the tree; ordering the chains by leaf is not tried.

Routed ECO
==========

The ECO stage's report of this layout is listed below.

::

    Worst slack (ps)   Setup before  Setup after  Hold before  Hold after
    func  SS                   51.4         51.4         19.9        19.9
    func  FF                   56.4         56.4          6.2        10.2
    shift SS                 5547.9       5547.9         19.9        19.9
    shift FF                 5750.3       5750.3          5.7        10.0
    Cells added          30  BUFx2_ASAP7_75t_R 30
    Cells resized        16  BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R 16
    Nets rerouted        82

Not checked
===========

Equivalence was compared with scan_en = 0 only, the DRC deck ran on sampled
windows, the kit has no antenna rules, LVS traced metal and vias to the
cells' pins without extracting devices, and the SRAM views are typical only.
The duty cycle of tx_clkN at the pins is not measured. The gated netlist
was proved against the gated RTL; against the frozen ungated RTL the proof
found the two intended idle-cycle differences of the specification's
section Clock gating and, with them added, ended undecided, so that
comparison stands unproved.
