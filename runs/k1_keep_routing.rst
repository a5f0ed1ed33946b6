.. ============================================================================
.. k1_keep_routing.rst    Runs K1 to K5, the mend of 2.3 on four metal masks
.. ============================================================================

========================================================
K1 to K5, the mend of release 2.3 on four metal masks
========================================================

Release 2.3.1 is to lay 2.3's mend on the released layouts of 2.0 (final
DEF MD5 203a2045...) and B (9f0fdf16...) so that only M1 to M4 and V1 to
V3 change: every touched net keeps its old wiring, less what served only
the pins that left it, and only the new connections are routed (design
review, rows W1 to W5). K1 to K4 found a routing form
that does this on all but 8 nets and tried change lists and trial
sign-offs; K5 signed off the four ECO configurations in that form. The
release run has not been run, so 2.3 stays the current release.

Every figure of K1 to K4 comes from commit f096da3 with 2.3's change lists,
built from an empty ECO folder with::

    make VARIANT=base ECO_ROUTE=keep ECO_DIR=build/eco_p1 CPUS=0-6 THREADS=7 eco-timing
    make VARIANT=b ECO_ROUTE=keep ECO_DIR=build/b/eco_p1 CPUS=7-13 THREADS=7 eco-timing

and the trials with ``make ... eco-keep-trial TRIAL_NETS="..."`` in the
same folders. Timing is the flow's own extraction (eco/timing.tcl), one
corner a session; the sign-off command judged these layouts in K4 only.

K1, the routing form
====================

The router loads the regular wiring that a design already has and routes
only what is missing, but it may move that wiring to make way, it does not
route a net held as special wiring, and it lays anew every net with wire
above its top routing layer (review W1). Three forms were tried on B's
list, in this order.

1. Each touched net reduced to its new pins and one terminal of its own,
   a port whose shapes are its kept metal on M1 to M4. The router refused
   a port of several pins (one only can be wired); with all shapes in one
   port it refused cut shapes in a port, and without them it counted each
   piece of the port, one a layer, as unwired (418 pieces on 43 nets).
   Dropped.
2. The kept wiring of each touched net as its own regular wiring, every
   other net held as special wiring, the top routing layer at M4: the
   router laid 15 nets with wire above M4 anew (2.0), losing their kept
   V4 to M7, as W1 foretold. Dropped.
3. As 2, with the top layer at the highest layer of the kept wiring (M7 on
   2.0, M6 on B) and the routed nets held to M2 to M4 as far as the router
   can (its per-net layer range). All but a few nets keep their wiring and
   gain new wiring on M1 to M4 only. Kept.

Two more causes were found and mended on the way. The router removes
regular wire that ends in nothing, so each stub above a V4 (W3) of a
routed net lost its V4 and M5; each stub landing now carries a terminal of
its own net for the routing only (keep_terminals.txt), and the stubs
stayed. And on 2.0 a moved pin (_67536_ A1, from _25868_ to the new net
eco_window_or_reset) lay under the old net's joint, so the router found no
way into it; keep_plan now removes kept M2 over a pin that moved to
another net, and the router joins the old net's pieces again (role
rejoin).

Trials on 2.0, each net routed alone with every other net held
(reports/keep_trial.txt)::

    net1874 alone          kept wiring kept; new wiring M1 to M7 (M6 1,019,264 and M7 707,328 nm2),
                           one violation on _25868_, a rejoin net that a trial holds unjoined
    _25868_ with eco_window_or_reset
                           kept wiring kept on both; new wiring M1 to M4 only; 0 violations

net1874 alone took M5 to M7 for its three new loads, where the whole list
routed it on M1 to M4: the per-net range is kept only as far as the router
can, which is why a net that leaves M1 to M4 is routed again alone, and
listed if it still does (W5).

K2, both lists routed
=====================

keep_plan (kept wiring), keep_route (passes) and keep_splice, then the
final database, views and the changed registers' timing:

================================= ===================== =====================
Figure                            2.0                   B
================================= ===================== =====================
Touched nets                      169                   169
Pins left / joined                210 / 286             213 / 288
Roles: branch, route, rejoin,     42, 90, 14, 23        43, 93, 11, 22
hold
Wiring elements removed / kept    788 / 1,538           810 / 1,618
Segments cut back                 39                    34
Stubs (V4 landings), length       5, 54.4 um            6, 77.1 um
Routing passes                    13 (12 alone)         4 (3 alone)
Router violations after each      0                     0
pass
Kept wiring at V4 and above moved 0                     0
Kept wiring below V4 laid again   14 nets (7 branch,    4 nets (rejoin tie
                                  7 rejoin tie nets)    nets)
