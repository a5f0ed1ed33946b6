.. ============================================================================
.. j1_injector_layouts.rst    Runs J1 to J5, layouts of the mended RTL
.. ============================================================================

============================================
J1 to J5, layouts of the mended injector RTL
============================================

Commit a3eb0a4 mends two faults of error_injector in rtl/ (specification,
section Errata). The RTL's netlist changes, so the layouts that ``make``
builds from it are no longer release 2.2's. These runs build both layouts
of the mended RTL, close the two misses that they showed and sign off the
four configurations. Every layout was built on make's pinned threads (2.0
on eight, B on seven), from empty folders for J1 and from the changed
stage on for the others.

J1, first layouts
=================

At commit a3eb0a4 both layouts were built from empty folders (final DEF
MD5 2.0 ec86e7400a9acfff4bc8d1f3d4a0e86c, B
06eeb6673d8c6b9784fbcfa0cb8bba4c). For comparison, release 2.2's layouts
were rebuilt from commit 03e63e7 in a separate checkout and came out at
their released MD5s (203a2045... and 9f0fdf16...), so the tools still
repeat 2.2 exactly and every difference below comes from the netlist.

whitney_gmp_1100mhz ended SIGNOFF PASS (30 passed, setup +19.7 ps, hold
+8.9 ps). whitney_gmp_b_1100mhz failed one item::

    FAIL  clocks       26 of 28 items passed, 447 s
            fail slew/func/TT: 110.19 ps (at most 60), u_egress.tx_data1[63]$_DFF_P_/CLK; 132 of 9447 pins over

The hold cells by cause (``make hold-buffers``) missed the target of 900
on both layouts.

================ ============ ========== ============ ==========
Cause            2.0 of 2.2   2.0, J1    B of 2.2     B, J1
================ ============ ========== ============ ==========
SRAM inputs      39           338        0            1
rx crossings     82           123        428          365
scan links       43           33         34           88
other            422          408        436          594
total            586          902        898          1,048
================ ============ ========== ============ ==========

B's lane leaves
---------------

The clock tree stage sizes each egress lane leaf as the smallest buffer
whose flops are neither early nor late against core_clk's mean. On J1's B
the lane feed of five BUFx12f reached the leaf early enough that a BUFx4
was taken (flops +6.1 ps at SS), and a BUFx4 cannot drive 66 flops and the
forwarding inverter at the kit's clock slew. The leaf output read 156.5 ps
of slew at SS and 111.3 ps at TT, a ratio of 1.41. The slow clock at the
132 output flops also needed hold cells on the paths into them, which
shows in B's scan links and other causes above.

The size rule now takes only buffers that keep the flops' clock slew
within 80 ps at SS (60 ps at TT times 1.41, less 4.6 ps). Three feeds were
tried on B with it (setup and hold of the egress window at SS from the
clock report at 1.1 GHz).

=========== ========== =============== ========== ============ ========== ==========
Feed cells  Leaf       Flops SS / FF   Slew SS    Duty, 1.1    Window     Hold cells
=========== ========== =============== ========== ============ ========== ==========
5 (J1)      BUFx4      +6.1 / +5.3     156.5      -            -          1,048
7 (J2)      BUFx10     +1.6 / +5.5     71.3       18.4 MISSED  15.5 / 1.4 887
6 (J3)      BUFx10     -13.7 / -3.7    71.3       16.6         13.5 / 3.7 829
=========== ========== =============== ========== ============ ========== ==========

Each BUFx12f of the feed adds about 15 ps and 2 ps of fall after rise at
SS, and the forwarded clock's duty distortion follows the leaf's fall
after rise (+17.0 ps at seven cells, +15.0 ps at six) plus 1.6 ps in the
inverter and port buffer. Seven cells land the leaf on time but pass the
duty bound of 18.2 ps at 1.1 GHz. Six cells land it 14 ps early at SS and
4 ps early at FF; that cost no egress hold cell, and the window keeps 3.7
ps of hold at SS. B's feed is therefore six cells (commit ce6d29b, final
DEF MD5 90323d7b3ede1b4ee36fd7ae85061367). 2.0's leaves were BUFx12f
within the slew bound already, and its final DEF is unchanged.

2.0's SRAM-input hold cells
---------------------------

The 338 SRAM-input hold cells of J1's 2.0 stand on the write data of
capture pairs 1 and 2. At FF on the routed layout, their write registers
lead the macro clocks by 22 and 23 ps, against 33 and 58 ps on 2.2's
layout.

