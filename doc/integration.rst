.. ============================================================================
.. integration.rst    Whitney-GMP integration notes for the chip
.. ============================================================================

===============================
Whitney-GMP integration notes
===============================

.. sectnum::

Block
=====

Whitney-GMP is the through-mode GMP monitor and error injector of one 100G
test port. It is built as one flat level, whitney_gmp, in ASAP7, and from
release 2.0 one layout serves two speed grades, core_clk at 1.0 GHz and at
1.1 GHz (section Speed grades). The chip holds two instances of it, one for
each port. The two instances
are identical and share no signal. Each takes its port's ingress lanes on the
west edge, drives its port's egress lanes on the east edge, and has its own
AXI4-Lite port, clocks, resets, trigger and scan pins on the north edge. The
south edge has no pins. The ports and the register map are given in the
Whitney-GMP interface document.

Release 1.2 is a re-spin of the block from its RTL on the outline and pin
plan of release 1.1. It keeps 1.1's function, with the schedule loop end
(SCHED_END) now part of the RTL, and lowers the power. Its ports, pins, pin
order, outline, die and macro places are those of 1.1. Release 1.2.1
changes no design file: the sign-off command's frozen check holds the final
DEF's ports, pins with their shapes and order, die and core, and the places
of the 15 macros to a plan taken from 1.1's final DEF, and the layout's pin
plan check holds its 1,792 rows and 32 track lines to the same plan. The 424
pins of the LEF abstract equal those of 1.1's LEF. The chip's floorplan, pin
plan and power plan need no change. The following changes concern the chip
team.

* The clock pins of the capture, schedule and history macros are gated.
  Seven clock gates drive fourteen SRAM clock pins, each through a BUFx12
  between its macros' pins, and each gate is hung on the tree ahead of the
  registers as the free SRAM pins are. The delay line's six clock pins stay
  on the free clock. The Whitney-GMP specification (section Macro clocks)
  gives the gates and their enables.
* The core holds 432 spare cells in 36 clusters on a 6 x 6 grid, for later
  metal-only changes. Their instance names begin with spare\_, their inputs
  are tied low through the clusters' own TIELOx1 cells and their outputs are
  open. They are fixed, hold no flop and lie in no scan chain and on no
  clock tree. Netlist and layout checks at the chip will find them as cells
  with open outputs.
* The scan chains are reordered by clock arrival once the clock trees are
  built. Chains, scan ports and clock domains are those of 1.1, but the
  order of the flops and the head and tail of each chain differ
  (`Scan`_). Any chip-level scan pattern must be generated again from the
  netlist of 1.2.
* The layout is new, so the LEF obstructions, the netlist, the SPEF, the
  reference registers of the SDC views and the Liberty views are new
  (`Views`_).

Release 1.3 is a metal-only ECO on release 1.2.1. It changes nothing at
the pins or in the floorplan. Ports, pins and their order, the outline,
every cell with its place (fill and spares included) and every shape from
V4 up are those of 1.2.1, as the sign-off command's frozen check shows, and
28 spare gates are joined to the logic by new wiring on M1 to M4. The new
masks fit only wafers made with release 1.2's base layers (final DEF MD5
fb3807edde114c00eeea6ba6ce2181e2), which the build checks before the
change. The changes concern software. Event code 63 at TRIGGER[5:0] and
TRIGGER[13:8] fires on any applied injection, and PARAM[19:16] reads 1, the
revision, where 1.2.1 reads 0 (Whitney-GMP interface document). The LEF
abstract and pins are unchanged. The netlist, SPEF, SDC views and Liberty
views are rebuilt from the ECO's database, and the lane slacks by port lie
within 0.2 ps of 1.2.1's. The chip's scan patterns need no change, since
no flop was added and the chains are those of 1.2.

Release 1.1 added SCHED_END to release 1.0 as an ECO on 1.0's routed
database, with 1.0's pins and placement.

Releases 1.2 and 1.1 are compared below. The figures of 1.2 come from
sign-off run F9 (commit 587825c), whose final DEF the release run R6 of
commit ab140b3 rebuilt to the same MD5. Those of 1.1 come from its release run R5 (commit 374c2c6).
Utilization by the plan's definition is that of the layout measures, and
the hold cells are those of the hold-buffer count, each on the final
database of the same run. The outline was fixed at RTL freeze.

==================== ===================================== =====================================
Item                 Release 1.2                           Release 1.1
==================== ===================================== =====================================
Die                  193.482 x 149.85 um (28,993.3 um2)    the same
Core                 189.162 x 145.53 um (27,528.7 um2),   the same
                     2.16 um from the die edge
Synthesized cells    38,469 (38,466 without buffers and    the netlist of 1.0 with the ECO's
                     ties)                                 118 cells (38,399 in a synthesis of
                                                           the patched RTL, for the proof only)
Placed cells         42,483, of which 432 are spare cells  43,409
Registers            9,425, of which 4,590 are clocked     9,425, of which 4,590 are clocked
                     through 169 clock gates               through 169 clock gates
SRAM clock gates     7, for 14 of the 20 SRAM clock pins   none
Hold cells           546, none on an egress path           1,643, none on an egress path
SRAM macros          15 (capture 8, schedule 2, history    the same
                     2, delay line 3)
