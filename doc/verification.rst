.. ============================================================================
.. verification.rst    Whitney-GMP test plan and results
.. ============================================================================

=========================
Whitney-GMP test plan
=========================

.. sectnum::

Design under test
=================

Whitney-GMP passes ODU4 frames from two 64-bit ingress lanes to two egress
lanes with a fixed latency of 22 core cycles, decodes GMP, 64B/66B and
Ethernet on the way, counts what it finds and inverts scheduled bits of the
egress stream. Its function is given in the Whitney-GMP specification and its
pins, registers and access rules in the Whitney-GMP interface document.

The RTL is verified at its pins only. The self-checking testbench drives the
lanes, the AXI4-Lite port, trig_in and the resets, and judges tx_dataN,
tx_validN, tx_frameN, trig_out, scan_out and every AXI response. It does not
look inside the design, call out of SystemVerilog, write files or override
parameters, so that the same runs serve the sign-off command's simulation of
the RTL, of the netlists, of the mutants and of coverage. Two own benches
cover scan shift and the reset values of the control outputs, and the
reference model writes cases whose expected egress is exact.

Testbench
=========

Stimulus and checking
---------------------

core_clk runs at 1.0 ns and axi_clk at 2.0 ns, with its rising edges on
core_clk rising edges. Each rx_clkN rises a set delay after core_clk, and
the lane's data change a set delay after rx_clkN. The runs place both at the
ends and in the middle of the windows of the interface document (rx_clkN
150 to 450 ps after core_clk, data 120 to 450 ps after rx_clkN), and the AXI
inputs 120 to 450 ps after axi_clk.

The generator builds ODU4 frames with the justification overhead of each
frame, Cm at 188 or 189, and a scrambled 64B/66B stream of Ethernet frames
of 64 to 1518 bytes with a correct FCS, idles and alignment-marker groups.
Valid is paced at the full rate, at the ODU4 rate with 16-cycle gaps at row
ends, or at random. Frames can be broken on purpose by an invalid header, an
idle, an invalid type, a lane mismatch or a missing marker.

Every word at the tx pins is sampled at the rising edge of its tx_clkN and
compared with the word captured 22 cycles earlier. A word that differs must
differ in one bit, on a sync-header, FCS or justification target of a frame
whose schedule entry enables that class, and on the k-th eligible target of
the frame. A frame whose enabled class was not applied must have had fewer
than k + 1 eligible targets. Latency is measured on frame-start words. The
bench keeps its own count of every event of its stream and compares it with
the counters, INJ_JC, INJ_SH and INJ_FCS at the end of each phase. The AXI
master varies the order of address and data, the write strobes and the ready
timing, and checks the response, data and the 4 and 16 axi_clk cycle limits
of every access. A run prints BENCH PASS as its last line when it counted
no error, and a watchdog ends a run that hangs.

Runs
----

The twelve runs are listed below with what they drive and what they check
beyond the checks of every run above. Seconds are the wall time of each run
in the sign-off command's bench check of run M2 (section 6).

.. list-table::
   :header-rows: 1
   :widths: 22 36 34 8

   * - Run (+test)
     - Drives
     - Checks
     - Seconds
   * - workload
     - A word in every cycle, 14 frames, injection of every class from 14
       entries, inject_enable written again while set
     - Throughput (128 Gb/s) and latency figures, CONTROL.clear clears the
       counters but not the applied counts
     - 0.30
   * - gapped
     - ODU4 rate with 16-cycle row-end gaps, Cm step to 189, injection over
       9 frames (phases 150 and 450 ps)
     - Targets skipped when late, one missed event per frame
     - 0.73
   * - inject
     - Random gaps, 140 frames with walking selects, classes disabled and
       targets that never exist
     - Every flip on its eligible target, missed events, latency spread 0
     - 6.44
   * - playback
     - Egress of an injecting pass recorded and played back into the
       ingress after a core reset
     - Each applied injection counts once in its class and nothing else
     - 0.60
   * - resets
     - Core resets at six offsets into an access, one-cycle core resets on
       both axi_clk phases, an axi reset with a snapshot command in flight
     - SLVERR and recovery of accesses, quiet tx pins, first word out one
       latency after the reset ends, counters and configuration kept over an
       axi reset
     - 0.39
   * - capture
     - trig_in capture that wraps the store, with 300 words after the
       trigger, event capture on a frame start with none after it, core
       reset
     - STATUS, CAPTURE_POS, every written entry read back, entries read
       apart from each bank's last write (2.3), SLVERR while armed, before
       any capture and after a reset, trig_out
     - 3.05
   * - schedule
     - All 256 entries, a reused staged half, a commit across its fetch,
       commits swept up to a fetch over 48 frames, a commit in core reset
     - Old entry run whole, new entry at the next fetch, staged half kept
       over a delayed commit, memory kept over a core reset
     - 3.85
   * - decode
     - Each row of the Cm decode table, CRC-5 errors, markers inside frames,
       loss and regain of lock, frames ended three ways, a restart in row 1
     - CM register, overhead, lock and decode error counts, marker errors
       and lane mismatch
     - 1.01
   * - registers
     - Every register, unmapped and misaligned addresses, a read and a write
       together, periodic and commanded snapshots, a clear after counting on
       every counter, select writes under a held trig_in (2.5), periodic
       snapshots chased by reads (2.4)
     - Reset values, field widths, ignored writes, SLVERR, read first,
       history entries and HISTORY_STATUS, the COUNTER_HIGH shadow, every
       counter cleared, the cycle in which each select takes effect
     - 2.36
   * - gapped, seed 7
     - As gapped, rx_clkN at 450 ps and data at 120 ps on both lanes
     - As gapped
     - 0.41
   * - case c01 to c05
     - Model cases c01 to c05, each run and then played back
     - Egress exact to the model, counters and applied counts of the header
     - 2.23
   * - case c06 to c09
     - Model cases c06 to c09, each run and then played back
     - As above
     - 1.97

The runs take 23.3 s together, against a limit of 40 s. The wall time
varies with the machine's load, and was 28.6 s in the bench check of the
testbench without the checks of 2.5.

Capture reads
-------------

The capture store is four depth banks (entry bits [9:8]), each with an
address register per macro pair that is loaded for a write and for a read.
If that register kept its address on reads, every read of a bank would
return the bank's last written entry with OKAY. After each capture freezes
the capture run therefore reads 48 entries in random order across the four
banks, never the last entry written in its bank, each word by word from a
rotating start. Each word must equal the word written at that position, as
the capture section of the interface document requires. A word that equals
the bank's last write is reported as such.

History reads against snapshots
-------------------------------

The registers run holds every counter still (event select 0), reads all 256
history entries, and then takes a snapshot at each of 24 frame starts. Reads
of the snapshot's entries, with one read of the entry before them in five,
start 24 words before the frame start and one core cycle later in each frame.
Until a read returns the new contents (index, sequence number and value),
an answer must be SLVERR with data 0 or the entry's previous contents, and
the entry outside the snapshot must be served. Once new contents are seen,
the last and the first entry of the snapshot must hold theirs. Each snapshot
must refuse at least one read. This follows the requests-that-meet table of
the interface document.

Counter clear and selects
-------------------------

Each of the 48 counters, its select and its shadow are clocked through gates
of their own, so the registers run checks the clear and the select on every
counter rather than on a sample. After every counter has counted valid words
and the stream has stopped, no count is staged, and CONTROL.clear is
written. Every counter must then read 0. A counter whose gate opened only on
a staged count would keep its value.

The selects are then set to 0 and written one counter at a time to trig_in
(code 21) while trig_in is held high. Each write has the same AXI timing,
and trig_in falls three core cycles after its response. The interface
document gives no cycle in which a new select takes effect, but every
counter must take it in the same one, so every counter must count the same
number of trig_in cycles (10 on the current RTL). A select bank that loads
on the falling edge of core_clk holds the new select half a cycle before the
rising edge at which the counter stages its count, and its counter counts
one cycle more.

Own benches
===========

Scan and reset values are checked by two own benches outside the sign-off
command, because the RTL has no scan chains and the sign-off simulation
fills unknown values at random. The scan shift bench runs on the netlist
with the chains stitched, the reset X check on the RTL and on the netlist,
both with the kit's cell models. They are listed below.

============== ================================================= ======================
Bench          Checks                                            Target
============== ================================================= ======================
Scan shift     A pseudo-random pattern through each of the 16    ``make scan-shift``
               chains in shift mode, every bit out after the
               chain's length, inverted on chains of odd length
Reset X check  No unknown value on the 13 control outputs, from  ``make xcheck``
               the last cycle of a core, axi or joint reset for
               64 core cycles
============== ================================================= ======================

Generated cases
===============

