.. ============================================================================
.. release.rst    Whitney-GMP releases and the current RTL
.. ============================================================================

=========================
Whitney-GMP releases
=========================

.. sectnum::

Revision 3 (signed off, not released)
=====================================

Contents
--------

The RTL of the repository is revision 3: PARAM[19:16] reads 3 on 2.0 and
B. It holds the Cm mend of release 2.3 in rtl/ itself and mends two faults
of error_injector that every released part has (specification, section
Errata): a flip written in the completion cycle of the write that clears
inject_enable, and the slots of frames shorter than 18 cycles. Both
layouts are new runs of the flow from this RTL, on release 2.2's die,
pins, pin order and macro places.

===================================== ==================================================
Item                                  Change against release 2.2's RTL and flow
===================================== ==================================================
gmp_overhead, gmp_positions           a frame start takes the Cm decoded in its own
                                      cycle; cm_frame and cm_offset load in every cycle
                                      of row 0; the first group decides from cm_current
                                      (release 2.3's logic, now in rtl/)
error_injector                        apply terms see inject_enable; a slot closes 18
                                      cycles after the next frame start or when the
                                      frame after next reloads it; a reloaded slot
                                      refuses candidates older than its frame start
PARAM                                 revision 3
Specification and interface           PARAM and Errata by revision; Schedule, Applied
                                      and missed injections; the cycle of the injection
                                      and trig_in events, empty writes, an invalid
                                      header inside a frame, the first block after
                                      lock, the staged schedule half after a core reset
Bench, model and extra bench          the locked bench expects revision 3; the model's
                                      revision 3 and early close; the errata run with
                                      the injector runs inject_fall, short_frames,
                                      short_unreached (cases x01, x02)
Clock tree stage                      rx trees of two levels, each root sized towards
                                      88 ps of insertion at SS; B's lane feed at level
                                      2 or above, six BUFx12f; lane leaf sized within
                                      a clock slew of 80 ps at SS
B's Liberty view check                no entries of B's own
make signoff                          the four lists of this RTL's layouts, sign-offs
                                      with --release; the ECO lists of 2.3 and 2.3.1
                                      run from their release commits only
Records                               runs J1 to J5, P1 to P4 and R15
===================================== ==================================================

What was run
------------

Runs P1 to P4 (runs/p1_revision3_layouts.rst): both layouts built from the
RTL of commit 68a880f (final DEF MD5 2.0 1da48b210435f74051455107fae12b7b,
B f819085ff73e44820bc23c1e89c239e1), the four configurations signed off
with ``--record`` (SIGNOFF PASS, 29 passed each), and the clock report,
lane windows, measures, hold cells, the Liberty view check, the hand-off
SDC check and the pin plan check on both layouts. The extra bench's errata
run passes on rtl/ and fails with 30 errors on the RTL before the Cm mend
(commit 1b4a10b).

The release run R15 took a clean checkout of commit ba1e0db with an empty
build folder and an empty HOME. ``make signoff`` passed all 56 steps in
3,282 s, rebuilt both final DEFs to P4's MD5s, and its four sign-offs
ended SIGNOFF PASS under ``--release`` with the record item passed; the
lock item was not applicable there, and ``signoff lock`` passed on a
checkout of the same commit beside the locked limits
(runs/r15_release.rst). CI passed 29 of 29 steps on a clean checkout of
commit 3168e79, with mutants and coverage at 1.0 GHz on 2.0 and B.

What was not run
----------------

* A release of revision 3: no release number, release commit or part is
  named yet.
* The ECOs of releases 2.3 and 2.3.1, which rest on release 2.2's layouts:
  this RTL does not build them, and they rebuild from 776841a and 03e63e7.
* The errata run on the final netlists at gate level; the sign-off's gate
  simulation runs the locked bench on them.

Open weaknesses
---------------

* B's egress window keeps 5.7 ps of hold and 10.0 ps of setup at SS at 1.1
  GHz in the flow's flat timing, and 2.0's 0.7 ps of setup; the sign-off
  reads +18.2 and +13.1 ps there.
* B's duty distortion at SS is 15.8 ps against the 1.1 GHz bound of 18.2.
* Test gaps of the injector runs (test plan, section Injector mend):
  sync-header and FCS targets at the clear of inject_enable, the cycle of
  each event in the case runs (totals only), frames of 1 to 3 words, and
  short frames with valid gaps.

Release 2.3.1 (signed off, not released)
========================================

Contents
--------

Release 2.3.1 lays 2.3's mend on the released layouts of 2.0 and B so that
the touched nets keep their wiring, less what served only the pins that
left them, and only the new connections are routed, on M1 to M4. The
function, PARAM's revision (2), the patched RTL, bench and model copies,
the change lists and the limits are 2.3's; eco/rtl.patch's comment on the
first boundary now names cm_current (no logic change, netlists equal).

===================================== ==================================================
Item                                  Change against 2.3
===================================== ==================================================
Routing of the change                 eco/keep_plan.py (kept wiring, stubs, roles),
                                      keep_route.py and keep_route.tcl (passes: the kept
                                      wiring loaded as each net's own, every other net
                                      held, a net routed again alone where it left M1
                                      to M4 or moved kept wiring at V4 up),
                                      keep_splice.py; make's default ECO_ROUTE=keep
Change list generator                 options for the spares' placement, all off
Sign-off configurations               the four ECO configurations: frozen V4 to M9 with
                                      5 (2.0) and 3 (B) nets under except
Records                               runs K1 to K5
===================================== ==================================================

What was run
------------

Run K5 at commit a887fca: both ECO layouts built again from empty folders
(final DEF MD5 2.0 e9bacf51c0ee13aa843c1b901fcb1160, B
960dc4cfdb81b444031bcb180ae54757), the four ECO configurations signed off
with ``--record`` (SIGNOFF PASS, 29 passed each), and 2.2's own checks on
both ECO folders at both grades, each step alone. Worst setup at SS: 2.0
+64.9 and +5.7 ps, B +64.8 and +0.4 ps at 1.0 and 1.1 GHz; hold and shift
hold as in 2.3; power, IR drop, throughput, latency, duty and the egress
windows as in 2.3 (runs/k1_keep_routing.rst).

What was not run
----------------

* ``--release`` and the release run (make signoff on a clean checkout with
  an empty build folder and HOME); 2.3.1 is not released until they pass.
  Later commits change the RTL, so 2.3.1 builds from commit 03e63e7.
* The abstract's obstructions on M5 and M6 differ from 2.2's by the nets
  under except; make eco-lef reports them and judges size and pins only.

Open weaknesses
---------------

2.3's weaknesses hold for 2.3.1 but for the upper masks. These are added:

* 8 nets take V4 to M6 to reach their spares (2.0: four across the delay
  line's macro column, one by a long run; B: three to clusters about 50 um
  west of the registers), so their masks from V4 up change.
* At 1.1 GHz the acc paths meet by 5.7 ps (2.0) and 0.4 ps (B) in the
  sign-off, and the flow's own extraction reads them 22.2 and 32.3 ps
  short. B's spare grid allows little better (run K3).
* The router laid again the kept wiring below V4 of 14 nets on 2.0 and 4
  on B (tie nets under moved pins and 7 branch nets on 2.0), within M1 to
  M4.

Release 2.3
===========

Contents
--------

Release 2.3 mends the Cm after an early marker (specification, section
Errata), which every release from 1.0 to 2.2 has (PARAM revision 0 or 1),
by a metal-only change of the released layouts of 2.0 (final DEF MD5
203a2045...) and B (9f0fdf16...), each signed off at 1.0 and 1.1 GHz. No
cell is added, removed, moved or resized; the new logic is built from the
spare gates of each layout's grid. rtl/, model/, tb/, the constraints and
the flow stay as in 2.2 and still build both released DEFs, which make
checks before the change. The release is made of the items below.

===================================== ==================================================
Item                                  Change
===================================== ==================================================
Function                              eco/rtl.patch on a copy of rtl/: the frame start
                                      loads cm_current from cm_next's next state,
                                      cm_frame and cm_offset load during row 0, the
                                      first group decides from cm_current, PARAM
                                      revision 2 (specification, Client positions)
Bench and model                       eco/tb.patch and eco/model.patch: the expected
                                      revision 2, nothing else
Extra bench                           the errata run gains six cases across 190 and
                                      joins the ECO configurations' extra bench
Change lists                          eco/change_list_base.tcl and change_list_b.tcl,
                                      written by eco/change_list.py from each layout
                                      (76 and 75 spare gates, 169 nets touched each)
ECO stages                            change, timing, route, splice and assembly
                                      (eco/layout.mk), own checks of 2.2 on each ECO
Sign-off                              four ECO configurations in signoff/ (the levels'
                                      names with _eco), each with its grade's locked
                                      limits and a frozen start on 2.2's final DEF
Build                                 make signoff runs 2.2's four lists and the ECO's
                                      four; CI runs the patched copy's function checks
===================================== ==================================================

The bench patch is the whole of eco/tb.patch below (U1).

.. code-block:: diff

    --- a/tb/whitney_gmp_tb.sv
    +++ b/tb/whitney_gmp_tb.sv
    @@ -53,7 +53,7 @@
       localparam logic [15:0] REG_CAPTURE_ENTRY  = 16'h8000;

       localparam logic [31:0] ID_VALUE = 32'h474D_5031;
    -  localparam logic [3:0]  REVISION = 4'd1;
    +  localparam logic [3:0]  REVISION = 4'd2;
       localparam logic [1:0]  OKAY     = 2'b00;
       localparam logic [1:0]  SLVERR   = 2'b10;
       localparam logic [1:0]  NO_REPLY = 2'b11;

.. image:: layout_eco_base_close.jpg
   :width: 45%

.. image:: layout_eco_b_close.jpg
   :width: 45%

The pictures (``make eco-picture`` and ``make eco-picture VARIANT=b``) are
close-ups of 2.0's and B's ECO: the spares taken and the 169 nets routed
again on each layout, among them a reset tree net that runs across 2.0's
core.

What was run
------------

Runs N1 to N5 (record runs/n1_cm_mend_eco.rst) timed the plan's collapsed
path (about 1.33 ns against 839 ps at SS), cut the pipeline elsewhere,
wrote and timed the change lists, routed the changed nets and signed off
the four ECO configurations with ``--record`` on the layouts of commit
37e0ad3 (ECO final DEF MD5 2.0 9b8473ca..., B 1342174f...). All four ended SIGNOFF PASS with 29
checks passed, the frozen items proving no cell added, removed, moved or
resized and 169 nets rerouted on each layout (at most 338), equivalence of
every register with the patched RTL, and the bench with the patched copy.
Against R13's figures of 2.2, setup moves by at most 0.3 ps but on B at
1.1 GHz (+19.1 to +10.7 ps at SS), hold and the egress windows are
unchanged, power rises by 0.02 mW at most and IR drop is unchanged. The
own checks of 2.2 passed on both ECO databases, run on their own: clock
report (duty 10.7 ps on 2.0, 12.8 ps on B), hold cells (586 and 898),
measures (76 and 75 spares used), lane windows, Liberty view checks,
hand-off SDC and the abstract's pins. The errata run passed on both final
netlists at gate level, and CI passed 39 of 39 steps on a clean checkout
of commit 37e0ad3 in 21 minutes.

The release commit is 776841a. The release run R14 was made from a clean
checkout of it with an empty build folder and an empty HOME, beside the
locked limits. ``make signoff`` built both 2.2 layouts to their released
MD5s, built both ECOs to N5's MD5s and passed all 105 steps in 6,856 s,
the eight sign-offs ending SIGNOFF PASS with 30 checks passed, lock and
record among them. The four ECO configurations' sign-offs in it ran with
``--release`` and nothing left out, so no separate release run of them
followed. The commit after it adds R14's record and names it in the
README, this note and the runs table.

What was not checked
--------------------

Release 2.2's list holds for 2.3. In addition:

================================= ======================================================
Item                              Reason
================================= ======================================================
Timing of the changed registers   make eco-timing reports them in the flow's own
in the flow                       extraction; on B at 909 ps group_data reads -1.0 ps
                                  at SS there against +10.7 ps worst in the sign-off,
                                  which judges the routed layout
Spare placement of the change     by annealing over weighted half perimeters and a
lists                             count of offered clusters that met at the change
                                  stage; no other count is proved better
B's axi_arvalid hold arc          traced on the ECO's view of B to the view's own
                                  characterization, not further (integration notes,
                                  section Release 2.3)
Parts of revision 0 and 1         the fault stands in every part of releases 1.0 to
                                  2.2; only revision 2 is mended
================================= ======================================================

Open weaknesses
---------------

Release 2.2's weaknesses hold for 2.3, but for the erratum, which is
mended. These are added:

* Seven (2.0) and five (B) metal masks above M4 change, where the aim was
  M1 to M4. They change because the route stage destroys the whole wiring
  of each touched net and lays it anew from M2 up to the highest layer that
  any of its old wiring used: M7 on 2.0, through a reset tree net
  (net1874) that only gains a load, and M6 on B. The change itself needs
  only branches from the spares to the nets that they join, and the nets
  that it creates; release 2.3.1 keeps the old wiring and changes M1 to M4
  alone but for 8 nets (runs K1 to K5).
* B's worst setup at 1.1 GHz and SS falls from +19.1 ps to +10.7 ps on a
  changed path (group_data through the first group's multiplexer), and
  reads -1.0 ps in the flow's own extraction.
* 76 (2.0) and 75 (B) of the 432 spares are used, in 11 clusters each; the
  clusters next to the mend are nearly empty for another change there.
* The cause of B's 5.5 ps axi_arvalid hold arc difference is not found.
* The first group's words 2 and 3 load acc and group_data again with the
  values that they already hold, which is equal in every reachable state
  and proved equal to the patched RTL, not to 2.2's.

Release 2.2
===========

Contents
--------

Release 2.2 gives derivative B the 1.1 GHz speed grade: one layout of B is
signed off at 1.0 GHz (whitney_gmp_b) and at 1.1 GHz
(whitney_gmp_b_1100mhz), as 2.0's is. B is laid out anew, on rows that fill
its core and with a fixed feed of each egress lane leaf. Release 2.0 stays
as released at both grades, with the same final DEF (MD5 203a2045...). The
release is made of the items below.

===================================== ==================================================
Item                                  Change
===================================== ==================================================
Function                              none; the RTL is 2.1's, byte for byte
Design files                          design_b_1100mhz.json, written from design_b.json
                                      by scripts/grade_design.py (clocks 0.909 / 1.818
                                      ns, 140.8 Gb/s claimed)
Configuration                         signoff/whitney_gmp_b_1100mhz.toml against the
                                      locked signoff/whitney_gmp_b_1100mhz.limits.toml
                                      (3.3 mW for each fakeram_256x128, 1.65 mW for
                                      each other macro); no extra bench named
Layout of B                           rows laid over the whole core and cut around B's
                                      own macros (flow/floorplan_b.tcl); each egress
                                      lane leaf fed by five BUFx12f from the deepest
                                      core_clk tree net above 90% of its launching
                                      registers; tree skew aim 15 ps and SRAM clock
                                      lead 62 ps for B (flow/settings.tcl, run V3)
Views of B                            hand-off SDC and Liberty views of both grades,
                                      whitney_gmp_b_1100mhz_MODE_CORNER.*
Own checks                            rowless site slots in the measures, with a
                                      deleted row in their refusal; B's rows-against-
                                      grid refusal on a row that B keeps; the grade
                                      design check of design_b_1100mhz.json with its
                                      refusal; the clock report at the grade's period
                                      in both 1.1 GHz lists; make lane-feed (report);
                                      B's own known difference of the Liberty view
                                      check; make errata (a listed miss)
Build and CI                          make signoff runs four lists two at a time; CI
                                      adds B's 1.1 GHz lock, design and bench checks,
                                      its early sign-off and the third grade file
Documents                             specification (Derivative B, Speed grades of B,
                                      the six points of 2.1 stated, Errata), interface,
                                      integration notes (B's views of both grades),
                                      lane timing (B at both grades, Lane feed of B),
                                      test plan, design review S1 to S5
===================================== ==================================================

.. image:: layout_b_final.jpg
   :width: 60%

The picture is B's final routed layout (run V3, commit 60bc21d, final DEF
MD5 9f0fdf16...).

What was run
------------

Run V3 measured release 2.1's rows of B, laid B out on its new rows, tried
four lane feeds and seven pairs of SRAM clock lead and tree skew, and ran
B's sign-off at both grades with ``--record`` on the final layout: SIGNOFF
PASS, 29 passed, at 1.0 GHz and at 1.1 GHz. Every own check of B's two
lists passed on that layout, each run on its own. Three builds of the final
commit at 7, 4 and 6 threads gave one final DEF. 2.0's final DEF was
rebuilt at the same commit to MD5 203a2045... The record of V3 gives the
report lines, the attempts and the tables of B in 2.1 against B in 2.2 at
1.0 GHz and of 2.0 against B at 1.1 GHz.

On the build of V3's layouts (commit 97fb766), ``make signoff`` passed all
55 steps of its four lists (26 of 2.0 at 1.0 GHz, 18 of B at 1.0 GHz, 5 of
2.0 at 1.1 GHz, 6 of B at 1.1 GHz), the four sign-offs ending SIGNOFF PASS
with 30 passed each, lock and record among them. 2.0's clock report at 1.1
GHz reads its duty distortion at 10.8 ps (SS) against 18.2 ps. CI on a
clean checkout of the same commit with HOME unset passed 29 of 29 steps in
13 minutes. B's list then gained the Liberty view check's refusal on B's
layout (commit 3ad26e5), which passed when run alone.

The release commit is 837b138. The release run R13 was made from a clean
checkout of it with an empty build folder and an empty HOME, beside the
locked limits. ``make signoff`` built both layouts and passed all 56 steps
in 2,933 s (26 of 2.0 at 1.0 GHz, 19 of B at 1.0 GHz, 5 of 2.0 at 1.1 GHz,
6 of B at 1.1 GHz), and the four sign-offs ended SIGNOFF PASS with 30
checks passed, lock and record among them. ``signoff run --release`` then
passed on all four configurations (whitney_gmp 1,341 s, whitney_gmp_b 1,302 s,
whitney_gmp_1100mhz 1,273 s, whitney_gmp_b_1100mhz 1,242 s), with release set and
nothing left out. 2.0's final DEF is G2's (MD5 203a2045...) and B's is
V3's (MD5 9f0fdf16...). The commit after it adds R13's record and names it
in the README, this note and the runs table.

What was not checked
--------------------

Release 2.1's list holds for 2.2, but for B at 1.1 GHz, which is now a
grade. In addition:

================================= ======================================================
Item                              Reason
================================= ======================================================
B's Liberty views at 1.1 GHz      they read the egress window about 23 ps short at SS,
                                  as 2.0's do, so the chip times B's egress lanes flat
The cause of B's axi_arvalid      the hold arc reads 5.5 ps less slack than the flat
hold arc                          block at SS (safe side) and is listed as a known
                                  difference of B; its cause was not traced
Trial feeds and leads of V3       judged in the flow, not signed off
The errata run                    make errata fails on 2.0 and B as a listed miss and
                                  is in neither CI nor make signoff
================================= ======================================================

Open weaknesses
---------------

Release 2.1's weaknesses hold for 2.2, but for B's gated offset (now +3.7
ps), B's missing 1.1 GHz grade and the six open points of the documents,
which are now stated. These are added:

* B's hold cells are 898 against the limit of 900. 428 are at the rx
  crossings, because the tighter tree puts the lane_data registers 5.3 ps
  later against the rx trees than in 2.1 at FF (run V3). The count moves by
  up to 180 cells with the SRAM clock lead, so any change of B's netlist or
  floorplan must be judged against it again.
* B's lane 1 leaf lands 1.2 ps ahead of core_clk's register mean at SS at
  the clock tree stage, outside the flow's aim of 0 to 6 ps; its output
  flops lie 2.6 ps from the mean in the clock report.
* The lane feed was chosen for the egress window, not for the smallest rise
  and fall gap, which costs about 12 ps of window in the flow (run V3). The
  fall trails the rise by 11.2 ps at B's leaves at SS, and the duty
  distortion is 12.8 ps against 18.2 ps at 1.1 GHz.
* The erratum of the Cm after an early marker stands in 2.0 and B
  (specification, section Errata); the RTL is not changed in this release.
* The six points of the documents are checked by the extra bench as now
  stated; the extra bench still repeats the locked bench's driver blocks.

Release 2.1
===========

Contents
--------

Release 2.1 adds derivative B, level whitney_gmp_b: the block for a tester
chip that takes it in release 2.0's slot with fewer, larger capture
memories. Release 2.0 stays as released at both grades, with the same final
DEF (MD5 203a2045...). The release is made of the items below.

===================================== ==================================================
Item                                  Change
===================================== ==================================================
Function                              none at the ports and registers; the capture
                                      store of B in four fakeram_256x128, selected by
                                      the define CAPTURE_256X128 (rtl/frame_capture.sv,
                                      rtl/sram_256x128.sv)
Design files                          design_b.json, written from design.json by
                                      scripts/grade_design.py; design.json unchanged
Configuration                         signoff/whitney_gmp_b.toml against the locked
                                      signoff/whitney_gmp_b.limits.toml, 1.0 GHz only;
                                      the extra bench named in it and in
                                      signoff/whitney_gmp.toml
Layout of B                           2.0's outline, rows, tracks and pins from the
                                      start plan signoff/pin_plan_b.def; the capture
                                      macros as two facing pairs in the middle of the
                                      south edge (run V1); SRAM clock lead 75 ps at SS
                                      (run V2)
Views of B                            whitney_gmp_b.* in build/b: GDS, LEF, netlist,
                                      SPEF, SDC and Liberty per mode at SS, TT, FF;
                                      cell name whitney_gmp in both variants
Own checks                            the macro derate of the hand-off constraints;
                                      the 256 x 128 bench model in lockstep with two
                                      256 x 64; 2.0's macro names against the pin plan;
                                      B's start plan against its generator and its rows
                                      on the plan's site grid; the extra bench and its
                                      eleven refusals; the clock report states its
                                      period
Documents                             specification, integration notes, lane timing,
                                      interface (response outputs while their valid is
                                      low), test plan, design review D1 to D5
===================================== ==================================================

.. image:: layout_b_final.jpg
   :width: 60%

The picture is B's final routed layout (run V2, commit 031c435).

What was run
------------

Run V1 built both capture floorplans of B to the routed database and chose
the row. Run V2 closed B's hold cells (915 to 691, none at SRAM inputs) and
ran B's sign-off with ``--record``: SIGNOFF PASS, 29 passed. Every own check
of B's list passed on V2's layout, and the extra bench's mutant draws were
run on both configurations (test plan, section Release 2.1). The records of
V1 and V2 give report lines, fixes and figures, and V2's record gives 2.0
against B at 1.0 GHz.

The release commit is 5aa6bc4. The release run R12 was made from a clean
checkout of it with an empty build folder and an empty HOME, beside the
locked limits. ``make signoff`` built both layouts and passed all 48 steps
in 2,771 s (26 of 2.0's 1.0 GHz list, 18 of B's list, 4 of the 1.1 GHz
list), and the three sign-offs ended SIGNOFF PASS with 30 checks passed,
lock and record among them. ``signoff run --release`` then passed on
signoff/whitney_gmp.toml (1,225 s), signoff/whitney_gmp_b.toml (1,213 s) and
signoff/whitney_gmp_1100mhz.toml (1,240 s), with release set and nothing
left out. 2.0's final DEF is G2's (MD5 203a2045...) and B's is V2's (MD5
42f84601...). CI on a clean checkout of the same commit passed 27 of 27
steps.

The commits after the release commit add the records of R12 and, in
688bcff, let the bench's and the extra bench's refusals share one recipe
loop and the macro derate check read the netlist's macros through
macro_names.py. No flow file changed, so neither layout can move; the
changed targets (check-bad-bench, check-bad-extra-bench, check-handoff-sdc
at both grades and for B, check-bad-handoff-derate for 2.0 and B) were run
again on the layouts of R12's final DEFs and passed, and CI on a clean
checkout of 688bcff with HOME unset passed 27 of 27 steps. make signoff and
the release runs were not repeated on 688bcff.

What was not checked
--------------------

Release 2.0's list holds for 2.1, but for the arm cycle and the seed-2
survivors, which the extra bench now checks outside a release. In addition:

================================= ======================================================
Item                              Reason
================================= ======================================================
B at 1.1 GHz                      B has no 1.1 GHz grade; its egress window at 909 ps
                                  is recorded as a figure only (+5.5 / +8.5 ps at SS)
The split floorplan of B          built to the routed database and compared (run V1),
                                  not signed off in full
Extra bench at a release          the locked bench alone judges a release; the extra
                                  bench counts for mutants and coverage outside it
================================= ======================================================

Open weaknesses
---------------

Release 2.0's weaknesses hold for 2.1, but for the seed-2 survivors, which
the extra bench now catches. These are added:

* B's gated registers sit 7.1 ps after the free ones' mean at SS, inside the
  10 ps rule; it is B's thinnest clock figure, and it rose from +2.1 ps when
  the SRAM clock lead went from 50 to 75 ps.
* B's rx crossings took 259 hold cells, 177 more than 2.0's.
* The documents leave six points that the extra bench checks as the RTL
  does (test plan, section Release 2.1): the arm cycle is not visible at the
  pins, TRIGGER write timing is worded differently in the specification and
  the interface document, the Cm after an early marker, the first marker
  after a reset, the cycle of lock loss and the start of the first window
  after lock, and CAPTURE[0] in the cycle of a freeze.
* The extra bench repeats the locked bench's clock, reset and AXI driver
  blocks, since it may not include the locked file.
* Found after the release: B's floorplan kept
  2.0's rows as 2.0 cut them around its eight capture macros, so 3,386 um2
  of B's core (232,236 whole site slots) lay in no row and outside every
  halo, at the south corners, beside and between the capture pairs, at the
  bottom of each pair's pin channel and where 2.0 cut around a delay-line
  bank (run V3). Release 2.2 lays B's rows anew.

Release 2.0
===========

Contents
--------

Release 2.0 is a re-spin from the RTL with release 1.3's function, and adds
a 1.1 GHz speed grade. Parts are sorted by speed at test, so one layout, on
1.3's die, pins, pin order and macro places, is signed off at both grades.
The release is made of the items below.

===================================== ==================================================
Item                                  Change
===================================== ==================================================
Function                              1.3's RTL and model patches folded into rtl/ and
                                      model/, the locked bench of 1.3 in tb/, design.json
                                      with 1.3's twelve runs; PARAM[19:16] stays 1
Constraints                           the core period from CORE_PERIOD_PS; half a
                                      period, the 2% duty term, rx_clkN's falling edge,
                                      axi_clk and the reset bound follow it, the pin
                                      timing stays in ps
Grades                                signoff/whitney_gmp.toml at 1.0 GHz,
                                      signoff/whitney_gmp_1100mhz.toml at 1.1 GHz with
                                      design_1100mhz.json (scripts/grade_design.py)
Layout                                synthesis and layout at 909 ps on 1.2.1's frozen
                                      start; the delay-line register files get M5
                                      straps at half the pitch
Views                                 SDC and Liberty per mode and corner for each
                                      grade, named by it; netlist, SPEF, LEF and GDS
                                      shared
Own checks                            views checked at SS, TT and FF at both grades;
                                      lane windows judged; tx_clkN duty distortion
                                      measured; grade design file held to design.json
Specification                         speed grades, the arm cycle and the outcome of
                                      every pair of requests that meet on a resource
===================================== ==================================================

No macro moved, and the eco/ folder, its configuration and its make
include left main. The 432 spare cells are placed as in 1.2, all free.

What was run
------------

Run B1 rebuilt the folded RTL with the flow of 1.2.1 at 1.0 GHz, the
"before" column of the release. Run G1 built the first layout at 909 ps:
no path failed, the near-failing paths by class are in its record, and its
sign-off at 1.1 GHz failed the sdc item (a port budget of 454.5 ps against
455) and read 2.86% of drop at the delay-line register files. Run G2 mended
both and is the release layout. Its two sign-offs, run with ``--record``,
ended SIGNOFF PASS, and every own check passed on its database. The records
of B1, G1 and G2 in runs/ give report lines, fixes and figures, and G2's
record gives 1.3 against 2.0 at both grades. The seed-2 mutant draw was
repeated on the folded sources and its six survivors were examined (test
plan, section Release 2.0).

The release commit is ab2bdb9. The release run R10 was made from a clean
checkout of it with an empty build folder and an empty HOME, beside the
locked limits. ``make signoff`` passed all 28 steps in 1,337 s, 24 of the
1.0 GHz list and 4 of the 1.1 GHz list, and both sign-offs ended SIGNOFF
PASS with 30 checks passed, lock and record among them. ``signoff run
--release`` then passed on signoff/whitney_gmp.toml (about 890 s) and on
signoff/whitney_gmp_1100mhz.toml (888 s), with release set and
nothing left out. The final DEF is G2's (MD5 203a2045...). The run record
of R10 gives the table of 1.3 against 2.0 at both grades.

The commits after the release commit send the view building of the two
full steps to their own logs, reword a comment of the grid settings and
change documents. Run R11 repeated ``make signoff`` on a clean checkout of
commit 7b9a30b in the same way: all 28 steps passed in 1,366 s, both
sign-offs ended SIGNOFF PASS with 30 checks passed, and the final DEF was
unchanged.

What was not checked
--------------------

Release 1.3's list holds for 2.0 as well, but for the TT views and the
second mutant draw, which are now checked and examined. In addition, the
following were not checked, or only in part.

================================= ======================================================
Item                              Reason
================================= ======================================================
Gate-level bench with delays      the sign-off command's gate-level runs and the
                                  simulator's netlist runs are without cell delays
Arm cycle in the bench            the locked bench drives no arm while a capture runs,
                                  no arm at the freeze and no trigger in the arm
                                  cycle; the outcomes are tested on the model only
Seed-2 survivors 18, 90, 99, 106  gaps of the locked bench, listed in the test plan
Egress window, Liberty view,      read 11.8 ps (setup) and 11.9 ps (hold) short at SS,
1.1 GHz                           because the view has no reconvergence credit; stated,
                                  not met, and timed flat instead
Antenna rules                     not judged by the sign-off command for this kit
tx_clkN duty at the chip          the block's added distortion is measured (10.8 ps
                                  at SS); the chip's own tree is not
================================= ======================================================

Open weaknesses
---------------

Release 1.3's weaknesses hold for 2.0 as well, but for those of the
metal-only change (its hand-written change list, the nearly used spare
clusters and the bad inputs named by synthesis names), which the re-spin
removes, and the entry 0 of the capture, which the specification now
gives. These are added:

* The egress window at 1.1 GHz has +8.2 ps of setup and +10.6 ps of hold in
  the flow's flat timing at SS, the thinnest margin of the grade. Its split
  between setup and hold follows the tree builder's leaf choice: the three
  layouts built at 909 ps read +9.2, +3.4 and +8.2 ps of setup, with the
  sum of setup and hold between 15 and 19 ps.
* The delay-line register files still hold the worst drop at both grades
  (16.6 mV at 1.1 GHz), in their own strap and via connection.
* Four survivors of the seed-2 draw are gaps of the locked bench (test plan,
  section Second mutant draw). Mutant 106 shows only in axi_bresp while
  axi_bvalid is low, which no document defines.
* The interface now documents that a write with every strobe of axi_wstrb
  low changes nothing, as the RTL has done since release 1.0; earlier
  documents said that the strobes were ignored.
* The model check's known differences were measured on G1 and G2; a
  layout whose shift-mode differences exceed 5 ps again needs new entries.

Release 1.3
===========

Contents
--------

Release 1.3 is a metal-only ECO on release 1.2.1. It gives event code 63 a
meaning at the two trigger selects, any applied injection, and adds the
revision field PARAM[19:16], which reads 1. Release 1.2.1's RTL, model,
testbench, flow scripts and constraints stay as they are, and make still
rebuilds 1.2.1's database. The release is made of the items below.

===================================== ==================================================
Item                                  Change
===================================== ==================================================
Function                              eco/rtl.patch, eco/model.patch and eco/tb.patch,
                                      applied by make to copies under build/eco/src
Bench                                 the PARAM read expects revision 1; a trigger run
                                      that mixes the three injection classes under
                                      code 63 and replays them under 17, 18 and 19;
                                      refusals of code 62, a class left out and bit 0
                                      of event 18 read alone
Change list                           eco/change_list.tcl, 28 spare gates in five
                                      clusters, 65 nets touched
Layout                                the change stage, the changed-path timing at SS
                                      and FF, routing of the touched nets on M2 to M4
                                      with every other net held, the splice, and 1.2.1's
                                      final, GDS and view steps on the ECO's folder
Base                                  make stops before the change unless the rebuilt
                                      base DEF is release 1.2's (MD5 fb3807ed...)
Sign-off                              signoff/whitney_gmp_eco.toml: frozen start the
                                      rebuilt 1.2.1 DEF, base layers and V4 to M7 kept,
                                      no cell added, removed, moved or resized, at most
                                      130 nets rerouted, and 1.2's goals
===================================== ==================================================

No cell was added, removed, moved or resized, and 65 nets were rerouted.
Every shape from V4 up is 1.2.1's, so seven masks change: M1 to M4 and the
cuts V1 to V3. The workload power (56.38 mW), IR drop and the setup and hold
slacks of the block are those of 1.2.1 within 0.6 ps. The changed paths lose
up to 111 ps of setup slack at SS and keep at least +130.4 ps.

What was run
------------

The release commit is 1f85ab2. The release run R8 was made from a clean
checkout of it with an empty build folder and an empty HOME, beside the
locked limits. ``make signoff`` rebuilt release 1.2.1, compared its final
DEF with release 1.2's, made the change and passed all 45 steps in 1,598 s,
19 of 1.2.1 and 26 of 1.3, with both of its sign-offs ending SIGNOFF PASS.
``signoff run --release`` then passed on both configurations (727 s and
612 s), with release set and nothing left out. The ECO's frozen check kept
ports, pins, pin order, outline, base layers and V4 to M7 with 0 changes
each, with 0 cells added, removed, moved or resized and 65 nets rerouted.
The run records of M1 to M4 and R8 in runs/ give the runs of the ECO and a
table of 1.2.1 against 1.3. Commit 4ab0f47, after the release commit, folds
three readers of the router's report into one procedure. Run R9 repeated the
release run on it, with every step and both --release runs passing and both
final DEFs unchanged. The bench, model and function sign-off of the
patched copy are described in the test plan (section Release 1.3).

What was not checked
--------------------

Release 1.2.1's list holds for 1.3 as well. In addition, the following were
not checked, or only in part.

================================= ======================================================
Item                              Reason
================================= ======================================================
Gate-level bench with delays      the sign-off command's gate-level runs and the
                                  simulator's netlist runs are without cell delays
Second mutant draw                six survivors of a draw with seed 2 lie outside the
                                  new logic and were not examined
Antenna rules on the new wires    not judged by the sign-off command for this kit
TT views                          written, not checked, as in 1.2
================================= ======================================================

Open weaknesses
---------------

Release 1.2.1's weaknesses hold for 1.3 as well. These are added:

* The change list is written by hand from the patched RTL and its
  synthesis. Only the equivalence and RTL checks of the sign-off command tie
  the two.
* Clusters spare_3_2 and spare_3_3, beside the trigger multiplexers, keep
  only a BUFx4 and an XOR2x2 each, so a later change there must reach a
  cluster 30 um or more away.
* The bad inputs of the route and change checks name nets and spares of
  1.2.1's database by their synthesis names, which stay fixed only because
  the base comparison holds that database.
* The interface document does not say which word becomes capture entry 0
  when an arm meets a written word. The bench freezes the store before each
  arm to step round it.
* After the reset in the trigger run, trig_out is checked loosely (between
  one pulse and the number of flips), since flips in flight at the reset are
  lost. The exact checks are in the recorded passes.
* The ECO's synthesized netlist, used for equivalence only, misses 1 GHz by
  45 ps in synthesis's own estimate (FLOW-040), against 25 to 30 ps for
  1.2.1's. The layout is not made from it.

Release 1.2.1
=============

Contents
--------

Release 1.2.1 is release 1.2's design, layout and figures with a frozen
start that the sign-off command reads. No RTL, flow script or constraint
changes, and the final DEF is release 1.2's (MD5
fb3807edde114c00eeea6ba6ce2181e2).

