.. ============================================================================
.. n1_cm_mend_eco.rst    Runs N1 to N5, the metal-only mend of Cm
.. ============================================================================

============================================
N1 to N5, the metal-only mend of release 2.3
============================================

Release 2.3 mends the Cm after an early marker (specification, section
Errata) on the released layouts of 2.0 (final DEF MD5 203a2045...) and B
(9f0fdf16...), which make rebuilds and checks before any change. The RTL
mend is eco/rtl.patch on a copy of rtl/; each layout takes it from spare
gates of its own grid, with no cell added, removed, moved or resized. The
layouts were built on eight (2.0) and seven (B) threads; every figure
below names its run.

N1, the collapsed path
======================

The plan had the frame start load cm_current, cm_frame and cm_offset from
the next-state nets, so that one cycle holds the Cm decode, the clamp, the
offset and the load selection, with a spare inverter for every re-joined
bit. Each piece was timed on 2.0's routed database at SS and 909 ps before
any change list was written (flat timing with the final SPEF)::

    decode    slack 293.3   start u_core_reset_sync.second_stage  end u_gmp_overhead.cm_next[5]/D
    clamp     slack 338.3   start u_gmp_overhead.cm_next[1]/QN     end u_gmp_positions.cm_pending[0]/D
    offset    slack 473.5   start u_gmp_positions.cm_pending[2]/QN end u_gmp_positions.cm_pending_offset[7]/D
    mux       slack 673.3   start ..cm_pending_offset[8]/QN        end u_gmp_positions.cm_offset[8]/D

From the clock edge, cm_next's D settles 523 ps later from the decode
registers (554 ps through the reset), the clamp takes 371 ps, the offset
247 ps and the load multiplexer 71 ps, against about 839 ps to the capture
register's required time. With three inverters and their wires the path
comes to about 1.33 ns, 0.5 ns beyond the period, so no spare placement
could meet it. The pipeline was cut instead: the frame start loads only
cm_current from the next state (one inverter after the decode, 143 ps to
spare), cm_frame and cm_offset reload from the pending registers during
row 0, and the first group, where the accumulator is 0, is decided from
cm_current. The last part is a multiplexer on acc, group_data and both
p_client bits, which the old D nets reach late through the accumulator.

N2, change lists at the change stage
====================================

eco/change_list.py writes each layout's change list from its final
netlist and DEF. It finds the nets to join by simulating their function
from the cells' Liberty functions over 4,096 random register states (the
frame start and reset selects of cm_frame's and cm_offset's gates, row 0,
valid in frame, the reset, and PARAM's read-back decode), so that 2.0's
and B's different netlists are served by one generator. Gates are then
placed on spares by a greedy start and annealing over the nets' half
perimeters, the nets of register outputs weighted most.

The first lists tapped cm_next for the first group and spread over up to
14 clusters. At the change stage (placement parasitics, SS, 909 ps) they
missed by up to 495 ps: chains bounced between clusters 50 to 90 um apart,
and an x1 NAND drove eight loads at 53 fF. Five causes were found and
mended in turn:

=========================================== =====================================
Cause, from the worst paths                 Change
=========================================== =====================================
the frame start's own decode arrives at     the first group takes row 0 and valid
759 ps, after 6 stages                      in frame from the decode's early
                                            nets and the reset from its tree
QN of cm_next drives the compare and the    the first group reads cm_current,
multiplexer across 50 um (slew 360 ps)      whose registers sit beside acc
select and keep nets of x1 gates over       a BUFx4 for select, both keep nets and
many clusters                               both select_n nets
one OAI21 and one AOI21 a cluster bind      even bits NAND2 and OAI21, odd bits
the eight acc multiplexers                  NOR2, AOI21 and an inverter
bits 1 to 7 of cm_current feed two far      an XOR2 with its other input on the
gates each                                  tie makes a copy for the multiplexer
=========================================== =====================================