The reference model computes from an ingress stream and the injection
settings the exact egress stream and the count of every event. It is
written from the specification and works on whole streams. Nine cases
(c01 to c09) are generated by it with fixed seeds and kept in the
repository, and ``python3 -m model.generate_cases`` writes them again, byte
for byte. Each case holds the ingress stream, the expected egress stream,
the schedule and a header of expected counts, for the stream and for its
playback. The model's unit tests check the cases against the model and the
playback of each applied injection. The two case runs compare the egress
with the case, bit for bit, and the counters and applied counts with its
header.

Checks seen to fail
===================

Every check is run once on an input that it must refuse. The bad inputs
are sed edits kept with the cases, or mutants of run M2, and they are listed
below. The own benches' are applied by their make targets, which pass only
when the bench refuses the edited input. The two sed edits of the testbench
were applied by hand to a copy of the RTL, and both runs ended BENCH FAIL.
The two mutants ended BENCH FAIL in the sign-off command's mutant runs.

======================= ============================ ================================================
Bad input               Check                        Result
======================= ============================ ================================================
scan_cut_link.sed       scan shift                   ``make check-bad-scan``
xcheck_unreset.sed      reset X check                ``make check-bad-xcheck``
capture_read_gate.sed   capture run, 2.3             entry 446 returned the last write of bank 1
                                                     (entry 511) in all four words
history_no_refusal.sed  registers run, 2.4           no read of the 24 chased snapshots was refused,
                                                     and in two of them the last entry held its old
                                                     contents after another had read new
Mutant 109 of run M2    registers run, clear, 2.5    counter 33 read 829 valid words after the clear,
                                                     and counted 839 trig_in cycles against 10
Mutant 3 of run M2      registers run, selects, 2.5  counter 12 counted 11 trig_in cycles after its
                                                     select write, counter 0 10
======================= ============================ ================================================

Mutants and coverage
====================

The sign-off command draws single-bit mutants from the RTL and counts one as
caught when a run fails or hangs. Coverage is counted over all runs
together. Run M2 is the sign-off command's design, bench, mutants and
coverage checks on the gated RTL at commit 789f6bf with the testbench of this
plan. The bars and the results of run M2 are listed below, beside those of
the testbench without the checks of 2.5 on the same RTL and the same draw.

============================= ================ ================ ==================
Measure                       Bar              Without 2.5      Run M2
============================= ================ ================ ==================
Mutants caught, all           26 of 30 (85%)   26 of 30 (86.7%) 27 of 30 (90.0%)
Mutants caught, control       14 of 20 (70%)   18 of 20 (90.0%) 19 of 20 (95.0%)
Lines covered                 90%              99.4%            99.4% (1,506 of 1,515)
Branches covered              90%              98.1%            98.1% (518 of 528)
============================= ================ ================ ==================

Mutant 16 of the draw was proved equivalent and is not counted. The checks of
2.5 catch mutant 3, the clock of the select bank of counter 12 inverted at
its gate, and mutant 109, clear inverted in the gate enable of counter 33.

Surviving mutants
=================

Four mutants survive in run M2. Three of them cannot be told from the design
at the pins by any input that the interface document allows, for the reasons
below. The fourth can be told apart only by a run longer than the bench's
time limit. All four stay counted as survivors. They are listed below with
their number in run M2.

====== ========================================================================
Number Change
====== ========================================================================
13     Bit 20 of counter 30 stuck at 0
21     Bit 0 of the age inverted in the expiry test of the block sync's held tag
22     Write clock of the upper history macro (entries 128 to 255) inverted
105    Enable of read_upper_q inverted, so it loads in every cycle but the read
====== ========================================================================

Counter bit (13)
----------------

The stuck bit shows only once counter 30 has counted 2^20 events. No event
counts more than 2 in a cycle, and none reaches 2 in every cycle, so more
than 524,288 core cycles (524 us) of simulation are needed. The twelve runs
simulate 740 us together in 23.3 s, so such a run would add at least 16 s
and bring the bench to its limit of 40 s with no margin for the machine's
load. The clear, the select and the low bits of every counter are checked
(2.5).

History write clock (22)
------------------------

Let B be the core_clk edge at which a snapshot begins. Entry base + i
(i = 0 to N - 1, N = 48) is registered in the write pipeline at edge
B + 2 + i and written at edge B + 3 + i. The write staging is clocked through
a gate on core_clk and the write enable on core_clk itself, so every
write input changes only at a rising edge of core_clk. With the write clock
inverted the macro writes each entry at the falling edge half a cycle
earlier, with the same data, and the write enable is low at every other
falling edge. The memory therefore differs only in the half cycle before
edge B + 3 + i.

The history read port samples the memory at a rising axi_clk edge, which
is a rising core_clk edge, so only a read that samples at edge B + 3 + i the
entry base + i can see the difference. That read samples history_busy at the
same edge. history_busy is set at edge B and cleared at edge B + N + 4, two
edges after the last write, and base + i lies in the snapshot, so the read
completes with SLVERR and data 0 in both. A core reset at edge R during a
snapshot clears the pipeline at R, and a read sampling at R still sees
history_busy set. The 20 ps by which axi_clk may lead or lag core_clk does
not move a read out of the refused window. Before the first core reset both
may write unknown data into entries that read undefined until written. The
chased snapshots of 2.4 pass with this mutant, as the argument requires.

This differs from the select bank of mutant 3, whose early load is caught.
There the new select is used by the counter's staging register at the next
rising edge, whereas an entry written half a cycle early is refused to every
read until two edges after the snapshot's last write.

read_upper_q enable (105)
-------------------------

A history read passes the states ACCEPT, HISTORY_READ and HISTORY_DATA of
the AXI slave, one axi_clk cycle each, and the read entry is the accepted
address, which is held from the acceptance until the response has been
taken. The design loads read_upper_q at the end of HISTORY_READ, the mutant
at the end of ACCEPT and again from HISTORY_DATA on, each time from the same
address bit. The macros' output is used only in HISTORY_DATA, when both hold
that bit. An axi reset in ACCEPT or HISTORY_READ returns the slave to IDLE
without reaching HISTORY_DATA, and the next read passes ACCEPT again.
read_entry cannot change while a read is outstanding, because the port
serves one access at a time. The two agree at every pin in every cycle.

Block sync tag expiry (21)
--------------------------

The block sync ages the tag of its held word in every cycle without a
client word and keeps the expired flag once set. With bit 0 of the age
inverted the test age > 16 becomes true at ages 16 and 18 to 63. The flag
therefore differs only when the next client word arrives while the held half
is exactly 16 cycles old (the mutant sets it a cycle early), or when it
arrives in the cycle after the hold was loaded with a half that is then 17
cycles old (the mutant leaves it clear). In both cases the half reaches the
injector at least 7 cycles later, at an age of 23 or more. The injector takes
a candidate only when its flag is clear and its age in the cycle of the
flip-table write is at most 16, so it refuses the half in both designs. The
flag decides on its own only past an age of 63, where the 6-bit age wraps.
By then the block sync has set it (at age 18 at the latest), or the
decoder's pending register, which ages with the unchanged test, has. The
block sync is part of the decode pipeline, which is never gated.

Release 1.1
===========

Release 1.1 adds SCHED_END, the loop end of the schedule, as an ECO on
release 1.0. The RTL, testbench and reference model of release 1.0 stay as
they are. Each change to them is a patch that ``make eco-sources`` applies to
a copy, and every result of this section comes from that copy and the
sign-off configuration of release 1.1. The testbench keeps its twelve runs
and every check of release 1.0, and five of the runs take the new cases. It
also corrects two defects of release 1.0's bench, as described in Bench fixes.

Loop model
----------

The bench keeps its own values of SCHED_START and SCHED_END, and copies both
into its loop in force when it writes inject_enable with 1. It predicts the
entry of each frame by walking that loop from its start entry, one fetch at a
time, and turns at end_entry when end_enable is set. Every entry that a loop
case can reach, by a right or a wrong turn, asks for a justification flip on
a JC3 bit of its own or for none, so a frame that runs another entry fails
the flip checks of section 2.1. Each loop case also holds its frames to a
list of entries written out in the run, which checks the bench's own walk.

Cases and runs
--------------