===================================== ==================================================
Item                                  Change
===================================== ==================================================
Frozen start                          signoff/pin_plan.def gains the 15 macros as FIXED
                                      components, with the names, places and
                                      orientations of 1.1's final DEF (run R5, MD5
                                      2468c25a34257623e20483895c0e62b7)
Sign-off configuration                keeps ports, pins, pin order, outline and
                                      placement; signoff/pending is removed
Pin plan check                        holds the final DEF's 1,792 rows and 32 track
                                      lines to the plan, which the frozen check does
                                      not judge; its bad input is a moved row
===================================== ==================================================

What was run
------------

The release commit is ac670ea. The release run R7 was made from a clean
checkout of it with an empty build folder and an empty HOME, beside the
locked limits. ``make signoff`` passed all 19 steps in 910 s, and its
sign-off ended SIGNOFF PASS with 30 checks passed, the frozen check's five
items among them. The final DEF has release 1.2's MD5. ``signoff run
signoff/whitney_gmp.toml --release`` then passed in 1,182 s with release set
and nothing left out (SIGNOFF PASS, 30 passed). R7 is also the sign-off run
of the two refactoring commits after release 1.2, ef2d6f5 and 504622e.

What was not checked
--------------------

Release 1.2's list holds for 1.2.1, but for the frozen pin plan, which the
sign-off command now reads.

