.. ============================================================================
.. m1_metal_eco.rst    Runs M1 to M4, the metal-only ECO of release 1.3
.. ============================================================================

==================================================
M1 to M4, the metal-only ECO of release 1.3
==================================================

Release 1.3 builds code 63 and the PARAM revision from 28 spare gates of
release 1.2.1's routed database (final DEF MD5
fb3807edde114c00eeea6ba6ce2181e2, runs R6 and R7, which make checks before
the change). The change stage joins the spares of eco/change_list.tcl to
the changed registers, the changed paths are timed at SS and FF, the 65
touched nets are routed on M2 to M4 in a scratch session with every other
net held as special wiring, and their wiring is spliced into the changed
DEF. Release 1.2.1's finish stage, GDS stream and view steps then run on the
ECO's folder. Figures are from the stages' reports (build/eco/layout/reports)
and the sign-off command's reports where a run names them.

M1, the first metal-only layout
===============================

The first sketch of the change rewired the D pins of the three registers.
All three D nets run on M5 and M6 (trig_out's 45 um from its AND3 to the
flop), and a net whose pin moves must be routed again, which would have
changed those masks. Two source nets reach M5 as well: the QN net of
capture_source_event, whose load 30 um away is the capture multiplexer, and
that of register_q[3], through a scan link. The change list therefore moves
the inputs of the last gate ahead of each D pin, and takes the two sources
behind the inverter that each drives. Of the 37 existing nets that the
change touches, none has a shape on V4 or above, and the route stage stops
if one has.

Run M1 (commit 409552a, four threads) made the change, timed it, routed it
and wrote the final database and views. The change stage joined 28 spares in
five clusters and touched 65 nets, 28 of them new. The router began with 12
violations and left none after five optimization rounds, with the 43,865
other nets held as 870,084 special shapes. The changed paths met with room
at both corners, first on the changed database with placement parasitics
(trig_out +132.1 ps at SS), and then on the routed one with its
extraction::

    register     corner setup (ps)  hold (ps)
    trig_out     SS        130.4      197.7
    trigger_now  SS        180.2      227.9
    param_bit16  SS        275.3      121.1
    trig_out     FF        565.9       93.5
    trigger_now  FF        584.4      100.0
    param_bit16  FF        631.9       49.5

The worst path to trig_out runs through the table multiplexer and then the
new AOI21 and inverter, not through the injection OR. A partial sign-off of
the ECO's DEF passed the frozen check's 11 items with cells added, removed,
resized and moved all 0 and 65 nets rerouted, and equiv (9,432 registers)
and rtl against the patched RTL.

M2, the first ECO sign-off
==========================

Run M2 (commit f5d1212) signed off the ECO with the locked bench beside the
patched RTL. Every check of the layout passed, but bench, coverage, mutants,
power and IR drop stopped on the bench's first PARAM read::

    FAIL  bench        0 of 12 items passed, 210 s
            fail run/test=workload: BENCH FAIL, after: ERROR cycle 65: PARAM unused bits 0001

The locked bench holds PARAM[31:16] at 0. The bench patch (commit e57d984)
expects revision 1 in PARAM[19:16], and adds the trigger run.

M3, the ECO sign-off
====================

Run M3 (commit e030df8, the bench patch applied) passed every check but
record, for which runs/signoff.csv had no row of the ECO's configuration
yet. Its frozen and goals lines were::

    PASS  frozen       11 of 11 items passed, 160 s
    PASS  goals        16 of 16 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for whitney_gmp_eco: run once with --record, and commit it

Run M4 (commit da7cb43) signed off the same database with ``--record``,
which wrote the 16 recorded figures of the ECO's configuration into
runs/signoff.csv::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS whitney_gmp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's synthesized netlist of M3 and M4 was made on four threads and has
38,249 cells, where a run on eight threads may differ by a few tens, within
the record's 2%.

Release 1.2.1 against 1.3
=========================

The table compares R7's report with M3's. The changed paths are those of
make eco-timing on the routed databases, func at SS and FF.

=================================== ===================== =====================
Figure                              1.2.1 (R7)            1.3 (M3)
=================================== ===================== =====================
trig_out setup / hold, SS           +241.0 / +156.0 ps    +130.4 / +197.7 ps
trig_out setup / hold, FF           +616.7 / +66.4 ps     +565.9 / +93.5 ps
trigger_now setup / hold, SS        +273.9 / +137.3 ps    +180.2 / +227.9 ps
trigger_now setup / hold, FF        +617.5 / +56.5 ps     +584.4 / +100.0 ps
PARAM[16] setup / hold, SS          +364.2 / +105.2 ps    +275.3 / +121.1 ps
PARAM[16] setup / hold, FF          +670.6 / +42.1 ps     +631.9 / +49.5 ps
Setup, func SS / TT / FF            +62.1/+63.7/+63.3     +62.0/+63.6/+63.3
Hold, func SS / TT / FF             +25.8/+16.9/+10.1     +25.8/+16.9/+10.1
Setup, shift SS / TT / FF           5,524/5,676/5,762     5,524/5,677/5,761
Hold, shift SS / TT / FF            +25.8/+16.0/+10.1     +25.8/+16.0/+10.1
Workload power                      56.38 mW              56.38 mW
Static IR drop                      2.60%                 2.60%
Spare gates used, left              0, 432                28, 404
Cells added, removed, moved,        -                     0, 0, 0, 0
resized
Nets rerouted                       -                     65 (limit 130)
Wire M2 / M3 / M4, um               51,082/90,771/77,930  51,038/91,249/78,513
Wire M5 / M6 / M7, um               50,470/55,835/7,196   50,470/55,835/7,196
Wire, all layers                    333,284 um            334,300 um
Vias                                437,633               438,369
core_clk mean arrival, SS           243.7 ps              244.2 ps
=================================== ===================== =====================

The 28 gates add 1,017 um of wire on M2 to M4. The core_clk mean arrival
moves by 0.5 ps with no clock net changed, from the coupling of the new
wires. The clock report, scan shift, four-state reset, measures, hold cells
by cause and the hand-off SDC and Liberty checks all passed on the ECO's
database with their bad inputs refused. Not checked: the TT views, the
gate-level bench runs with cell delays, and antenna rules on the new wires
beyond the sign-off command's DRC.