The new cases are listed below by run. Every SCHED_END or SCHED_START write
of a loop case is read back at once, during injection as well.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run (+test)
     - Drives
     - Checks
   * - schedule
     - SCHED_END 0x02D (end_entry 45, end_enable 0) and SCHED_START 44
     - Entries 44 to 48, the sequence of release 1.0
   * - schedule
     - Loop from 60 to 62. During injection SCHED_END is written with 0,
       then SCHED_START with 66 and SCHED_END with 0x143. inject_enable then
       falls and rises without another write.
     - Entries 60, 61, 62, 60, 61, 62, 60 while injection runs, then 66, 67,
       66, 67, 66
   * - schedule
     - One-entry loop at 100. SCHED_END is written with 0 and 0x165 in turn,
       once in each of 24 frames, one cycle closer to the fetch each time.
     - Entry 100 in every frame. Either value would send the next fetch to
       entry 101 if it took effect.
   * - inject
     - Loop from 253 through 255 to end_entry 2, three times round, with
       every class enabled and random gaps
     - Entries in loop order, every flip on its target, each injection
       counted once by the counters and INJ_JC, INJ_SH and INJ_FCS, latency
       22 with spread 0
   * - resets
     - Core reset alone in the fourth frame of a loop from 2 to 3. SCHED_END
       is read in the first axi_clk cycle after the reset, and inject_enable
       is then written with 1 alone.
     - SLVERR with data 0 while the control side sees the reset, then 0.
       SCHED_START and CONTROL read 0. Entries 0 to 5 and the injection
       counts after the reset.
   * - registers
     - SCHED_END after reset, written with 0xFFFFFFFF and with 0xFFFFFE3C,
       SCHED_START written between them, and 0x4C in place of 0x3C among the
       unmapped addresses
     - Reset value 0, reads 0x1FF and 0x03C, each register kept by a write
       of the other and by the unmapped writes, SLVERR at 0x4C

The writes of the one-entry loop fall at every offset from 6 cycles after a
fetch to 17 cycles before one. A copy of the patched RTL that printed each
SCHED_END load showed the eighth write landing in the cycle of a fetch.

Reference model
---------------

The model walks the schedule by the same rule. run and inject take SCHED_END
as a last argument, which is 0 by default, so every committed case is
reproduced unchanged. Six unit tests cover the loop end disabled, a
one-entry loop, loops with the start below and above end_entry, a turn one
lap after the start and the flips of a looping schedule. The 58 unit tests
pass on the copy with the committed cases.

Bench fixes
-----------

SystemVerilog leaves undefined the order in which a simulator evaluates the
operands of an expression and the arguments of a call. Three statements of
the bench drew more than one value from its random source in one expression.
They were the random schedule entries of the inject run, the six entries of
its loop and the data of each ingress word, which every run generates. The
project's simulator evaluates them from left to right and the sign-off
command's simulation from right to left, so the two ran different schedules
in the inject run from entry 27 on. Each draw is now a statement of its own,
in left-to-right order. The project's simulator draws the same values as
before, and the sign-off command's simulation now draws the same values as
the project's simulator.

The bench took a target as eligible only when its decision came at most
DEADLINE_WAIT = 4 cycles after the lane merge of the target's word. The
specification allows 6 cycles (t <= s + 6), as its sections Pipeline depth
and mask deadline and Targets and eligibility state, and DEADLINE_WAIT is now
6. With 4, a target whose decision waited 5 or 6 cycles counted as
ineligible, so a design whose mask deadline was one or two cycles short
skipped it as the bench expected and passed. DEADLINE_WAIT sets both the
count of eligible targets and the latest decision of an applied flip, so it
enters every run that injects. The loose_targets option, which no run sets,
widens both to 16 cycles and keeps 6 as the bound of the sure targets.

Release 1.0's bench keeps both defects, which remain a weakness of release
1.0's results.

All twelve runs passed in the sign-off command's bench check at commit
9a68f55 (folder build/signoff/fix_bench). The inject run also passes on the
project's simulator with the patched RTL, run as ``make check-bad-bench``
runs a recipe. Both simulators report 157 frames checked, 150
justification, 153 sync-header and 147 FCS flips, and 5 missed events.

Each fix was seen to fail on a scratch copy of the bench or the RTL, in the
inject run. A bench that printed each random schedule entry, drawn once in
one expression and once in separate statements, gave the same 120 entries
(27 to 146) both ways on the project's simulator. The sign-off command's
simulation gave 120 other entries in one expression and the project's 120
entries in separate statements. With DEADLINE_WAIT back at 4 and the order
fix kept, the project's simulator still fails the inject run with the error
of frame 54 described in Checks seen to fail. A copy of the patched RTL with
MASK_DEADLINE set to 14 in place of 16 passes the inject run with
DEADLINE_WAIT at 4. The fixed bench refuses it, with a sync-header flip in
frame 54 that is eligible target 27 where the entry names 25.

Run times
---------

The wall time of a run varies with the machine's load, so the CPU time of
each run is given as well. The first two columns below are the wall time of
each run in the sign-off command's bench check, in run M2 and at commit
ee1a5df. The third is the CPU time of each run at commit caa173e, repeated
alone from the command's record of the run in build/signoff/eco_bench. The
only change between the two commits is one more schedule write in the
inject run. The fourth is the wall time of each run in the bench check of
commit 9a68f55, which holds the two bench fixes.

=============== ============= ============= ============= =============
Run (+test)     Run M2, wall  ee1a5df, wall caa173e, CPU  9a68f55, wall
=============== ============= ============= ============= =============
workload        0.30          0.48          0.49          0.59
gapped          0.73          0.71          0.63          0.65
inject          6.44          7.79          6.58          6.64
playback        0.60          0.87          0.93          0.99
resets          0.39          1.04          0.90          0.96
capture         3.05          4.86          4.14          4.60
schedule        3.85          5.57          5.33          5.37
decode          1.01          1.30          0.89          1.10
registers       2.36          2.72          1.88          1.86
gapped, seed 7  0.41          0.40          0.39          0.49
case c01 to c05 2.23          2.55          2.97          3.09
case c06 to c09 1.97          2.00          2.23          1.73
Total           23.3          30.3          27.4          28.1
=============== ============= ============= ============= =============

The runs need 27.4 s of CPU time together, against the limit of 40 s. All
twelve passed in both bench checks. The bench check at caa173e ran beside
other jobs, with a load average near 13, and its runs took 44.2 s of wall
time together, capture alone 6.84 s. Repeated one after another on one core
of a quiet machine (load average near 3), from the command's record of the
bench check of commit 8220bd1, which holds the same patches, the twelve runs
took 18.3 s of wall time together.

At commit 9a68f55 the twelve runs took 28.1 s of wall time and 28.0 s of CPU
time together in the sign-off command's bench check (build/signoff/fix_bench),
as the simulation log of each run reports. Both are within the limit of
40 s. The inject run is the longest, at 6.64 s.

Checks seen to fail
-------------------

Each new check was run on inputs that it must refuse. These are release
1.0's RTL, which has no SCHED_END, and five edits of the patched RTL made by
hand in a scratch copy. Each was run in one bench run on the project's
simulator, as ``make check-bad-bench`` runs its recipes, with the testbench
of commit caa173e for the inject run and of ee1a5df for the others, which
the later commit does not change. Each run ended BENCH FAIL. The results are
listed below.

================================= ========= =====================================================
Bad input                         Run       First error on the loop end
================================= ========= =====================================================
Release 1.0's RTL                 registers SLVERR at 0x3C, and SCHED_END reads 0 after 0xFFFFFFFF
Release 1.0's RTL                 schedule  SLVERR at 0x3C, then a flip on JC3 bit 7 (entry 63)
                                            where the loop turns to entry 60 (bit 4)
Release 1.0's RTL                 resets    SLVERR at 0x3C, then bit 4 (entry 4) where the loop
                                            turns to entry 2 (bit 2)
Release 1.0's RTL                 inject    SLVERR at 0x3C, then no justification flip in
                                            frame 150, where the loop turns back to entry 253
Turn to SCHED_START, not its copy schedule  bit 2 (entry 66) where the running loop turns to 60
Turn at SCHED_END, not its copy   schedule  bit 7 (entry 63) after SCHED_END is written with 0
A SCHED_END write in a fetch      schedule  bit 5 (entry 101) in the one-entry loop, from the
cycle also loads the copy                   eighth write on
SCHED_END not cleared by a        resets    SCHED_END reads 0x103 after the reset, and the
core reset                                  schedule turns at entry 3
A SCHED_END write also loads      registers SCHED_START reads 0xFF after the SCHED_END write
SCHED_START
================================= ========= =====================================================

On the project's simulator the inject run also reported one error in frame
54, a sync-header flip taken as target 23 where the entry names 25. It did
so with release 1.0's RTL and testbench too, and the run passed in the
sign-off command's bench check, so the inject row above reads only the
errors of the loop. The error came from the two defects of Bench fixes. The
schedule of the project's simulator names a target whose decision waits more
than 4 cycles, and the fixed bench passes the run on both simulators. With the turn taken out of the model, three of the new
unit tests fail and a fourth stops with an error.

Mutants and coverage
--------------------