Release 1.2
===========

Contents
--------

Release 1.2 is a re-spin of release 1.1 from the RTL, on 1.1's outline and
pin plan, that recovers power and area. Its function is that of 1.1: the
schedule loop end is folded into the RTL, the reference model and the
testbench, and the testbench, its macro models and its case vectors are
held as locked. It changes the items below against release 1.1.

===================================== ==================================================
Item                                  Change
===================================== ==================================================
Macro clocks                          seven clock gates for the fourteen clock pins of
                                      the capture, schedule and history macros, each
                                      enabled by the macros' own registered enable,
                                      and each driving a BUFx12 between its macros
Scan chains                           stitched by place as before, then ordered by
                                      clock arrival behind the clock trees
Spare cells                           432 cells in 36 clusters on a 6 x 6 grid,
                                      inputs tied low, named spare_*
Flow                                  slews repaired on the extracted wires, every
                                      scan link out of an egress flop padded in the
                                      routed repair, the ECO's procedures in
                                      flow/load.tcl
Pin plan                              signoff/pin_plan.def, 1.1's outline, rows and
                                      pins, written by scripts/pin_plan.py
Views                                 the same set as 1.1, made by make views
===================================== ==================================================

RTL freeze 1.2 is commit e78fe30, the merge of the macro clock gates. The
workload power falls from 91.26 mW to 56.38 mW, almost all of it the
macros' clock-pin energy, and the hold cells from 1,643 to 546.

