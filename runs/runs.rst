.. ============================================================================
.. runs.rst    Table of runs that decided something
.. ============================================================================

==================
Whitney-GMP runs
==================

Each row is one run of the flow or of the sign-off command. For a sign-off
run, WNS and hold are the worst over both modes and all corners. For the
other runs they are at the slow corner in func unless the record says
otherwise. A dash marks a figure that the stage does not produce. From
release 2.0 on, the stage of a sign-off run names the grade whose
configuration judged it.

===== ============ ========== ============ ========= ========= ========= ========== ========= ================
Run   Commit       Stage      Cells        WNS (ps)  TNS (ns)  Hold (ps) Overflow   DRC       Area (um2)
===== ============ ========== ============ ========= ========= ========= ========== ========= ================
S1    4be1be5      synthesis  33,565       -30 (est) -         -         -          -         11,940 (tool)
S2    4be1be5 +48  synthesis  39,719       -43 (est) -         -         -          -         12,838 (tool)
L1    6bea814      placement  43,013       -2.6      -0.151    -         -          -         6,812 + 7,188
L2    1ba99a1      clock tree 45,064       +45.1     0         +10.0 FF  -          -         -
L3    1ba99a1      routed     45,043       +55.2     0         +6.5      0          0         7,031 + 7,188
F1    1ba99a1      sign-off   45,043       +61.9     0         -63 shift 0          0         7,031 + 7,188
F2    ec2cbde      sign-off   47,204       +62.4     0         +6.3      0          0         7,125 + 7,188
F3    a2a97d5      sign-off   48,478       +42.2     0         +6.9      0          0         7,268 + 7,188
F4    4c872ad      sign-off   48,478       +42.2     0         +6.9      0          0         7,268 + 7,188
E1    1d81cd1      routed ECO 48,495       +27.8     0         +8.3      -          0         -
T1    7351aad      clock tree 44,746       -         -         -         -          -         -
T2    57d9263      clock tree 43,577       -         -         -         -          -         -
X1    a2a97d5      timing     48,478       +27.8     -         -         -          -         -
F5    a71eda9      sign-off   43,288       +63.8     0         +9.2      0          0         6,824 + 7,188
F6    4f94b08      sign-off   43,291       +63.8     0         +10.1     0          0         6,824 + 7,188
R1    0fb80e5      release    43,291       +63.8     0         +10.1     0          0         6,824 + 7,188
R2    97a7e82      release    43,291       +63.8     0         +10.1     0          0         6,824 + 7,188
R3    5235e6b      release    43,291       +63.8     0         +10.1     0          0         6,824 + 7,188
C0    8bffd19 +    sign-off   -            -         -         -         -          -         -
C1    554e47f      ECO layout 43,410       +51.4     0         +10.0     -          0         -
C2    8c190c7      sign-off   43,409       +63.8     0         +10.1     0          0         6,844 + 7,188
C3    2d14b86      sign-off   43,409       +63.8     0         +10.1     0          0         6,844 + 7,188
R4    bef4d1d      release    43,409       +63.8     0         +10.1     0          0         6,844 + 7,188
R5    374c2c6      release    43,409       +63.8     0         +10.1     0          0         6,844 + 7,188
L4    188965e      routed     43,317       +50.0     0         -11.3     -          0         6,827 + 7,188
L5    71de56c      routed     43,404       +24.6     0         +18.1     -          0         6,842 + 7,188
F7    54d2e91      sign-off   43,318       +60.8     0         +4.7      0          0         6,827 + 7,188
F8    79f333a      sign-off   42,773       +64.6     0         +9.8      0          0         6,852 + 7,188
L6    b3ebbb1      routed     42,513       +21.4     0         +25.4     0          0         6,756 + 7,188
F9    587825c      sign-off   42,483       +62.1     0         +10.1     0          0         6,856 + 7,188
R6    ab140b3      release    42,483       +62.1     0         +10.1     0          0         6,856 + 7,188
R7    ac670ea      release    42,483       +62.1     0         +10.1     0          0         6,856 + 7,188
M1    409552a      ECO layout 42,483       +45.8     0         +25.7     -          0         6,856 + 7,188
M2    f5d1212      sign-off   42,483       +62.0     0         +10.1     0          0         6,856 + 7,188
M3    e030df8      sign-off   42,483       +62.0     0         +10.1     0          0         6,856 + 7,188
M4    da7cb43      sign-off   42,483       +62.0     0         +10.1     0          0         6,856 + 7,188
R8    1f85ab2      release    42,483       +62.0     0         +10.1     0          0         6,856 + 7,188
R9    4ab0f47      sign-off   42,483       +62.0     0         +10.1     0          0         6,856 + 7,188
B1    68f1525      1.0 GHz    42,065       +63.9     0         +9.8      0          0         6,741 + 7,188
G1    1e8d282      1.1 GHz    42,939       +21.7     0         +9.8      0          0         6,850 + 7,188
G2    40e7517      1.0 GHz    43,182       +64.8     0         +9.5      0          0         6,886 + 7,188
G2    40e7517      1.1 GHz    43,182       +21.1     0         +9.5      0          0         6,886 + 7,188
R10   ab2bdb9      1.0 GHz    43,182       +64.8     0         +9.5      0          0         6,886 + 7,188
R10   ab2bdb9      1.1 GHz    43,182       +21.1     0         +9.5      0          0         6,886 + 7,188
R11   7b9a30b      1.0 GHz    43,182       +64.8     0         +9.5      0          0         6,886 + 7,188
R11   7b9a30b      1.1 GHz    43,182       +21.1     0         +9.5      0          0         6,886 + 7,188
V1    04c8c11      B row      43,929       +63.3     0         +9.9      0          0         6,867 + 7,188
V1    04c8c11      B split    43,532       +61.0     0         +9.9      0          0         6,840 + 7,188
V2    33523f8      B 1.0 GHz  43,929       +63.3     0         +9.9      0          0         6,867 + 7,188
V2    031c435      B 1.0 GHz  43,701       +64.8     0         +9.9      0          0         6,845 + 7,188
R12   5aa6bc4      1.0 GHz    43,182       +64.8     0         +9.5      0          0         6,886 + 7,188
R12   5aa6bc4      B 1.0 GHz  43,701       +64.8     0         +9.9      0          0         6,845 + 7,188
R12   5aa6bc4      1.1 GHz    43,182       +21.1     0         +9.5      0          0         6,886 + 7,188
V3    4f5c878 +    B rows     -            +0.8      0         -         -          -         -
V3    8f0ac26      B root fed -            +6.8      0         -         -          -         -
V3    60bc21d      B 1.0 GHz  43,723       +62.8     0         +9.6      0          0         6,848 + 7,188
V3    60bc21d      B 1.1 GHz  43,723       +19.1     0         +9.6      0          0         6,848 + 7,188
R13   837b138      1.0 GHz    43,182       +64.8     0         +9.5      0          0         6,886 + 7,188
R13   837b138      B 1.0 GHz  43,723       +62.8     0         +9.6      0          0         6,848 + 7,188
R13   837b138      1.1 GHz    43,182       +21.1     0         +9.5      0          0         6,886 + 7,188
R13   837b138      B 1.1 GHz  43,723       +19.1     0         +9.6      0          0         6,848 + 7,188
N1    a1c2b57      routed     43,182       +293.3    -         -         -          -         -
N2    37e0ad3      ECO change 43,182       +60.5     -         +29.2 FF  -          -         -
N2    37e0ad3      B ECO chg  43,723       +38.0     -         +31.1 FF  -          -         -
N3    37e0ad3      ECO routed 43,182       +82.5     -         +29.0 FF  -          0         -
N3    37e0ad3      B ECO rtd  43,723       -1.0      -         +31.1 FF  -          0         -
N4    a1c2b57 +    1.0 GHz    43,182       +64.8     0         +9.5      0          0         6,886 + 7,188
N5    37e0ad3      1.0 GHz    43,182       +64.9     0         +9.5      0          0         6,886 + 7,188
N5    37e0ad3      B 1.0 GHz  43,723       +62.8     0         +9.6      0          0         6,848 + 7,188
N5    37e0ad3      1.1 GHz    43,182       +21.2     0         +9.5      0          0         6,886 + 7,188
N5    37e0ad3      B 1.1 GHz  43,723       +10.7     0         +9.6      0          0         6,848 + 7,188
R14   776841a      1.0 GHz    43,182       +64.8     0         +9.5      0          0         6,886 + 7,188
R14   776841a      B 1.0 GHz  43,723       +62.8     0         +9.6      0          0         6,848 + 7,188
R14   776841a      1.1 GHz    43,182       +21.1     0         +9.5      0          0         6,886 + 7,188
R14   776841a      B 1.1 GHz  43,723       +19.1     0         +9.6      0          0         6,848 + 7,188
R14   776841a      ECO 1.0    43,182       +64.9     0         +9.5      0          0         6,886 + 7,188
R14   776841a      B ECO 1.0  43,723       +62.8     0         +9.6      0          0         6,848 + 7,188
R14   776841a      ECO 1.1    43,182       +21.2     0         +9.5      0          0         6,886 + 7,188
R14   776841a      B ECO 1.1  43,723       +10.7     0         +9.6      0          0         6,848 + 7,188
K1    f096da3      keep trial 43,182       -         -         -         -          1         -
K2    f096da3      keep rtd   43,182       -22.2     -         +29.2 FF  -          0         -
K2    f096da3      B keep rtd 43,723       -32.3     -         +32.4 FF  -          0         -
K3    c0c6e14      B ECO chg  43,723       -17.4     -         -         -          -         -
K4    f096da3      keep 1.0   43,182       +64.8     0         +9.5      0          0         6,886 + 7,188
K4    f096da3      B keep 1.0 43,723       +62.8     0         +9.6      0          0         6,848 + 7,188
K5    a887fca      ECO 1.0    43,182       +64.8     0         +9.5      0          0         6,886 + 7,188
K5    a887fca      ECO 1.1    43,182       +5.7      0         +9.5      0          0         6,886 + 7,188
K5    a887fca      B ECO 1.0  43,723       +62.8     0         +9.6      0          0         6,848 + 7,188
K5    a887fca      B ECO 1.1  43,723       +0.4      0         +9.6      0          0         6,848 + 7,188
J1    a3eb0a4      B 1.1      -            +16.7     0         +9.9      0          0         6,879 + 7,188
J1    a3eb0a4      1.1        -            +19.7     0         +8.9      0          0         6,812 + 7,188
J2    -            B routed   -            -         -         -         -          -         -
J3    ce6d29b      B routed   -            -         -         -         -          -         -
J4    -            routed     -            +0.2      -         +7.8      -          -         -
J5    3a37aa2      1.0        38,608       +63.4     0         +8.9      0          0         6,812 + 7,188
J5    4e62304      1.1        38,608       +19.7     0         +8.9      0          0         6,812 + 7,188
J5    3a37aa2      B 1.0      38,571       +62.5     0         +5.8      0          0         6,870 + 7,188
J5    ce6d29b      B 1.1      38,571       +18.9     0         +5.8      0          0         6,870 + 7,188
P1    b4d802e      routed     -            -         -         -         -          -         -
P2    -            B routed   -            -         -         -         -          -         -
P3    -            routed     -            -         -         -         -          -         -
P4    68a880f      1.0        38,709       +56.8     0         +10.0     0          0         6,850 + 7,188
P4    68a880f      1.1        38,709       +13.1     0         +10.0     0          0         6,850 + 7,188
P4    68a880f      B 1.0      38,617       +62.3     0         +10.2     0          0         6,873 + 7,188
P4    68a880f      B 1.1      38,617       +18.6     0         +10.2     0          0         6,873 + 7,188
R15   ba1e0db      release    38,709       +13.1     0         +10.0     0          0         6,850 + 7,188
===== ============ ========== ============ ========= ========= ========= ========== ========= ================