The sign-off command's bench, mutants and coverage checks ran on the patched
RTL at commit caa173e (folder build/signoff/eco_mutants), with the default
draw. Every run passed. The same checks at ee1a5df gave the same figures and
verdicts. The bars and results are listed below beside those of run M2.

============================= ================ ================ ==================
Measure                       Bar              Run M2           Release 1.1
============================= ================ ================ ==================
Mutants caught, all           26 of 30 (85%)   27 of 30 (90.0%) 27 of 30 (90.0%)
Mutants caught, control       14 of 20 (70%)   19 of 20 (95.0%) 19 of 20 (95.0%)
Lines covered                 90%              99.4%            99.4% (1,522 of 1,531)
Branches covered              90%              98.1%            97.9% (524 of 535)
============================= ================ ================ ==================

Three mutants of the draw fall in the new logic, and each is caught. Bit 3 of
SCHED_END stuck at 0 fails the registers run, and the select test of its
load inverted and the end_entry compare of the turn stuck at 1 fail the
resets run. Mutant 16 was proved equivalent, as in run M2. The four
survivors, numbers 13, 21, 22 and 107, are the changes that survive run M2
as 13, 21, 22 and 105, for the reasons of section 7. Every line and branch of
the new logic is covered, and the points not reached are those of release
1.0.

The same checks ran again with the bench fixes at commit 9a68f55 (folder
build/signoff/fix_mutants), with the default draw. Every run passed, and
the figures, verdicts and survivors are those of the table above. 27 of 30
mutants were caught, 19 of 20 control mutants, 1,522 of 1,531 lines and 524
of 535 branches. No survivor lies in the new logic.

Release 1.2
===========

Release 1.2 is a re-spin of release 1.1 from the RTL that recovers power and
area. Release 1.1's RTL, model and testbench changes are folded into the
RTL, the model and the testbench of the repository, and the testbench, its
macro models and its case vectors are held as locked, so no step of the
re-spin can change them. The twelve runs are those of release 1.1. Releases
1.0 and 1.1 are verified at their release commits as described above.

Gated macro clocks
------------------

The one RTL change of the re-spin gates the clock pins of the capture,
schedule and history macros, each through a gate enabled by the macros' own
registered enable. Equivalence compares the netlist with this gated RTL and
cannot show that the function stayed that of release 1.1. The proof is the
locked testbench, whose capture, schedule, registers (history) and workload
runs read every gated macro, on the RTL and in the sign-off's gate-level
simulation of the routed netlist. A gate whose enable came a cycle early
would give the macros their edge one cycle before they act. The capture run
refuses such a gate, as listed below, and ``make check-bad-bench`` runs it
with the two refusals of release 1.0.

======================= ============================ ================================================
Bad input               Check                        Result
======================= ============================ ================================================
macro_gate_early.sed    capture run                  entry 220 returned an old 128-bit word, and
                                                     entry 446 word 0 read unknown
======================= ============================ ================================================

Mutants and coverage
--------------------

The sign-off command's bench, mutants and coverage checks ran in sign-off
run F9 (commit 587825c), with the default draw. Every run passed. The bars
and results are listed below beside those of release 1.1.

============================= ================ ================== ==================
Measure                       Bar              Release 1.1        Run F9
============================= ================ ================== ==================
Mutants caught, all           26 of 30 (85%)   27 of 30 (90.0%)   28 of 30 (93.3%)
Mutants caught, control       14 of 20 (70%)   19 of 20 (95.0%)   19 of 20 (95.0%)
Lines covered                 90%              99.4%              99.4% (1,522 of 1,531)
Branches covered              90%              97.9%              97.9% (524 of 535)
============================= ================ ================== ==================

Mutant 16 was proved equivalent, as before. Three mutants survive: 13 and
21, for the reasons of section 7, and 107, the enable of read_upper_q
inverted, which is release 1.1's 107 (1.0's 105) and survives for the same
reason. The signal now reaches read_upper_q through the history read gate's
enable port, which is the same net. No mutant of the draw lies on a macro
gate's enable, so the early-enable refusal above stands for that class. A
mutant that only kept a gate open would change no pin and would have to be
shown equivalent by the command's proof.

Mutant 22, the write clock of the upper history macro inverted, survived
release 1.1 and is caught by the registers run in 1.2. The write clock is
now gated by write_enable_q, so the inverted clock rises only at the end of
each gated pulse, half a cycle after the edge at which the staging loads the
next entry. No rising edge falls in the cycle that holds a snapshot's first
entry, which is therefore never written, and the chased snapshots read the
old contents.

Checks seen to fail
-------------------

The re-spin adds or changes the own checks below. Each was run once on an
input that it must refuse.

==================================== ====================================== ==========================================
Check                                Bad input                              Result
==================================== ====================================== ==========================================
Rows, tracks (make check-pin-plan)   final DEF with row ROW_100_2 moved by  ROW MISSED, ROW_100_2 named
                                     one site (pin_plan_bad.sed)            (make check-bad-pin-plan)
Scan trace, order and polarity       chain report with flops 10 and 11 of   chain 7 differs from the report at flop
                                     chain 7 swapped (scan_order_swap.sed)  10 (make check-bad-scan-order)
Hold cells by cause, limits          final database of commit 5a6ec76,      scan links 682 over 100, total 1,185
                                     gated, chains in placed order          over 900
Spare cell count (make measures)     placed DEF with one spare removed      spare cells 431 MISSED
                                     (measures_bad.sed)                     (make check-bad-measures)
Gated SRAM pins in the clock report  run F8's first tree, with the schedule the schedule gate's pins +4.0 ps after the
                                     gate fed from a leaf net               register mean, MISSED
==================================== ====================================== ==========================================

The scan shift test and the trace read the final netlist and the chain
report of the tree stage, which gives every chain's order in full. The
trace holds each chain flop by flop to that report, and the trace of the
final netlist against the stitch's report of the placed order fails at the
first flop of every chain.

Release 1.3
===========

Release 1.3 is a metal-only ECO on release 1.2.1. It gives code 63 a meaning
at the two trigger selects (any applied injection) and adds the revision
field PARAM[19:16], as the events and counters section of the specification
describes. As for release 1.1, the RTL, model and testbench of the
repository stay as they are. Each change is a patch in ``eco/`` that ``make
eco-sources`` applies to a copy, and every result of this section comes from
that copy and the sign-off configuration of release 1.3
(``signoff/whitney_gmp_eco.toml``).

Testbench changes
-----------------

Every run reads PARAM after the power-up reset. The bench now expects
revision 1 in bits [19:16] and 0 in bits [31:20], with N_COUNTERS and the
latency as before. The locked bench fails every run on the patched RTL with
``PARAM unused bits 0001``, and the patched bench fails on release 1.2.1's
RTL with ``PARAM reports revision 0``, followed in the trigger run by
trig_out and capture errors under code 63.

The sign-off command takes at most twelve runs. The two case runs of release
1.2 therefore share one entry, which runs c01 to c09 with rx_clk0 at 300 ps
and rx_clk1 at 150 ps, and the new run takes the phases of the former second
case entry.

Trigger run
-----------

The trigger run generates one stream at the full rate with Cm at 190, so that
the client stream crosses every frame end without a stuff gap. Injection
runs from entry 40 in frame 3 of the stream. Frame 3 has a justification
injection alone, frames 4 and 5 put the sync-header and then the FCS target
ahead of the others, frame 6 mixes all three, and from frame 7 on every
class names index 0. The stream is run three more times,
replayed after a core reset, with the select under test changed, as listed
below. Every AXI access of a pass falls at the same stream offset and on the
same axi_clk phase in each pass, so the four passes differ only in TRIGGER.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Pass
     - Drives
     - Checks
   * - Code 63
     - The generated stream, recorded, with code 63 at both selects
       (TRIGGER = 0x13F3F)
     - Every flip on its target as in every run, the counters against the
       bench's counts (the three counters at select 63 read 0), INJ_JC,
       INJ_SH and INJ_FCS
   * - Codes 17, 18, 19
     - The recorded ingress after a core reset, with one code at both
       selects
     - Egress exact to the recorded pass, the counters and injection counts
       of the recorded pass
   * - Across a reset
     - Code 63 at both selects and the capture armed, a core reset in
       mid-traffic, TRIGGER read in the first axi_clk cycle after core_rst_n
       rises, two frames of injection, then code 63 written again
     - SLVERR with data 0 while the control side sees the reset, then
       TRIGGER 0. STATUS and CAPTURE_POS 0. trig_out low and the capture
       untriggered under the reset value, trig_out high in at least one
       cycle and in no more cycles than flips after the write, capture
       triggered and frozen

Once the four passes have run, the bench compares them as follows.

* trig_out under code 63 must equal, in every cycle of the stream, the OR of
  trig_out under codes 17, 18 and 19.