Cell area            6,856.1 um2 without fill, tap and     6,843.9 um2
                     decap (spare cells 37.8 um2)
Macro area           7,188.4 um2                           7,188.4 um2
Utilization          51.0% by the plan's definition,       51.0% and 51.5%
                     51.5% as the sign-off command counts
Power, workload      56.4 mW at TT, an estimate            91.3 mW
Power, capture armed 54.0 mW at TT, an estimate            not measured
Static IR drop       2.28% (VDD) and 2.60% (VSS) of        2.29% (VDD) and 2.61% (VSS)
                     0.70 V, an estimate
Wire                 333,284 um on M2 to M7, 437,633 vias  318,505 um, 436,288 vias
Violations           0 DRC (sign-off deck), 0 router       the same
Signal layers        M2 to M7                              the same
Lane pins            M4 at 0.384 um pitch, west and east   the same
North pins           M5 at 0.48 um pitch                   the same
Supply pins          VDD and VSS straps on M7              the same
==================== ===================================== =====================================

The power and the IR drop rest on the typical-only SRAM views and are
estimates (`Power`_). The hold cells of both releases are listed below by
cause, as the hold-buffer count gives them.

==================== ============ ============
Cause                Release 1.2  Release 1.1
==================== ============ ============
SRAM inputs          0            306
rx crossings         148          74
Scan links           30           881
Egress               0            0
Other                368          382
Total                546          1,643
==================== ============ ============

In release 1.2 no SRAM input needs a hold cell. The gated macro clock pins
reach the macros 48.4 to 60.8 ps ahead of their clock's register mean at SS
(clock report of F9). The scan link cells fell with the new chain order.

Speed grades
============

Release 2.0 is a re-spin from the RTL with release 1.3's function, on 1.3's
die, pins, pin order and macro places, so it drops into the chip's
floorplan unchanged. Parts are sorted by speed at test. One layout is
signed off at the mission grade (1.0 GHz) and at the fast grade (1.1 GHz),
and each grade has its own hand-off constraints and Liberty views. The
netlist, SPEF, LEF and GDS are the same for both. The chip must hold the
figures below at the pins of each instance, for the grade of the part.

=============================== ======================== ========================
Figure                          1.0 GHz                  1.1 GHz
=============================== ======================== ========================
core_clk, rx_clkN period        1.000 ns                 0.909 ns
axi_clk period                  2.000 ns                 1.818 ns
core_clk duty cycle             48 to 52%                48 to 52%
rx_clkN after core_clk          150 to 450 ps            150 to 450 ps
rx data after rx_clkN           120 to 450 ps            120 to 450 ps
tx data around tx_clkN          380 ps either side       380 ps either side
tx_clkN high time at the pin    at least 46.8%           at least 46.8%
AXI and trigger budgets         900 ps and 450 ps        900 ps and 450 ps
Other func ports                500 ps                   455 ps
Reset pins into synchronizers   1.000 ns                 0.909 ns
Workload power (estimate)       56.4 mW                  61.8 mW
Static IR drop in the block     2.16% (VSS)              2.37% (VSS)
Egress timing at the chip       Liberty view or flat     flat only
=============================== ======================== ========================

At 1.1 GHz the egress lanes must be timed flat, from the hand-off netlist
and SPEF with the grade's SDC of the corner. The Liberty views of the grade
read the egress window 11.8 ps (setup) and 11.9 ps (hold) short at SS,
because an arc cannot carry the clock reconvergence credit on the core_clk
tree that tx_clkN shares with the lane's flops, while flat timing meets it
with +8.2 and +10.6 ps. Every other port may be timed by the views at
either grade. The lane timing data sheet gives each lane's margins by
grade, corner and analysis, and the tx_clkN duty-cycle figures.

The views of each grade carry its name: whitney_gmp_MODE_CORNER.sdc and
.lib for 1.0 GHz, and whitney_gmp_1100mhz_MODE_CORNER.sdc and .lib for
1.1 GHz, for the modes func and shift at SS, TT and FF. A 1.1 GHz file
holds the grade's periods and budgets and must not be used for a 1.0 GHz
part, nor the reverse. The shift views of both grades time scan shift at
10 ns and differ only in their names and headers. The grade's IR drop takes 1.65 mW for
each SRAM macro, 1.5 mW scaled with the clock.

The figures of release 2.0 are those of run G2 (commit 40e7517), whose
sign-offs ended SIGNOFF PASS at both grades. The sections below describe
the views and the figures of release 1.2, which release 2.0 keeps in
structure, and the release note names the run that rebuilt 2.0's views.

Pins
====

Clocks
------

The chip must hold the clock relations below at the pins of each instance.
The constraints of the block assume them, and the block has no means of
checking them.

=========== ========= ======================================================================
Clock       Period    Relation at the pins
=========== ========= ======================================================================
core_clk    T         duty cycle 48 to 52%
rx_clkN     T         rising edge 150 to 450 ps after a rising edge of core_clk
axi_clk     2T        core_clk / 2, rising edge within 20 ps of a rising edge of core_clk
tx_clkN     T         output, core_clk inverted and forwarded with the lane
=========== ========= ======================================================================

