.. ============================================================================
.. r7_release.rst    Run R7, the release run of 1.2.1
.. ============================================================================

==============================
R7, the release run of 1.2.1
==============================

Release 1.2.1 changes no RTL, flow script or constraint of release 1.2. Its
frozen start, signoff/pin_plan.def, now holds the 15 macros as FIXED
components beside release 1.1's outline, rows, tracks and pins. The plan was
read from 1.1's final DEF as rebuilt from commit 374c2c6 (run R5, MD5
2468c25a34257623e20483895c0e62b7), whose macros stand exactly where 1.2's
final DEF has them. The configuration keeps ports, pins, pin order, outline
and placement, and signoff/pending is gone.

R7 was made from a clean checkout of commit ac670ea with an empty build
folder and an empty HOME, beside the locked limits, on eight threads.
``make signoff`` rebuilt the design from the RTL to the GDS and the views in
910 s and every step passed::

    PASS full (855 s)
    PASS check-pin-plan (2 s)
    PASS check-bad-pin-plan (2 s)
    19 passed, 0 failed

The step's sign-off ended SIGNOFF PASS with 30 checks passed, and its frozen
check read the plan and passed all five items::

    PASS  frozen       5 of 5 items passed, 105 s
    SIGNOFF PASS whitney_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEF has R6's MD5, fb3807edde114c00eeea6ba6ce2181e2, and the
record check found all 18 recorded figures of F9 again. ``signoff run
signoff/whitney_gmp.toml --release`` then took 1,182 s. Its report has
release set and nothing left out, and it passed::

    PASS  frozen       5 of 5 items passed, 114 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS whitney_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The item lines are taken from the run's report.json. Its frozen figures are
cells_added 42,483 (every standard cell, since the start holds only the
macros), cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted
43,314. The pin plan check, now held to the rows and track lines alone,
found the 1,792 rows and 32 track lines equal to the plan, and its bad
input, row ROW_100_2 moved by one site, was refused.

R7 rebuilt the flow of commit 504622e, the last flow change, and so is also
the sign-off run of the two refactoring commits ef2d6f5 and 504622e, which
had none before. A rebuild of 4ccc579 from a clean checkout, with the
earlier configuration, gave the same final DEF and ended SIGNOFF OPEN on
the frozen row, as R6 did.

The figures of R7 are those of F9 (run record of F9). Not checked in R7:
the TT views, the duty cycle of tx_clkN, and whatever release 1.2's list
in the release notes gives.