* Under codes 17 and 19, trig_out must be high in as many cycles as flips of
  the class. Under code 18 it must be high in one cycle fewer than the
  sync-header flips, because one cycle applies two.
* The capture is armed at word 800 of each frame, which makes ten windows.
  In each window CAPTURE_POS under code 63 must equal that of the code whose
  trigger entry is the lowest, and must not be valid when no code triggered.
  Each class must be the earliest in at least one window (justification in
  one, sync header in seven and FCS in two).

An arm that meets a written word counts that word as entry 0 or not, by
whether the store was armed or frozen when the arm was written. The passes
leave the store in different states, and the entries then differed by one.
Before each arm the bench therefore writes a capture on valid words
(code 1), which freezes the store in every pass alike. Up to release 1.3
the interface document did not say which word becomes entry 0 after an arm.
From release 2.0 the specification gives it (section Arm cycle).

Two sync-header injections in one cycle
---------------------------------------

Frame 7 of the stream ends on a lone idle target X. From the end of frame 6
on, two idles follow each terminate, which makes no idle target, and the last
Ethernet frame before X is cut to length so that its terminate falls two
blocks before X. Idles follow X, and the first idle target Y of frame 8 is
the block after X, behind 0 to 2 alignment markers. Both frames name index
0, and the markers place Y so that Y and the block after it complete one
client word, so that X and Y are decided in one cycle. The stream of the
trigger run needed one marker. Every frame holds an even number of halves,
so frame 8 starts a client word, and without markers Y and its next block
complete in the same word only when X starts in the last three bits of
frame 7. At Cm 188 or 189 the stuff of group 1 delays Y by about seven
cycles, so X misses its deadline and no such pair can be made.

Reference model
---------------

The model gains code 63, the revision field and the time of the injection
events. trigger_fires and counter_step give what a trigger select and a
counter take from one cycle's counts, and trigger_cycles gives the cycles in
which trig_out is high for codes 17 to 19 and 63, from the flip-table writes
of the applied injections. Five unit tests cover code 63 on each class,
event 18 read whole, a counter at select 63, code 62, the frame end that
applies two sync-header targets in one cycle, and PARAM. The copy holds the
committed case vectors, and ``make eco-model``, a step of ``make ci``, runs
all 63 tests on it. A model that read bit 0 of event 18 alone failed two of
the new tests, and one that left the FCS class out failed two.

Checks seen to fail
-------------------

``make eco-check-bad-bench`` applies the three recipes below to the patched
copy and passes only when the trigger run ends in BENCH FAIL for each. With
eco_sh_bit0.sed made harmless (bits [1:0] of event 18 in place of bit 0),
the bench passed it and the target failed, as it must.

===================== =============== ========= ===================================================
Bad input             Module          Check     First error in the trigger run
===================== =============== ========= ===================================================
eco_code62.sed        event_counters  trig_out  stream cycle 3352, trig_out 0 under code 63 and 1
                                                under code 17
eco_class_missing.sed frame_capture   capture   window 2, CAPTURE_POS 0x80A40102 under code 63 and
                                                0x801D007B under code 19, the earliest
eco_sh_bit0.sed       gmp_pkg         both      stream cycle 7664, trig_out 0 under code 63 and 1
                                                under code 18, and window 5 under code 18
===================== =============== ========= ===================================================

Nine further edits of the patched copy were run by hand in the trigger run on
the project's simulator, and each ended BENCH FAIL. They leave out each
class at trig_out, read bit 0 of event 18 at trig_out alone and at the
capture alone, decode code 62 at the capture, leave out the justification or
sync-header class at the capture, and reset TRIGGER[5:0] to 63.

The layout change has checks of its own, each run in ``make signoff`` with
the bad input below, which it must refuse (run R8).

==================================== ====================================== ==========================================
Check                                Bad input                              Result
==================================== ====================================== ==========================================
Base DEF against release 1.2's MD5   1.2.1's final DEF with spare_0_0_0     the comparison stops
(make eco-check-bad-base)            moved by one site (eco_base_moved.sed)
Change stage, spare inputs           change list with an OAI21 input left   spare_3_2_10/A2 named, stage stops
(make eco-check-bad-change)          on its tie (eco_input_left.sed)
Route stage, kept layers             change list that takes the capture     _09265_ named, stage stops
(make eco-check-bad-layers)          source at its flop's net, which
                                     reaches M6 (eco_source_m5.sed)
Changed-path timing                  the ECO's database timed with core_clk trig_out -19.6 ps at SS, MISSED
(make eco-check-bad-timing)          at 850 ps (eco_period_850.sed)
==================================== ====================================== ==========================================

Mutants and coverage
--------------------

The sign-off command's lock, design, bench, mutants and coverage checks ran
on the patched copy at commit 32a5270 (folder build/signoff/func_try), with
the default draw. Every check passed. The bars and results are listed below
beside those of release 1.2.

============================= ================ ================== ==================
Measure                       Bar              Run F9 (1.2)       Release 1.3
============================= ================ ================== ==================
Mutants caught, all           26 of 30 (85%)   28 of 30 (93.3%)   28 of 30 (93.3%)
Mutants caught, control       14 of 20 (70%)   19 of 20 (95.0%)   19 of 20 (95.0%)
Lines covered                 90%              99.4%              99.4% (1,523 of 1,532)
Branches covered              90%              97.9%              97.9% (524 of 535)
============================= ================ ================== ==================

One mutant of the draw falls in the new logic. Number 102, the OR of the
three injection counts stuck at 0 in the trig_out path, is caught by the
trigger run. Mutant 16 was proved equivalent, as before. The survivors are
13 and 21, for the reasons of section 7, and 108, the enable of
read_upper_q inverted, which is release 1.2's 107 and survives for the same
reason. Every line and branch of the new logic is covered. The point of
gmp_positions that clamps a Cm above 190 is not reached, as before.

A second draw (``--seed 2``, folder build/signoff/func_seed2, design and
mutants checks only) caught 27 of 30 mutants (90.0%) and 17 of 20 control
mutants (85.0%), with two proved equivalent. Its one mutant in the new logic,
the same OR stuck at 0, is caught by the trigger run. Its six survivors lie
outside the new logic (client_compactor, two inverted gate clocks,
ingress, pcs_block_sync and axi_lite_slave), and were not examined further.

In the bench check the twelve runs took 17.1 s of wall time together, the
trigger run 1.52 s.

The twelve runs also passed on the synthesized netlist of the patched copy
(``make eco-synth``, 38,264 cells), on the project's simulator with the kit's
cell models and without timing, as the scan and reset benches run netlists.
The Makefile has no target for this run. The sign-off command's gate-level
simulation and the netlist of the metal-only change were not run here.

Release 2.0
===========

Release 2.0 folds release 1.3's function into the RTL, model and testbench,
and adds a 1.1 GHz speed grade on the same layout. The RTL, model and bench
of the repository are 1.3's patched copies, and design.json carries 1.3's
twelve runs. The 1.1 GHz grade's configuration names design_1100mhz.json,
which scripts/grade_design.py writes from design.json with the clocks at
0.909 and 1.818 ns and a claimed 140.8 Gb/s, so that the sign-off command
runs the bench at the grade's period.

Bench at both grades
--------------------

The sign-off command runs each bench run with +period_ns of the design
file's first clock, so the twelve runs pass at 1.0 ns in the 1.0 GHz
configuration and at 0.909 ns in the 1.1 GHz one. Both passed in run G1 and
in the record runs of G2, with a latency of 22 cycles and no spread over the
injection settings, at 128.0 and 140.8 Gb/s.

Simultaneous requests
---------------------

The specification now gives the outcome wherever two requests meet on one
resource, the capture's arm cycle among them (section Arm cycle). The model
gained a cycle-level capture store, which was compared with the RTL's
frame_capture over two random runs of 20,000 cycles in a scratch
testbench, with 140 and 873 arms, and agreed in every cycle. Eleven unit
tests in model/tests/test_contention.py cover the arm meeting a written
word, an arm from idle or frozen, the arm against the freeze, triggers in
and after the arm cycle, post_count taken at the arm, reads only while
frozen, two injection targets in one word and two event classes in one
cycle. Each failed on a broken copy of the model. The locked testbench does
not drive an arm while a capture runs, an arm at the freeze or a trigger in
the arm cycle, so these outcomes are checked on the model only, and the
gap stays open for a later bench.

Second mutant draw
------------------

