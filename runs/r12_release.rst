.. ============================================================================
.. r12_release.rst    Run R12, the release run of 2.1
.. ============================================================================

==================================
R12, the release run of 2.1
==================================

R12 is the release run of release 2.1. It took a clean checkout of the
release commit 5aa6bc4, with an empty build folder and an empty HOME,
beside the locked limits. The layouts were built on eight threads (2.0,
cores 0 to 7) and seven threads (B, cores 8 to 14) side by side.

Before R12, CI (``.ci/run`` with HOME unset) on a clean checkout of the
same commit passed 27 of 27 steps in about nine minutes: 12 of the
function list and 15 of the layout list, B's function, place, floorplan,
pin plan, equivalence and early sign-off steps among them.

Steps
=====

``make signoff`` built both layouts from the RTL to the GDS and passed all
48 steps in 2,771 s: the 1.0 GHz list of 2.0 (26 steps) beside B's list (18
steps), then the 1.1 GHz list (4 steps) after B's::

    1.0 GHz: 26 passed, 0 failed
    B: 18 passed, 0 failed
    1.1 GHz: 4 passed, 0 failed
    48 passed, 0 failed

The three sign-offs ended SIGNOFF PASS, the lock and record items among the
30 passed::

    SIGNOFF PASS whitney_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The full steps took 1,358 s (2.0 at 1.0 GHz) and 1,312 s (B). The final
DEFs have MD5 203a20450a1dc49ac663aedfe7f6bef7 (2.0, that of runs G2 and
R10) and 42f846010a8e27407cfdce7214812be4 (B, that of run V2), so every
figure of R10 holds for 2.0 and every figure of V2 for B, and the record
items found each recorded figure again.

The clock report of 2.0's 1.0 GHz list now names its period and takes the
egress window slack at it::

    Clock report at slow (final.odb), core period 1000 ps
    tx0 output flop skew                   66       4.1    30.0  met    window slack setup 51.9, hold 54.2
    tx1 output flop skew                   66       3.7    30.0  met    window slack setup 51.9, hold 56.1

These are the lane-slack report's figures at 1.0 GHz, where release 2.0's
1.0 GHz list printed the layout period's +8.2 / +10.6 ps. B's list prints
its own grade's figures (+50.3 / +52.2 and +49.2 / +52.5 ps).

Memory, sampled every 20 s, peaked at 30.8 GB while both layouts and their
views were built, and at 23.1 GB with two sign-offs side by side, inside
the machine's 48 GB; no step was killed.

Release runs
============

``signoff run ... --release -j 7`` then ran on the same build, two at a time:
the 1.0 GHz configuration beside B's, and the 1.1 GHz configuration
beside B's once the first had ended. All three ended with the release bars
applied (release set in report.json) and nothing left out::

    SIGNOFF PASS whitney_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 1,225 s (whitney_gmp), 1,213 s (whitney_gmp_b) and 1,240 s
(whitney_gmp_1100mhz).

Not checked in R12
==================

The release run checks what ``make signoff`` and the three release runs
check. The items that the release note lists as not checked (gate-level
timing simulation, antenna rules, the chip's own tx_clkN tree, B at 1.1
GHz, the extra bench at a release) were not checked here either.
