.. ============================================================================
.. r8_release.rst    Run R8, the release run of 1.3
.. ============================================================================

============================
R8, the release run of 1.3
============================

R8 was made from a clean checkout of commit 1f85ab2 with an empty build
folder and an empty HOME, beside the locked limits, on eight threads.
``make signoff`` rebuilt release 1.2.1 from the RTL to the GDS and the
views, held its final DEF to release 1.2's MD5, made the metal-only change
on it, and ran both sign-offs and every own check, on 1.2.1 and on the
ECO's database. It took 1,598 s, and every step passed::

    1.2.1: 19 passed, 0 failed
    PASS eco-full (677 s)
    PASS eco-check-bad-base (2 s)
    PASS eco-check-bad-change (1 s)
    PASS eco-timing (6 s)
    PASS eco-check-bad-timing (3 s)
    PASS eco-check-bad-layers (3 s)
    1.3: 26 passed, 0 failed
    45 passed, 0 failed

Both sign-offs of the step ended SIGNOFF PASS, 1.2.1's with 30 checks and
the ECO's with 30. The final DEF of 1.2.1 has the MD5
fb3807edde114c00eeea6ba6ce2181e2 of R6 and R7, and the ECO's final DEF that
of runs M3 and M4, 676d5df261c8f2eb8c96ae2840780b40. The changed-path
report and the ECO's figures equal those of M3 (run record of M1 to M4).

Then ``signoff run --release`` ran on each configuration, and both
passed, with release set and nothing left out. signoff/whitney_gmp.toml
took 727 s, signoff/whitney_gmp_eco.toml 612 s::

    PASS  frozen       5 of 5 items passed, 69 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS whitney_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       11 of 11 items passed, 138 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS whitney_gmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's frozen figures are cells_added, cells_removed, cells_moved and
cells_resized 0 and nets_rerouted 65, against the goal of at most 130. Its
frozen items kept ports, pins, pin order, outline, base layers and the
layers V4, M5, V5, M6, V6 and M7 with 0 changes each. CI (.ci/run on a clean
clone of 1f85ab2, HOME unset) passed 12 steps and failed none.

Not checked in R8: the TT views, gate-level bench runs with cell delays,
antenna rules (not judged for this kit), and whatever the release notes list
for 1.3 and the releases before it.