The seed-2 draw on the folded 2.0 sources (``signoff run
signoff/whitney_gmp.toml --only design,mutants --seed 2``) caught 27 of 30
mutants (90.0%) and 17 of 20 control mutants (85.0%), after control mutants
92 and 94 were proved equivalent and replaced. These are the figures of the
seed-2 draw of release 1.3 (section Release 1.3, Mutants and coverage). The one mutant of the draw in
release 1.3's logic, number 103 (the OR of the three injection counts stuck
at 0), is caught by the trigger run. The mutants check took 379 s on three
cores.

Each survivor was also simulated beside the unchanged design under all
twelve runs, on the project's simulator, in a scratch copy of the testbench
kept outside the repository. Every output port was compared 50 ps after each
edge of core_clk and axi_clk. These are called the side-by-side runs below.
With no mutant on, they found no difference.

The six survivors are listed below with their numbers in the draw.

====== ================ ========================================= ========== ==========================================
Number Module           Change                                    Verdict    Reason
====== ================ ========================================= ========== ==========================================
18     client_compactor c_valid set to 1 under core reset         gap, open  lock is gained at another cycle after
                                                                             each core reset
22     clock_gate       core_clk inverted at the clock pin of the equivalent same data loaded half a cycle early, and
                        shadow gate of counter 11                            not read in that half cycle
23     regfile_32x46    core_clk inverted at the write clock of   equivalent entry written half a cycle early, and
                        delay-line register file 2                           read 15 cycles later
90     ingress          marker stuck at 0 in the next_row update  gap, open  row number kept across an early marker
99     pcs_block_sync   bit 8 of the lock search's header count   gap, open  invalid headers not cleared at the end
                        stuck at 0                                           of a 1,024-header window
106    axi_lite_slave   write-response test stuck at 1 for        gap, open  axi_bresp changes while axi_bvalid is
                        axi_bresp alone                                      low
====== ================ ========================================= ========== ==========================================

The four gaps stay open, because the testbench is locked in this release.
Release 1.3's test plan counts mutant 23 among two inverted gate clocks. It inverts the
write clock of a register file, and only mutant 22 is at a clock gate.

Mutant 18 makes the compactor set c_valid under core reset instead of
clearing it. c_valid is then high in the first cycle after each core reset,
and the block sync takes the stale word as client data. Its pointer leaves
reset at 66 instead of 128 and one stale header is searched, so the hunt for
block lock starts from another bit and gains lock at another cycle. The
client-word event of that cycle is not counted, because the same reset
clears every counter, trigger select and capture select. In the side-by-side
runs lock was gained at 3,300.5 ns on the design and 3,567.5 ns on the
mutant in the workload run, and at 2,146.5 ns and 2,474.5 ns in the capture
run. The capture run reads STATUS at 2,202 ns, which gives 0x7 on the design
and 0x5 on the mutant, but its check masks STATUS with 0x1C and leaves
block_lock out. No port differed in the other eleven runs. A check of
STATUS[1], or of trig_out under event 10, at a cycle where the bench's lock
tracker expects lock would expose the mutant.

Mutant 22 inverts core_clk at the clock pin of the shadow gate of counter
11. The gate latches its enable while its clock is low, which is now while
core_clk is high, and its output rises at the falling edge of core_clk. The
enable (core_reset, or shadow_load_q with the counter's bit of
counter_hit_q) and the shadow's input (counter_read_q[47:32]) change only at
rising edges of core_clk. A load enabled in the cycle before rising edge E
therefore happens at the falling edge half a cycle before E, with the same
data. The shadow is read only into shadow_read_q at the end of a DECODE
cycle, and shadow_load_q is high only in SELECT. A read at E can meet the
early load only when a core reset begins in the DECODE cycle of an access.
That access is ended by the reset, and shadow_read_q is loaded again in the
DECODE cycle of each later access before a SELECT uses it. No port differed
in the side-by-side runs.

Mutant 23 inverts core_clk at the write clock of delay-line register file 2,
which holds entry bits 92 to 137 (data bits 127 to 92, the lane valid and
frame bits and the stamp). Write enable and mask are tied high, and the
address (in_stamp) and data come from registers on the rising edge. Each
entry is therefore written at the falling edge half a cycle before its
normal write, with the same address and data. Only a read of the same
address at that rising edge could see the difference. read_stamp and
in_stamp are loaded at the same edge from the same m_stamp, and read_stamp
trails by 15, so the two 5-bit addresses differ in every cycle, during and
after a core reset as well. No port differed in the side-by-side runs.

Mutant 90 removes the marker branch from the update of next_row alone.
next_word, next_row_end and next_frame_start still restart at word 1 of row
0, but next_row keeps its value, or steps at a row end. A marker in its
expected place finds next_row already wrapped to 0 with next_row_end low, and
after a core reset next_row is 0, so only an early marker that does not fall
on the last word of a row shows the change. The decode run sends one, the
restart at word 61 of row 1 (20,955.5 ns). The rows after it are numbered
from 1, the client positions come from the wrong row, and block lock is lost.
In the side-by-side runs the final counter read of the decode run differs on
the design and the mutant, as listed below.

==================== ========== ==========
Event                Design     Mutant
==================== ========== ==========
Client words         15,536     15,533
Lock gained          4          5
Lock lost            3          4
Sync-header errors   196        261
Alignment markers    333        329
Decode errors        192        275
Good frames          2,381      2,353
==================== ========== ==========

That read is compared only for lane mismatches, marker errors and the four
overhead counts. Traffic stops 200 words into the new frame, before any
overhead is decoded in a wrong row. A compare of the client-word or block
counts after the restart would expose the mutant.

Mutant 99 holds bit 8 of the header count of the lock search at 0. The count
then wraps at 256 and never reaches 1,023. Once locked, the invalid-header
count is cleared only when lock is gained or lost, not at the end of each
window of 1,024 headers, so the mutant loses lock at the 65th invalid header
since lock was gained. The specification requires 65 within one window
(section 64B/66B blocks). The hunt is not affected, because an unlocked search gains
lock at a count of 63. The decode run holds the pattern that exposes it. In
the side-by-side runs the frame ended by an invalid header left one invalid
header counted, the design cleared it at the next window end (13,968.5 ns)
and the mutant kept it, and the mutant lost lock one header early (18,261.5
ns against 18,262.5 ns). The final counter read gives 196 sync-header errors
on the design and 195 on the mutant. That read is not compared for
sync-header errors, and the run's compare of all counters comes before the
loss of lock. A run that holds lock through 40 invalid headers, then more
than 1,024 valid ones, then 30 more invalid headers keeps lock on the design
and loses it on the mutant.

Mutant 106 makes axi_bresp take access_response in each CORE_WAIT cycle, for
reads as well as writes. axi_bvalid and the state machine are unchanged, and
a write response still loads axi_bresp in the cycle that sets axi_bvalid, so
axi_bresp equals the design's whenever axi_bvalid is high. While axi_bvalid
is low the design holds the last write response and the mutant follows the
core side's answers. After an OKAY write, a read that the core answers with
SLVERR (an unmapped address such as 0x004C, a capture entry before any
capture, or a core-side read during a core reset) drives axi_bresp to 10
with axi_bvalid low. The command's own proof found such a difference five
cycles into its trace. In the side-by-side runs axi_bresp differed in the
resets, capture, registers and trigger runs, never with axi_bvalid high. The
testbench samples axi_bresp only with axi_bvalid, as an AXI4-Lite master
does, and the interface document (section Control port) does not state what axi_bresp
carries between responses. A check that axi_bresp holds while axi_bvalid is
low would expose the mutant, but it would hold the design to behaviour that
no document states.

Checks seen to fail
-------------------

The checks added for the grades are run in ``make signoff`` with the bad
inputs below, which they must refuse.

==================================== ====================================== ==========================================
Check                                Bad input                              Result
==================================== ====================================== ==========================================
Grade design file against            design_1100mhz.json with one bench     /bench/plusargs[1] named, MISSED
design.json (make                    run's rx phase moved
check-bad-grade-design)              (grade_design_bad.sed)
Lane windows (make                   the flow's port report with            tx0 func SS setup -3.0 ps, MISSED
check-bad-lane-slack)                tx_data0[5] at -3 ps setup
                                     (lane_slack_bad.sed)
Forwarded clock duty (make           lane 1's three delay cells swapped     tx_clk1 59.9 ps against 18.2 ps, MISSED,
check-bad-tx-duty)                   for HB4xp67 hold buffers               with tx_clk0 still met
                                     (tx_clock_duty.tcl)
==================================== ====================================== ==========================================

The model check of the timing views now runs at TT as well as at SS and FF,
at both grades. Its known differences of the egress ports and the resets at
TT were measured on run G1's layout and hold at both grades, because they
do not depend on the period. Six differences of 5.2 to 5.9 ps on AXI valid
inputs in shift were listed for G1's layout and were gone on G2's, where
the check refused them as stale entries until they were removed.

Release 2.1
===========