T is 1.0 ns for the 1.0 GHz grade and 0.909 ns for the 1.1 GHz grade.

The rx window is the phase range that the rx_clkN to core_clk crossing is
timed for. The 20 ps on axi_clk is the pin skew that the axi_clk to core_clk
crossings are timed for. The duty-cycle limit matters to the egress only,
because the rising edge of tx_clkN is the falling edge of core_clk. The
derivation of these limits is given in the Whitney-GMP specification,
section Clocks and constraints. The lane windows and their measured margins
are given in the Whitney-GMP lane timing data sheet.

Modes
-----

In functional mode scan_en and scan_mode must be held at 0. In scan shift
both are 1, and every clock, rx_clk0, rx_clk1 and axi_clk included, runs at
a period of 10 ns with its rising edges aligned at the pins.

Resets
------

core_rst_n and axi_rst_n are asynchronous and active low at the pins. Each
enters a two-stage synchronizer in its own clock domain and then acts as a
synchronous reset, because no register of the block has an asynchronous
reset. The resets are listed below.

=========== ========= =============== ===========================================
Pin         Domain    Minimum pulse   Timing at the pin
=========== ========= =============== ===========================================
core_rst_n  core_clk  2 periods, 2 ns 1.0 ns to the first stage, no hold relation
axi_rst_n   axi_clk   2 periods, 4 ns 1.0 ns to the first stage, no hold relation
=========== ========= =============== ===========================================

The chip must sequence the resets as follows.

* A reset's clock must run while the reset is low and for at least two of
  its periods after it rises. The internal reset starts two edges after the
  pin falls and ends two edges after it rises.
* At power-up both resets must be applied with core_clk and axi_clk
  running. Either can later be applied alone.
* After core_rst_n rises, core-side AXI accesses complete with SLVERR until
  the control side has seen the core reset end, which takes up to 6 axi_clk
  cycles (12 ns). The chip should start its first core-side access after
  that.
* tx_clkN runs during either reset, so the FEC keeps its clock.

The effects of each reset applied alone are listed below, as the
Whitney-GMP specification (section Resets) gives them.

=========== ====================================================================================
Reset       Effect when applied alone
=========== ====================================================================================
core        tx_validN and tx_frameN are low until the first word captured after the reset
            leaves, 22 cycles after its capture. Injection stops, and the flip table,
            counters, injection counts, capture state and history pointer are cleared. The
            schedule, capture and history memories keep their contents. Frame position,
            block lock and Cm are found again from the stream. AXI accesses to core
            registers complete with SLVERR, and history reads are served.
axi         The AXI slave and the handshake are cleared and the port accepts nothing while
            the reset lasts. The through path, counters, capture and configuration are not
            touched.
=========== ====================================================================================

The outcome of accesses around a reset is given in the Whitney-GMP
interface document, section Resets and accesses.

Views
=====

Views handed over
-----------------

The views are made from the final database of the layout by ``make gds``
and ``make views``, and are written to build/final and build/views. Each
SDC and Liberty view serves one mode at one corner (SS is 0.63 V and 100 C).
The views of release 1.2 described here are those of sign-off run F9
(commit 587825c). The release run R6 built them again from a clean
checkout of commit ab140b3, from the same final DEF. Against 1.1's views, the LEF keeps every pin and supply strap and
differs in its obstructions, and the netlist, SPEF, SDC reference registers
and Liberty views are those of the new layout. The Liberty views were not
compared with 1.1's value by value.

Release 1.1's views are made by the same steps from the ECO's final
database (``make eco-final`` at commit 374c2c6), with the same names in
build/eco/final and build/eco/views, and those handed over are the views
that release run R5 built from a clean checkout. The views are listed
below.

=========== ============================ ==================================================================
View        File                         Content and use
=========== ============================ ==================================================================
GDS         whitney_gmp.gds              cells from the kit's GDS, SRAM masters as empty cells
LEF         whitney_gmp.lef              abstract for the chip's floorplan, M7 supply straps as pins, bands open
Netlist     whitney_gmp.v                routed netlist without taps and fillers, for flat timing
SPEF        whitney_gmp.spef             parasitics of the routed database, for flat timing
SDC         whitney_gmp_func_SS.sdc      functional constraints for flat timing at SS
SDC         whitney_gmp_func_TT.sdc      functional constraints for flat timing at TT
SDC         whitney_gmp_func_FF.sdc      functional constraints for flat timing at FF
SDC         whitney_gmp_shift_SS.sdc     scan shift constraints for flat timing at SS
SDC         whitney_gmp_shift_TT.sdc     scan shift constraints for flat timing at TT
SDC         whitney_gmp_shift_FF.sdc     scan shift constraints for flat timing at FF
Liberty     whitney_gmp_func_SS.lib      timing model in functional mode at SS
Liberty     whitney_gmp_func_TT.lib      timing model in functional mode at TT
Liberty     whitney_gmp_func_FF.lib      timing model in functional mode at FF
Liberty     whitney_gmp_shift_SS.lib     timing model in scan shift at SS
Liberty     whitney_gmp_shift_TT.lib     timing model in scan shift at TT
Liberty     whitney_gmp_shift_FF.lib     timing model in scan shift at FF
=========== ============================ ==================================================================