What was run
------------

The release commit is ab140b3. The release run R6 was made from a clean
checkout of it with an empty build folder and an empty HOME, beside the
locked limits. ``make signoff`` rebuilt the design from the RTL to the GDS
and views in 811 s, ran the sign-off command and 18 own checks, and every
step passed (19 of 19). The step's sign-off ended SIGNOFF OPEN with 29
checks passed and the frozen check open on its pending row, and its final
DEF equals that of sign-off run F9 (MD5 fb3807edde114c00eeea6ba6ce2181e2),
whose figures the record check found again. ``signoff run
signoff/whitney_gmp.toml --release`` then took 605 s and ended SIGNOFF
FAIL, with every check passed but the frozen one, which the release bars
count as failed although it is pending. Its frozen, goals and record lines
and its last lines are excerpted below, with the figures line wrapped.

::

    ERROR frozen       0 of 1 items passed, 81 s
            error run: .../frozen/start.v holds no cell in whitney_gmp [open: tool: ...]
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_throughput_gbps=128 bench_latency_cycles=22
      bench_latency_spread_cycles=0 synth_cells=38469 die_area_um2=28993
      core_area_um2=27529 cell_area_um2=6856.1 wire_length_um=3.3328e+05
      power_mw=56.376 period_ns=1 setup_slack_ns=0.062086
      hold_slack_ns=0.010061 timed_endpoints=40410 exceptions=7
      excepted_endpoints=136 max_delays_ns=1
    SIGNOFF FAIL whitney_gmp (not signed off): 29 passed; failed: frozen;
      not applicable: antenna, rebuilt, levels, faults

