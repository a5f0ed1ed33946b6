.. ============================================================================
.. design_review.rst    Findings of the design review and their cover
.. ============================================================================

=========================
Whitney-GMP design review
=========================

.. sectnum::

Findings
========

Findings R1 to R9 came from a review of the architecture before design work,
and each was shown by a failing case. C1 to C5 are hazards of the design
itself that the specification settles. G1 to G6 came from a review of the
first full pass (sign-off run F3), and A1 to A4 from the review of the
amendment that answers it. E1 to E5 came from the review of the schedule
loop end, the ECO that makes release 1.1, P1 to P6 from the review of the
power and area re-spin that makes release 1.2, T1 to T5 from the review
of the frozen start of release 1.2.1 and the metal-only ECO that makes
release 1.3, and H1 to H4 from the review of the 1.1 GHz speed grade of
release 2.0, D1 to D5 from the review of derivative B (release 2.1),
S1 to S5 from the review of B's 1.1 GHz grade on rows that fill its core
(release 2.2), U1 and U2 from the review of the metal-only ECO that
mends the Cm after an early marker (release 2.3), and W1 to W5 from the
review of that mend laid on four metal masks (release 2.3.1, signed off
but not yet released: the state of each fix is in its row).
Every finding is listed below with its fix and
the test or run that covers it. Bench runs are named by the testbench's
+test option, and flow runs by their name in the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Group 1 is stuff in every frame, and group 96 too when Cm is 188. A
       block whose header lies in the last client half of row 3 gets its
       type byte 7 words later, so its decision comes 19 cycles after lane
       merge against a 16-cycle deadline, and 35 with a 16-cycle valid gap.
     - high
     - A schedule entry names the k-th eligible target of a class. A target
       decided too late is skipped for the next one, half-words carry their
       stamp, and only applied injections are counted.
     - +test=inject and +test=gapped, with sync-header and FCS targets at the
       row 3 to 0 and row 1 to 2 boundaries, with and without a 16-cycle
       valid gap, checking the applied and playback counts.
   * - R2
     - A frame ends with a terminate in block b, and the idle block b+1 gets
       an invalid header. IEEE 802.3 clause 82 accepts a terminate only
       before a control or start block, so the frame is counted as errored
       as well as the header.
     - medium
     - A sync-header target is an idle block whose previous block is not a
       terminate and whose next block is not a start.
     - +test=playback, checking that exactly one counter moves by one for
       each applied injection of every class.
   * - R3
     - At the ODU4 rate 82% of cycles carry a word. Written in every cycle,
       1,024 entries hold about 838 words, 118 short of a frame, and idle
       entries cannot be told from data.
     - medium
     - Only valid words are stored, the post-trigger length is counted in
       words, and the trigger's entry and frame position are recorded.
     - +test=capture with gapped valid, reading back a whole frame around
       the trigger.
   * - R4
     - A write that arms capture toggles the request, and core_rst_n falls.
       The core clears its copy while the control side answers SLVERR, and
       after the reset the core sees the request and arms capture. An axi
       reset alone makes the core run a request nobody issued, and a
       one-cycle core reset on an odd core edge is never seen by axi_clk.
     - high
     - Four-phase handshake of levels, cleared on both sides while either
       domain is in reset. Each reset reaches the other domain as a level of
       at least two axi_clk periods, a cancelled access completes with
       SLVERR, and the core acts only on a request first seen low.
     - +test=resets: each reset alone with an access in flight, a one-cycle
       core reset on both core_clk phases, and an access in the first cycle
       after each reset ends.
   * - R5
     - Software writes the low half of entry e, the injector fetches e at
       the frame start, and software then writes the high half. The frame
       runs half old and half new, and injects an error neither entry names.
     - medium
     - The low half is staged, and both halves are written together on the
       high-half write, after a fetch of the same cycle.
     - +test=schedule, rewriting an entry in the cycles around its fetch,
       and +test=registers for the read-back of both halves.
   * - R6
     - At SS with 350 ps of insertion and 5% OCV on the whole shared tree,
       the data pay clock-to-QN and an output buffer (162 ps) and the clock
       an inverter and a buffer (75 ps). Setup slack is -25 ps, while hold
       has +115 ps at FF.
     - high
     - The forwarded clock is delayed after its inverter by cells that match
       the data's clock-to-output and output buffer (about 65 ps at SS), and
       the window budget takes 10% of the shared insertion.
     - The tx port report at SS and FF in the sign-off timing run, and the
       measured window of each lane in the lane data sheet.
   * - R7
     - Sign-off holds port registers within 30 ps of their clock's mean
       arrival. An 80 ps core skew lets a trigger register sit 70 ps from
       the tx flops, and chain tails that drive scan_out in func are spread
       over the whole tree.
     - medium
     - Every core_clk, axi_clk and rx port register is held within 25 ps of
       its clock's mean at SS and FF by balanced leaves. scan_out is gated by
       scan_mode.
     - The clock report on the routed database, which lists port registers
       against their mean, and the sign-off clocks check.
   * - R8
     - The kit was taken to ship no Liberty for fakeregfile_128x64 and
       fakeregfile_32x46, and views were to be derived from single-port
       macros of other sizes (16.72 x 21.6 and 6.08 x 11.2 um against
       8.36 x 33.6 and 6.08 x 16.8 um).
     - low
     - The kit's LEF and two-clock Liberty are used. Only the simulation
       models are written, with the LEF's pins and a correct masked write.
     - The sign-off macros check (LEF, Liberty and model pins agree), and
       +test=workload on the RTL with these models.
   * - R9
     - The cells limit of 100,000 lets synthesis pass at twice the
       50,000-cell estimate.
     - low
     - No change. The limit is a ceiling on synthesis output, set at twice
       the estimate because synthesis settings alone move the count by about
       half. The size itself is held by setting N_COUNTERS within 24 to 48
       to come nearest 50,000 placed cells.
     - The size report of the first synthesis and of each layout, in the
       run records.
   * - C1
     - A half held in the compactor or gearbox across a valid gap of more
       than 32 cycles keeps an entry number that a newer word has taken, so
       a late flip would invert a bit of the wrong word.
     - high
     - Each half carries a 6-bit stamp and an expired flag, which every
       stall register sets once the age exceeds 16. The injector skips
       expired targets and any older than 16 cycles.
     - +test=case on c03_rowgap_inject (late targets up to 36 cycles old
       skipped at row gaps), c08_every_inject and c09_burst_inject (a target
       of age 16 applied, one of age 17 skipped), compared bit for bit with
       the model, and the injector's assertion that every flip is written
       within the deadline.
   * - C2
     - A justification error is injected in a frame whose Cm steps by one. A
       receiver that keeps the last Cm after a CRC-8 failure uses the wrong
       Cm for the next frame, misplaces the client groups, loses block lock
       and counts many events instead of one.
     - high
     - After a CRC-8 failure Cm is recovered from the increment or
       decrement pattern of JC1 and JC2 against the last Cm, and kept only
       if no pattern matches (ITU-T G.709, Annex D, clause D.3).
     - +test=case on c04_overhead (CRC-8 errors at a step up, a step down
       and no step, each recovered, and one unrecoverable field), and
       +test=inject and +test=playback with justification injections in
       frames where Cm steps.
   * - C3
     - An uncertainty set between two clocks replaces their own, so 150 ps
       on the rx crossing timed it 30 ps optimistic in setup and 8 ps in hold.
       The relation of axi_clk to core_clk had no skew limit at the pins, so
       skew there went unchecked on every crossing.
     - medium
     - The rx crossing takes 180 ps (setup) and 158 ps (hold) both ways. The
       axi_clk pin skew is limited to 20 ps, stated for chip integration and
       constrained as 50 ps and 28 ps both ways.
     - Sign-off timing at SS and FF, and the CI check that no endpoint is
       unconstrained and no constraint matches nothing.
   * - C4
     - tx_clkN rises on the falling edge of core_clk while the data leave on
       its rising edge. A duty cycle 2% off moves the clock 20 ps against
       the data, which the generated clock does not see.
     - medium
     - The core_clk duty cycle is limited to 48 to 52% at the pin, and 20 ps
       is added to the egress uncertainty for setup and hold, so the egress
       is timed at both extremes.
     - The tx port report at SS and FF in the sign-off timing run.
   * - C5
     - An idle block followed by an alignment marker and then a start looks
       eligible when the marker counts as its next block. A clause 82
       receiver removes the marker, sees an invalid block before a start and
       loses the frame as well. The marker also delays the next block by 66
       bits, past the deadline in some cases.
     - medium
     - Previous and next blocks are taken with alignment markers removed, and
       a target whose next non-marker block arrives after the mask deadline
       is ineligible.
     - +test=case on c06_markers (marker groups between idle and idle,
       terminate and start, idle and start, terminate and idle), with
       sync-header injections compared bit for bit with the model, and
       +test=playback.
   * - G1
     - Every one of the 9,346 registers is clocked in every core cycle,
       although the counters, their select and shadow registers, the write
       staging of history, capture and schedule, and the register block
       load only under an enable that is idle in most cycles.
     - medium
     - 167 clock gates behind the clock_gate wrapper (ICGx1, scan_en on the
       test enable) clock 4,564 of 9,399 registers. Each enable is its
       bank's whole load condition and comes from a register or at most
       three gate levels. This is the RTL freeze after the first full pass.
     - All 12 bench runs, mutants and coverage on the gated RTL
       (sign-off run F6), the equivalence proof of the placed netlist, the
       scan shift simulation through every chain, the four-state reset
       simulation, and the workload power of F6 against F3; the same
       checks again in the release run R3.
   * - G2
     - The 16-tap H-tree of F3 hung each register on its nearest tap, so
       taps carried 70 to 1,347 registers and light taps were padded with
       delay cells. The tree builder alone gave 75 ps less insertion and
       about 1,400 fewer hold cells on the same placement.
     - medium
     - The designed trunk was tried again with the gates in and lost to the
       builder in insertion, skew and hold cells, so core_clk is grown by
       the builder alone through the gates, with a skew bound of 25 ps. The
       designed parts kept are the SRAM clock lead, the egress lane leaves,
       the axi_clk root delay and the rule on the upper nets.
     - Runs T1 and T2 (builder against trunk on one gated placement) and
       the clock report of F6 at SS and FF.
   * - G3
     - 11 of the 132 egress bits carry a hold cell ahead of their output
       buffer, and the worst setup path of each lane runs through one. The
       binding check is the shift-mode output hold against core_clk's mean.
     - medium
     - Each lane's leaf is fed and sized so that its flops arrive at
       core_clk's mean or up to 6 ps after it at SS and FF, and the lane's
       cells and data nets are kept out of hold repair in every stage.
     - make hold-buffers on the final database (egress limit 0, refused
       input shown by make check-bad-hold-buffers), and the egress per-bit
       slack spread in the lane timing data sheet.
   * - G4
     - The flow has no stage that repairs the routed database, and F3 left
       +6.9 ps (shift) and +8.4 ps (func) of hold at FF, under the flow's
       10 ps margin.
     - low
     - The route_eco stage repairs both modes at SS and FF on extracted
       wires to 20 ps setup and 10 ps hold, routes the changed nets again,
       extracts once more and reports what changed.
     - build/layout/reports/route_eco.changes.txt of every run, and run E1
       (the stage on F3's routed database).
   * - G5
     - The hand-off SDC is func.sdc without set_driving_cell, and it sources
       a procedure of the sign-off tool by an absolute path, so a chip run
       cannot read it.
     - medium
     - make views writes plain constraints for func and shift at SS, TT and
       FF: no source, no procedure, no build path, port delays against the
       register that the flow's constraints pick at that corner, comments
       carried over. The Liberty models are written from them.
     - make check-handoff-sdc (every port within 1 ps of the flow's
       constraints at SS and FF in both modes) with its refused input
       (check-bad-handoff-sdc), and make check-timing-model.
   * - G6
     - Two mutants survive: the inverted write clock of a history macro and
       an early load of read_upper_q.
     - low
     - See the test plan, section Surviving mutants.
     - Sign-off mutants check of the release run R3 (27 of 30 caught, 19
       of 20 control), the registers run's checks of the test plan's
       section 2.5, and the test plan's section Surviving mutants for the
       four survivors.
   * - A1
     - A gate at leaf level clocks its bank a gate and a buffer after free
       registers, about 55 ps at SS. With about half the registers gated,
       the mean moves 26 ps later, free port registers fall outside 25 ps,
       and skew grows toward 70 to 96 ps.
     - high
     - The gates drive their banks from above the leaves, the builder grows
       and balances the tree through them, and the clock report gives gated
       and free means separately with a 10 ps limit.
     - Clock report of F6 at SS and FF (gated against free mean), and
       sign-off's clocks check.
   * - A2
     - The candidates for gating included port registers: the AXI slave's
       input registers, and the chain heads that the stitcher takes from
       the gated north band.
     - medium
     - No register on a port path is gated, nothing on axi_clk is gated,
       and every chain starts and ends on an ungated flop, which the scan
       stage checks.
     - Clock report port-register rows of F6, the scan stage's check of
       chain ends, and the scan shift simulation through every chain.
   * - A3
     - A capture enable of armed and valid stays shut on an AXI read, so the
       pair address keeps the last write address and every capture read
       returns the bank's last written entry with OKAY.
     - high
     - The pair address gate opens on a write to the bank or a read of the
       bank.
     - +test=capture, which reads entries other than each bank's last write,
       and the full bench on the gated RTL.
   * - A4
     - Grouping the egress flops at their pins would shorten every path and
       pad more bits, and each pad lengthens the func window's data path.
     - medium
     - The flops stay where placement puts them; the margin is set at the
       lane's leaf, and the lane's data nets are kept out of hold repair.
     - Egress per-bit slack spread in the lane timing data sheet, and the
       count of hold cells on egress paths (make hold-buffers, zero).
   * - E1
     - The injector selects its register by address bits [3:2], which are
       11 for both 0x2C and 0x3C. With only the decoder changed, a write of
       0x113 to SCHED_END loads SCHED_START with 0x13, and a read of 0x3C
       returns SCHED_START.
     - medium
     - The injector gets a select that tells 0x3C from 0x2C (address bit
       4), and SCHED_START's gate enable and the read-back are qualified by
       it. Both cones are in the change list.
     - +test=registers, which writes SCHED_END and reads SCHED_START
       unchanged, reads back SCHED_END's fields, and takes 0x4C as its
       unmapped address. Sign-off's equiv and rtl checks of the ECO's
       netlist against the patched RTL.
   * - E2
     - Entries 0 to 9 written, SCHED_START 0, SCHED_END 0x109, injecting.
       A write of 0x105 just after entry 5 is fetched leaves the index at 6,
       so the fetches run through 246 entries never written before the
       schedule turns.
     - high
     - The loop in force is taken when injection starts, from copies that
       load only while inject_enable is 0.
     - +test=schedule, which writes SCHED_END and end_enable in
       mid-injection and checks that the running loop holds until
       inject_enable falls and rises.
   * - E3
     - A turn that loads SCHED_START itself would, after a write of 100
       during a loop 0 to 3, run 100 to 255 and 0 to 3, against the 1.0
       interface row for SCHED_START.
     - medium
     - The turn loads the copy of the start entry, so the 1.0 row stays
       true.
     - +test=schedule, which writes SCHED_START during a loop and checks
       that the loop keeps its old start until inject_enable rises again.
   * - E4
     - A routed repair that locks only unchanged cells lets a start cell
       that it resizes move if it abuts a neighbour, and counts the cell as
       resized only. The frozen placement then fails while the report shows
       no move.
     - medium
     - The ECO's repair holds every start cell (no resize, no move), the
       placer legalizes with all of them locked, and moves are counted by
       location whatever the master. The change list is add-only, so no
       cell is removed and none is listed as an exception.
     - Sign-off's frozen check on the ECO's database, with goals of no cell
       moved or removed (runs C2, R4 and R5), and the repair stage's report.
   * - E5
     - The scan shift step compares the traced chains with the stitching
       report that only the stitch stage writes, so 26 new flops in chain
       12 would be read against 1.0's report or against none.
     - low
     - The ECO's change stage writes the stitching report with chain 12's
       row brought to 725 flops and its traced polarity, and the
       specification's chain table follows.
     - The scan shift simulation through every chain of the ECO's netlist,
       against the ECO's own stitching report.
   * - P1
     - An AXI read of capture entry e while the store is frozen. With a
       gate enabled by the D of chip_enable_q, the gate passes the edge at
       the end of the cycle before the read, when the macro still sees its
       chip enable low, and blocks the edge at which it reads, so the read
       returns the old word with OKAY. The same rule drops the last capture
       word before a valid gap, the last counter of a history snapshot and
       the schedule fetch. Equivalence compares the netlist with the same
       gated RTL and cannot see it.
     - high
     - Each gate's enable is the macros' own enable as they sample it at
       the edge: chip_enable_q of the pair, fetch_request or op_pending,
       write_enable_q and read_enable.
     - The locked bench's capture, schedule, registers (history) and
       workload runs on the RTL and on the routed netlist (sign-off's bench
       and gatesim), and the bench's refusal of a capture pair gate enabled
       a cycle early (make check-bad-bench, macro_gate_early).
   * - P2
     - The clock_gate wrapper is an ICGx1, kept from sizing. Two
       fakeram_256x64 clock pins load it with 50 fF against its 46 fF
       limit, its transition there is about 340 ps at TT against the 60 ps
       clock slew limit, and its delay of about 250 ps at SS would need its
       clock before the root to keep the SRAM lead, so the feeder search
       fails and about 700 macro inputs need hold cells.
     - high
     - Each gate drives a BUFx12 placed between its macros' pins. Gate and
       buffer leave the trees before they are built and are hung on them
       as one stage, from a tree net within 130 um whose arrival gives the
       SRAM lead.
     - Sign-off's electrical and clock checks, the clock report's row for
       each gate (its pins' arrival against the register mean, -48.4 to
       -60.1 ps at SS in run F9), and the hold cells by cause (no
       SRAM-input hold cell in F9 and R6, against 528 in the baseline F7).
   * - P3
     - A spare scan flop with tied inputs and no clock stops the stitcher,
       fails CI's floorplan check (every scan flop in a chain) and is an
       unclocked register in sign-off's constraint check.
     - medium
     - The spare mix holds no flop: inverters, buffers, NAND2, NOR2,
       AOI21, OAI21 and XOR2 with tie cells. The scripts know the spares by
       the prefix spare\_.
     - CI's floorplan check and sign-off's constraint and structure checks
       on the database with spares (runs L5 and later), the measures' count
       of the spares with its bad input, and the specification's spare
       table.
   * - P4
     - CI checks the chains on the placed database, and the scan shift
       simulates its netlist. Chains stitched only after the tree would
       leave that database without chains, and chains reordered later would
       never be shifted, while the trace, which compared only lengths with
       the report, still passed.
     - medium
     - The chains are stitched by place ahead of CI's stage and reordered
       behind the tree. The stitching report, the trace and the scan shift
       read the final netlist, and the trace compares each chain's order
       and polarity with the report.
     - The scan shift through every chain of the final netlist (make
       scan-shift), and the trace's refusal of the final netlist against a
       report with one chain reordered (make check-bad-scan-order).
   * - P5
     - An order by clock alone can link an egress lane's flop to a flop
       100 um away, which loads the lane's data net with about 60 ps at SS
       against the lane's 51 ps func setup margin in the flow.
     - low
     - The reorder keeps each link short as well as hold-safe, and each
       egress lane leaves its chain once, to a flop within 20 um.
     - Sign-off's port timing of the egress lanes, and the scan link
       length of each chain in the stitching report, placed order against
       final order.
   * - P6
     - An order from the latest leaf to the earliest puts each chain's head
       at the latest arrival and its tail at the earliest, and heads and
       tails are timed to the scan ports in func, where each port register
       must lie within 30 ps of its clock's mean.
     - low
     - The rule is stated per link (no capture flop later than its launch
       flop by more than the link's hold margin), and heads and tails are
       chosen within the port-register rule.
     - Sign-off's port skew item, and the clock report's scan port register
       row.
   * - T1
     - trig_out's new D term has eleven inputs, at least ten two-input
       merges against the eight of a cluster, and only two clusters lie
       within 30 um of trig_out's flop. A plan that builds both triggers
       from the spares nearest their registers runs out.
     - high
     - Each register is changed at the last gate ahead of its D pin, beside
       the trigger multiplexers, since the D nets run up to M6. Clusters
       spare_3_2 and spare_3_3 lie 13 to 23 um from those gates and hold
       the final stages. The OR of the injection counts is built once for
       both triggers, and the select and register decodes take one cluster
       each: 28 gates in five clusters. The change list names the spare of
       each gate, and the change stage writes each cluster's distance from
       its register and last gate. The changed paths are timed at SS and FF
       before anything is routed.
     - The change stage's cluster table (run M1), make eco-timing on the
       changed and on the routed database (run M1), the ECO sign-off's
       slack and frozen base_layers items (runs M3 and R8).
   * - T2
     - The ECO's start is 1.2.1's routed database as make rebuilds it. A
       later flow or tool change that moves a cell moves the start and the
       ECO together, and base_layers still passes.
     - high
     - Before the change stage, make compares the rebuilt final DEF's MD5
       with release 1.2's (fb3807edde114c00eeea6ba6ce2181e2, run R6) and
       stops on a difference.
     - The comparison in every make signoff (run R8), and make
       eco-check-bad-base, which feeds it the final DEF with one spare
       cell moved by a site and passes only when it refuses.
   * - T3
     - Event 18 counts 2 in a cycle that applies the last target of one
       frame and the first of the next, so a decode of bit 0 of each count
       misses that cycle, and a bench that checks only the code and the
       classes passes it.
     - medium
     - Code 63 reads every bit of the three counts, bit 1 of events 17 and
       19 as well, since their flops stand in the netlist. The bench drives
       a cycle with two applied sync-header injections under code 63 at
       both selects.
     - The bench's trigger run, and make eco-check-bad-bench, whose
       recipe eco_sh_bit0.sed reads bit 0 of event 18 alone.
   * - T4
     - The frozen check judges pins, pin order, outline and placement, not
       rows or tracks, so a re-spin with a moved track origin or flipped
       rows would pass once the pin plan check is removed.
     - low
     - The pin plan check stays, held to the 1,792 rows and 32 track lines
       of the plan.
     - make check-pin-plan and its refusal of a moved row (make
       check-bad-pin-plan), on 1.2.1 and on the ECO (runs R7 and R8).
   * - T5
     - A 1.2 part stores and reads back TRIGGER = 63 as a 1.3 part does,
       and ID and PARAM are equal, so software written for 1.3 arms the
       capture on code 63 on a 1.2 part and waits for ever.
     - low
     - PARAM[19:16] is a revision field, 0 up to 1.2.1 and 1 from 1.3,
       built from spares of spare_4_3 and spare_3_3 beside the read-back.
     - The PARAM read that opens every bench run on the patched RTL, the
       ECO sign-off's gate-level runs, equivalence and RTL comparison of
       the ECO's netlist (runs M3 and R8).
   * - H1
     - The egress window is half a period less 380 ps on each side, 74.5 ps
       at 1.1 GHz. The Liberty view has no reconvergence credit on the
       shared core_clk tree, so at SS its setup plus hold is negative
       whatever the placement of the clock against the data.
     - high
     - The target at 1.1 GHz is the window met in sign-off and in the flow's
       flat timing at SS and FF. The view's shortfall is stated in the lane
       data sheet, and the hand-off tells the chip to time the egress lanes
       flat from the netlist and SPEF. At 1.0 GHz the view keeps the
       window met.
     - The lane slack report at both grades (make lane-slack, with its
       refusal make check-bad-lane-slack), the model check of the views at
       SS, TT and FF of both grades (make check-timing-model), and the
       output items of both sign-offs (runs G1 and R10).
   * - H2
     - The constraints add 20 ps for core_clk's 48 to 52% duty cycle to the
       egress uncertainty. A plan that assumed 50% would drop the term at
       both grades, since they read one constraint file.
     - medium
     - The duty term is 2% of the period, computed from CORE_PERIOD_PS
       (20 ps at 1.0 GHz, 18.2 ps at 1.1 GHz), and both grades state 48 to
       52%. The duty-cycle distortion that the tree adds to tx_clkN is
       measured at the pins and held to 2% of the period.
     - The hand-off SDC check at both grades (make check-handoff-sdc), the
       egress items of both sign-offs, and the forwarded clock rows of the
       clock report with their refusal (make check-bad-tx-duty), runs G1
       and R10.
   * - H3
     - The sign-off command appends the first clock's period from the
       design file to every bench run and checks the workload against the
       constraints' period, so one design file at 1.0 ns makes the
       1.1 GHz configuration measure 128.0 Gb/s and fail.
     - medium
     - The 1.1 GHz configuration names design_1100mhz.json, with its clocks
       at 0.909 and 1.818 ns and a claimed 140.8 Gb/s, written from
       design.json by scripts/grade_design.py. Both carry 1.3's twelve runs.
     - make check-grade-design and its refusal of a drifted run
       (make check-bad-grade-design), and the bench, power and goal items
       of both sign-offs (runs G1 and R10).
   * - H4
     - A fixed 1,000 ps reset bound fails the grade's 0.909 ns limit, and
       an rx_clkN rising edge scaled with the period would model 123 to
       423 ps, leave 423 to 450 ps untimed and add hold cells.
     - low
     - The reset bound is one core period. rx_clkN rises at 300 ps at both
       grades and only its falling edge follows the period.
     - The sdc, exceptions and crossings items of both sign-offs (runs G1
       and R10).
   * - D1
     - A generate branch on a package constant would put release 2.0's
       eight capture macros under a new scope, change 2.0's final DEF and
       fail its frozen placement, and the bench would elaborate the
       untaken branch.
     - high
     - The define CAPTURE_256X128 selects the capture macros and half
       select of frame_capture by the preprocessor, which adds no scope.
       design.json and 2.0's sources lists are unchanged; B's design file
       adds the wrapper and the define.
     - make check-macro-names (2.0's synthesized macro names against the
       pin plan) and its refusal of a macro under a generate scope
       (make check-bad-macro-names), both in CI. 2.0's synthesized netlist
       was seen byte-identical and its final DEF at MD5 203a2045... after
       the change (run V1's session).
   * - D2
     - Macro names were fixed in the constraints, settings, synthesis,
       equivalence, GDS merge, view steps and floorplan check, and the
       pins were derived from the top of the capture row.
     - medium
     - One list of macro masters per variant, the design file's, read by
       every step. The constraints derate the masters of the instantiated
       memories by query. B's floorplan reads 2.0's pins from its start
       plan, and the floorplan check knows the variant.
     - B's frozen ports, pins, pin order and outline items (run V1, both
       plans, and B's sign-offs), the floorplan check with its refusal on
       B's layout in CI, and the hand-off SDC check, which fails on an
       instantiated macro master without its derate (make
       check-handoff-sdc, refusal make check-bad-handoff-derate, in both
       variants' lists of make signoff).
   * - D3
     - B's CI would leave out mutants, coverage and the floorplan check.
     - medium
     - CI runs for B what it runs for 2.0.
     - The CI list (function-b with mutants and coverage, place-b,
       check-b, check-bad-floorplan-b, ci-pin-plan-b, equiv-b, early-b).
       B's rows are cut around its own macros, so ci-pin-plan-b holds them
       to the start plan's site grid and the tracks line by line (refusal
       make check-bad-pin-plan VARIANT=b in B's list of make signoff).
   * - D4
     - B's only new bench model lies outside the lock.
     - medium
     - The model of fakeram_256x128 is checked in lockstep against two
       locked 256 x 64 models under random enables, addresses and data.
     - make check-macro-model and its refusal of a model that writes with
       ce_in low (make check-bad-macro-model), both in CI.
   * - D5
     - The plan credited halos to utilization.
     - low
     - Utilization by the plan's definition counts no halo and stays near
       2.0's.
     - The floorplan check's utilization item on B's layout (run V1 and
       later B runs).
   * - S1
     - A subtree below each egress lane's leaf would add derated, unshared
       delay between the flops' clock and tx_clkN and move the window the
       wrong way.
     - high
     - Each lane keeps its one leaf for its 66 output flops and forwarding
       inverter. B's feed above the leaf is a fixed chain of five
       BUFx12f from the deepest core_clk tree net above 90% of the
       registers that launch into the output flops, the same in every
       build. A chain with inverters gave the smallest rise and fall gap
       but the shortest window and was dropped.
     - Run V3 (leaf rise and fall and window paths by make lane-feed,
       three builds at 7, 4 and 6 threads with one final DEF), the egress
       items of both B sign-offs and make lane-slack at both grades.
   * - S2
     - Splitting a lane over leaves would leave egress scan links with
       unpadded leaf-to-leaf skew.
     - medium
     - One leaf net per lane stays, and the scan order finds the egress
       flops on it.
     - The hold items of both B sign-offs in func and shift at FF (+10.4
       and +9.6 ps, run V3), and scan shift through all 16 chains on B's
       final netlist.
   * - S3
     - A zero row-area measure could not pass where halo edges fall off the
       site grid, and B's row refusal moved a row that the fix replaces.
     - medium
     - The measure counts whole site slots in no row and outside every
       halo: zero on 2.0 and on B's new rows, 232,236 slots on release
       2.1's B. The rows-against-grid refusal moves ROW_100_1, a row of the
       new floorplan.
     - make measures on both layouts, make check-bad-measures (a deleted
       row, five misses), make check-bad-pin-plan VARIANT=b, all in make
       signoff; the measure on release 2.1's final DEF of B (run V3).
   * - S4
     - The plan misread the SRAM clock lead's effect, so a change of the
       lead would be judged against clock limits alone.
     - medium
     - Every lead tried on the new layout was judged against the hold
       cells (with the SRAM-input count) and the gated offset together; B
       takes 62 ps with the builder aimed at 15 ps of skew, and the record
       names the rx-crossing cause.
     - The hold-cell count by cause and the clock report on B's final
       layout in make signoff, and the table of leads in run V3.
   * - S5
     - The 1.1 GHz lists judged neither the tx_clkN duty bound at 18.2 ps
       nor B's early sign-off.
     - low
     - The clock report runs at the grade's period in both 1.1 GHz lists,
       and CI runs B's 1.1 GHz lock, design and bench checks and early
       sign-off.
     - clock-report-1100mhz and clock-report-b-1100mhz in make signoff,
       function-b-1100mhz and early-b-1100mhz in CI.
   * - U1
     - Parts of release 2.3 read revision 2 in PARAM[19:16]. The locked
       bench expects revision 1 and reads PARAM in every run, so it would
       fail every run on the mended design.
     - high
     - The ECO configurations run a copy of the locked bench patched by
       eco/tb.patch in the expected revision alone. tb/ stays equal to the
       lock, and the 2.2 configurations keep it. The release note gives
       the patch's diff.
     - The bench item of the four ECO sign-offs, and the lock item of all
       eight sign-offs.
   * - U2
     - The erratum was stated for releases 2.0 and B only, but its two
       units, gmp_overhead and gmp_positions, have not changed since before
       release 1.0, so every release from 1.0 has the fault.
     - medium
     - The specification's Errata section and the release note name
       releases 1.0 to 2.2 (revisions 0 and 1) as affected, and the
       interface document says that revisions 2 and 3 are mended.
     - The errata run on the RTL before the mend (30 errors at commit
       1b4a10b, run P1) and on rtl/ (make check-bad-extra-bench, with the
       recipes that undo each part of the mend), and the specification's
       Errata section.
   * - W1
     - The router cannot join wiring that is held: held as special wiring,
       a touched net is not routed; left as regular wiring it may be moved,
       and with the top layer at M4 every net with wire above M4 is laid
       anew, which changes V4 to M7 again (2.0's net1874).
     - high
     - Done in make's ECO_ROUTE=keep (eco/keep_plan.py, keep_route.py,
       keep_route.tcl): each touched net keeps its wiring as its own regular
       wiring, every other net is held, the top layer is the kept wiring's
       highest and the routed nets are held to M2 to M4 as far as the
       router can; a net whose kept wiring at V4 or above moves, or whose
       new wiring leaves M1 to M4, is routed again alone. Two other forms
       failed first (run K1). Open: the kept wiring below V4 of 14 (2.0)
       and 4 (B) nets is laid again by the router, and 5 (2.0) and 3 (B)
       nets still take V4 and above (under the frozen item's except).
     - Runs K1 (the forms, net1874 alone) and K2 (both lists), and the
       frozen item with V4 to M9 of the four ECO sign-offs (run K5).
   * - W2
     - A branch routed as a separate net cannot close its joint: it shorts
       the held wiring or leaves an open after the merge.
     - high
     - Branches are routed on their own net, whose kept wiring the router
       loads as the net's own; no separate net and no end-shape check of
       the project's own. The splice takes the routed net's wiring whole.
     - Run K2 (the router's checks after each pass: 0 violations) and the
       routing item of the four ECO sign-offs (run K5).
   * - W3
     - Cutting a leaving pin's access leaves old metal on the pin or a
       floating piece.
     - high
     - keep_plan removes a leaving pin's wiring up to its joint or its first
       V4, cuts segments back to their last joint, gives each stub an M4
       landing of minimum area (and a terminal for the routing, since the
       router removes wire that ends in nothing), counts the stubs with
       their layers and length, and removes kept M2 over a pin that moved
       to another net, whose pieces the router joins again.
     - Run K2 (stubs 5 on 2.0, 6 on B; 0 violations) and the routing item
       of the four ECO sign-offs (run K5).
   * - W4
     - The timing budget on B rested on a misreading of run N3; the new
       nets go back to M1 to M4.
     - medium
     - B was routed first and its changed registers timed at 909 ps: acc
       reads 32.3 ps short at SS in the flow's extraction on 2.3's list (2.0
       22.2 ps), and meets by 0.4 ps (B) and 5.7 ps (2.0) in the sign-off.
       The generator has new options (longest chain, way round the macros,
       reach by driver, no copies), but no list tried passes the change
       stage with more room; 2.3's lists stay.
     - Runs K2 and K3, and the 1.1 GHz ECO sign-offs (run K5).
   * - W5
     - Opening M5 for one branch would open it for every net.
     - medium
     - A net whose new wiring leaves M1 to M4 is routed again in a pass of
       its own (its first pass route stands where its own pass would move
       its kept wiring above M4), listed in keep_misses.txt with its
       layers; 2.0's misses cross the delay line's macro column, which
       blocks M1 to M4. The frozen item names those nets under except and
       the release note lists them as misses of the four-mask aim.
     - Runs K1 (net1874 alone took M5 to M7) and K2, and the frozen item of
       the four ECO sign-offs (run K5).