An SDC file must be used only at its own corner, because its port delays
count from a register that was chosen at that corner. The SRAM macros of the
kit have no layout, so their cells in the GDS are empty and must be filled
from the SRAM's own layout at chip assembly.

The shift views are handed over because the chip's test mode times scan
shift through them. In the functional views scan_mode is held at 0, so
scan_out has no arc, and every clock has its functional waveform.

How the views are built
-----------------------

``make gds`` streams the final DEF through KLayout and fills every standard
cell from the kit's GDS. ``make views`` builds the rest from the final
database, as follows.

* The SDC of each mode and corner is generated from the block's constraints
  on the routed database, in a session of its own with only that corner's
  cell views loaded. Every command is written out with its values and object
  queries, and the comments are carried over. set_driving_cell is left out,
  because the timing model would count that driver into every arc of the
  view. The file sources nothing and uses no procedure, so any timer can
  read it.
* Each port delay that the block's constraints place at a clock's mean
  arrival names, by -reference_pin, the clock pin of the register that the
  constraints find nearest that mean in a session at the same corner. The
  register changes with the corner, and with it the credit for clock
  reconvergence pessimism of the ports launched beside it. On the layout of
  release 1.0 (commit 4f94b08) the SS file timed at FF differs from the
  block's constraints by up to 4.4 ps in functional mode (trig_out) and
  11.6 ps in scan shift (scan_out[3]), which is why each corner has its own
  file. These two figures were taken by timing the SS files at FF in the
  sessions of ``make check-handoff-sdc``, and were not taken again on the
  layout of 1.2. Port delays written as numbers would lose that credit
  altogether.
* The LEF abstract is written in a session that first removes the M7 band
  blockages, which would otherwise be written as obstructions. The session
  is never saved, and it stops with an error if any M7 pin or obstruction of
  the abstract lies inside a band.
* Each Liberty view is written in a session of its own for one mode and one
  corner, with only that corner's cell views loaded, because with several
  corners loaded every view would take the slow clock-to-output. Each reads
  the SDC of the same mode and corner and the SPEF and propagates the
  clocks, so the model carries the block's real clock trees.
* The netlist and the SPEF are copies of the final netlist and of the
  extraction of the routed database.

The reference registers of the views of run F9 (commit 587825c) are listed
below. They are the same in both modes, and the pin is CLK in every case.

=========== ====== ============================================================
Clock       Corner Reference register
=========== ====== ============================================================
core_clk    SS     u_event_counters.g_counter[38].value[43]$_SDFF_PP0_
core_clk    TT     u_event_counters.g_counter[31].value[28]$_SDFF_PP0_
core_clk    FF     u_ingress.m_data[64]$_DFF_P_
axi_clk     SS     u_domain_handshake_axi.request_write_data[0]$_DFFE_PP_
axi_clk     TT     u_domain_handshake_axi.request$_SDFFE_PP0P_
axi_clk     FF     u_domain_handshake_axi.access_read_data[30]$_DFFE_PP_
rx_clk0     SS     u_rx_lane0.capture_data[29]$_DFF_P_
rx_clk0     TT     u_rx_lane0.capture_data[53]$_DFF_P_
rx_clk0     FF     u_rx_lane0.capture_data[53]$_DFF_P_
rx_clk1     SS     u_rx_lane1.capture_data[10]$_DFF_P_
rx_clk1     TT     u_rx_lane1.capture_data[46]$_DFF_P_
rx_clk1     FF     u_rx_lane1.capture_data[49]$_DFF_P_
=========== ====== ============================================================

The SRAM timing views of the kit are typical only and serve every corner, so
every figure of a path through a macro, in any view, is an estimate. The
extraction uses the one set of RC rules of the platform for every corner.

Checks of the views
-------------------

``make check-handoff-sdc`` times the routed netlist with its SPEF once under
the block's constraints and once under the hand-off SDC of the same mode and
corner, with the block's input drivers added back. It does so in each mode
at SS and at FF, one corner a session. The worst setup and hold slack of
every port must agree to within 1 ps.

``make check-timing-model`` times each mode's Liberty view at SS and FF as
the only cell of a wrapper netlist, and the flat routed netlist, both under
the hand-off SDC of that mode and corner with each reference pin replaced by
its arrival. The clock pins are left out. The slack of every other port must
agree to within 5 ps, or else the port must be covered by an entry of the
list of known differences (scripts/timing_model_known.txt). An entry names
the mode, corner, ports and check, gives the cause, and bounds the
difference with its sign at the largest measured value plus 20%. A covered
port within its bound is reported as listed. The check fails on a
difference that no entry covers, on one beyond its bound or of the other
sign, and on an entry that covers no difference over 5 ps.

Both checks fail on a missing port or an unreadable report or list, and
each is seen to refuse a bad input by its ``check-bad-`` target. The hand-off
SDC is spoiled by a trig_in delay moved by 10 ps. The model is spoiled by a
clock-to-output arc of trig_out made about 1 ns slower, and the list by one
bound set below its measured value and one entry for trig_in, which differs
by less than 5 ps. The four targets are steps of ``make signoff``.