K1 is net1874 of 2.0 routed alone (one violation on a neighbour that the
trial leaves unjoined; the form was kept). K2's WNS and hold are those of
the changed registers at 909 ps in the flow's own extraction, SS and FF, as
N3's are. K3's row is the nearest of the change lists tried on B at the
change stage (group_data, placement parasitics, 909 ps); it failed, and
2.3's lists were kept. K4's layouts are K2's, signed off by trial
configurations; K5 is the four ECO sign-offs of 2.3.1. J1's sign-off of B
at 1.1 GHz failed the clock check (clock slew at the lane flops); J1 and
J5's cells are the sign-off's count without buffers and ties. J4 is 2.0
with a lead of 62 ps, in the flow's timing at 909 ps, not kept; J3 is B's
lane feed, which J5 signs off; J2, the seven-cell feed, missed the duty
bound in the clock report and was not kept. J2 to J4 are own-check runs
with no sign-off, so their figures stand in the record.
P1 to P3 are the first layouts of revision 3's RTL and their clock tree
fixes, own-check runs with no sign-off (figures in the record); P4 is the
four sign-offs of the layouts that the fixes give, its cells the
sign-off's count without buffers and ties. R15's row gives 2.0's worst figures
over both grades; B's are those of P4, whose layouts R15 rebuilt.