Offered the 10 (2.0) or 11 (B) clusters nearest to the changed registers,
the lists met at the change stage; 9 to 14 clusters were tried on each
layout, and the count that met with room was kept. PARAM's two gates are
placed after the mend of Cm, in the free spares nearest the read-back
register. The final lists (commit 37e0ad3) read::

    2.0: 76 spare gates, 70 pins moved, 169 nets touched (76 new), 11 clusters
    B:   75 spare gates, 71 pins moved, 169 nets touched (75 new), 11 clusters

    registers    corner setup (ps)  hold (ps)        2.0 at SS     B at SS
    cm_current   SS                                   94.6/145.0   139.6/135.7
    acc          SS                                   60.5/131.5    49.2/162.1
    group_data   SS                                  117.5/199.1    38.0/287.3
    p_client     SS                                  112.9/212.4   146.9/200.4
    param        SS                                  117.4/95.7    114.4/103.7
    limits       SS                                     0             0

At FF every group meets hold by 29 ps or more on both layouts.

N3, routing of the changed nets
===============================

The route stage holds every other net as special wiring and routes the
touched nets alone. Routed on M2 to M4 (the aim of release 1.3), the
changed registers lost 85 to 115 ps against the change stage: at SS and
909 ps in the flow's extraction, acc read -24.6 ps on 2.0 and -76.8 ps on
B, from detours around the held wiring. The touched nets' old wiring
reaches M7 on 2.0 (a reset tree net, net1874) and M6 on B (QN of
cm_current[1]), so those masks change in any case. Routed from M2 up to
that layer, the router left no violation on either layout, and the changed
registers read (flow extraction, SS, worst over the groups) +79.7 ps on
2.0 and +0.6 ps on B at 909 ps; with PARAM's gates added (N4) they read
+82.5 and -1.0 ps (N5). The masks from V7 up (2.0) and from V6 up
(B) are kept; the other layers change, which misses the aim of M1 to M4.

N4, first sign-offs
===================

The first sign-off of 2.0's ECO at 1.0 GHz (the first list, before the
PARAM change) failed on equivalence::

    FAIL  equiv        5 of 6 items passed, 322 s
        fail registers: 2 of 9432 registers' next states differ from the synthesised netlist:
             u_core_registers.simple_read_q[16], u_core_registers.simple_read_q[17]

The change list had left PARAM's revision at 1. Bit 16 of the read-back
register now drops the PARAM term and bit 17 takes it, with the decode
found in the netlist by its function. The first try took register code 1
(ID) for PARAM, which is code 2, and B's 1.1 GHz sign-off failed the same
two registers; with code 2 both layouts' equivalence passed, every one of
9,432 registers matched. That run's layout also broke the slew limit on
30 pins (at most 344 ps against 320), all on cm_next's outputs, which the
change to cm_current removed.

N5, the ECO sign-offs
=====================

The layouts of commit 37e0ad3 (final DEF MD5 2.0 9b8473ca22e496e2a744670d2ab5d989,
B 1342174f0467471a26043d4624d37d2c; rebuilt to the same MD5s from the
committed change lists) were signed off with ``--record`` at both grades::

    SIGNOFF PASS whitney_gmp_1100mhz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whitney_gmp_b_1100mhz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whitney_gmp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whitney_gmp_b_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen items (11 on B, 9 on 2.0) held ports, pins, pin order, outline,
the base layers and the kept layers against 2.2's rebuilt final DEF, with
no cell added, removed, moved or resized and 169 nets rerouted (at most
338). The table compares each ECO with R13's figures of its 2.2 base.
Slacks are in ps at SS / TT / FF, the egress window (flow flat, make
lane-slack) as setup / hold of the worse lane.

