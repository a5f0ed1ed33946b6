.. ============================================================================
.. r10_release.rst    Run R10, the release run of 2.0
.. ============================================================================

==================================
R10, the release run of 2.0
==================================

R10 is the release run of release 2.0. It took a clean checkout of the
release commit ab2bdb9, with an empty build folder and an empty HOME,
beside the locked limits, on eight threads.

Rehearsal
=========

Before R10, ``make signoff`` ran on a clean checkout of commit 1c1ba1c,
outside the project's folder (so the lock item was not applicable), while
a CI run went on beside it. 27 of 28 steps passed, the 1.1 GHz sign-off
among them, but the 1.0 GHz sign-off was killed for memory 269 s in::

    Killed
    FAIL full (269 s, see build/signoff_steps/full.log)

Two sign-offs side by side, each using every core for its mutant builds,
and the CI run's sign-off checks beside them had exhausted the 48 GB of the
machine. Commit ab2bdb9 gives each of the two sign-offs of ``make signoff``
seven cores, which also bounds their memory. Two CI runs on clean
checkouts with HOME unset (commits 38c896a and, later, 9d081db and
d191225) passed 13 of 13 steps.

Steps
=====

``make signoff`` built the layout from the RTL to the GDS and passed all 28
steps in 1,337 s, 24 of the 1.0 GHz list and 4 of the 1.1 GHz list, which
ran side by side::

    1.0 GHz: 24 passed, 0 failed
    1.1 GHz: 4 passed, 0 failed
    28 passed, 0 failed

Both sign-offs ended SIGNOFF PASS, the lock and record items among the 30
passed::

    SIGNOFF PASS whitney_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/whitney_gmp.toml --release`` (about 890 s) and
``signoff run signoff/whitney_gmp_1100mhz.toml --release`` (888 s) then ran
on the same build, the second beside the first, and both ended with the
release bars applied and nothing left out::

    SIGNOFF PASS whitney_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEF's MD5 is
203a20450a1dc49ac663aedfe7f6bef7, that of run G2, so every figure of G2
holds for R10, and the record item found each recorded figure again.

Release 1.3 against 2.0
=======================

The table gives release 1.3 (R8, whose block figures are 1.2.1's within
0.6 ps) against release 2.0 at both grades. Slacks are in ps from the
sign-off command, power is at TT on the workload test, and the clock
figures are the clock report's at SS. The egress window is given as setup /
hold: sign-off as the worst output check, flow flat and the Liberty view
(mode func) by lane from ``make lane-slack`` and ``make
check-timing-model``.

================================== =================== =================== ===================
Figure                             1.3 (R8)            2.0, 1.0 GHz        2.0, 1.1 GHz
================================== =================== =================== ===================
Setup, func SS / TT / FF           +62.0/+63.6/+63.3   +65.0/+65.4/+64.8   +21.3/+21.7/+21.1
Hold, func SS / TT / FF            +25.8/+16.9/+10.1   +25.2/+16.3/+9.8    +23.1/+16.3/+9.8
Setup, shift SS / TT / FF          +5524/+5677/+5761   +5566/+5707/+5777   +5566/+5707/+5777
Hold, shift SS / TT / FF           +25.8/+16.0/+10.1   +25.2/+16.3/+9.5    +25.2/+16.3/+9.5
Egress, sign-off SS                +62.0 / +66.1       +65.0 / +66.8       +21.3 / +23.1
Egress, flow flat SS, lane 0       +45.8 / +47.3       +51.9 / +54.2       +8.2 / +10.6
Egress, flow flat SS, lane 1       -                   +51.9 / +56.1       +8.2 / +12.4
Egress, flow flat FF, lane 0 / 1   -                   +59.6/+68.6,        +15.9/+24.9,
                                                       +58.4/+70.9         +14.7/+27.3
Egress, view SS, lane 0            +27.0 / +30.6       +31.8 / +31.8       -11.8 / -11.9
Egress, view SS, lane 1            +27.9 / +24.5       +32.0 / +33.7       -11.7 / -10.0
tx_clkN duty distortion SS / FF    not measured        10.8 / 8.5 ps       10.8 / 8.5 ps
Workload power                     56.38 mW            56.41 mW            61.82 mW
  internal / switching / leakage   -                   26.64/5.30/1.96     29.28/5.82/1.96
  clock                            3.58 mW             3.66 mW             4.02 mW
  sequential                       8.97 mW             9.01 mW             9.90 mW
  combinational                    3.02 mW             2.99 mW             3.28 mW
  macro                            40.81 mW            40.75 mW            44.61 mW
Static IR drop, VDD / VSS          2.28% / 2.60%       2.00% / 2.16%       2.19% / 2.37%
SLVT share                         2.8%                2.6%                same layout
Placed cells                       42,483              43,182              same layout
Cell area                          6,856 um2           6,886 um2           same layout
Utilization (plan / sign-off)      51.0% / 51.50%      51.1% / 51.61%      same layout
Hold cells                         546                 586                 same layout
  SRAM inputs                      0                   39                  same layout
  rx crossings                     148                 82                  same layout
  scan links                       30                  43                  same layout
  egress                           0                   0                   same layout
  other                            368                 422                 same layout
core_clk insertion / skew          261.6 / 31.2 ps     265.2 / 39.5 ps     same layout
Gated against free mean            +7.3 ps             -0.3 ps             same layout
rx0, rx1 insertion / skew          75.6 / 1.3 ps       79.7/1.4, 70.2/1.0  same layout
tx0, tx1 output flop skew          4.7 ps              4.1, 3.7 ps         same layout
Port registers from mean           13.4 ps             14.3 ps             same layout
Wire length                        334,300 um          320,447 um          same layout
Throughput, latency, spread        128.0, 22, 0        128.0, 22, 0        140.8, 22, 0
Mutants, all / control             93.3% / 95.0%       93.3% / 95.0%       93.3% / 95.0%
Lines / branches covered           99.4% / 97.9%       99.4% / 97.9%       99.4% / 97.9%
================================== =================== =================== ===================

The shorter period takes 43.7 ps off the egress window's sign-off setup
and 43.7 ps off its hold, against the 45.5 ps that the half window loses,
because the duty term is 1.8 ps smaller. The Liberty view at 1.1 GHz is
short at SS, as the specification states (section Egress window), and the
hand-off tells the chip to time the egress lanes flat. The power rises by
5.4 mW with the clock, 3.9 mW of it in the macros' 1.65 mW each, and the
drop stays 0.6% under its limit. No hold cell lies on an egress path.

Not checked in R10
==================

The release run checks what ``make signoff`` and the two release runs
check. The items that the release note lists as not checked (gate-level
timing simulation, the arm cycle in the bench, antenna rules, the chip's
own tx_clkN tree) were not checked here either.

The make output of the view building in the two full steps went to the
run's main log and not to the steps' own logs, because a step's
redirection holds only the last command of the step (the sign-off run).
The steps' verdicts and the sign-off logs are not affected.
Commit 8a397f9 sends it to the steps' logs. Run R11, ``make signoff`` on a
clean checkout of commit 7b9a30b beside the locked limits, passed all 28
steps in 1,366 s with both sign-offs SIGNOFF PASS (30 checks passed each)
and the final DEF's MD5 unchanged, and the steps' logs held the view
building.