The frozen check writes its start DEF out as a netlist and stops on one
without cells, and the frozen start of 1.2 is release 1.1's pin plan,
which holds none by design. Release 1.2 is therefore not signed off by the
command as a whole. ``make check-pin-plan`` passed in R6 in the frozen
check's place, with the final DEF's die area, rows, tracks and 424 pins
equal to the plan. The run records of F7 to F9 and R6 in runs/ give the
runs of the re-spin and a table of 1.1 against 1.2.

What was not checked
--------------------

Release 1.1's and 1.0's lists below hold for 1.2 as well, except that the
change list of 1.1 no longer exists. In addition, the following were not
checked, or only in part.

================================= ======================================================
Item                              Reason
================================= ======================================================
Frozen pin plan                   the sign-off command's frozen check cannot read a
                                  start without cells; make check-pin-plan holds the
                                  die area, rows, tracks and every pin of the final
                                  DEF to the plan in its place
Function of the gated macros      shown by the locked testbench only, since
                                  equivalence compares the netlist with the same
                                  gated RTL
Capture-armed power               one run of the bench's capture test, an estimate
                                  on the typical-only SRAM views
Spare cells                       placed, tied and counted; no metal-only change
                                  has used them
================================= ======================================================

Open weaknesses
---------------

Release 1.0's and 1.1's weaknesses below hold for 1.2 as well, but for those
of 1.1's change list, its new flops linked in list order, its leaf load and
its repeated procedures, which the re-spin removes. These are added:

* Three mutants survive the bench (13, 21 and 107 of its draw), release
  1.1's survivors under the arguments of the test plan. No mutant of the
  draw lies on a macro gate's enable.
* The gated registers arrive 7.3 ps after the free ones at SS, against 1.2
  ps in 1.1 and the target of about 10 ps. Larger gates and gates moved up
  the tree did not move the figure by more than 2 ps, and it varied from
  5.7 to 12.9 ps between the layouts of the re-spin.
* The scan links are 20,827 um long, against 15,496 um in the placed order,
  because the order follows the tree. A link out of an egress flop cannot
  be padded by the repair, only by the routed repair's own hold cell in
  front of its SI pin.
* In run L6, 24 of the 45 scan-link hold cells padded chain heads, which
  the scan inputs' minimum delay of 0 from the register mean needs wherever
  the head is placed. The 30 of F9 were not traced one by one.
* The rx crossing hold cells rose from 74 to 148 on the new placement.
* Commits ef2d6f5 and 504622e, after the release commit, fold repeated
  netlist walks of the stitch, the scan order and the clock report and drop
  a report-only measure at the tree stage. They rebuild R6's final DEF to
  the same MD5. Their sign-off runs are a rebuild of 4ccc579 from a clean
  checkout, which ended SIGNOFF OPEN on the frozen row as R6 did, and the
  release run R7 of 1.2.1, which passed.