================= ======================= ======================= ======================= ===========================
Figure            2.0 1.0 GHz, R13 / N5   2.0 1.1 GHz, R13 / N5   B 1.0 GHz, R13 / N5     B 1.1 GHz, R13 / N5
================= ======================= ======================= ======================= ===========================
Setup, func       +65.0/+65.4/+64.8       +21.3/+21.7/+21.1       +64.8/+63.3/+62.8       +21.1/+19.6/+19.1
                  +64.9/+65.5/+64.9       +21.2/+21.8/+21.2       +64.8/+63.3/+62.8       +10.7/+19.6/+19.1
Hold, func        +25.2/+16.3/+9.8        +23.1/+16.3/+9.8        +25.0/+16.5/+10.4       +21.2/+16.5/+10.4
                  +25.2/+16.3/+9.8        +23.2/+16.3/+9.8        +25.0/+16.5/+10.4       +21.2/+16.5/+10.4
Hold, shift       +25.2/+16.3/+9.5        +25.2/+16.3/+9.5        +25.0/+15.4/+9.6        +25.0/+15.4/+9.6
                  +25.2/+16.3/+9.5        +25.2/+16.3/+9.5        +25.0/+15.4/+9.6        +25.0/+15.4/+9.6
Egress window, SS +51.9/+54.2, +51.8/+54.  +8.2/+10.6, +8.1/+10.6  +51.5/+52.4, +51.4/+52 4 +7.8/+8.7, +7.8/+8.7
Egress window, FF +58.4/+68.6, +58.5/+68.  +14.7/+24.9, +14.9/+24 8 +56.8/+71.4, +56.9/+7 .4 +13.2/+27.8, +13.2/+27.7
tx_clkN duty, SS  10.8, 10.7 ps           10.8, 10.7 ps           12.8, 12.8 ps           12.8, 12.8 ps
Workload power    56.41, 56.42 mW         61.82, 61.83 mW         55.83, 55.85 mW         61.23, 61.25 mW
Static IR drop    2.16%, 2.16%            2.37%, 2.37%            2.09%, 2.09%            2.30%, 2.30%
Spares used, left 0, 432; 76, 356         same layout             0, 432; 75, 357         same layout
Nets rerouted     169 (at most 338)       same layout             169 (at most 338)       same layout
Wire length       320,447; 323,975 um     same layout             335,027; 338,856 um     same layout
Mutants, coverage 93.3%, 99.7% / 98.4%    93.3%, 99.4% / 98.0%    93.3%, 99.7% / 98.4%    93.3%, 99.4% / 98.0%
================= ======================= ======================= ======================= ===========================

The changed registers on the routed databases (make eco-timing, flow
extraction, setup / hold in ps, worst over each group) read on 2.0:

============ ==================== ==================== ==================== ====================
Registers    SS, 909 ps           FF, 909 ps           SS, 1000 ps          FF, 1000 ps
============ ==================== ==================== ==================== ====================
cm_current   +109.0 / +140.0      +491.9 / +57.1       +200.0 / +140.0      +582.9 / +57.1
acc          +82.6 / +125.7       +473.6 / +53.4       +173.6 / +125.7      +564.6 / +53.4
group_data   +118.0 / +202.9      +491.4 / +94.2       +209.0 / +202.9      +582.4 / +94.2
p_client     +82.5 / +201.1       +476.1 / +95.3       +173.5 / +201.1      +567.1 / +95.3
param        +119.2 / +102.2      +502.7 / +48.0       +210.2 / +102.2      +593.7 / +48.0
============ ==================== ==================== ==================== ====================

and on B at SS and 909 ps: cm_current +149.6, acc +34.7, group_data -1.0,
p_client +160.2 and param +105.8 ps of setup, hold at least +83.1 ps; at
1000 ps the worst is group_data at +90.0 ps. B's group_data path runs from
the accumulator's old D through the two spare NAND gates 35 um away. The
sign-off command's extraction reads B's worst setup at 1.1 GHz at +10.7 ps,
and it judges the routed layout; the flow's report stands in the records.

Not checked in these runs: the TT views, antenna rules on the new wires
beyond the sign-off command's DRC, and a second draw of mutants.