The results of ``make check-handoff-sdc`` and ``make check-timing-model`` in
sign-off run F9 (commit 587825c) and in release run R5 (commit 374c2c6) are
listed below, in ps. Both checks passed in both runs. The hand-off SDC
column holds for both releases. The model's columns give the largest
difference outside the list, and the last column the port checks that the
list covers in each session, the same in both runs.

========= ============= =============================== =============================== ========
Session   Hand-off SDC, Liberty view, 1.2 (F9)          Liberty view, 1.1 (R5)          Listed
          largest       largest outside the list        largest outside the list        checks
========= ============= =============================== =============================== ========
func SS   0.0           1.0, axi_wvalid hold            0.7, axi_bready hold            266
func FF   0.0           0.4, axi_awready setup          0.3, axi_rdata[18] setup        266
shift SS  0.0           1.1, scan_out[4] setup          1.0, scan_out[5] setup          0
shift FF  0.0           0.5, scan_out[8] setup          0.5, scan_out[4] setup          0
========= ============= =============================== =============================== ========

Timing at the chip
------------------

whitney_gmp is one flat partition with no hardened block inside, and flat
timing across a hierarchy of levels therefore does not apply to this single
level. The chip times each instance either by its Liberty views or flat,
with the block's netlist and SPEF, the SDC of the corner and the kit's cell
and SRAM views. In the Liberty views tx_clkN is an output with a
negative-unate arc from core_clk, and the tx data, valid and frame outputs
have arcs from the rising edge of core_clk.

The functional Liberty views differ from flat timing on two groups of ports,
which the model check lists. The scan shift views have no such difference.
The chip must allow for both when it times an instance by its views. The
differences measured by ``make check-timing-model`` in run F9 are given
below as the model's slack less the flat block's, in ps.

=============================== ====== ================== ================== =============================================
Ports                           Check  SS                 FF                 Cause
=============================== ====== ================== ================== =============================================
tx_dataN, tx_validN, tx_frameN  setup  -21.0 to -21.3     -12.7 to -13.1     tree shared with tx_clkN, credited flat only
tx_dataN, tx_validN, tx_frameN  hold   -21.3 to -21.4     -12.9 to -13.2     tree shared with tx_clkN, credited flat only
core_rst_n                      setup  +197.4             +118.7             capture insertion in the model's setup arc
axi_rst_n                       setup  +217.1             +126.7             capture insertion in the model's setup arc
=============================== ====== ================== ================== =============================================

In release 1.1 (run R5) the egress differences were -20.1 to -20.4 ps at SS
and -12.2 to -12.6 ps at FF, and the reset differences +199.2 and +216.1 ps
at SS.

* On the egress lanes the flat block credits the clock reconvergence
  pessimism of the tree that the data and tx_clkN share, and no Liberty arc
  can carry that credit. The views are therefore pessimistic there, on
  setup and hold alike.
* On the resets the setup arcs of the views hold the insertion of the
  capture clock, which the set_max_delay -ignore_clock_latency of the
  constraints leaves out of the flat path. The views are therefore
  optimistic there, and the reset pins must be timed flat, or against the
  1.0 ns bound less that insertion.

The egress margin that the chip should plan on is the flow's flat figure,
45.8 ps of setup and 47.3 ps of hold at SS in release 1.2 (51.4 and 49.6 ps
in 1.1). Sign-off run F9 reads 16 to 19 ps more on the same paths at SS
because it credits more reconvergence pessimism across the rise and fall of
the shared tree. The figures and the reason are given in the Whitney-GMP
lane timing data sheet, section Egress lanes.

Scan
====

The block has 16 scan chains, each inside one clock domain and shifting on
that domain's clock. scan_out[i] is scan_mode AND the tail of chain i, so
every scan_out pin is 0 in functional mode. Each scan_out pin is driven by
an output buffer (BUFx4, R) behind its AND gate. The ASAP7 scan flop has
only a QN output, so a chain of an odd number of flops returns its input
inverted. The chains of release 1.2 are listed below from the chain report
of the layout of run F9 (commit 587825c).

======== ========== ======= =====================
Chain    Clock      Flops   scan_out inverted
======== ========== ======= =====================
0        rx_clk0    66      no
1        rx_clk1    66      no
2        axi_clk    185     yes
3 to 14  core_clk   701     yes
15       core_clk   696     no
======== ========== ======= =====================

The chains hold all 9,425 registers. In release 1.1 chains 3 to 11, 13 and
14 held 699 flops, chain 12 held 725 with the ECO's 26 flops, and chain 15
held 694, so the same chains returned their input inverted.

In release 1.2 the chains are stitched by place as before and then
reordered once the clock trees are built, so that each chain follows its
tree's branches and needs few hold cells on its links. Every chain keeps
its clock domain and its scan ports, but the order of its flops and its
head and tail are new. A chip-level scan pattern made for 1.1 will not
shift correctly through 1.2 and must be generated again from the netlist of
1.2. The scan shift test of F9 flushed all 16 chains in simulation of the
final netlist. The heads and tails of F9 are listed below.

