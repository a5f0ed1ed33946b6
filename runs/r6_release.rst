.. ============================================================================
.. r6_release.rst    Run R6, the release run of 1.2
.. ============================================================================

============================
R6, the release run of 1.2
============================

R6 was made from a clean checkout of commit ab140b3 with an empty build
folder and an empty HOME, beside the locked limits, on eight threads.
``make signoff`` rebuilt the design from the RTL to the GDS and the views in
811 s and ran the sign-off command and 18 own checks, and every step
passed::

    PASS full (759 s)
    PASS check-bad-scan-order (1 s)
    PASS hold-buffers (1 s)
    PASS check-pin-plan (2 s)
    PASS check-bad-pin-plan (1 s)
    19 passed, 0 failed

The step's sign-off ended SIGNOFF OPEN, with 29 checks passed and the
frozen check open on its pending row. The final DEF has the MD5 of F9's,
fb3807edde114c00eeea6ba6ce2181e2, and the record check found all 18
recorded figures of F9 again.

``signoff run signoff/whitney_gmp.toml --release`` then took 605 s. Its
report has release set and nothing left out. Every check passed but the
frozen check, which under the release bars counts as failed although its
row is pending::

    ERROR frozen       0 of 1 items passed, 81 s
            error run: .../signoff/whitney_gmp/frozen/start.v holds no cell in whitney_gmp [open: tool: ...]
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL whitney_gmp (not signed off): 29 passed; failed: frozen;
      not applicable: antenna, rebuilt, levels, faults

The frozen check cannot read the pin plan, a start without cells, so
release 1.2 is not signed off by the command as a whole. Its place is held
by ``make check-pin-plan``, which passed on R6's final DEF: die area, 1,792
rows, 32 track lines and 424 pins with their shapes, places and order equal
to release 1.1's. The figures of R6 are those of F9 (run record of F9).