* The slew repair at global route asks for the case-held scan enable tree
  too; on the layout of F8 that changed nothing, and the misses were
  mended by the repair on the extracted wires.
* The spare tie cells each hold up to ten inputs, which the repair reports
  as too many for one tie on every run and leaves, as they are kept.

Release 1.1
===========

Contents
--------

Release 1.1 adds a programmable end to the injection schedule: SCHED_END
at 0x003C, with end_entry and end_enable, and copies of SCHED_START and
SCHED_END that hold the loop in force while injection runs. It is made as an
ECO on the routed database of release 1.0, which stays as it was: make
still rebuilds 1.0 from the RTL, flow scripts and constraints of 1.0, to
the same DEF. The release holds the items below.

===================================== ==================================================
Item                                  Content
===================================== ==================================================
eco/rtl.patch                         the RTL change, applied to a copy under build/eco
eco/model.patch, eco/tb.patch         the reference model and the bench, as patches
eco/change_list.tcl                   the gate-level change list, written by hand
eco/change.tcl, eco/repair.tcl        the layout stages on 1.0's final database
signoff/whitney_gmp_eco.toml          the ECO's sign-off configuration
Views                                 the same set as 1.0, made by make eco-final
===================================== ==================================================

The change list adds 118 cells and removes none: 26 scan flops (SCHED_END,
and the copies of the loop in force), two clock gates with a buffer each,
fed from the leaf that feeds SCHED_START's gate, and 90 gates of logic. It
moves the D pins of 19 flops of 1.0 and the enable of SCHED_START's gate to
new nets. The new flops are linked into scan chain 12 ahead of SCHED_START's
bank. The Whitney-GMP integration notes give the views of 1.1 and how they
differ from 1.0's.

What was run
------------

The release commit is 374c2c6. The release run R5 was made from a
clean checkout of it with an empty build folder and an empty HOME, beside
the locked limits. ``make signoff`` rebuilt release 1.0 from the RTL to the
GDS and views and ran its sign-off and 15 own checks, then made the ECO on
1.0's final database and ran the ECO's sign-off and 17 own checks. Both
sign-off runs ended SIGNOFF PASS and every step passed (16 and 18). ``signoff
run signoff/whitney_gmp_eco.toml --release`` then ended SIGNOFF PASS, with
nothing pending and nothing left out. Its lock, slack, frozen and mutants
lines and its last lines are excerpted below, with the figures line wrapped.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 211 s
    PASS  frozen       5 of 5 items passed, 230 s
    PASS  mutants      2 of 2 items passed, 855 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_throughput_gbps=128 bench_latency_cycles=22
      bench_latency_spread_cycles=0 synth_cells=38399 die_area_um2=28993
      core_area_um2=27529 cell_area_um2=6843.9 wire_length_um=3.1851e+05
      power_mw=91.256 period_ns=1 setup_slack_ns=0.063786
      hold_slack_ns=0.01007 timed_endpoints=40396 exceptions=7
      excepted_endpoints=136 max_delays_ns=1
    SIGNOFF PASS whitney_gmp_eco: 30 passed; not applicable: antenna,
      rebuilt, levels, faults

The release step took 936 s, and its report has release set and nothing
left out. Its frozen check found 0 changes in ports, pins, pin order,
outline and placement, with 118 cells added, none removed, resized or
moved, and 250 nets rerouted. The 1.0 part of the run gave release 1.0's
final DEF again (MD5 27050732ffbf2aff22c78ff6d64e71f3, as R3). An earlier
release run, R4 of commit bef4d1d, had passed the same way before two
defects of the bench were corrected in the ECO's bench patch. The run record of C1 to C3 and
R5 in runs/ gives the ECO's runs, a table of 1.0 against 1.1, and the
layout picture with the new cells marked.

What was not checked
--------------------

Release 1.0's list below holds for 1.1 as well. In addition, the following
were not checked, or only in part.

