.. ============================================================================
.. r14_release.rst    Run R14, the release run of 2.3
.. ============================================================================

==================================
R14, the release run of 2.3
==================================

R14 is the release run of release 2.3. It took a clean checkout of the
release commit 776841a, with an empty build folder and an empty HOME,
beside the locked limits. The layouts were built on eight threads (2.0,
cores 0 to 7) and seven threads (B, cores 8 to 14) side by side, and each
ECO after them.

Before R14, CI on a clean checkout of commit 37e0ad3 passed 39 of 39 steps
in 21 minutes. The commits from 37e0ad3 to 776841a add the change and
timing stages' refusals and the release bars to the ECO lists of ``make
signoff``, the records and the documents.

Steps
=====

``make signoff`` built both 2.2 layouts, checked their final DEFs against
the released MD5s, built both ECOs with their synthesis, GDS and views of
both grades, and ran its eight lists two at a time. All 105 steps passed
in 6,856 s::

    06:48:17 1.0 GHz: 26 steps started
    06:48:17 B 1.0 GHz: 19 steps started
    07:17:06 1.1 GHz: 5 steps started
    07:19:46 B 1.1 GHz: 6 steps started
    07:43:57 2.3 ECO of 2.0, 1.0 GHz: 19 steps started
    07:45:33 2.3 ECO of B, 1.0 GHz: 19 steps started
    08:09:34 2.3 ECO of 2.0, 1.1 GHz: 5 steps started
    08:11:19 2.3 ECO of B, 1.1 GHz: 6 steps started
    105 passed, 0 failed

The eight sign-offs ended SIGNOFF PASS, the lock and record items among
the 30 passed. The four ECO configurations ran with ``--release`` inside
``make signoff`` (report release true, nothing left out)::

    SIGNOFF PASS whitney_gmp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_b_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_b_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_1100mhz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS whitney_gmp_b_1100mhz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off steps took 1,733 s, 1,623 s, 1,569 s and 1,492 s (2.2: 2.0 and
B at 1.0 GHz, then at 1.1 GHz) and 1,405 s, 1,413 s, 1,410 s and 1,368 s
(the ECO in the same order). The final DEFs have MD5::

    203a20450a1dc49ac663aedfe7f6bef7  build/layout/final.def
    9f0fdf16d01adc1672672755ea900a6d  build/b/layout/final.def
    9b8473ca22e496e2a744670d2ab5d989  build/eco/layout/final.def
    1342174f0467471a26043d4624d37d2c  build/b/eco/layout/final.def

so 2.2's bases are R13's and the ECOs are N5's, and every figure of N5
holds for R14; the record items found each recorded figure again. The ECO
lists also passed the change-list check against its generator, the base
MD5 refusal, the change and timing stages' refusals, the abstract's pins,
the errata run on each final netlist and 2.2's own checks on each ECO.
B's clock report in its ECO's 1.1 GHz list reads::

    tx_clk0 added duty distortion           1      12.5    18.2  met    late, rise 363.6, fall 351.1, difference +12.5
    tx_clk1 added duty distortion           1      12.8    18.2  met    late, rise 361.1, fall 348.4, difference +12.8

Not run in R14: a separate ``signoff run ... --release`` after ``make
signoff``, since the ECO configurations' sign-offs in it applied the
release bars; memory was not sampled.
