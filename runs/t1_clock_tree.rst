.. ============================================================================
.. t1_clock_tree.rst    Runs T1 and T2, core_clk tree with the clock gates
.. ============================================================================

=====================================================
T1 and T2, core_clk tree with the clock gates
=====================================================

Both runs took one placement of the gated netlist through the tree stage
only, with the wires estimated, and compared the trees on it. The netlist
was synthesized from the gated RTL (38,709 cells, 167 clock gates, 4,564
gated registers), and every tree compared had the same placement, gates and
clock loads. Figures come from the clock report at SS and FF on each tree
stage database, and the hold cells are the cells that hold repair named in
the two repair rounds of the stage.

T1, designed trunk against the builder (commit 7351aad)
=======================================================

The run was made on the working copy just before commit 7351aad. It differs
from that commit only in the SRAM hook-up, which could then still follow a
net behind a clock gate, so the SRAM figures below are of that state.

F3's H-tree had carried from 70 to 1,347 registers a tap, and light taps were
padded with delay cells. It was replaced by two candidates. The builder
variant grows core_clk from its port through every clock gate. The trunk
variant puts a BUFx16f root under the north pin, runs its net towards the
load centre of core_clk's registers and gates (69.2, 95.2 um), and names that
net and the 167 gated nets to the builder.

======================================== ========== ==========
Tree stage, SS                           builder    trunk
======================================== ========== ==========
core_clk mean arrival                    228.3 ps   239.8 ps
core_clk insertion (latest register)     269.7 ps   376.8 ps
core_clk skew                            56.0 ps    206.9 ps
Gated against free registers, mean       +5.4 ps    +105.6 ps
SRAM clock pins, spread                  39.1 ps    144.9 ps
Hold cells                               3,099      6,183
======================================== ========== ==========

The root costs one stage, 11.5 ps of mean arrival. The larger loss is in
balance: with the trunk's end and the gated nets named to it, the builder
grows each gated net as a tree of its own and does not balance it against
the free branches, so gated registers arrived 105.6 ps late, and hold repair
padded the difference. On the ungated placement of F3 a trunk with a second
BUFx16f halfway had cost 50.8 ps of mean arrival against the builder
(243.4 against 192.6 ps). No designed top level came out no worse than the
builder, so the flow keeps the builder alone for core_clk (commit 37ef344),
with the designed parts around it that help: SRAM clock pins hung on
register leaves, the egress lane leaves placed at core_clk's mean, axi_clk's
root delay, and the rule of double width and spacing on the upper nets.

T2, skew bound and gate size (commit 57d9263)
=============================================

The first routed layout of the gated netlist (commit eeab575) showed gated
registers 11.0 ps after free ones at SS and the SRAM clock pins 32.3 ps
before the registers with 102 ps of spread. A net that feeds clock gates had
counted as a register leaf, so some SRAMs were hung one level too high. With
the leaves fixed, two trees were built on the same placement.

======================================== =============== ===============
Tree stage                               ICGx3, bound 40 ICGx1, bound 25
======================================== =============== ===============
Insertion, SS / FF                       248.9 / 143.6   240.1 / 138.2
Skew, SS / FF                            34.7 / 23.7     22.3 / 16.6
Gated against free, SS / FF              +4.0 / +2.9     +3.6 / +1.5
SRAM clock pins, spread SS               21.5            13.8
Hold cells                               1,934           1,924
======================================== =============== ===============

All figures are in ps except the cell counts. The tighter bound does more
for the balance than stronger gates, so the gates stay as the RTL
instantiates them and the builder's skew bound is 25 ps.

Not checked
===========

Neither run was routed, and the trunk variant was not tried with the gates'
own nets left to the builder, which the notes of the sign-off command
describe as unbalanced as well. The routed figures of the chosen tree are in
the record of the sign-off run that follows.
