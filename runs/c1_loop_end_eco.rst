.. ============================================================================
.. c1_loop_end_eco.rst    Runs C0 to C3, R4 and R5, the loop end ECO
.. ============================================================================

======================================================
C0 to C3, R4 and R5, the schedule loop end ECO
======================================================

Release 1.1 adds SCHED_END to release 1.0 as an ECO on R3's routed database
(commit 5235e6b, final DEF MD5 27050732ffbf2aff22c78ff6d64e71f3, which make
rebuilds unchanged from this repository). The change stage (eco/change.tcl)
applies the hand-written change list of eco/change_list.tcl, and the repair
stage (eco/repair.tcl) repairs timing with every start cell held. Release
1.0's finish stage, GDS stream and view steps then run on the ECO's folder.
The runs below decided the ECO's layout. Figures are from the stages'
reports (build/eco/layout/reports), the clock report on the final SPEF, and
the sign-off command's report where a run names it.

C0 and C1, the first change
===========================

The first try, run C0 on scripts not yet committed (on commit 8bffd19),
could not be read by the sign-off command. The new nets took the names of the cells that drive them,
which Verilog forbids, so structure and equiv stopped on the final netlist.
The [frozen] start named R3's database, whose schema the sign-off command's
own layout tool is too old to read. The new nets were renamed (eco_net_*)
and the start became R3's final DEF.

Commit 554e47f then passed structure, equiv (9,425 of 9,425 registers
proved against the synthesized patched RTL), rtl and frozen (0 changes in
ports, pins, pin order, outline and placement) in a partial sign-off run.
The clock report on the final SPEF showed the cost of the new gates, which
drove their 9 and 17 flops directly:

=================================== ========== ========== ==========
core_clk, ps                        R3         C1         C2
=================================== ========== ========== ==========
Register insertion, SS              248.9      272.8      248.9
Register skew, SS                   36.6       60.6       36.7
Gated skew, SS                      19.5       52.4       19.5
Register insertion, FF              141.9      148.3      141.9
Register skew, FF                   20.1       26.3       20.0
=================================== ========== ========== ==========

The 26 new flops were the latest on core_clk, behind an ICGx1 with up to 17
loads and no buffer. Their early data met hold only after the repair stage
added two BUFx2 and a BUFx4 (hold at FF from +0.2 to +10.2 ps in the flow's
timing). The flow's worst slacks after repair were those of R3's flow,
setup +51.4 ps at SS and hold +10.0 ps in shift at FF. SCHED_START's bank, fed from the same leaf, is clocked
through an LVT ICGx1 and a BUFx12 that the tree builder added.

C2, the banks clocked as SCHED_START's
======================================

Commit 8c190c7 gives each new gate the same LVT ICGx1 and a BUFx12, so the
new flops are clocked with SCHED_START's bank (column C2 above). The repair
stage found nothing under its margins and added no cell. A sign-off run of
every layout, timing and logic check passed 22 checks. Its goals failed
only because the partial run had no bench, so the bench figures were
missing.

C3, the ECO's first full sign-off
=================================

At commit 2d14b86, with the patched bench and model, ``signoff run
signoff/whitney_gmp_eco.toml --record`` on C2's layout ended SIGNOFF PASS,
29 passed, and wrote the ECO's 16 recorded figures to runs/signoff.csv. The
ECO's own steps (make signoff-eco without its sign-off step) passed, 17 of
17. The frozen check counted 263 nets rerouted: 145 of release 1.0, seven
of them clock nets, besides the 118 new nets. The change stage had taken up
the wires of every net on a changed cell, so the clock nets of the flops
whose D or SI pin moved were routed again too.

Commit 5daf371 takes up only the wires of nets that gained or lost a pin.
The router then lays 132 nets of release 1.0 again, four of them clock nets,
and the frozen check of R4 counts 250. The message of that commit calls the
new DEF byte-identical to C3's. That comparison read a DEF that the new
stage had already rebuilt, and it is wrong: the layout of R4 is not C3's,
and R4 is its first full sign-off.

R4's change stage reports as below.

::

    Cells added         118  AND3x2_ASAP7_75t_R 2, AND4x1_ASAP7_75t_R 2, AND5x1_ASAP7_75t_R 3,
                             AO21x1_ASAP7_75t_R 1, BUFx12_ASAP7_75t_L 2, ICGx1_ASAP7_75t_L 2,
                             INVx3_ASAP7_75t_R 2, NAND2x1_ASAP7_75t_R 17, NOR2x1_ASAP7_75t_R 29,
                             NOR3x1_ASAP7_75t_R 3, OA21x2_ASAP7_75t_R 18, OR2x2_ASAP7_75t_R 3,
                             SDFHx1_ASAP7_75t_R 26, XNOR2x1_ASAP7_75t_R 8
    Start cells       47908  moved 0, resized 0, removed 0
    Scan flops added     26  ahead of u_error_injector.sched_start\[0\]$_SDFF_PP0_ in chain 12,
                             699 flops before and 725 after
    Nets touched        188  wires taken up 70, nets rerouted 246

The 188 nets that gained or lost a pin are the 118 new nets and 70 of
release 1.0. The stage counts a net as rerouted when its wire length
changes, which gives 246. The four clock nets are the leaf that feeds the
two new gates (clknet_leaf_35_core_clk) and three nets beside the new cells
(clknet_0__10291_, clknet_0__10341_ and clknet_leaf_94_core_clk). No lane
net is rerouted. The repair stage found nothing under its margins.

