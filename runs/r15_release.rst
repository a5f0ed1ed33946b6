.. ============================================================================
.. r15_release.rst    Run R15, the release run of revision 3's layouts
.. ============================================================================

=============================================
R15, the release run of revision 3's layouts
=============================================

R15 is the release run of the layouts of revision 3. It took a clean
checkout of commit ba1e0db, with an empty build folder and an empty HOME,
and ran ``make signoff``. The layouts were built on eight threads (2.0,
cores 0 to 7) and seven threads (B, cores 8 to 14) side by side. The
commits from 68a880f (run P4) to ba1e0db remove B's stale Liberty view
entries, put ``--release`` on make signoff's four sign-offs, and add the
records and documents.

Steps
=====

``make signoff`` built both layouts with their synthesis, GDS and the
views of both grades, and ran its four lists two at a time. All 56 steps
passed, from 06:40:22 to 07:35:04 (3,282 s)::

    06:44:19 1.0 GHz: 26 steps started
    06:44:19 B 1.0 GHz: 19 steps started
    07:10:07 B 1.0 GHz: ended
    07:10:07 1.1 GHz: 5 steps started
    07:10:29 1.0 GHz: ended
    07:10:29 B 1.1 GHz: 6 steps started
    07:34:20 1.1 GHz: ended
    07:35:03 B 1.1 GHz: ended
    56 passed, 0 failed

The four sign-offs ran with ``--release`` (report release true, nothing
left out) and took 1,429 s, 1,459 s, 1,407 s and 1,428 s (2.0 and B at 1.0
GHz, then at 1.1 GHz)::

    SIGNOFF PASS whitney_gmp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_1100mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_b_1100mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record item passed in each: every figure equals P4's rows in
runs/signoff.csv within its tolerance. The lock item was not applicable,
because the checkout did not stand beside the locked limits. ``signoff
lock`` on a checkout of ba1e0db that stood beside them passed (45 locked
files, none missing or changed), and P4's four sign-offs, run in the
working tree on the same files, passed the lock item.

The final DEFs have MD5::

    1da48b210435f74051455107fae12b7b  build/layout/final.def
    f819085ff73e44820bc23c1e89c239e1  build/b/layout/final.def

so the layouts are P4's, and every figure of P4's record holds for R15.
Every own check of the four lists passed with the refusal of its bad
input: the clock report at both grades with the duty refusals, scan shift
through all chains and the two scan refusals, the four-state reset run and
its refusal, measures and hold cells with their refusals (509 and 826 hold
cells), the bench's and extra bench's refusals, the hand-off SDC, its
derate and the Liberty view checks at both grades with their refusals, the
lane windows, the pin plan of 2.0 and B, B's start plan, the SRAM model
lockstep, 2.0's macro names, and the grade design files.

CI
==

.ci/run with an empty HOME passed 29 of 29 steps on a clean checkout of
commit 5f23d4a in about 8 minutes, and again on commit 3168e79, whose 1.0
GHz function steps run mutants and coverage as well, in 595 s (mutants
and coverage passed on 2.0 and B). Commit ccf8133 then gave the clock
tree stage one proc for the rx root buffer; both final DEFs rebuilt from
the clock tree stage to the same MD5s, and CI passed 29 of 29 steps on a
clean checkout of 85384b2 in 574 s.
