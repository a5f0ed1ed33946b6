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
