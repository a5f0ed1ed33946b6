.. ============================================================================
.. release.rst    Whitney-GMP release 1.0
.. ============================================================================

========================
Whitney-GMP release 1.0
========================

.. sectnum::

Contents
========

Release 1.0 is the block as handed to chip integration: the clock-gated RTL
frozen at commit c4603b1, its testbench and reference model, the
constraints of func and shift, the flow from synthesis to the GDS with its
routed ECO stage, and the views that make views builds from the routed
database. The views are built, not committed, so each release run makes its
own; those of 1.0 are the views of R3. They are listed below.

===================================== ==================================================
View                                  Use
===================================== ==================================================
whitney_gmp.gds                       layout for the chip's GDS merge
whitney_gmp.lef                       abstract with the M7 bands kept open
whitney_gmp.v                         routed netlist, for flat timing and simulation
whitney_gmp.spef                      parasitics of the routed netlist
whitney_gmp_MODE_CORNER.sdc           plain constraints of func and shift at SS, TT, FF
whitney_gmp_MODE_CORNER.lib           timing model of each mode and corner
===================================== ==================================================

The Whitney-GMP integration notes say how each view is used and where the
Liberty models fall short of flat timing.

What was run
============

The release commit is 5235e6b. The release run R3 was made from a clean
checkout of it with an empty build folder and an empty HOME, beside the
locked limits: ``make signoff``, which rebuilds the design from the RTL to
the GDS and the views and runs the sign-off command and the project's 16 own
steps, and then ``signoff run signoff/whitney_gmp.toml --release``, the
sign-off command with the release bars. Both ended SIGNOFF PASS with nothing
pending, and all 16 own steps passed. The release step's output is
excerpted below: its lock and slack lines, then its last lines, with the
figures line wrapped.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  mutants      2 of 2 items passed, 833 s
    PASS  ir           2 of 2 items passed, 968 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_throughput_gbps=128 bench_latency_cycles=22
      bench_latency_spread_cycles=0 synth_cells=38694 die_area_um2=28993
      core_area_um2=27529 cell_area_um2=6824.4 wire_length_um=3.172e+05
      power_mw=91.239 period_ns=1 setup_slack_ns=0.063787
      hold_slack_ns=0.01007 timed_endpoints=40288 exceptions=7
      excepted_endpoints=136 max_delays_ns=1
    SIGNOFF PASS whitney_gmp: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

The figures of R3 are those of the README's table. The routed layout, the
views and the picture are those of sign-off run F6, rebuilt: every figure of
the sign-off report equals F6's except the mutants, which the bench's later
checks raised. The record of R1 to R3 in runs/ gives both commands' results
and times.

What was not checked
====================

The checks below were not made, or were made only in part, for the reasons
given.

================================= ======================================================
Item                              Reason
================================= ======================================================
DRC                               the kit's deck runs on sampled windows of the die
Antennas                          the kit has no antenna rules
LVS                               metal and vias are traced to the cells' pins, no
                                  device is extracted, and the SRAMs are black boxes
SRAM timing and power             the SRAM views are typical only, so every path through
                                  a macro, the power and the IR drop are estimates
Equivalence                       compared with scan_en at 0 only; the gated netlist
                                  is proved against the gated RTL, and a proof against
                                  the ungated RTL of the first freeze stayed undecided
tx_clkN duty cycle                not measured at the pins
Scan capture                      only the shift is timed; a capture cycle with the
                                  clocks aligned at the pins races on the rx-to-core
                                  paths
================================= ======================================================

Open weaknesses
===============

* Four mutants survive the bench in R3 (numbers 13, 21, 22 and 105 of the
  draw). For three of them the Whitney-GMP test plan, section Surviving
  mutants, gives the cycle-by-cycle argument why no simulation at the pins
  tells them from the design; the fourth, a stuck high bit of one counter,
  shows only after more than 524,288 cycles, beyond the bench's time limit.
* The Liberty models give the egress window about 20 ps less slack at SS
  than flat timing, because no arc can credit the clock tree that the data
  and tx_clkN share, and the reset pins' setup arcs carry the clock's
  insertion. Both are listed in the timing-model check with their bounds.
* Scan links carry 881 hold cells. The chains are ordered by place, not by
  clock leaf.
* Utilization is 50.9% against the plan's 52%, and the block has 43,291
  placed cells against the 50,000 estimated.
* The egress setup slack differs by about 15 ps between the flow's timer and
  sign-off's, from the credit each gives for the shared clock path (run
  record X1). The data sheet gives the flow's figure for the chip.