===== ========================================================== =======================================================
Chain Head                                                       Tail
===== ========================================================== =======================================================
0     u_rx_lane0.capture_data[21]$_DFF_P_                        u_rx_lane0.capture_data[31]$_DFF_P_
1     u_rx_lane1.capture_data[8]$_DFF_P_                         u_rx_lane1.capture_frame$_DFF_P_
2     u_domain_handshake_axi.access_done$_DFF_P_                 u_domain_handshake_axi.request_write_data[20]$_DFFE_PP_
3     u_eth_fcs_check.e2_state[15]$_DFF_P_                       u_eth_fcs_check.e2_state[13]$_DFF_P_
4     u_rx_lane0.lane_data[25]$_DFF_P_                           u_eth_fcs_check.crc[20]$_SDFFE_PP1P_
5     u_ingress.m_data[107]$_DFF_P_                              u_pcs_block_sync.b_next_tag[3]$_DFF_P_
6     u_error_injector.flip_table_bit[163]$_DFFE_PP_             u_client_compactor.pack_second[30]$_DFF_P_
7     u_delay_line.in_data[115]$_DFF_P_                          u_gmp_positions.p_client[1]$_SDFF_PP0_
8     u_delay_line.in_data[92]$_DFF_P_                           u_counter_history.frames_counted[15]$_SDFFE_PP0P_
9     u_domain_handshake_core.access_write_data[10]$_SDFFE_PP0P_ u_core_registers.access_read_data[11]$_SDFFE_PP0P_
10    u_event_counters.trig_out$_SDFF_PP0_                       u_frame_capture.post_remaining[4]$_SDFFE_PP0P_
11    u_event_counters.selected_count_q[55]$_SDFF_PP0_           u_error_injector.fcs_enable[0]$_DFFE_PP_
12    u_event_counters.selected_count_q[8]$_SDFF_PP0_            u_error_injector.frame_index[4]$_DFFE_PP_
13    u_event_counters.selected_count_q[9]$_SDFF_PP0_            u_frame_capture.g_pair[3].write_enable_q$_SDFF_PP0_
14    u_delay_line.d_data[103]$_DFF_P_                           u_delay_line.d_data[46]$_DFF_P_
15    u_delay_line.d_data[69]$_DFF_P_                            u_delay_line.d_data[70]$_DFF_P_
===== ========================================================== =======================================================

Every chain begins and ends on a flop that no clock gate drives, because
the head and the tail are timed to the scan ports. The clock report of F9
finds them within 13.3 ps of their clock's register mean at SS and 11.2 ps
at FF, against 25 ps for a port register. In shift the tester's scan_in and
scan_out timing is 4.0 ns either side of the chain's clock, as the
Whitney-GMP specification (section Port budgets) gives. The smallest hold
slack of the block in shift, 10.1 ps at FF in run F9, is that of scan_in[2]
into the head of chain 2.

The shift constraints time the paths from the rx capture flops to the
core_clk lane registers for setup only. In shift they end on D pins that the
scan mux ignores, and the rx trees are about 170 ps shorter than core_clk's.
A capture cycle with all clocks aligned at the pins would therefore race on
these paths. A tester must pulse rx_clkN and core_clk in separate capture
cycles, or mask the lane registers.

Power
=====

The supply pins are the M7 straps of the grid. There are 12 VDD and 12 VSS
straps, 0.544 um wide at a pitch of 10.8 um, each over the full height of
the core and every one outside the M7 bands. The chip's grid connects to
them from above.

The grid of the block is sized for a static drop of at most 3% per rail
(21 mV of 0.70 V at the typical corner) inside this level, with 1.5 mW
assumed for each of the 15 SRAM macros. The sizing is derived in the
Whitney-GMP specification, section Power grid. The grid and the straps of
release 1.2 are those of 1.1. The static drop measured by sign-off run F9
(commit 587825c) with the supplies ideal at the M7 straps is listed below,
with that of release run R5 beside it.

====== ========== ========== ============================================ ==========================
Rail   Drop       Of 0.70 V  Worst point (um)                             Release 1.1 (R5)
====== ========== ========== ============================================ ==========================
VDD    15.9 mV    2.28%      u_delay_line.g_bank[1], (115.684, 96.096)    16.0 mV, 2.29%
VSS    18.2 mV    2.60%      u_delay_line.g_bank[2], (115.684, 112.128)   18.3 mV, 2.61%
====== ========== ========== ============================================ ==========================

The drop is that of the workload test. The chip's own drop down to the M7
straps adds to it, and the chip must keep the two together within its own
limit.

The power is given for two runs of the testbench, both at TT in functional
mode on the final database of F9. The workload figure is that of the
sign-off command's power check on the workload test (19.8 us of activity).
The capture-armed figure comes from ``make power-capture``, which runs the
same power check alone with the activity of the testbench's capture test
(``+test=capture +rx_phase0=200 +rx_phase1=400 +axi_delay=120``, 141.9 us),
in which the capture store is armed, triggered and read back. The split
below is the one that the sign-off command reports, in mW.

======================= ================ ================ ================
Group                   1.2, workload    1.2, capture     1.1, workload
                        (F9)             armed (F9)       (R5)
