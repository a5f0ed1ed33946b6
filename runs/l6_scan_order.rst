.. ============================================================================
.. l6_scan_order.rst    Runs L4 and L6, scan order by clock arrival
.. ============================================================================

=================================================
L4 and L6, scan chains ordered by clock arrival
=================================================

L4 and L6 built the routed database with ``make final`` from the RTL, L4 at
commit 188965e with the chains in placed order and L6 at commit b3ebbb1 with
the chains reordered behind the clock trees. Each was followed by the
project's own checks on that database: hold cells by cause, clock report,
scan shift with its two bad inputs, and measures. Neither had a sign-off
run.

1. Cause
========

The chains are stitched by location after global placement, before the clock
trees exist. In L4 a link launched from a flop clocked early often captured
at one clocked late, and 4,179 of the 9,290 links that ran straight from
flop to flop crossed from one clock leaf to another. The stitch's links
became 895 of the 1,788 hold cells. Hold repair on the global routes also
pads every end whose hold slack at FF is under about 11% of the clock path
that launch and capture do not share, which strikes links across branches
even where they meet the margin. One link out of an egress flop missed hold
by 11.3 ps at SS, on the lane's kept data net, where no repair can pad it.

2. Fix
======

flow/scan_order.tcl runs in the clock tree stage after the trees, the SRAM
clock pins and the lane leaves, and ahead of hold repair. It keeps each
chain's flops and domain. Every link is held to its margin at SS and FF from
the timer's arrivals, with estimated parasitics. The margin of a link is the
clock-to-QN of its launch flop, read with all scan links taken off so that
the link's wire can only add to it, less the SI hold time (9 ps at SS, 5 ps
at FF), the 8 ps hold uncertainty and the flow's 10 ps margin. For an SDFHx1
at FF the clock-to-QN is 33 ps or more and 38 ps typically, so a capture
flop may be clocked 10 to 15 ps after its launch flop, derates and
common-path credit included. At SS the clock-to-QN is about 80 ps and FF
binds. A link across branches of the tree keeps a further 15% of the clock
path that is not shared, 16 ps between two separately gated event counters,
so that there the capture flop may not be clocked later than the launch
flop.

The order follows the clock tree. All flops of a branch are visited before
the next, nearest branch first. Within a leaf the walk goes by nearest
neighbour, and between leaves it takes the nearest pair of flops whose link
keeps its margin. A unit moved elsewhere mends a link that misses, and
single moves and reversed stretches shorten the chain where every link they
make keeps its margin. A synchronizer's two stages move as one. The egress
flops of a lane are swept towards one exit within 20 um, which keeps 5 ps
beyond the margin where a flop allows it. Heads and tails are ungated flops
within 15 ps of their clock's register mean at SS and FF, the head near the
scan-in port and the tail near the scan-out gate.

3. Results
==========

The table compares the two runs. Slacks are from the routed ECO stage on the
extracted database, clock figures from the clock report at SS and FF, and
lengths are sums of Manhattan distances between linked flops at the
placement of the clock tree stage.

=================================== ================= ================= ========
Figure                              L4                L6                Target
=================================== ================= ================= ========
Hold cells, scan links              895               45                <= 100
Hold cells, all                     1,788             848               <= 900
Worst hold, func SS / FF            -11.3 / -8.1 ps   +25.4 / +9.5 ps   >= 0
Worst hold, shift SS / FF           -11.3 / -8.1 ps   +25.4 / +9.5 ps   >= 0
Worst setup, func SS / FF           +50.0 / +55.3 ps  +21.4 / +55.0 ps  >= 0
tx window setup, lane 0 / 1, SS     55.3 / 50.0 ps    52.3 / 49.3 ps    \-
Scan link length                    15,892 um         20,112 um         \-
Links short of their margin         1,791             105               \-
SI ends under 10 ps, SS / FF        43 / 397          4 / 14            \-
Chain heads from mean, SS / FF      9.4 / 5.5 ps      12.2 / 6.4 ps     <= 25
Chain tails from mean, SS / FF      not measured      12.0 / 6.3 ps     <= 25
Utilization, SLVT share             50.9%, 2.6%       50.7%, 3.2%       \-
Placed cells                        43,317            42,513            \-
=================================== ================= ================= ========

The links short of their margin are counted by the reorder's own rules, and
the SI ends under the 10 ps hold margin by the timer, both in the clock tree
stage of L6 before hold repair and for both orders. The
tails were measured on L6's extracted database by a script of the same kind,
against the mean of all registers of each clock. The scan shift flushed all
16 chains with no bit missed, the trace found the final netlist and
reports/scan_chains.txt in agreement flop by flop, and both check-bad-scan
and check-bad-scan-order refused their bad inputs.

The hold cells of both runs are listed below by cause.

==================== ========= =========
Cause                L4        L6
==================== ========= =========
SRAM inputs          528       474
rx crossings         44        10
scan links           895       45
egress               0         0
other                321       319
total                1,788     848
==================== ========= =========

4. What remains
===============

24 of the 45 scan link cells pad the heads. scan_in is constrained in func
with a minimum input delay of 0 from the register at the clock's mean, so
that every head needs one or two cells whatever its place. 12 more lie among
the event counters, each of which has a clock gate of its own.

The count moves by some ten cells between layouts that differ a little. In
trial layouts with a share of 13% or 17% instead of 15%, the scan links kept
72 and 69 cells and all hold cells came to 907 and 917. The 900 target therefore has about
50 cells in hand in L6 and little in a less lucky layout.

The lane 0 exit keeps 9.5 ps at FF, under the 10 ps margin, because no flop
within 20 um of the lane offers more and its data net cannot be padded. The
worst func setup at SS moved from the tx window to an event counter's carry
path (21.4 ps), above the flow's 20 ps setup margin. The scan links are 27%
longer than in the placed order, most of it in the chains across the
counters.

5. Not checked
==============

No sign-off run was made. Equivalence and the four-state reset check were
not rerun. The floorplan check of continuous integration fails on
utilization (50.0% at placement against 50% to 54%) in both L4 and L6,
before the scan order takes part.