Release 2.1 adds derivative B, which holds the capture store in four
fakeram_256x128 (specification, section Derivative B). B runs the same
locked bench, model and runs as release 2.0. Its own sign-off
configuration names the 256 x 128 bench model, tb/macro_models/fakeram_256x128.v.

Bench model of the 256 x 128 SRAM
---------------------------------

The model reads and writes only with ce_in high, writes the whole word
(neither macro has a bit mask), shows the old contents during a write and
gives read data one cycle after the address, as the kit's Liberty view and
the locked 256 x 64 model do. ``make check-macro-model`` runs it in
lockstep with two locked 256 x 64 models, one for each half of the word,
for 8,000 cycles of random chip enables, write enables, addresses (seven in
eight among the first eight words, so that written words are read back)
and data, and compares rd_out in every cycle. It also fails on a thin
stimulus, fewer than 1,000 reads of written words or 500 writes with ce_in
low. ``make check-bad-macro-model``
runs the same check on a copy that writes with ce_in low
(tests/cases/macro_model_no_ce.sed) and passes only when the check names a
cycle where rd_out differs. Both are in CI.

Extra bench
-----------

tb/extra/whitney_gmp_extra_tb.sv is a second bench of the same top,
written from the specification and the interface document. It is named as
[[extra_bench]] in signoff/whitney_gmp.toml and signoff/whitney_gmp_b.toml,
so that it counts for mutants and coverage outside a release; the locked
bench alone judges a release, and the 1.1 GHz configuration does not name
it. The configurations name its four runs:

* arm: an arm from idle with a word merged in the arm cycle, an arm while
  a capture runs with a word written in the arm cycle, an arm in the cycle
  of the freeze, a trigger that reaches the store in the arm cycle, a
  trigger that waits for a word at the arm, and post_count taken at the
  arm (specification, section Arm cycle). The arm cycle is held to the
  AXI pins (the word captured 2 cycles after the edge that accepts the
  write, axi_bvalid 8 core_clk edges after that edge), CAPTURE and STATUS
  are read in the cycle of a freeze and in the next, and a TRIGGER write
  to event 1 and back to 0 and a COUNTER_SELECT write are held to their
  completion cycle (interface document, sections Control port and
  Requests that meet).
* lock: block lock gained after a core reset at the cycle that the first
  64 valid headers give (trig_out under event 10), kept over 64, 32 and 64
  invalid headers in the first three windows of 1,024 headers, placed so
  that windows one header earlier or later would hold 65, lost once at the
  cycle that the block of the 65th invalid header within one window gives,
  and gained again after a core reset in mid-traffic, with the counters of
  each part compared (section 64B/66B blocks).
* marker: the position that CAPTURE_POS gives a trigger word after a frame
  marker that arrives early (a restart at row 1 word 61, one at row 3
  word 100 and one at row 2 word 4, four words after JC3), against the
  position that the stream gave the word. Each frame cut short announces a
  new Cm, and CM and the client counts show the Cm of section
  Justification overhead. Then the first marker after a core reset, on the
  last word captured before the reset ends (not seen) and on the first
  word captured after it (section Frame position).
* response: axi_bresp, axi_rdata and axi_rresp hold the last response of
  their channel while their valid is low, across reads and writes answered
  SLVERR, core resets and an AXI reset (interface document, section
  Control port).

``make check-bad-extra-bench`` runs the four runs on the RTL, each of which
must end in BENCH PASS, and then eleven recipes of tests/cases/extra_*.sed,
each in the run named, each of which must end in BENCH FAIL. The target
took 9 s on the project's simulator. It is in CI and in the 1.0 GHz list
of ``make signoff``.

================================= ================== ========== ====================================
Recipe                            Module             Run        Change
================================= ================== ========== ====================================
extra_arm_idle_word               frame_capture      arm        stores the word of an idle arm cycle
extra_arm_lost_word               frame_capture      arm        drops the word of the arm cycle
extra_arm_freeze                  frame_capture      arm        the freeze wins over the arm
extra_arm_trigger                 frame_capture      arm        keeps a trigger of the arm cycle
extra_arm_waiting                 frame_capture      arm        keeps a waiting trigger at the arm
extra_arm_post_count              frame_capture      arm        takes post_count at the trigger
extra_lock_stale_word             client_compactor   lock       c_valid set under core reset
extra_window_count                pcs_block_sync     lock       bit 8 of the header count held at 0
extra_marker_row                  ingress            marker     row number kept across a marker
extra_bresp_follows               axi_lite_slave     response   axi_bresp follows every answer
extra_rdata_follows               axi_lite_slave     response   axi_rdata and axi_rresp follow
================================= ================== ========== ====================================

The mutants and coverage checks were run with the extra bench named, on
commit 2ce70e6's sources and bench (``signoff run signoff/whitney_gmp.toml
--only design,bench,mutants,coverage`` in build/signoff/extra_default, the
same on B's configuration in build/b/signoff/extra_default, and ``--only
design,mutants --seed 2`` in build/signoff/extra_seed2). After the checks
of the six points below were added to the runs, coverage on 2.0's
configuration (``--only design,coverage``) gave 99.7% of lines (1,528 of
1,532) and 98.3% of branches (526 of 535), with the four runs passing on
the command's simulator too; the mutant draws and B's coverage were not
run again.

===================================== =============== =============== ===============
Measure                               2.0, default    2.0, seed 2     B, default
===================================== =============== =============== ===============
Mutants caught, all                   28 of 30        28 of 30        28 of 30
Mutants caught, control               19 of 20        20 of 20        19 of 20
Same, the locked bench alone          93.3%, 95.0%    90.0%, 85.0%    93.3%, 95.0%
Lines covered                         99.5% (1,525    -               99.5% (1,527
                                      of 1,532)                       of 1,534)
Branches covered                      98.1% (525      -               98.1% (527
                                      of 535)                         of 537)
===================================== =============== =============== ===============

The seed-2 draw's survivors 18, 90, 99 and 106, the gaps of the locked
bench listed for release 2.0, are caught by the extra bench: 18 and 99 by
the lock run, 90 by the marker run and 106 by the response run. Its two
remaining survivors are 22 and 23, the inverted gate and register-file
clocks argued equivalent above; control mutants 92 and 94 were proved
equivalent by the command. The default draw's survivors are unchanged (13
and 21 of all, 108 of control on 2.0; the same changes, numbered 12, 20 and
108, on B), since the extra bench reaches none of them.

Release 2.1 left six points open in the documents, which the extra bench
checked as the RTL does (release note, Open weaknesses). Each is now
stated as a user of the tester would expect it, and the runs named check it
as stated.

==================================== ======================================= ======== ====================
Point                                Stated in                               Run      RTL of 2.0 and B
==================================== ======================================= ======== ====================
Arm cycle at the pins                interface, Control port; specification, arm      meets
                                     Arm cycle
TRIGGER write timing, one wording    specification, Arm cycle; interface,    arm      meets
                                     Requests that meet
Cm after an early marker             specification, Justification overhead   marker,  meets, but for a
                                                                             errata   marker 1 to 3 cycles
                                                                                      after JC3 (erratum)
First marker after a reset           specification, Frame position           marker   meets
Cycle of lock loss, first window     specification, 64B/66B blocks           lock     meets
after lock
CAPTURE[0] in the cycle of a freeze  specification, Arm cycle; interface,    arm      meets
                                     Requests that meet
==================================== ======================================= ======== ====================

The erratum is described in the specification, section Errata. The extra
bench's fifth run, errata, checks the stated behaviour there: after a core
reset each, three frames that change Cm from 180 to 170 are cut by a marker
1, 2 and 3 words after their JC3, and CM in the new frame, loss of lock,
sync-header errors, marker errors and client words are compared. On the
RTL of releases 2.0 and B it failed with 10 errors (CM reads 180 at 1
word; lock lost 3, 3 and 1 times; 195, 195 and 65 sync-header errors;
wrong client-word counts). The run now holds nine cuts and passes on rtl/
(section Cm mend).

Checks of release 2.1 seen to fail
----------------------------------

==================================== ====================================== ==========================================
Check                                Bad input                              Result
==================================== ====================================== ==========================================
Macro instance names of 2.0 against  2.0's netlist with one capture macro   the renamed macro named, MISSED
the pin plan (make                   under a generate scope
check-bad-macro-names)               (macro_rename.sed)
Bench model lockstep (make           the 256 x 128 model writing with       a cycle with rd_out different, LOCKSTEP
check-bad-macro-model)               ce_in low (macro_model_no_ce.sed)      FAIL
Macro derate of the hand-off         the func SS constraints without the    the capture master MISSED
constraints (make                    capture master's derate
check-bad-handoff-derate)            (handoff_sdc_no_derate.sed)
B's start plan against its           the plan with rx_data0[0] one track    differs, MISSED
generator (make                      up (pin_plan_b_bad.sed)
check-bad-pin-plan-b)
B's rows on the plan's site grid     B's layout with one row half a site    the row height named, MISSED
(make check-bad-pin-plan             off (pin_plan_grid_bad.sed)
VARIANT=b)
Extra bench (make                    eleven recipes above                   BENCH FAIL in each
check-bad-extra-bench)
==================================== ====================================== ==========================================

