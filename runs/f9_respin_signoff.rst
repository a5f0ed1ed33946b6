.. ============================================================================
.. f9_respin_signoff.rst    Run F9, sign-off of the re-spin
.. ============================================================================

==============================
F9, sign-off of the re-spin
==============================

F9 is the first sign-off of release 1.2 as a whole: the gated macro clocks
of F8, the slew repair on the extracted wires, the spare cell clusters of
L5 and the scan chains ordered behind the tree of L6, merged at commit
587825c. It ran ``make signoff`` in the build folder on eight threads, the
settings of the release run.

Result
======

Every own step passed, 18 of 19 steps, and the sign-off command passed 28 checks
with frozen open on its pending row. It failed only the record check::

    fail power_mw: 56.376, recorded as 91.239 (within 1.82)
    fail wire_length_um: 3.3328e+05, recorded as 3.172e+05 (within 6.34e+03)

Both figures moved by design, the power with the gated macro clocks and the
wire with the reordered scan links, so the figures of F9 were recorded in
runs/signoff.csv by a second sign-off run with --record on the same build.
The chains' scan links measure 20,827 um against 15,496 um in the placed
order, because each chain now follows the tree's branches. The tree stage
took 55 link cells out, and 3 scan inputs at SS and 12 at FF were left
under the 10 ps margin for the repair.

Release 1.1 against 1.2
=======================

The table gives release 1.1 (R5) against F9. Slacks are in ps by mode and
corner, power is at TT on the workload test, and the clock
figures are the clock report's at SS.

================================ =================== ===================
Figure                           1.1 (R5)            1.2 (F9)
================================ =================== ===================
Workload power                   91.26 mW            56.38 mW
  clock                          3.58 mW             3.58 mW
  sequential                     8.88 mW             8.97 mW
  combinational                  3.05 mW             3.02 mW
  macro                          75.75 mW            40.81 mW
Hold cells                       1,643               546
  SRAM inputs                    306                 0
  rx crossings                   74                  148
  scan links                     881                 30
  other                          382                 368
Placed cells                     43,409              42,483
Spare cells                      0                   432
Cell area                        6,843.9 um2         6,856.1 um2
Utilization (plan / sign-off)    51.0% / 51.46%      51.0% / 51.50%
SLVT share                       3.4%                2.8%
Wire length                      318,505 um          333,284 um
Setup, func SS / TT / FF         +67.0/+65.5/+63.8   +62.1/+63.7/+63.3
Hold, func SS / TT / FF          +21.9/+15.6/+10.2   +25.8/+16.9/+10.1
Hold, shift FF                   +10.1               +10.1
core_clk insertion / skew        248.9 / 36.3 ps     261.3 / 31.5 ps
Gated against free mean          +1.2 ps             +7.3 ps
Gated SRAM pins from mean        none gated          -48.4 to -60.1 ps
Port registers from mean         11.1 ps             13.3 ps
Static IR drop, VDD / VSS        2.29% / 2.61%       2.28% / 2.60%
Mutants caught, all / control    90.0% / 95.0%       93.3% / 95.0%
================================ =================== ===================

The macros lose 34.9 mW and the cells keep theirs. The SRAM-input hold
cells went with the gated pins' lead, and the scan-link hold cells with the
order. The rx crossing cells doubled on the new placement, and the spares
add 432 cells, so the placed count fell by 926. The port register figure is
that of the scan ports, whose chain heads and tails are held within 15 ps
of the mean at the tree stage and moved to 13.3 ps once routed.