======================= ================ ================ ================
Clock                   3.58             3.33             3.58
Sequential              8.97             7.78             8.88
Combinational           3.02             1.71             3.05
Macro                   40.81            41.13            75.75
Total                   56.38            53.95            91.26
Internal                26.60            25.51            61.42
Switching               5.31             3.98             5.37
Leakage                 1.97             1.97             1.97
Macros, fixed 1.5 mW    22.50            22.50            22.50
======================= ================ ================ ================

The first four groups add up to the total. The internal, switching and
leakage powers cover what the cell and SRAM Liberty views give, and the
1.5 mW per macro that the sign-off limits add for the 15 macros (22.5 mW)
stands outside them, so these three and the fixed 22.5 mW add up to the
total. Gating the macro clocks takes the macros from 75.75 to 40.81 mW on
the workload. With the capture store armed the macros draw 0.3 mW more,
and the cells draw less than on the workload. No capture-armed figure was
measured for release 1.1.

Every figure of this section is an estimate. The SRAM views of the kit are
typical only and give the macros' power only as far as their Liberty
states it, and the activity comes from a simulation without cell delays,
so glitch power is left out.

M7 bands
========

Three vertical bands of M7 are kept free of every shape of the block, for the
other port's SerDes-to-FEC buses. They run over the full height of the block.
Each is one ninth of the core width wide and centred at one sixth, one half
and five sixths of the core width. The bands of the final DEF of run F9
(commit 587825c), which are those of release 1.1, are listed below with x
measured from the die's west edge.

====== ============ ================== =========
Band   Centre       x (um)             Width
====== ============ ================== =========
1      1/6 of core  23.18 to 44.20     21.02 um
2      1/2 of core  86.23 to 107.25    21.02 um
3      5/6 of core  149.28 to 170.30   21.02 um
====== ============ ================== =========

The layout measures of the final database of F9 find all three band
blockages and no pin, wire or supply strap in a band. The LEF abstract of
F9 has no pin or obstruction on M7 inside these ranges. Its nearest M7
shapes leave 23.07 to 45.12, 86.11 to 107.84 and 149.15 to 170.43 um open
(22.43 to 44.48, 86.11 to 107.46 and 149.15 to 170.43 um in release 1.1).
The block's signals below M7 cross under the bands on M2 to M6.

Derivative B
============

Derivative B (release 2.1) holds the capture store in four 256 x 128 SRAMs
in place of eight 256 x 64 (Whitney-GMP specification, section Derivative
B) and drops into release 2.0's slot: the same outline (193.482 x 149.85
um), pins, pin shapes and pin order, proved against 2.0's plan by the
sign-off command's frozen items in B's configuration. B's LEF has 2.0's
size and its 424 pins with the same shapes, the M7 supply straps included,
compared pin by pin at commit 031c435; only the obstructions differ. Its
function, registers, latency and clocks are 2.0's, so the chip's
constraints, drivers and software serve both.

Both variants carry the cell name whitney_gmp in their GDS, LEF, netlist
and Liberty views, so a chip holds one of them, never both. From release
2.2 one layout of B is signed off at 1.0 GHz (level whitney_gmp_b) and at
1.1 GHz (level whitney_gmp_b_1100mhz), as 2.0 is. Its views are built by
``make gds views VARIANT=b`` and ``make views VARIANT=b
GRADE=whitney_gmp_b_1100mhz`` into build/b/final and build/b/views. The
GDS, LEF, netlist and SPEF serve both grades and carry the 1.0 GHz level's
name; the constraints and Liberty views of each grade carry that grade's
level name (GRADE below):

=========== ========================================= ==========================================
View        File                                      Content and use
=========== ========================================= ==========================================
GDS         whitney_gmp_b.gds                         as 2.0's, four capture SRAMs as empty cells
LEF         whitney_gmp_b.lef                         abstract, 2.0's pins and supply straps
Netlist     whitney_gmp_b.v                           routed netlist, for flat timing
SPEF        whitney_gmp_b.spef                        parasitics of the routed database
SDC         GRADE_MODE_CORNER.sdc                     func and shift at SS, TT and FF
Liberty     GRADE_MODE_CORNER.lib                     func and shift at SS, TT and FF
=========== ========================================= ==========================================

The views are built and checked as 2.0's (sections How the views are built
and Checks of the views), each SDC and Liberty view in a session of its
own corner. The hand-off constraints derate every macro master that the
netlist instantiates by 10% either way, fakeram_256x128 among them, and
the check of the hand-off constraints fails on a master without it. At
chip assembly the four fakeram_256x128 cells are filled from the SRAM's own
layout. A chip's IR-drop analysis takes 3.0 mW for each of them at 1.0 GHz,
the power of the two 256 x 64 that each replaces, and 3.3 mW at 1.1 GHz,
with 1.65 mW for each other macro. At 1.1 GHz B's Liberty views read the
egress window about 23 ps short at SS, as 2.0's do, and the chip times B's
egress lanes flat from the netlist and SPEF (lane timing data sheet,
section Derivative B at 1.1 GHz). B's Liberty view check lists one more
known difference than 2.0's: the hold arc from axi_arvalid reads 5.5 ps
less slack than the flat block at SS, on the safe side.

Release 2.3
===========