Release 2.2
===========

Release 2.2 signs B off at 1.1 GHz on a new layout and changes no RTL, so
the benches, runs and mutant draws of release 2.1 hold. B's 1.1 GHz
configuration names the locked bench with the grade's design file and no
extra bench, as 2.0's 1.1 GHz configuration does; its sign-off runs the
bench, mutants and coverage with that bench alone. The six points that 2.1
left open are stated and checked as described in section Release 2.1.

New checks
----------

The measures count the whole site slots of the core that lie in no row and
outside every macro's halo (make measures). A slot that a halo covers in
part is not counted, so halo edges off the site grid give no slot. The
measure is zero on 2.0 and on B of release 2.2, and it missed on release
2.1's final DEF of B with 232,236 slots (3,386 um2, run V3). The grade
design check holds design_b_1100mhz.json to design_b.json through its
generator, as it holds design_1100mhz.json to design.json. Both 1.1 GHz
lists run the clock report at the grade's period, so the tx_clkN duty bound
is judged at 18.2 ps.

Checks of release 2.2 seen to fail
----------------------------------

==================================== ====================================== ==========================================
Check                                Bad input                              Result
==================================== ====================================== ==========================================
Measures (make check-bad-measures)   a stage's DEF with every segment of    five misses, rowless sites among them
                                     row 300 deleted, beside the four       (3,350 slots on 2.0's final DEF)
                                     faults of before (measures_bad.sed)
Grade design files (make             each grade file, 2.0's and B's, with   differs: /bench/plusargs[1], refused in
check-bad-grade-design)              one bench run drifted                  both files
                                     (grade_design_bad.sed)
B's rows on the plan's site grid     B's layout with ROW_100_1, a row of    538 of 539 row heights on the grid,
(make check-bad-pin-plan             the south-west corner that B's new     differs at y 29160, MISSED
VARIANT=b)                           rows keep, half a site off
                                     (pin_plan_grid_bad.sed)
Liberty view check of B (make        B's list of known differences with     beyond the listed bound, and the stale
check-bad-timing-model VARIANT=b)    one bound tightened and one unused     entry named
                                     entry (timing_model_known_bad.sed)
==================================== ====================================== ==========================================

The measure of rowless sites was also run on release 2.1's final DEF of B,
where it missed as above.

Cm mend
=======

The RTL of the repository mends the Cm after an early marker
(specification, section Errata), and parts built from it read revision 3
in PARAM[19:16]. A frame start loads cm_current from the value that
cm_next takes at the end of the same cycle (cm_next_d, an output of
gmp_overhead), cm_frame and cm_offset load from the pending registers in
every cycle of row 0, and the first group of a frame (words 1 to 3 of row
0) takes its decision and accumulator value from cm_current
(specification, section Client positions). A frame that starts 4 or more
cycles after JC3, or that is cut short without a change of Cm, runs as on
parts of revision 0 and 1. Release 2.3 held the same logic as a
metal-only change of release 2.2's layouts, made from eco/rtl.patch on a
copy of rtl/; that change rebuilds from its release commit 776841a.

A first plan had the frame start load all three registers from the
next-state nets, with the decode, clamp, offset and load selection in one
cycle. Timed on 2.0's routed layout at SS at 909 ps, that path would take
about 1.33 ns against about 839 ps available, so the pipeline was cut as
above (run N1).

PARAM revision
--------------

Every run of the locked bench reads PARAM after its power-up reset (the
registers run reads it once more) and expects revision 3, which tb/ holds
unchanged from the locked copy. The model's revision is 3, and its unit
test of PARAM expects that value.

Errata run
----------

The errata run of the extra bench cuts, after a core reset each, nine
frames by a marker 1, 2 and 3 words after their JC3: three that change Cm
from 180 to 170, three from 180 to 190 and three from 190 to 180. The two
changes across 190 are needed because a first group that took the old
accumulator's decision differs from the mend only where Cm passes 190.
CM after the marker, loss of lock, sync-header and marker errors, frame
starts, valid words and client words are compared. The run takes 51,230
cycles. make check-bad-extra-bench runs it on rtl/ beside the other extra
runs, and the 1.0 GHz configurations of 2.0 and B name it, so that the
mutants and coverage checks count it. The model's unit test
test_early_marker_takes_decoded_cm cuts a frame 3 words after its JC3 and
expects the next frame to take the decoded Cm.

The table gives the errata run's results.

=========================================== ============================ =======
RTL                                         Target                       Errors
=========================================== ============================ =======
rtl/ before the Cm mend, 2.0 (commit        make errata at that commit   30
1b4a10b)
rtl/ before the Cm mend, B (commit 1b4a10b) make errata VARIANT=b        30
rtl/, 2.0 and B                             make check-bad-extra-bench   0
=========================================== ============================ =======

Refusals of the mend
--------------------

Each recipe below edits rtl/ so that one part of the mend is undone, and a
bench run must end in BENCH FAIL on it (make check-bad-extra-bench and
check-bad-bench, in CI).

================================== ============================================ ==================
Recipe                             Part undone                                  Refused by
================================== ============================================ ==================
extra_cm_current_next.sed          cm_current loaded from cm_next               errata run
extra_pending_frame_start.sed      cm_frame and cm_offset at the frame start    errata run
extra_first_group_cm_frame.sed     first group decided from cm_frame            errata run
extra_first_next_data.sed          word 1 sends the accumulator's decision      errata run
first_data_above.sed               first group data only above 190              locked bench, trigger
================================== ============================================ ==================

Injector mend
=============

The RTL of the repository mends two faults of error_injector that every
released part has (specification, section Errata). The apply terms see
inject_enable, so no flip is written in the completion cycle of the write
that clears it. A slot closes 18 cycles after the next frame start or in
the cycle in which the frame after next loads its entry, whichever comes
first, and a reloaded slot refuses a candidate whose word is older than its
frame start while such a word can still be eligible (specification,
sections Schedule and Applied and missed injections). The locked bench
passes on the mended RTL (runs J5 and P4).

Runs
----

Three runs of the extra bench cover the mend. The table gives what each
checks.

================= ==========================================================
Run               Checks
================= ==========================================================
inject_fall       JC3 targets of five frames with CONTROL cleared so that
                  its completion cycle is JC3's flip-table write cycle, the
                  cycle after it and the cycle before it. Every egress word,
                  INJ_JC, INJ_SH, INJ_FCS, events 17 to 20 and trig_out
                  under event 17, which is high in the second cycle after
                  the flip-table write.
short_frames      Model case x01: 25 frame starts with frames of 4, 5, 6, 7,
                  12, 15, 16 and 17 words between full frames, one pair of
                  short frames back to back, Ethernet frames in the client.
                  Targets decided in the cycle of an early close and one to
                  three cycles after it. Every egress word (30 inverted
                  bits), every counter and INJ_* against the model.
short_unreached   Model case x02: the same stream with sh_k and fcs_k 1000 in
                  every entry, so that every slot closes with one missed
                  event (24 for 25 frame starts).
================= ==========================================================

The model's injector drops a target decided after its slot closes, and its
unit tests pin the close cycle for next frames of 956, 16, 15 and 4 cycles.
Every run takes under 10,000 cycles.

Refusals
--------

Each run fails on the injector of the released RTL: inject_fall with 8
errors (the JC3 word of the frame cleared in its flip-table write cycle
leaves with bit 6 inverted, and INJ_JC, event 17 and trig_out count it),
short_frames with 13 (7 egress words differ, 33 bits inverted against 30,
missed events 9 against 16) and short_unreached with 1 (missed events 11
against 24). The clears one cycle after and one cycle before the write
cycle pin the two sides of the edge and pass on both. make
check-bad-extra-bench refuses the three recipes below in CI.

================================ ============================================ ================
Recipe                           Part undone                                  Refused by
================================ ============================================ ================
extra_inject_fall.sed            apply terms without inject_enable            inject_fall
extra_slot_parity.sed            slot chosen by frame_parity alone            short_frames
extra_slot_no_early_close.sed    reload of a slot without its close           short_unreached
================================ ============================================ ================

Not covered: sync-header and FCS targets at the clear of inject_enable,
the cycle of each event in the case runs (totals only), frames of 1 to 3
words, and short frames with valid gaps.