Nets with new wiring above M4     5                     3
Routing stage                     111 s                 33 s
Abstract: size and 424 pins       unchanged             unchanged
Abstract obstructions M5, M6      2/1 and 6/3 shapes    2/5 and 30/21 shapes
(gone/new)
================================= ===================== =====================

Nets whose new wiring leaves M1 to M4 (reports/keep_misses.txt; area in
nm2; "first pass": the net's own pass moved its kept M5, so the first
pass's route stands)::

    2.0  _03237_  first pass  V4 1,152  M5 15,312   V5 3,072  M6 207,616
    2.0  _09266_  first pass  V4 1,152  M5 8,736    V5 1,536  M6 202,112
    2.0  _25858_  first pass  V4 1,152  M5 8,160    V5 1,536  M6 200,576
    2.0  _28421_  own pass    V4 1,728  M5 258,528
    2.0  _28424_  first pass  V4 1,152  M5 8,160    V5 1,536  M6 200,576
    B    _03235_  own pass    V4 3,456  M5 290,928  V5 6,144  M6 1,323,008
    B    _03236_  own pass    V4 1,728  M5 8,160    V5 1,536  M6 60,800
    B    _09266_  own pass    V4 1,152  M5 8,160    V5 1,536  M6 217,472

Four of 2.0's five cross the delay line's column of three fakeregfile
macros (x 112.6 to 118.7 um, y 70.8 to 121.2 um), which blocks M1 to M4,
by about 6 um of M6: 2.3's list puts some of their loads in clusters 3_3
and 4_3 on the far side. B's three join cm_current's outputs to spares in
clusters 2_0 and 3_0, about 50 um west of the registers; _03235_ (the
inverted cm_current[1]) runs about 41 um on M6.

Changed registers, worst slack by group (ps; setup / hold)::

                  2.0, 909 ps       2.0, 1000 ps      B, 909 ps         B, 1000 ps
    SS acc        -22.2 / 128.8     +68.8 / 128.8     -32.3 / 162.0     +58.7 / 162.0
    SS group_data +17.8 / 263.6     +108.8            +2.7 / 301.8      +93.7
    SS cm_current +49.7 / 143.0     +140.7            +140.3 / 130.3    +231.3
    FF worst      +424.2 / 29.2     +515.2 / 29.2     +401.3 / 32.4     +492.3 / 32.4
    slew and cap  0 over            0 over            0 over            0 over

At 1.0 GHz both layouts meet with room; at 1.1 GHz (909 ps) acc misses on
both, by 22.2 ps (2.0) and 32.3 ps (B). B's worst path runs from
cm_current[5] through eleven spares in clusters 2_2, 2_1, 2_0, 3_0, 4_2,
3_1 and 2_1 again (70, 40, 17, 16, 80, 47 and 41 um in x) to acc[5]; the
register's output (184 ps), a NOR2 into 15 fF (126 ps), a NAND2 into a long
wire (113 ps) and an inverter into 24 fF (94 ps) take most of it. 2.3
reached those spares over M5 to M7; on M1 to M4 the same placement is too
slow (W4). An earlier routing of B's list in K1 form 3, before the stub
terminals and the rejoin role, read acc -14.8 ps and seven slew misses on
cm_current[6]'s output; the own passes now take the long runs up to M6,
which mends the slew and lists the nets above.

K3, change lists tried
======================

eco/change_list.py got options for the placement of the spares (all off by
default, which writes 2.3's lists byte for byte): --chain-weight counts the
longest chain of wire from a register through the spares to a register,
--detour adds the way round the macros, and with 2 offers only clusters
that need none, --weak-reach and --weak-penalty, and --reach-penalty, price
nets past their driver's reach, --buffer-reach puts a free BUFx4 near a
register on a long run, --clusters sets how many clusters are offered, and
--no-copies (from commit c0c6e14) feeds the acc multiplexers from
cm_current's outputs with no XOR2 copy (68 gates in place of 75 on B).
Each list below was written with the options given and run through the
change stage (placement parasitics, SS, 909 ps), which must pass before
anything is routed::

    list  options                                       longest chain  change stage
    B     (2.3's list)                                  419.0 um       passed (2.3)
    B     --chain-weight 100                            325.5 um       acc +64.6; slew -17.3 on cm_current[1]'s output
    B     --chain-weight 100 --weak-penalty 30          345.7 um       acc -2.9, p_client -36.4
          --weak-reach 45000
    B     --chain-weight 100 --weak-penalty 100         358.8 um       acc -22.8; slew on set_data_n
          --weak-reach 40000
    B     --clusters 10 --chain-weight 100              313.4 um       acc +38.4; slew -26.2
    B     --chain-weight 100 --reach-penalty 100        327.3 um       acc +0.2; slew -28.2
    B     --clusters 9                                  -              no free OAI21 (low_six)
    B     --chain-weight 100 --buffer-reach 45000       325.5 um       no free BUFx4 within 22.5 um of any register
    B     --no-copies 1 --chain-weight 100              294.8 um       acc +31.7; slew -34.8 (cm_current[6] to 2_0, 3_0)
    B     --no-copies 1 --chain-weight 100              422.2 um       acc -83.9, group_data -114.0, p_client -129.7
          --weak-reach 45000 --weak-penalty 1000
    B     --no-copies 1 --chain-weight 100              308.6 um       acc +21.5, group_data -17.4; slew clean
          --weak-reach 45000 --weak-penalty 1000
          --reach-penalty 100
    2.0   (2.3's list)                                  308.4 um       passed (2.3)
    2.0   --detour 1                                    379.2 um       passed; the routing stopped where one net's kept
                                                                       M5 moved in its own pass (before the first-pass
                                                                       fallback)
    2.0   --detour 2 --chain-weight 100                 348.8 um       acc -3.5; slew -68.0 (far loads)
    2.0   --detour 2 --chain-weight 100                 316.5 um       acc -32.0
          --reach-penalty 100

With the same options as the last, the annealing's start temperature
(--temperature, 200 in 2.3's lists, in cost units of nanometres times the
nets' weights) gave longest chains of 308.6 (200), 393.8 (1e5), 295.8
(1e6) and 342.1 um (1e7): about 300 um is what B's clusters allow for the
eleven or so gates from cm_current through the compare, keep and the
multiplexer to acc, with the three nearest clusters 18 to 29 um from the
registers and 25 to 40 um apart.

None passed. The last list of the table comes nearest (group_data 17.4 ps short, no slew
miss), but on 2.3's B list the routed changed registers came out about 70
ps worse than at the change stage (+38.0 in run N2, -32.3 in K2), so it
was not routed. The cause is the spare grid of the released layouts: B has
three clusters within 30 um of the mend's registers (2_2, 3_2, 3_1), five
more at 42 to 53 um and the rest beyond 60 um, and each cluster holds one
AOI21, one OAI21, one XOR2, one BUFx4, and two each of NAND2, NOR2 and
INVx2. B's list uses 8 AOI21, 9 OAI21 (two standing in for NAND2), 21
NAND2 and 7 XOR2 (a copy of each of cm_current's bits 1 to 7, so that the
register drives one spare input), so it spreads over ten clusters or more
(nine leave no OAI21 for low_six), the last ones 60 um or more away, where
M1 to M4 from an x1 driver reaches the slew limit. 2.0's list has the same
make-up (7 AOI21, 10 OAI21, 18 NAND2, 7 XOR2) and the macro column beside
its registers.

K4, trial sign-offs of K2's layouts at 1.0 GHz
===============================================

signoff/whitney_gmp_keep.toml and whitney_gmp_b_keep.toml are the 1.0 GHz
ECO configurations of 2.3 with K2's layouts (build/eco_p1 and
build/b/eco_p1) and the frozen layers V4 to M9, the nets of
keep_misses.txt under except. They are trials of the routing form, not
release configurations. A run of the logic, layout, decks and project
groups (``--only logic,layout,decks,project``) passed every check that it
ran on both layouts::

    PASS  frozen       16 of 16 items passed     (V4 to M9 against 2.2's rebuilt final DEF, 5 and 3 nets excepted)
    PASS  routing      6 of 6 items passed       (no open, no short: every joint of a branch to its kept wiring)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF FAIL whitney_gmp_b_keep (not signed off): 15 passed; failed: goals, record; ...

goals failed only on figures of groups that were not run (the bench's
throughput and latency), and record because the configurations had no
row yet. Figures of the same runs, 2.0 and B (2.3's in brackets, run N5)::

    cells added, removed, moved, resized   0, 0, 0, 0           0, 0, 0, 0
    nets rerouted                          169                  169
    wire length                            324,662 um (323,975) 339,425 um (338,856)
    M2 / M3 / M4 / M5 / M6 / M7            52,615 / 84,877 / 81,306 / 43,561 / 54,765 / 7,539 um
                                                                49,301 / 92,857 / 71,700 / 57,063 / 57,419 / 11,085 um
    power, static IR drop                  56.42 mW, 2.16%      55.85 mW, 2.09%

The same trial configurations at 1.1 GHz, with ``--only slack,electrical``,
passed both checks: setup at SS +5.7 ps (2.0) and +0.4 ps (B), where the
flow's own extraction read acc at -22.2 and -32.3 ps (K2). The sign-off's
extraction and timing read the changed paths about 28 to 33 ps better than
the flow's, as it read 2.3's group_data on B +10.7 against the flow's -1.0
(run N5). With ``--record``, whitney_gmp_keep and whitney_gmp_b_keep then
ended SIGNOFF PASS (29 passed each).

K5, the four ECO sign-offs of 2.3.1
===================================

At commit a887fca make's default routing is ECO_ROUTE=keep and the four
ECO configurations keep V4 to M9 frozen, the nets of keep_misses.txt under
except. build/eco and build/b/eco were emptied and built again with
``make eco-timing`` (seven threads), then ``make eco-synth``: the final
DEFs equal K2's (2.0 e9bacf51c0ee13aa843c1b901fcb1160, B
960dc4cfdb81b444031bcb180ae54757), and the patched copy's netlists are
2.3's byte for byte. Each configuration ran with ``--record``, two at a
time on seven cores (a first start of three runs beside the own checks ran
out of memory and was run again)::

    SIGNOFF PASS whitney_gmp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whitney_gmp_1100mhz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whitney_gmp_b_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whitney_gmp_b_1100mhz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 2.2's own checks on the ECO folders (the steps of make signoff's
ECO lists, each alone) passed: eco-check-change-list, eco-check-bad-base,
eco-check-bad-change, eco-check-bad-timing, eco-lef, eco-check-bad-lef,
eco-final-errata and the ten eco-own checks at 1.0 GHz on both layouts,
and clock-report, check-handoff-sdc, check-timing-model and lane-slack at
1.1 GHz (with check-bad-handoff-derate on B). ``--release`` was not run,
and neither was the release run.

Slacks per mode and corner (ps; 2.3's in brackets, run N5)::

    2.0 1.0 GHz  setup func SS/TT/FF  +64.9/+65.4/+64.8  (+64.9/+65.5/+64.9)
                 hold func            +25.2/+16.3/+9.8   (same)   shift +25.2/+16.3/+9.5 (same)
    2.0 1.1 GHz  setup func           +5.7/+21.7/+21.1   (+21.2/+21.8/+21.2)
                 hold func            +23.2/+16.3/+9.8   (same)   shift +25.2/+16.3/+9.5 (same)
    B 1.0 GHz    setup func           +64.8/+63.3/+62.8  (same)
                 hold func            +25.0/+16.5/+10.4  (same)   shift +25.0/+15.4/+9.6 (same)
    B 1.1 GHz    setup func           +0.4/+19.6/+19.1   (+10.7/+19.6/+19.1)
                 hold func            +21.2/+16.5/+10.4  (same)   shift +25.0/+15.4/+9.6 (same)

Other figures, 2.0 and B (1.0 / 1.1 GHz)::

    power                    56.42 / 61.83 mW         55.85 / 61.25 mW
    static IR drop           2.16 / 2.37%             2.09 / 2.30%
    egress window, flow flat SS +51.8 / +8.2 ps       SS +51.5 / +7.8 ps
    tx_clkN duty distortion  10.7 / 10.7 ps (<= 20 / 18.2)   12.8 / 12.8 ps
    throughput, latency      128 / 140.81 Gb/s, 22    128 / 140.81 Gb/s, 22
    mutants (control)        93.3% (95.0%)            93.3% (95.0%)
    lines / branches         99.7 / 98.4% (1.0 GHz), 99.4% lines (1.1 GHz), both layouts
    cells added, removed, moved, resized   0
    nets rerouted            169 (<= 338)             169
    wire length              324,662 um (2.3 323,975) 339,425 um (2.3 338,856)
    spares used              76, 356 left             75, 357 left
    abstract                 size and 424 pins unchanged; M5 and M6 obstructions differ (K2)

The 1.1 GHz grades meet by less than in 2.3: the acc paths, now laid on M1
to M4 through the same spares, are the worst at SS (2.0: from
u_ingress.m_word[6] to acc[3], +5.7 ps; B: from cm_current[5] to acc[5],
+0.4 ps).

Open
====

* At 1.1 GHz the changed acc paths meet by 5.7 ps (2.0) and 0.4 ps (B) in
  the sign-off; the flow's own extraction reads them 22.2 and 32.3 ps
  short. No change list tried passes the change stage at 909 ps with more
  room (K3).
* 8 nets (5 on 2.0, 4 of them across the macro column; 3 on B) take V4 to
  M6 and stand under the frozen item's except: misses of the four-mask
  aim. The abstracts' obstructions on M5 and M6 differ by them.
* The router laid again the kept wiring below V4 of 14 nets on 2.0 and 4
  on B (tie nets whose kept M2 lay over moved pins, and 7 branch nets on
  2.0, by a few nm2 to 0.16 um2 each, reports/keep_moved.txt); their
  masks are M1 to M4, but the plan asks for their old wiring kept.
* ``--release`` and the release run (make signoff on a clean checkout)
  have not been run on 2.3.1.