Records
=======

* `S1 and S2, first synthesis and N_COUNTERS <s1_first_synthesis.rst>`_
* `L1 to L3, first layout through routing <l1_first_layout.rst>`_
* `F1, first full sign-off run <f1_first_signoff.rst>`_
* `F2, sign-off after the hold and port-buffer fixes <f2_second_signoff.rst>`_
* `F3, first passing sign-off run <f3_first_pass.rst>`_
* `E1, the routed ECO stage on F3's database <e1_routed_eco.rst>`_
* `T1 and T2, core_clk tree with the clock gates <t1_clock_tree.rst>`_
* `X1, egress setup slack in the flow and in sign-off <x1_egress_slack.rst>`_
* `F5 and F6, sign-off of the clock-gated design <f6_gated_signoff.rst>`_
* `R1 to R3, the release runs of 1.0 <r1_release.rst>`_
* `C0 to C3, R4 and R5, the schedule loop end ECO <c1_loop_end_eco.rst>`_
* `F7, baseline of the re-spin <f7_respin_baseline.rst>`_
* `F8, the first layout with gated macro clocks <f8_gated_macros.rst>`_
* `L4 and L5, spare cell clusters <l4_spare_cells.rst>`_
* `L4 and L6, scan chains ordered by clock arrival <l6_scan_order.rst>`_
* `F9, sign-off of the re-spin <f9_respin_signoff.rst>`_
* `R6, the release run of 1.2 <r6_release.rst>`_
* `R7, the release run of 1.2.1 <r7_release.rst>`_
* `M1 to M4, the metal-only ECO of release 1.3 <m1_metal_eco.rst>`_
* `R8, the release run of 1.3 <r8_release.rst>`_
* `R9, sign-off of the router-report refactor <r9_refactor.rst>`_
* `B1, baseline of release 2.0 at 1.0 GHz <b1_grade_baseline.rst>`_
* `G1, first layout at 1.1 GHz <g1_grade_trial.rst>`_
* `G2, layout of release 2.0 at both grades <g2_grade_closure.rst>`_
* `R10, the release run of 2.0 <r10_release.rst>`_
* `V1, the two capture floorplans of B <v1_capture_floorplans.rst>`_
* `V2, hold cells and the full sign-off of B <v2_b_closure.rst>`_
* `R12, the release run of 2.1 <r12_release.rst>`_
* `V3, B's rows, lane feed and sign-off at both grades <v3_b_rows_feed.rst>`_
* `R13, the release run of 2.2 <r13_release.rst>`_
* `N1 to N5, the metal-only mend of release 2.3 <n1_cm_mend_eco.rst>`_
* `R14, the release run of 2.3 <r14_release.rst>`_
* `K1 to K5, the mend of 2.3 on four metal masks <k1_keep_routing.rst>`_
* `J1 to J5, layouts of the mended injector RTL <j1_injector_layouts.rst>`_
* `P1 to P4, layouts of PARAM revision 3 <p1_revision3_layouts.rst>`_
* `R15, the release run of revision 3's layouts <r15_release.rst>`_