========== ============================== ==============================
Pair       J1, registers / macro clock    2.2, registers / macro clock
========== ============================== ==============================
0          147.4 / 116.5 (31 ps)          151.9 / 121.0 (31 ps)
1          135.7 / 114.1 (22 ps)          149.3 / 115.7 (33 ps)
2          136.3 / 113.8 (23 ps)          151.7 / 93.4 (58 ps)
3          138.7 / 115.4 (23 ps)          158.9 / 126.6 (31 ps)
========== ============================== ==============================

The arrivals are late arrivals at FF in ps. The clock tree stage aims each
SRAM clock pin 50 ps ahead of core_clk's register mean at SS, and the
pair gates reached only 26 to 35 ps, because no tree net near them
arrives early enough for a gate and its buffer. Two changes were tried
and neither was kept (J4):

* The lead taken from the mean of each macro's launching registers in
  place of the clock's mean. The leads came out at -51.2 to -25.7 ps, the
  pairs again near -31 ps, and the stage stopped in the scan order: chain
  13 found no two free flops within 15 ps of the register mean.
* A lead of 62 ps on 2.0, B's value. All nine SRAM clocks moved to the
  root net (leads -40.5 to -64.9 ps). The SRAM-input hold cells fell to 0,
  but the root's added load moved core_clk's arrivals at the rx crossing
  registers, and the hold cells rose to 1,008 (rx crossings 462, other
  502), with 0.2 ps of setup left in the flow at SS.

2.0 stays at J1's layout with 902 hold cells, 2 over the target, which
signoff/pending lists.

J5, sign-off
============

At commit ce6d29b (whitney_gmp_b_1100mhz), at commit 4e62304
(whitney_gmp_1100mhz, a change of make signoff only) and at commit 3a37aa2, which
mends the extra bench's case loader as described below (the other three), the four configurations were signed off with ``--record`` on 2.0's
J1 layout and B's J3 layout (seven threads each, two at a time)::

    SIGNOFF PASS whitney_gmp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whitney_gmp_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whitney_gmp_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whitney_gmp_b_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first sign-off of whitney_gmp_b failed coverage and mutants: the case
loader of the new extra-bench runs found an unread line by an unknown
value, which the sign-off's two-state simulation never holds, so it took
every line as unread. The loader now presets the lines to all ones, and
the runs pass in both simulators and still fail on the released injector.

The table compares J5 with release 2.2's layouts (R13). Slacks are the
worst of register and port paths in ps, hold the worst of func and shift.

=============================== ================= ================= ================= =================
Figure (2.2, then J5)           2.0 at 1.0 GHz    2.0 at 1.1 GHz    B at 1.0 GHz      B at 1.1 GHz
=============================== ================= ================= ================= =================
Setup, func SS                  +65.0, +63.4      +21.3, +19.7      +64.8, +69.7      +21.1, +26.0
Setup, func FF                  +64.8, +64.1      +21.1, +20.4      +62.8, +62.5      +19.1, +18.9
Hold, func FF                   +9.8, +10.6       +9.8, +10.6       +10.4, +5.8       +10.4, +5.8
Shift hold, FF                  +9.5, +8.9        +9.5, +8.9        +9.6, +5.8        +9.6, +5.8
Egress window, flow flat, SS    +51.9, +49.1      +8.2, +5.4        +51.5, +47.2      +7.8, +3.5
tx_clkN duty distortion, SS     10.8, 9.0         10.8, 9.0         12.8, 16.6        12.8, 16.6
Workload power (mW)             56.41, 56.04      61.82, 61.41      55.83, 56.10      61.23, 61.53
Static IR drop                  2.16%, 2.16%      2.37%, 2.37%      2.09%, 2.11%      2.30%, 2.32%
Hold cells                      586, 902          same layout       898, 829          same layout
core_clk insertion, SS          265.2, 256.9      same layout       273.1, 273.4      same layout
core_clk skew, SS               39.5, 47.5        same layout       20.2, 34.5        same layout
Wire length (um)                320,447, 318,503  same layout       335,027, 332,362  same layout
Lines covered                   99.4%, 99.7%      99.4%, 99.4%      99.7%, 99.7%      99.4%, 99.4%
=============================== ================= ================= ================= =================

Mutants caught read 93.3% (95.0% of control mutants) in every
configuration. Utilization reads 50.2% on both layouts, and no site slot lies outside a
row or halo. Every other figure of the clock report met its limit at both
grades.

Not run on J5's layouts: scan shift, the four-state reset run, the
hand-off constraints and Liberty views with their refusals, the pin plan
and grade design checks, and the release run of the commit.

CI (.ci/run with an empty HOME) passed 39 of 39 steps in 15.9 minutes on
a clean checkout of commit aca29d1, which holds every change of these
runs; the commits after it change documents only.