================================= ======================================================
Item                              Reason
================================= ======================================================
Change list                       written by hand, not derived by a script; it is
                                  proved against the synthesis of the patched RTL by
                                  the sign-off command's equiv and rtl checks, with
                                  scan_en at 0
New scan links                    simulated by the scan shift through every chain,
                                  timed in shift; the scan capture race of 1.0 on
                                  the rx crossing is untouched
Liberty views                     checked against flat timing with 1.0's list of
                                  known differences; not compared with 1.0's views
================================= ======================================================

Open weaknesses
---------------

Release 1.0's weaknesses below hold for 1.1 as well. These are added:

* Four mutants survive the bench on the patched RTL (numbers 13, 21, 22 and
  107 of its draw). They are release 1.0's survivors under the arguments of
  the test plan, and none lies in the logic of 1.1.
* The change list is written by hand. A change to the RTL patch needs the
  list to be written again, and only the equivalence checks tie the two.
* The two new gates load the leaf that feeds SCHED_START's gate, which also
  drives another leaf's buffer. The sinks below it arrive about 4 ps later
  at SS, which brings the head of chain 12 from 16.1 to 11.1 ps before
  core_clk's mean and takes a few tenths off the skew.
* The scan enable net that SCHED_START's bank uses takes 28 more pins (the
  new flops and gates). Shift timing and the electrical checks pass, but
  the net was not buffered anew.
* Scan chain 12 holds 725 flops, the longest chain, against the limit of
  800.
* The 26 new flops are linked into chain 12 in the order of the change
  list, not by place, since they are linked before they are placed.
* The ECO's scripts repeat five small procedures of release 1.0's routed
  repair stage (extract_corners, is_filler, cell_states, wire_states,
  count_list), because that stage runs when it is sourced and stays as it is
  while 1.0 is frozen. They belong in flow/load.tcl at the next change of
  the flow.
* Commit 3636db9 folded repeated code of the ECO's scripts after R5. It
  rebuilds R5's final DEF to the same MD5, but no sign-off run was made of
  it.

Release 1.0
===========

Contents
--------

Release 1.0 is the block as handed to chip integration: the clock-gated RTL
frozen at commit c4603b1, its testbench and reference model, the
constraints of func and shift, the flow from synthesis to the GDS with its
routed ECO stage, and the views that make views builds from the routed
database. The views are built, not committed, so each release run makes its
own; those of 1.0 are the views of R3. They are listed below.

===================================== ==================================================
View                                  Use
===================================== ==================================================
whitney_gmp.gds                       layout for the chip's GDS merge
whitney_gmp.lef                       abstract with the M7 bands kept open
whitney_gmp.v                         routed netlist, for flat timing and simulation
whitney_gmp.spef                      parasitics of the routed netlist
whitney_gmp_MODE_CORNER.sdc           plain constraints of func and shift at SS, TT, FF
whitney_gmp_MODE_CORNER.lib           timing model of each mode and corner
===================================== ==================================================

The Whitney-GMP integration notes say how each view is used and where the
Liberty models fall short of flat timing.

What was run
------------

The release commit is 5235e6b. The release run R3 was made from a clean
checkout of it with an empty build folder and an empty HOME, beside the
locked limits: ``make signoff``, which rebuilds the design from the RTL to
the GDS and the views and runs the sign-off command and the project's 16 own
steps, and then ``signoff run signoff/whitney_gmp.toml --release``, the
sign-off command with the release bars. Both ended SIGNOFF PASS with nothing
pending, and all 16 own steps passed. The release step's output is
excerpted below: its lock and slack lines, then its last lines, with the
figures line wrapped.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  mutants      2 of 2 items passed, 833 s
    PASS  ir           2 of 2 items passed, 968 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_throughput_gbps=128 bench_latency_cycles=22
      bench_latency_spread_cycles=0 synth_cells=38694 die_area_um2=28993
      core_area_um2=27529 cell_area_um2=6824.4 wire_length_um=3.172e+05
      power_mw=91.239 period_ns=1 setup_slack_ns=0.063787
      hold_slack_ns=0.01007 timed_endpoints=40288 exceptions=7
      excepted_endpoints=136 max_delays_ns=1
    SIGNOFF PASS whitney_gmp: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

The figures of R3 are those of the README's table. The routed layout, the
views and the picture are those of sign-off run F6, rebuilt: every figure of
the sign-off report equals F6's except the mutants, which the bench's later
checks raised. The record of R1 to R3 in runs/ gives both commands' results
and times.

What was not checked
--------------------

The checks below were not made, or were made only in part, for the reasons
given.

================================= ======================================================
Item                              Reason
================================= ======================================================
DRC                               the kit's deck runs on sampled windows of the die
Antennas                          the kit has no antenna rules
LVS                               metal and vias are traced to the cells' pins, no
                                  device is extracted, and the SRAMs are black boxes
SRAM timing and power             the SRAM views are typical only, so every path through
                                  a macro, the power and the IR drop are estimates
Equivalence                       compared with scan_en at 0 only; the gated netlist
                                  is proved against the gated RTL, and a proof against
                                  the ungated RTL of the first freeze stayed undecided
tx_clkN duty cycle                not measured at the pins
Scan capture                      only the shift is timed; a capture cycle with the
                                  clocks aligned at the pins races on the rx-to-core
                                  paths
================================= ======================================================

Open weaknesses
---------------

* Four mutants survive the bench in R3 (numbers 13, 21, 22 and 105 of the
  draw). For three of them the Whitney-GMP test plan, section Surviving
  mutants, gives the cycle-by-cycle argument why no simulation at the pins
  tells them from the design; the fourth, a stuck high bit of one counter,
  shows only after more than 524,288 cycles, beyond the bench's time limit.
* The Liberty models give the egress window about 20 ps less slack at SS
  than flat timing, because no arc can credit the clock tree that the data
  and tx_clkN share, and the reset pins' setup arcs carry the clock's
  insertion. Both are listed in the timing-model check with their bounds.
* Scan links carry 881 hold cells. The chains are ordered by place, not by
  clock leaf.
* Utilization is 50.9% against the plan's 52%, and the block has 43,291
  placed cells against the 50,000 estimated.
* The egress setup slack differs by about 15 ps between the flow's timer and
  sign-off's, from the credit each gives for the shared clock path (run
  record X1). The data sheet gives the flow's figure for the chip.
* The bench of 1.0 has two defects, which the bench of 1.1 corrects. The
  inject run draws several random values in one expression, whose order of
  evaluation SystemVerilog leaves open, so the sign-off command's
  simulation and the project's simulator run different schedules, and the
  project's simulator fails the run at frame 54. Its eligibility window
  allows 4 cycles for a target's decision against the specification's 6,
  so it would pass a design whose mask deadline is two cycles short. The
  design is not at fault: the bench of 1.1 passes on both simulators and
  refuses such a design (Whitney-GMP test plan, section on release 1.1).
