.. ============================================================================
.. r1_release.rst    Runs R1 to R3, the release runs of 1.0
.. ============================================================================

=====================================
R1 to R3, the release runs of 1.0
=====================================

Each release run took a clean clone of one commit beside the locked limits,
with an empty build folder and an empty HOME, and ran two commands one after
the other: ``make signoff``, which rebuilds the design from the RTL to the
GDS and the views and runs the sign-off command and the 16 own steps, and
then ``signoff run signoff/whitney_gmp.toml --release --out
build/signoff/release``, the sign-off command with the release bars. All
runs used 8 threads on cores 0 to 7.

===== ======== ======================== ======== ============== ========
Run   Commit   make signoff             Time (s) --release      Time (s)
===== ======== ======================== ======== ============== ========
R1    0fb80e5  PASS, 16 of 16 steps     763      SIGNOFF PASS   585
R2    97a7e82  PASS, 16 of 16 steps     1,068    stopped        \-
R3    5235e6b  PASS, 16 of 16 steps     1,127    SIGNOFF PASS   976
===== ======== ======================== ======== ============== ========

In each make signoff the sign-off command's step ended SIGNOFF PASS with 29
checks passed.

The build folder of R1 was not kept. Its release step ended with the same figures line as R3's below, and its routed
layout and picture were those of F6. Commit 97a7e82 then changed a comment
of the hand-off constraint generator, and commit 5235e6b moved the reading
of the kit's abstracts and the list of filler masters into two procedures,
with the same commands in every stage. A release must come from the commit
that holds every file of the flow, so R3 was made from 5235e6b and is the
release run of 1.0. R2, on 97a7e82, had passed make signoff when 5235e6b
was committed, and its release step was stopped. The record check compared
every figure of the sign-off command with runs/signoff.csv, written by F6,
in all three runs, and all stood within tolerance.

R3, the release run
===================

R3 took commit 5235e6b. ``make signoff`` ran for 1,127 s and ended with
the steps below; the step full is the sign-off command on the whole flow,
29 checks passed and none pending.

::

    PASS full (1058 s)
    PASS clock-report (7 s)
    PASS check-bad-clocks (4 s)
    PASS scan-shift (2 s)
    PASS check-bad-scan (3 s)
    PASS xcheck (1 s)
    PASS check-bad-xcheck (0 s)
    PASS measures (8 s)
    PASS check-bad-measures (3 s)
    PASS hold-buffers (2 s)
    PASS check-bad-hold-buffers (3 s)
    PASS check-bad-bench (2 s)
    PASS check-handoff-sdc (19 s)
    PASS check-bad-handoff-sdc (2 s)
    PASS check-timing-model (10 s)
    PASS check-bad-timing-model (3 s)
    16 passed, 0 failed

The release step ran for 976 s. Its report marks the run as a release with
no check left unrun, and its last lines were:

::

    PASS  mutants      2 of 2 items passed, 833 s
    PASS  ir           2 of 2 items passed, 968 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS whitney_gmp: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

The lock check passed in both commands. The final DEF of R3 has the same
MD5 checksum as that of R2 (27050732ffbf2aff22c78ff6d64e71f3), and
``make picture`` on R3's final database drew the committed picture
doc/layout_final.jpg to the byte.

Figures
=======

The figures of R3 are those of the README's table. They equal F6's, whose
record (F5 and F6, sign-off of the clock-gated design) compares them with
F3. The mutant runs differ from F6's, since the bench gained the checks of
the test plan's section 2.5 after F6: 27 of 30 mutants caught (90.0%) and
19 of 20 of the control mutants (95.0%), against 86.7% and 90.0% in F6.
Four mutants survive, each with its reason in the test plan's section
Surviving mutants.

Not checked
===========

As in F6: equivalence with scan_en = 0 only, the DRC deck on sampled
windows, no antenna rules in the kit, LVS without device extraction, and
typical-only SRAM views. The Whitney-GMP release note lists these with
their reasons and the open weaknesses.