Release 2.3 is a metal-only change of the routed layouts of 2.0 and B
(Whitney-GMP specification, section Errata). Every cell of 2.2 keeps its
master, place and orientation, fill included, and the outline, pins, pin
shapes and pin order are 2.2's, proved by the frozen items of the four ECO
configurations. Each view is built anew from the ECO's database by the
same targets in build/eco and build/b/eco, and the table gives what changes
against 2.2's.

=========== ============================================================================
View        Change against release 2.2
=========== ============================================================================
GDS         wires and vias of 169 nets on M2 to M7 (2.0) and M2 to M6 (B)
LEF         size, pins and pin shapes unchanged; obstructions on the changed layers
Netlist     76 (2.0) and 75 (B) spare gates joined; no cell added or removed
SPEF        the changed nets
SDC         unchanged in form; port budgets follow the routed tree, which is 2.2's
Liberty     arcs of the same ports; the mended registers' internal paths only
=========== ============================================================================

The abstracts were compared by ``make eco-lef``, which checks the size and
every pin block of the ECO's LEF against 2.2's and reports the obstructions
by layer. The layers from V7 up on 2.0 and from V6 up on B are 2.2's.

The hold arc from axi_arvalid in B's Liberty view at SS reads 5.5 ps less
slack than the flat block, on the ECO's view as on 2.2's (the known
differences of B's view check). On the ECO's view of B at 1.0 GHz the flat
block's worst hold path from the port ends at
u_axi_lite_slave.address_q[0]: 102.0 ps of data path through the input
buffer and two AO32, against a clock arrival of 266.1 ps at the register
and a hold time of 7.0 ps, so the flat check equals a hold constraint of
171.1 ps at the port. The view's hold_rising arc gives 176.6 ps for a
falling input at zero transition on both pins, an entry of its table and
not an interpolation. The same register holds both the latest capture
clock and the shortest data path among the 58 registers that axi_arvalid
reaches, so the difference does not come from the view merging the
registers' paths, and no clock reconvergence credit enters either check.
The cause was not found from the two reports and the view. Not read: the
view's own characterization session, in which axi_clk's six delay buffers
ahead of B's tree were timed.

Release 2.3.1
=============

Release 2.3.1 (signed off, not yet released) lays 2.3's change on 2.2's
layouts again, keeping the touched nets' wiring. Cells, outline, pins, pin
shapes and pin order are 2.2's, as in 2.3, and the frozen items keep V4 to
M9 but for 5 (2.0) and 3 (B) nets (run K5). Against 2.3's views:

=========== ============================================================================
View        Change against release 2.3
=========== ============================================================================
GDS         M1 to M4 and V1 to V3 change; V4 to M6 on the 8 nets under except only
LEF         size, pins and pin shapes as 2.2's; obstructions on M5 and M6 differ from
            2.2's by the nets under except (2.0: 2 gone and 1 new shape on M5, 6 and 3
            on M6; B: 2 and 5 on M5, 30 and 21 on M6)
Netlist     the same spare gates joined as in 2.3
SPEF        the touched nets, with their kept wiring and stubs
SDC         unchanged in form
Liberty     arcs of the same ports; the mended registers' internal paths only
=========== ============================================================================

Revision 3
==========

Revision 3 (signed off, not released) builds 2.0 and B anew from the RTL
that holds all three mends (PARAM[19:16] reads 3). Ports, pins with their
shapes and order, die, core and macro places are 2.2's, which the frozen
check holds; every cell and wire is new (run P4).

=========== ============================================================================
View        Change against release 2.2
=========== ============================================================================
GDS         every layer of the core: a new placement, clock trees and routing
LEF         size, pins and pin shapes as 2.2's; obstructions follow the new routing
Netlist     the RTL of revision 3, synthesized and laid out anew
SPEF        new
SDC         unchanged in form
Liberty     arcs of the same ports, with the new layout's delays; B's views now
            differ from its flat block within the shared list of known differences
=========== ============================================================================

The rx trees have two levels, with insertion at SS of 80.9 and 81.8 ps on
2.0 and 76.9 and 80.9 ps on B (clock report, P4), within the 100 ps that
the ingress timing allows; the ingress hold in the flow's flat timing is
+77.1 ps at SS and +87.9 ps at FF on 2.0, +82.7 and +90.0 ps on B.

Figures not measured
====================

The following are not measured on the layout of release 1.2, and the chip
must not take them as known.

* The duty cycle of tx_clkN at the pins is measured by no run.
* The TT views are written but not checked. The hand-off SDC and model
  checks compare SS and FF only.
* The difference between an SS file timed at FF and the block's own
  constraints (`How the views are built`_) was measured on release 1.0
  only.
* No chip-level run has timed the block by its views, so the reconvergence
  credit that the chip's timer takes on the egress is not known.
* Power, IR drop and every path through a macro rest on the typical-only
  SRAM views. The IR drop is static, with the supplies ideal at the M7
  straps. The capture-armed power of release 1.1 was not measured.
* The DRC deck of sign-off ran on 60 of the die's 300 windows. The kit has
  no LVS deck, so sign-off traced the GDS's metal and vias to the cells'
  pins and extracted no device.
