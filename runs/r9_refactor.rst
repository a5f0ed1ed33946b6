.. ============================================================================
.. r9_refactor.rst    Run R9, sign-off of the router-report refactor
.. ============================================================================

=============================================
R9, sign-off of the router-report refactor
=============================================

Commit 4ab0f47, after release 1.3's release commit, replaces three readers
of the router's report (the detailed route, the routed repair and the
ECO's route) with one procedure in flow/load.tcl, which stops on a missing
or unreadable report as the routed repair's did. The detailed route now
stops there too, where it read a missing report as clean. read_stage takes
a corner code, and the ECO's timing report reads its stage through it. The
procedure was run once on a missing report, on a report with text but no
violation, on an empty report and on one with two violations, and gave an
error, an error, 0 and 2.

R9 was made from a clean checkout of 4ab0f47 with an empty build folder and
an empty HOME, beside the locked limits, on eight threads. ``make signoff``
passed all 45 steps in 1,705 s, 19 of 1.2.1 and 26 of 1.3, with both of its
sign-offs ending SIGNOFF PASS. The final DEFs have the MD5s of R8,
fb3807edde114c00eeea6ba6ce2181e2 for 1.2.1 and
676d5df261c8f2eb8c96ae2840780b40 for the ECO. ``signoff run --release``
then passed on both configurations::

    SIGNOFF PASS whitney_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The runs took 586 s and 619 s. The figures of R9 are those of R8.
