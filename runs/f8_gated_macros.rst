.. ============================================================================
.. f8_gated_macros.rst    Run F8, the first layout with gated macro clocks
.. ============================================================================

============================================
F8, the first layout with gated macro clocks
============================================

F8 is the first layout with the macro clock gates of release 1.2: seven
gates for the fourteen clock pins of the capture, schedule and history
macros, each enabled by the macros' own registered enable, and each hung on
the tree with a BUFx12 between its macros' pins. It was built from commit
79f333a (branch gate with main merged) on three threads, and the whole
sign-off ran on it.

Gates on the tree
=================

On the first try each gate and its buffer looked for a feeder within 80 um,
as the free SRAM buffers do. The pair at the south-west corner and the
schedule pair at the north-east found only leaf nets, and their pins came
out after the registers' mean::

    cts: u_error_injector.u_sched_gate.u_cell on clknet_leaf_2_core_clk, stage 117.7 ps, clock pin +22.9 ps from the registers' mean at SS
    cts: u_frame_capture.g_pair[0].u_macro_gate.u_cell on clknet_leaf_0_core_clk, stage 101.9 ps, clock pin +6.4 ps from the registers' mean at SS

The clock report's new row for each gate refused the schedule gate's pins
at +4.0 ps on that routed database. Gate and buffer take 90 to 100 ps from
the feeder, about 25 ps more than a buffer alone, so gates now look up to
130 um away, where the first level of the tree arrives early enough. Every
gate then took clknet_1_0 or clknet_1_1, and on the routed database the
gated pins lead the registers' mean by 47 to 64 ps at SS. SRAM-input hold
cells fell from 528 in F7 to 2.

The gated registers came out 10 to 13 ps after the free ones at SS on the
routed database, against the clock report's limit of 10 ps. Larger gates for
the late banks (ICGx2 to ICGx4) moved the gated mean by 1.8 ps at the tree
stage, and moving the late gates one level up the tree made it later,
because the level above lies further away. Both were taken out. The
figure varies with placement: 5.7 ps in F7 and 6.7 ps once the spare cells
were in (run L5 onwards).

Result
======

Sign-off passed 27 checks, with frozen open on its pending row, and failed
two::

    fail slew/func/SS: 45 pins over; worst rebuffer9/A 0.3378 ns (at most 0.32)
    fail wire_length_um: 3.2642e+05, recorded as 3.172e+05 (within 6.34e+03)

The slews are on the scan enable tree's rebuffered inverters, which the
repair at global route left just under the limit on its estimate. A 10%
slew margin there left 7 pins over (worst 325.8 ps), and asking that repair
for the case-held tree changed nothing. The routed repair stage now repairs
slews on the extracted wires first, which resizes the one INVx1 that drives
them to SLVT, and the electrical check then passed on the same RTL (commits
53ae1d1, 8f9e26e and 74384f8). The record check compares the figures with the last
recorded release, R5, and fails until the release run's figures are
recorded.

The figures are listed below against F7.

============================== ============== ==============
Figure                         F7             F8
============================== ============== ==============
Workload power                 91.42 mW       56.05 mW
  clock                        3.66 mW        3.28 mW
  sequential                   8.88 mW        8.94 mW
  combinational                3.15 mW        3.02 mW
  macro                        75.73 mW       40.80 mW
Placed cells                   43,318         42,773
Setup, worst                   +60.8 ps       +64.6 ps
Hold, worst                    +4.7 ps        +9.8 ps
Wire length                    313,121 um     326,420 um
Mutants caught, all / control  90.0 / 95.0%   93.3 / 95.0%
============================== ============== ==============

The macros lose 34.9 mW, the capture macros' clock energy above all, since
the workload never arms the store. The three survivors of the mutant draw
are release 1.1's (13, 21, and the enable of read_upper_q), none on a gate.