The two new gates load clknet_leaf_35_core_clk, which also drives the
buffer of clknet_leaf_93_core_clk. The sinks below it arrive about 4 ps
later at SS, so the head of chain 12 (u_error_injector.flip_bit[4]) moves
from 16.1 to 11.1 ps before core_clk's mean.

R4 and R5, the release runs
===========================

Each release run took a clean checkout with an empty build folder and an
empty HOME, beside the locked limits, ran ``make signoff`` on eight threads
and then ``signoff run signoff/whitney_gmp_eco.toml --release``. R4 took
commit bef4d1d: make signoff passed 16 of 16 steps for 1.0 and 18 of 18 for
1.1, and the release run ended SIGNOFF PASS with 30 checks passed and
nothing left out. The bench of 1.1 then got two fixes (commit 9a68f55): the
random draws of one expression became statements of their own, since their
order of evaluation differs between simulators, and the eligibility window
became the specification's 6 cycles. R5 took commit 374c2c6 with them. Its
make signoff ran 2,466 s and passed 34 of 34 steps, and its final DEFs are
R4's (MD5 27050732ffbf2aff22c78ff6d64e71f3 for 1.0, as R3, and
2468c25a34257623e20483895c0e62b7 for 1.1). The lines of R5's make signoff
that count its steps and its sign-off verdicts are excerpted below.

::

    SIGNOFF PASS whitney_gmp: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    1.0: 16 passed, 0 failed
    SIGNOFF PASS whitney_gmp_eco: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    1.1: 18 passed, 0 failed
    34 passed, 0 failed

Commit 3636db9, after R5, folds repeated code of the ECO's scripts. Rebuilt
from release 1.0's final database on eight threads, it gives R5's final DEF
(the same MD5) and the same change, repair and stitching reports, and the
ECO's 17 own steps passed on it. No sign-off run was made of it.

R5's release step ran 936 s and ended SIGNOFF PASS, 30 passed, with
release set and nothing left out in its report. Its frozen check is
excerpted below: the line of the release output, then the items and the
figures that report.json gives for it.

::

    PASS  frozen       5 of 5 items passed, 230 s

    ports: 0 changes
    pins: 0 changes
    pin_order: 0 changes
    outline: 0 changes
    placement: 0 changes
    cells_added=118 cells_removed=0 cells_resized=0 cells_moved=0
    nets_rerouted=250

Before and after
================

The table below compares R3 with the ECO's layout, from the release run R5
where a figure comes from the sign-off command and from the clock report,
the hold-cell count and the measures on the same database otherwise. R4
gave the same figures.
Slacks and times are in ps.

================================= ===================== ===================== ====================
Item                              R3, release 1.0       R5, release 1.1       Source
================================= ===================== ===================== ====================
Cells added                       -                     118                   frozen check
Cells removed, resized, moved     -                     0, 0, 0               frozen check
Nets rerouted                     -                     250                   frozen check
Placed cells                      43,291                43,409                sign-off
Registers                         9,399                 9,425                 sign-off
Registers behind clock gates      4,564                 4,590                 clock report
Setup func SS, TT, FF             +67.0, +65.5, +63.8   +67.0, +65.5, +63.8   sign-off
Setup shift SS, TT, FF (ns)       5.555, 5.684, 5.751   5.555, 5.684, 5.751   sign-off
Hold func SS, TT, FF              +21.9, +15.6, +10.2   +21.9, +15.6, +10.2   sign-off
Hold shift SS, TT, FF             +21.9, +15.6, +10.1   +21.9, +15.6, +10.1   sign-off
core_clk insertion SS, FF         248.9, 141.9          248.9, 141.9          clock report
core_clk skew SS, FF              36.6, 20.1            36.3, 19.9            clock report
Gated against free mean SS, FF    +1.3, +0.3            +1.2, +0.3            clock report
Port registers from mean SS, FF   16.1, 9.9             11.1, 9.8             clock report
Port skew                         19.1                  19.0                  sign-off
Workload power (mW)               91.24                 91.26                 sign-off, estimate
IR drop VDD, VSS                  2.29%, 2.61%          2.29%, 2.61%          sign-off, estimate
Utilization, plan definition      50.9%                 51.0%                 measures
Utilization, sign-off count       51.39%                51.46%                sign-off
Hold cells, SRAM inputs           306                   306                   hold-buffers
Hold cells, rx crossings          74                    74                    hold-buffers
Hold cells, scan links            881                   881                   hold-buffers
Hold cells, egress                0                     0                     hold-buffers
Hold cells, other                 382                   382                   hold-buffers
Hold cells, total                 1,643                 1,643                 hold-buffers
Wire length (um)                  317,202               318,505               sign-off
Vias                              434,676               436,288               sign-off
DRC and router violations         0                     0                     sign-off
================================= ===================== ===================== ====================

The ECO moves no figure of timing by more than 0.1 ps. The 26 new flops are
clocked with SCHED_START's bank and need no hold cell, the new scan links
are hold-clean without padding, and core_clk's skew falls by a few tenths
because the leaf that feeds the two new gates now arrives later.

Not checked
===========

The 26 new scan flops are linked in the order of the change list, because
they are not yet placed when the change stage links them. Their links are
hold-clean, but an order by place, which needs the link made after
placement, would shorten the scan wires.

The ECO's layout was not compared with a layout of the patched RTL built
from synthesis, since such a layout would not be frozen against R3. The
timing-model check holds the ECO's Liberty views to release 1.0's list of
known differences, which needed no new entry.
