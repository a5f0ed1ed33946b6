.. ============================================================================
.. r13_release.rst    Run R13, the release run of 2.2
.. ============================================================================

==================================
R13, the release run of 2.2
==================================

R13 is the release run of release 2.2. It took a clean checkout of the
release commit 837b138, with an empty build folder and an empty HOME,
beside the locked limits. The layouts were built on eight threads (2.0,
cores 0 to 7) and seven threads (B, cores 8 to 14) side by side.

Before R13, CI (``.ci/run`` with HOME unset) on a clean checkout of commit
97fb766 passed 29 of 29 steps in 13 minutes. The commits from 97fb766 to
837b138 change the documents and add one step to B's list of ``make
signoff``.

Steps
=====

``make signoff`` built both layouts from the RTL to the GDS, with the views
of both grades of each, in 193 s, and then ran its four lists two at a
time. All 56 steps passed in 2,933 s::

    00:50:43 1.0 GHz: 26 steps started
    00:50:43 B 1.0 GHz: 19 steps started
    01:14:19 B 1.0 GHz: ended
    01:14:19 1.1 GHz: 5 steps started
    01:15:47 1.0 GHz: ended
    01:15:47 B 1.1 GHz: 6 steps started
    56 passed, 0 failed

The four sign-offs ended SIGNOFF PASS, the lock and record items among the
30 passed::

    SIGNOFF PASS whitney_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_b_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The full steps took 1,393 s (2.0 at 1.0 GHz), 1,340 s (B at 1.0 GHz), 1,252
s (2.0 at 1.1 GHz) and 1,188 s (B at 1.1 GHz). The final DEFs have MD5
203a20450a1dc49ac663aedfe7f6bef7 (2.0, that of runs G2, R10 and R12) and
9f0fdf16d01adc1672672755ea900a6d (B, that of run V3), so every figure of
G2 holds for 2.0 and every figure of V3 for B, and the record items found
each recorded figure again.

B's clock report in its 1.1 GHz list judges the duty bound at the grade's
period::

    tx_clk0 added duty distortion           1      12.5    18.2  met    late, rise 363.4, fall 350.9, difference +12.5, high 442.0 ps (48.62%)
    tx_clk1 added duty distortion           1      12.8    18.2  met    late, rise 361.0, fall 348.2, difference +12.8, high 441.7 ps (48.60%)

Memory, sampled every 20 s from the end of the layout stages on, peaked at
36.8 GB as the first two sign-offs started and at 28.6 GB with the 1.1 GHz
sign-offs side by side, inside the machine's 47 GB; no step was killed. The
layout stages themselves were not sampled.

Release runs
============

``signoff run ... --release -j 7`` then ran on the same build, two at a
time: 2.0 at 1.0 GHz on cores 0 to 6 beside B at 1.0 GHz on cores 8 to 14,
each followed on its cores by the same variant's 1.1 GHz configuration. All
four ended with the release bars applied (release set in report.json) and
nothing left out::

    SIGNOFF PASS whitney_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_b_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 1,341 s (whitney_gmp), 1,302 s (whitney_gmp_b), 1,273 s
(whitney_gmp_1100mhz) and 1,242 s (whitney_gmp_b_1100mhz).

Not checked in R13
==================

The release run checks what ``make signoff`` and the four release runs
check. The items that the release note lists as not checked were not
checked here either. make errata, a listed miss, is not part of the run.
