.. ============================================================================
.. b1_grade_baseline.rst    Run B1, baseline of release 2.0 at 1.0 GHz
.. ============================================================================

==========================================
B1, baseline of release 2.0 at 1.0 GHz
==========================================

B1 is release 1.3's function rebuilt from the RTL: the RTL and model patches
of the metal-only change folded into rtl/ and model/, the locked bench of
1.3 in tb/ and 1.3's twelve bench runs in design.json, with the flow and
constraints of release 1.2.1 unchanged. A clean clone of commit 68f1525 ran
``make signoff`` with an empty build folder and HOME, on eight threads. Its
figures are the "before" column of release 2.0.

Result
======

The sign-off command passed 28 checks and failed one, the record::

    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 3.1865e+05, recorded as 3.3328e+05 (within 6.67e+03)

runs/signoff.csv still held release 1.2.1's figures, and a re-spin from the
RTL is a new layout, so its wire length differs by more than the 2% that
the record allows. Every other item passed, the slack, power and drop
goals among them. The lock item was not applicable, because the clone
stood outside the project's folder. Of the own steps, the clock report
failed one item::

    core_clk gated against free mean     4590      11.2    10.0  MISSED gated +11.2 from free (4518 free), gated skew 23.3

The tree builder places the gated branches afresh in every layout. 1.2.1's
tree read +7.3 ps here. The item is the team's own 10 ps limit on the
balance of gated against free registers, which the sign-off command does
not judge. B1 was a measurement and not a release, so the tree was not
tuned. The layouts of release 2.0 are judged again by the same item. The
other 18 own steps passed.

Figures
=======

The figures are listed below against release 1.3 (run R8). Slacks are the
worst of both modes at SS, TT and FF, from the sign-off command.

============================== ============== ==============
Figure                         1.3 (R8)       B1
============================== ============== ==============
Synthesized cells              -              38,249
Placed cells                   42,483         42,065
Cell area                      6,856 um2      6,741 um2
Utilization (sign-off)         51.50%         51.09%
Setup slack, worst             +62.0 ps       +63.9 ps
Hold slack, worst              +10.1 ps       +9.8 ps
Workload power                 56.38 mW       55.97 mW
Static IR drop                 2.60%          2.61%
Wire length                    334,300 um     318,653 um
Mutants, all / control         93.3 / 95.0%   93.3 / 95.0%
Lines / branches covered       99.4 / 97.9%   99.4 / 97.9%
============================== ============== ==============

The worst setup path is the egress window (tx_data0[63], +63.9 ps at SS),
and the worst internal path is a live counter (+83.2 ps at SS). The fold
changes no latency: the bench measured 22 cycles with no spread over the
twelve runs, and 128.0 Gb/s.
