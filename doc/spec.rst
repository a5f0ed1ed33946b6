.. ============================================================================
.. spec.rst    Whitney-GMP design specification
.. ============================================================================

==========================
Whitney-GMP specification
==========================

.. sectnum::

Design
======

Whitney-GMP sits in the through path of one 100G test port. ODU4 frames that
carry 100GBASE-R by GMP enter from the line-side framer on two 64-bit lanes,
pass a fixed delay of 22 core cycles, and leave for the transmit-side FEC on
two 64-bit lanes. While each word waits in the delay line, a decode pipeline
beside it finds the justification overhead, the client positions, the 64B/66B
blocks and the Ethernet frames. The block counts what it finds, and from a
256-frame schedule it flips chosen bits of a word as the word leaves, so that
a receiver downstream sees one justification, sync-header or FCS error of each
scheduled kind. Nothing in the decode pipeline can stall or delay the through
path.

The chip holds two instances, one for each test port. The block is built flat
in ASAP7 with 15 SRAM macros, and one layout serves a 1.0 GHz and a 1.1 GHz
speed grade (section Speed grades), with 43,182 placed cells in release
2.0's layout, against the 50,000 estimated. It is controlled over AXI4-Lite on a
clock of half the core rate. The RTL was frozen at commit 989a6ed, and again
at commit c4603b1 after the clock gates (section Clock gating) that the
review of the first full pass asked for. A later change to rtl/ needs a
reason from a report, a review or a failing test, given in its commit. The units are
listed below in the order of the data flow.

================ ============================================================ ========
Unit             Function                                                     Cycles
================ ============================================================ ========
rx_lane          pin capture on rx_clkN, transfer to core_clk (one per lane)  1
ingress          lane merge, stamp, frame position                            1
delay_line       32 x 138 delay in three register files                       18
egress           mask apply and output registers                              2
gmp_overhead     JC1 to JC6, Cm with CRC-8, sum of CnD with CRC-5             off path
gmp_positions    sigma-delta data or stuff decision per 80-byte group         1
client_compactor packs client halves into 16-byte client words                2
pcs_block_sync   66-bit gearbox, header search, block lock                    3
pcs_descrambler  self-synchronous descrambler, alignment markers bypassed     1
pcs_decoder      block types, frame tracking, injection candidates            2
error_injector   schedule, target selection, flip table                       2
eth_fcs_check    CRC-32 of each Ethernet frame, up to two frames a word       off path
event_counters   N_COUNTERS live counters of 48 bits                          off path
frame_capture    1,024 valid words around a trigger                           off path
counter_history  circular log of counter snapshots                            off path
axi_lite_slave   AXI4-Lite slave, handshake to core_clk, register block       off path
================ ============================================================ ========

The register map, ports and access rules are given in the Whitney-GMP
interface document. This document gives the function and the
implementation.

Data format
===========

A word is 128 bits and carries 16 bytes of the ODU4 frame. Byte 0 is sent
first and sits in bits [127:120], byte 15 in bits [7:0]. Lane 0 carries bytes
0 to 7 (word[127:64]) and lane 1 bytes 8 to 15 (word[63:0]). A half is the
8 bytes of one lane, and half 0 is lane 0. Within a byte, bit 7 is sent first,
so bit 1 of ITU-T G.709 is the most significant bit.

An ODU4 frame is 4 rows of 3,824 bytes, which is 239 words to a row and 956
words to a frame. In this document rows (0 to 3) and words (0 to 238) are
counted from zero, while G.709 counts rows and columns from one. Word 0 of a
row holds columns 1 to 16, the overhead. The last half of each row (word 238,
lane 1, columns 3817 to 3824) is fixed stuff. The framer asserts the frame
marker on both lanes with word 0 of row 0, and lane 0's marker is the one
that counts.

The client bit stream is the sequence of client bytes, each sent MSB first. A
64B/66B block takes 66 consecutive stream bits. Its first bit is sync-header
bit 0, followed by header bit 1 and payload bits 0 to 63. Payload bit i is bit
i of IEEE 802.3 clause 82 (bit i mod 8 of octet i/8). A data block has header
bits 0 and 1 equal to 0 and 1, a control block 1 and 0.

Through path and latency
========================

Latency is counted from the rx_clkN edge that captures a word at the pins to
the core_clk edge that launches it at the tx pins. It is fixed at 22 cycles
(PARAM[15:8]) and may not exceed 24. It is the same with injection on or off,
because the mask only inverts bits of a word that is already in flight. Edge
E0 is the core_clk edge that precedes the capturing rx_clkN edge by 150 to
450 ps. The stages are listed below.

============================== =========== ===============================
Stage                          Unit        Register loaded at
============================== =========== ===============================
Pin capture                    rx_lane     rx_clkN edge of cycle 0
Core register                  rx_lane     E1
Lane merge, stamp s            ingress     E2, the start of cycle s
Delay line input register      delay_line  E3
Delay line output register     delay_line  E20 = E(s+18)
Mask apply                     egress      E21 = E(s+19)
Output register, tx pins       egress      E22 = E(s+20)
============================== =========== ===============================

The delay line is written in every cycle, valid or not, at entry s[4:0], and
holds the 128 data bits, both lanes' valid and frame bits and the 6-bit stamp
(138 bits in three 46-bit register files). The output stage compares the
stamp read back with the one expected and counts a delay-line check error when
they differ. tx_clkN is core_clk inverted, so its rising edge reaches the pins
half a cycle after the data and falls in the middle of the data eye.

Decode pipeline
===============

Cycle stamp and half-word tags
------------------------------

A free-running 6-bit counter (cycle_count) advances in every core cycle. The
word whose lane-merge register is loaded at the edge that starts cycle s gets
the stamp s mod 64, and its delay-line entry is s mod 32. Each client half
carries a tag through the compactor, gearbox, descrambler and decoder, so that
a target found late is mapped back to its delay-line entry and bit.

=============== ====== ==========================================================
Tag field       Bits   Meaning
=============== ====== ==========================================================
stamp           6      stamp of the word that holds the half
lane            1      lane of the half (0 or 1)
frame_parity    1      least significant bit of the count of the half's frame
expired         1      set once the half is older than the mask deadline
=============== ====== ==========================================================

Entry numbers repeat every 32 cycles, and a half can wait much longer than
that in the compactor or gearbox, for example across a long gap in valid.
Every register that can hold a tag for more than one cycle therefore sets
expired when ((cycle_count - stamp) mod 64) exceeds 16, in every cycle. The age
grows by one a cycle and is checked in every cycle, so the flag is set at age
17, long before the entry number or the 6-bit age wraps. The injector never
uses an expired tag.

Frame position
--------------

The ingress counts valid words (both lanes valid). A valid word with lane 0's
frame marker sets the position to row 0, word 0. After row 3, word 238 the
position wraps to row 0, word 0. A missing marker at the wrap, or a marker
elsewhere, counts a marker error, and the marker wins, so the position
restarts at it. Until the first marker the position is unknown and nothing
downstream decodes. After a core reset the first marker is the first one on
a valid word captured after the reset ends (`Resets`_); a marker captured
earlier is not seen. It starts frame 0 with a frame start and no marker
error, and frame 0 is decoded with Cm 0. frame_parity toggles at every
frame start. A cycle in
which the lanes' valid bits differ, or in which both are valid and their frame
bits differ, counts a lane mismatch. A word with one lane valid passes the
delay line with its own valid bits but is not decoded.

Justification overhead
----------------------

The GMP overhead follows ITU-T G.709, clause 17.7.5 and Annex D. The six
justification control bytes sit in word 0 of rows 0 to 2 as listed below.

====== ===== ==================== ==========================================
Byte   Row   Column, word byte    Content
====== ===== ==================== ==========================================
JC1    0     16, byte 15          C1 to C8 (C1 is the MSB)
JC2    1     16, byte 15          C9 to C14, II, DI
JC3    2     16, byte 15          CRC-8 over JC1 and JC2
JC4    0     15, byte 14          D1 to D5 in bits 4 to 8
JC5    1     15, byte 14          D6 to D10 in bits 4 to 8
JC6    2     15, byte 14          CRC-5 over D1 to D10 in bits 4 to 8
====== ===== ==================== ==========================================

The CRC-8 has the generator x^8 + x^3 + x^2 + 1. JC1 and JC2, MSB first, form
a 16-bit message, which is multiplied by x^8 and divided by the generator. The
remainder is sent in JC3 with x^7 first. The CRC-5 is formed the same way over
D1 to D10 with the generator x^5 + x + 1. D1 to D10 carry the sum of CnD
(n = 8). The last value that passed its CRC-5 is shown in the CM register, and
a failure counts a CRC-5 error.

Cm is decoded once per frame, when JC3 has arrived, against the last decoded
Cm. The increment bits are the odd-numbered C1, C3 to C13 and the decrement
bits the even-numbered C2, C4 to C14. The rules follow G.709, Annex D, clause
D.3, and are listed below.

========= ============ ==================================================== ===========
CRC-8     II, DI       Decoded Cm                                           Events
========= ============ ==================================================== ===========
good      equal        C1 to C14                                            change if new
good      1, 0         last + 1                                             change
good      0, 1         last - 1                                             change
bad       1, 0         last + 1 if C equals last with its I-bits inverted   CRC-8
bad       0, 1         last - 1 if C equals last with its D-bits inverted   CRC-8
bad       0, 0         last if C equals last                                CRC-8
bad       other case   last is kept                                         CRC-8, fail
========= ============ ==================================================== ===========

A CRC-8 failure therefore does not lose Cm when the justification bytes show
one of the patterns of an ordinary frame. Only a frame that matches no pattern
keeps the last Cm and counts a Cm recovery failure. After a core reset Cm is 0
until the first JC1 to JC3 with a good CRC-8 and equal indicators is decoded,
and an increment or decrement before that counts a recovery failure. Cm
decoded in frame t applies to the client positions of frame t+1, so the
positions need no look-ahead. When frame t+1 starts at an early marker, it
takes the Cm last decoded, frame t's if frame t's JC3 arrived before the
marker and otherwise the Cm that frame t used, and CM shows it
(`Client positions`_). Parts of PARAM revision 0 and 1 (releases 1.0 to
2.2) miss this for a marker 1 to 3 cycles after JC3 (`Errata`_). A
change of Cm counts one Cm change event.

Client positions
----------------

100GBASE-R is mapped with 80-byte groups (m = 640, n = 8). A frame has 190
groups in 4 x 3,800 payload bytes, plus 4 x 8 bytes of fixed stuff. The
payload halves of a frame are numbered g = row x 475 + 2 x (word - 1) + lane,
for words 1 to 238 without the fixed-stuff half. Half g belongs to group
j = g / 10 + 1 (1 to 190). Group j carries client data when
(j x Cm) mod 190 < Cm, and stuff otherwise. Cm above 190 is taken as 190.
A sigma-delta accumulator holds (j x Cm) mod 190 and moves once per group in
a one-cycle recurrence.

Cm is decoded in the cycle after JC3's lane merge, the decode cycle, and
holds its new value from the next cycle on. A frame start loads the
frame's Cm (cm_current, which CM shows) from the value that the decoded Cm
takes at the end of the same cycle, so a frame that starts in the decode
cycle (a marker 1 cycle after JC3) takes the new Cm. The clamp of Cm to
190 and its offset, which the accumulator adds, are formed from the decoded
Cm in registers of their own, off the accumulator path. The accumulator's
copies of them (cm_frame and cm_offset) are loaded in every cycle of row 0
of a frame, not only at its start, so by the frame's second group boundary
(word 6 of row 0) they hold the clamp and offset of a Cm decoded up to 3
cycles before the marker. The first group of a frame (words 1 to 3 of row
0, whose boundary falls on word 1 while the accumulator is 0) takes its
decision from the frame's Cm in cm_current: group 1 carries data exactly
when Cm is 190 or more, and the accumulator then holds 0, or Cm when the
group is stuff. Words 2 and 3 take the same values again. Every frame that
starts 4 or more cycles after JC3, and every frame cut short without a
change of Cm, takes the same Cm and positions as on parts of revision 0
and 1, and no event, counter or latency changes. Parts of PARAM revision 2
or more hold this design (`Events and counters`_). Parts of revision 0
and 1 (releases 1.0 to 2.2) load all three only at the frame start, from
the registers of the decoded Cm, its clamp and its offset, and behave as
`Errata`_ describes.

Group 1 is stuff in every frame with Cm below 190, and for Cm = 188 so is
group 96, the first ten halves of row 2. Rows 1 and 3 begin half-way through
a group, so a group boundary can fall between the two halves of a word.
Client bytes therefore stop for about 7 cycles at the end of row 3 (and of
row 1 when Cm = 188): the fixed-stuff half, the overhead word and five stuff
words.

Compactor
---------

The compactor packs client halves, in stream order, into 128-bit client
words (first half in bits [127:64]). An odd half is held until its partner
arrives, and its tag keeps its expired flag up to date while it waits. Each
completed client word counts a client-word event.

64B/66B blocks
--------------

Block handling follows IEEE 802.3, clause 82. The gearbox takes up to two
66-bit blocks per cycle from the client stream (block 0 is the earlier). Block
lock follows Figure 82-10: 64 valid headers in a row give lock, and 65 invalid
headers within a window of 1024 lose it and slip the search by one bit. The
windows are consecutive runs of 1,024 headers, the first beginning with the
header after the one that gave lock. Lock is gained or lost with the block
whose header decides it: events 10 and 11 and STATUS.block_lock change at
E(t+6), where t is the lane-merge cycle of the half that completes the
client word holding the block's last bit, and trig_out shows the event in
the next cycle. Blocks are passed on
only while locked, each with the tag of the half that holds its first bit,
the offset of that bit within the half, and the tag of the following half.
Each invalid header seen while locked counts a sync-header error.

The descrambler is the self-synchronous x^58 + x^39 + 1 of clause 82, over
payload bits in stream order, two blocks a cycle. Alignment-marker blocks
(header 10, payload M0 M1 M2 BIP3 M4 M5 M6 BIP7 with M4 to M6 the inverse of
M0 to M2, and M0 to M2 one of the 20 lane values of clause 82.2.7) pass
unscrambled and do not advance the descrambler. Blocks with an invalid header
are descrambled as usual.

The decoder classifies each block as data, start (type 0x78), terminate
(types 0x87 to 0xFF, 0 to 7 data bytes), idle (type 0x1E with eight idle
characters), other control, alignment marker, invalid header or invalid type.
It tracks frames and counts a decode error for an invalid type or a bad
sequence (a start inside a frame, data or a terminate outside one, or any
other control block inside one). After a gain of lock the decoder starts
outside a frame and takes the first block that it decodes as following a
terminate. A block with an invalid header counts only as a sync-header
error, and ends a frame that it falls in without a check, as another control
block does. Each alignment marker counts one event. The decoder also offers
the injection candidates described in `Targets and eligibility`_.

FCS check
---------

The FCS of each frame is checked by the CRC-32 of IEEE 802.3, clause 3.2.9,
over the destination address to the FCS. A word can hold the end of one frame
and the start of the next, and at most one frame ends per cycle. The state
fold with its end-byte select closes in one cycle. A frame that is ended by an
error is not checked and counts neither as good nor as an FCS error.

Pipeline depth and mask deadline
--------------------------------

A flip for the word with stamp s must be written into the flip table (write
enable asserted) in a cycle c with (c - s) mod 64 <= 16, and from a tag that
is not expired. It takes effect at the next edge, E(s+17) at the latest, which
is in time for the mask-apply register at E(s+19). The decode pipeline is
listed below with the edge at which each result is registered, for a decision
whose bits are all present.

=================== ======= =========================
Unit                Cycles  Result at edge
=================== ======= =========================
gmp_positions       1       E(s+1)
client_compactor    2       E(s+3)
pcs_block_sync      3       E(s+6)
pcs_descrambler     1       E(s+7)
pcs_decoder         2       E(s+9)
error_injector      2       E(s+11), flip table
=================== ======= =========================

This leaves 6 cycles for a decision to wait for the bits it needs. A decision
that waits longer (a valid gap, the stuff at a row end, or a next block that
is still on its way) is too late for its word, and the target is skipped as
`Targets and eligibility`_ describes. The justification target is decided from the overhead
word itself, 2 cycles after its lane merge, and is never late.

Error injection
===============

Schedule
--------

The schedule holds 256 entries of 64 bits in two 256 x 32 macros, one entry
per OTU frame. Its format is listed below. Reserved bits are stored and read
back as written, and have no effect.

=========== ============== ===============================================
Bits        Field          Meaning
=========== ============== ===============================================
[2:0]       jc_k           bit of JC3 to invert, counted from the LSB
[15]        jc_enable      inject one justification error in the frame
[25:16]     sh_k           index of the eligible sync-header target
[31]        sh_enable      inject one sync-header error in the frame
[41:32]     fcs_k          index of the eligible FCS target
[47]        fcs_enable     inject one FCS error in the frame
all others  reserved       stored, no effect
=========== ============== ===============================================

While CONTROL.inject_enable is 1, each frame start at the lane-merge stage
fetches one entry. The first frame start after inject_enable rises fetches
entry SCHED_START, and each later one the next entry, modulo 256. Writing
inject_enable with 1 while it is already 1 changes nothing.

Release 1.1 adds a loop end, SCHED_END (end_entry in bits [7:0], end_enable
in bit 8). With end_enable 0 the schedule runs modulo 256 as above, which is
the value after a core reset, so software written for release 1.0 sees no
change. With end_enable 1, the fetch that follows the fetch of entry
end_entry fetches entry SCHED_START, and every other fetch the next entry
modulo 256. SCHED_START above end_entry is legal: the loop passes entry 255,
wraps to 0 and turns at end_entry. A loop of one entry has SCHED_START equal
to end_entry.

The loop in force is the one programmed when injection starts. The injector
keeps active copies of SCHED_START and SCHED_END that load only while
inject_enable is 0, and the turn takes the start entry from its copy. A write
of SCHED_START or SCHED_END while inject_enable is 1 is stored and reads back
at once, and takes effect the next time inject_enable rises, so a change made
during injection never sends the schedule through entries outside the
programmed loop. A write of SCHED_END leaves SCHED_START as it was, and the
other way round. A core reset clears both registers and both copies. The
loop changes which entries are fetched, not when: the latency stays 22
cycles in every setting, and each injected error is counted once. The injector
keeps two frame slots, selected by frame_parity, so that candidates of a frame
that arrive after the next frame has started still meet their own entry. A
frame's entry is loaded into its slot 2 cycles after the frame starts. The
slot closes 18 cycles after the next frame start, when no target of its
frame can still meet the deadline, or earlier when the next frame lasts
fewer than 16 cycles: the frame after next then loads its entry into the same
slot, and the old slot closes in that cycle. A target decided after its
frame's slot has closed is neither applied nor counted toward k, and never
meets the entry of another frame. When inject_enable falls, both slots close
at once. From the completion cycle of the write no further flip is written,
and no missed event is counted.

An entry is written over AXI in two halves. The low half is staged and both
halves are written together when the high half is written. A fetch and a
commit in the same cycle are ordered with the fetch first, so the frame reads
the old entry whole and the commit follows in the next cycle. A frame
therefore never runs a half-written entry.

Targets and eligibility
-----------------------

Each enabled class of an entry names the k-th eligible target of that class
in the frame of its target word (counted from 0). The frame of a target is
the frame of the half that holds the bit to be inverted, given by its tag's
frame_parity and stamp. A candidate is eligible when all of the following hold in the
cycle in which its flip would be written:

* Its tag is not expired, and its age (cycle_count - stamp) mod 64 is at
  most 16.
* Its word has no flip yet, so at most one bit is inverted in any word.
* For a sync-header candidate, the next block that its decision needs has
  arrived in time (below).

Eligible candidates of a class are counted in stream order, block 0 before
block 1 in one cycle. The candidate whose count equals k is applied, and an
ineligible one is skipped without being counted, so the next eligible target
takes its place. The applied count of each class (INJ_JC, INJ_SH, INJ_FCS)
counts only what was applied. Let t be the lane-merge cycle of the half
that completes the client word holding the last bit a decision needs. With
the depths of `Pipeline depth and mask deadline`_ the flip is written in
cycle t + 10, so a target in the word with stamp s is eligible when
t <= s + 6 and its word has no flip yet.

Injected fields
---------------

Each class inverts the field listed below, chosen so that when the egress
stream is played back into an ingress, the monitor counts exactly one event
of that class and no other, for an input stream that was free of errors.

============= ========================================= ================== =================
Class         Field inverted                            Flip-table bit     Playback event
============= ========================================= ================== =================
justification bit jc_k of JC3 (row 2, word 0, byte 15)   127 - jc_k         CRC-8 error
sync header   header bit 0 of a qualifying idle block   start offset       sync-header error
FCS           payload bit 0 of the first data block     start offset + 2   FCS error
              after a start block
============= ========================================= ================== =================

The flip-table bit counts in transmit order, lane x 64 + offset, so bit 0 is
word bit 127.

A justification error inverts a bit of the CRC-8 rather than a Cm bit. The
receiver then sees a CRC-8 failure, recovers Cm from the increment and
decrement pattern against its last Cm (`Justification overhead`_), and counts no Cm
failure or change that the original stream did not have. A frame that changes
Cm by more than one (II = DI = 1) cannot be recovered after a CRC-8 failure,
and a frame whose CRC-8 is already bad would count no new event. The JC3 of
such a frame, or of any frame before Cm is first decoded, is therefore no
candidate.

A sync-header error turns the control header 10 of an idle block into 00.
The idle block qualifies only when its previous block is not a terminate and
its next block is not a start. IEEE 802.3, clause 82, accepts a terminate only
when the next block is a control or start block, and accepts a start only
after a control or data block, so an invalid block next to either would also
cost a frame. Previous and next are taken with alignment markers removed,
because the receive path of clause 82 removes them before decoding. The
decision waits for the next non-marker block, and a candidate whose next
non-marker block arrives too late for the target's mask deadline is
ineligible.

An FCS error inverts one scrambled bit. The descrambler of the receiver turns
it into three errors, at payload bits 0, 39 and 58 of the same block, because
the taps are 39 and 58 bits back and alignment markers do not advance the
descrambler. Bit 0 of the first data block after a start puts all three copies
into the destination and source addresses of that one frame. The header is
untouched, so the block still decodes as data and the frame keeps its length.
The CRC-32 detects every three-bit error at Ethernet frame lengths, so the
frame counts one FCS error. The target bit is stream bit 2 of the block, so
it lies in the block's first half at offset + 2, or in the following half at
offset + 2 - 64.

Applied and missed injections
-----------------------------

Each applied injection counts one event of its class in the cycle after its
flip is written. When a slot closes with an enabled class not applied, one
injection missed event is counted for the frame in the cycle after the
close. This holds for the early close of `Schedule`_ as well, and a class
applied in the cycle in which its slot closes counts as applied. A frame
decoded while block lock is lost offers no sync-header or FCS candidates, so an enabled class of those
counts as missed. Without a known frame position no entry is fetched and
nothing is counted.

The flip table has 32 entries of a valid bit and a 7-bit bit index, one per
delay-line entry. Entry e is cleared in the cycle in which cycle_count[4:0]
equals e, which is the cycle in which the next word of that entry is in the
lane-merge register, and a write in that cycle wins. The egress inverts the
named bit of the word read from the delay line when the entry is valid.

Events and counters
===================

Every unit reports its events as a count per cycle (0 to 2). The events are
listed below with their codes, which are the values of a counter's event
select.

===== ======================= ================= =======
Code  Event                   Source            Max
===== ======================= ================= =======
0     none (never counts)     none              0
1     valid word              ingress           1
2     frame start             ingress           1
3     marker error            ingress           1
4     lane mismatch           ingress           1
5     CRC-8 error             gmp_overhead      1
6     CRC-5 error             gmp_overhead      1
7     Cm change               gmp_overhead      1
8     Cm recovery failure     gmp_overhead      1
9     client word             client_compactor  1
10    block lock gained       pcs_block_sync    1
11    block lock lost         pcs_block_sync    1
12    sync-header error       pcs_block_sync    2
13    alignment marker        pcs_decoder       2
14    decode error            pcs_decoder       2
15    good frame              eth_fcs_check     1
16    FCS error               eth_fcs_check     1
17    injected justification  error_injector    1
18    injected sync header    error_injector    2
19    injected FCS            error_injector    1
20    injection missed        error_injector    1
21    trig_in                 trigger input     1
22    delay-line check error  delay_line        1
23-62 reserved (never count)  none              0
63    any applied injection   events 17 to 19   0
===== ======================= ================= =======

The trig_in event occurs in the cycle after each core cycle in which trig_in
is high, so trig_out follows trig_in by two cycles. trig_out is registered,
and is high in the cycle after each cycle in which the event selected by
TRIGGER[5:0] occurred.

Release 1.3 gives code 63, reserved until then, a meaning at the two trigger
selects only, TRIGGER[5:0] for trig_out and TRIGGER[13:8] for the capture
when TRIGGER[16] is 1. There it stands for any applied injection and occurs
in each cycle in which the count of event 17, 18 or 19 is not zero. The
whole count of event 18 is read, because a cycle that applies the last
sync-header target of frame n in block 0 and the first of frame n + 1 in
block 1 counts 2, whose bit 0 is 0. Code 63 is otherwise seen as any other
event. trig_out is high in the next cycle, and the capture triggers exactly
as it would for code 17, 18 or 19 alone. A counter whose select is 63 still
counts nothing. The reset values of TRIGGER are unchanged, so code 63 is
never selected after a reset.

N_COUNTERS live counters of 48 bits each select one event. In every cycle
each adds the count of its event, two cycles after the event (the selected
count is registered before the add). A counter wraps at 2^48. All counters
clear on a core reset and on CONTROL.clear. The clear acts in the cycle in
which the core completes the CONTROL write and drops the counts still in
flight, so a counter then holds only the events of later cycles. Changing a
select does not clear its counter. Reads of the 48-bit value over the 32-bit
bus are made consistent by a per-counter shadow of the high half, as the
interface specification describes.

N_COUNTERS is the sizing parameter of the block. It is planned at 32 and
accepted from 24 to 48. The first synthesis counts cells, and N_COUNTERS is
then set within that range to come nearest 50,000 placed cells. The first
synthesis gave 33,565 cells (8,194 registers) at N_COUNTERS = 32 and 39,719
cells (9,346 registers) at 48. With the cells that scan, the clock trees and
timing repair add, only the top of the range comes near 50,000, so
N_COUNTERS is 48. PARAM[7:0] reports the value built.

From release 1.3 PARAM[19:16] holds the revision of the design, which is 0
up to release 1.2.1, 1 from release 1.3 to 2.2, 2 in release 2.3, and 3 in
parts built from the RTL of the repository, which no release holds yet.
2.0 and derivative B read the same revision. Software reads it to learn
whether code 63 is served at the trigger selects (revision 1 or more),
whether the part is mended of the Cm after an early marker (revision 2 or
more), and whether it is mended of the injection after inject_enable falls
and of the slots of frames shorter than 18 cycles (revision 3 or more);
`Errata`_ describes the three faults.

Capture
=======

The capture store holds 1,024 words of 128 bits in eight 256 x 64 macros, as
four depth banks of two 64-bit halves (half 0 holds bytes 0 to 7). Only valid
lane-merge words are stored, so 1,024 entries hold a whole frame and 68 words
more. The write data are registered once centrally and once more per macro
pair, because one bus feeds eight macros.

Arming (CAPTURE.arm) sets the write pointer to 0 and clears the triggered and
frozen states, and from then on each valid word is written at the pointer,
which wraps at 1,024. The trigger is trig_in high or the event selected by
TRIGGER[13:8], as chosen by TRIGGER[16]. The first word written in or after
the cycle in which the trigger reaches the store becomes the trigger word, so
an event trigger lands a few words after the word that caused the event. The
store records the trigger word's entry and frame position (row x 239 + word,
or 1023 when the position is unknown), writes CAPTURE[25:16] more words, and
then freezes. With a post-trigger count of 0 it freezes on the trigger word.
The store is read over AXI only while frozen. Arming again starts a new
capture. A core reset disarms the store, and its contents can no longer be
read until the next capture freezes.

Arm cycle
---------

The arm acts in one core cycle, the arm cycle, which is the CAPTURE write's
completion cycle (interface document, section Control port). It begins 4
core_clk edges after the axi_clk edge that accepts the write, so the word
merged in it is the one captured at the rx pins 2 cycles after that edge,
and axi_bvalid rises 4 core_clk edges after it begins. A valid
word is written into the store in the cycle after its lane merge, and only
when the store is armed in both cycles. The outcomes of the requests that can
meet the arm are listed below.

==================================== ==========================================================
Case                                 Outcome
==================================== ==========================================================
Store armed, word written in the     The word (merged in the cycle before) is written at the
arm cycle                            next entry of the capture that the arm ends, and is not
                                     part of the new capture.
Store armed at the arm               Entry 0 holds the first valid word merged in or after the
                                     arm cycle.
Store idle or frozen at the arm      Nothing is written in the arm cycle, and the word merged
                                     in it is not stored. Entry 0 holds the first valid word
                                     merged after the arm cycle.
Last post-trigger word written in    The arm wins, since the store is armed in the cycle of
the arm cycle                        its freeze. It does not freeze, and entry 0 holds the
                                     first valid word merged in or after the arm cycle.
Trigger reaching the store in the    Ignored, and so is a trigger that was waiting for a word.
arm cycle                            A trigger in a later cycle, before entry 0 is written,
                                     makes entry 0 the trigger word (trig_in held high does).
==================================== ==========================================================

The store is armed through the cycle of its freeze, in which the last
post-trigger word is written: CAPTURE[0] and STATUS.armed read 1 in it, and
from the next cycle they read 0 and STATUS.frozen reads 1. From the cycle
after the arm cycle until the new trigger word is written,
STATUS reads armed 1, triggered 0 and frozen 0, and CAPTURE_POS[31] reads 0.
The arm does not clear CAPTURE_POS[25:0], which keep the trigger entry and
position of the previous capture (0 after a core reset) until then. The
post-trigger count is taken from CAPTURE[25:16] in the arm cycle. A later
CAPTURE write with arm 0 changes the count read back but not the running
capture, and it does not disarm the store, which only a core reset does. A
TRIGGER write takes effect in its completion cycle: events of that cycle and
later are judged by the new selects, and earlier events by the old ones, so
trig_out follows the new trig_out_select from the next cycle. A trigger
already recorded, or waiting for a word, stands.

History
=======

The history is a circular log of 256 entries of 64 bits in two 128 x 64
register files (entries 0 to 127 in the first), written on core_clk and read
on axi_clk. A snapshot writes N_COUNTERS consecutive entries from the write
pointer, one per cycle, in counter order. Each entry holds the value that its
counter had in the cycle it was written, so the values of one snapshot are
taken over N_COUNTERS consecutive cycles. The entry format is listed below.

======== ===================================================
Bits     Content
======== ===================================================
[47:0]   counter value
[55:48]  counter index
[63:56]  snapshot sequence, bits [7:0] of the snapshots taken
======== ===================================================

A snapshot is requested at every HISTORY-th frame start (0 is off) and by
CONTROL.snapshot. The count of frame starts restarts only at a periodic
request and holds while the period is 0, and a HISTORY write leaves it as it
is. After a write the next periodic request therefore comes at the first frame
start that brings the count to the new period or beyond. A request that
arrives while a snapshot runs waits for its end, and further requests merge
with it. When a snapshot ends, the write pointer advances by N_COUNTERS and
the count of snapshots taken by one. The core shows hist_busy and the
snapshot's first entry as held levels to the axi_clk side, from at least one
core cycle before the first write to at least two cycles after the last, and a
read of any entry of that snapshot is refused. A core reset clears the write
pointer and the count but keeps the entries.

Resets
======

core_rst_n and axi_rst_n are active low and asynchronous at the pins. Each is
sampled by a two-stage synchronizer in its own domain and then acts as a
synchronous reset. No register has an asynchronous reset, because the ASAP7
scan flop has none. A reset therefore needs its clock running, takes effect
two edges after the pin falls and ends two edges after it rises, and must be
held low for at least two periods of its clock. The rx capture flops have no
reset.

A core reset alone does the following:

* The valid and frame bits of the through path are cleared. tx_validN and
  tx_frameN stay low until the first word accepted after the reset reaches
  the pins, exactly 22 cycles after its capture. The delay line's contents are
  unknown after the reset, so its valid and frame outputs are forced low until
  the first word written after the reset comes out. tx_dataN is undefined
  while tx_validN is low.
* Injection stops (inject_enable is 0), the flip table is cleared, capture is
  disarmed and the counters, the injection counts and the history pointer are
  cleared. Every core-side register returns to its reset value. The schedule,
  capture and history memories keep their contents.
* Frame position, block lock and Cm are lost and are found again from the
  stream.
* Core-side AXI accesses complete with SLVERR while the core is in reset, and
  one in flight is cancelled. History reads are served.

An axi reset alone clears the AXI slave and the handshake, and the AXI port
accepts nothing while it lasts. The through path, counters, capture and
configuration are not touched. tx_clkN runs in every reset. The interface
specification gives the outcome of accesses around either reset.

Each domain's synchronized reset is passed to the other domain as a level
that lasts at least two axi_clk periods, so that a one-cycle core reset on
either core_clk phase is seen by axi_clk. Either level clears the handshake
on both sides, and after its reset the core acts only on a request that it
has first seen low.

Clocks and constraints
======================

Speed grades
------------

One layout serves two speed grades, which parts are sorted into at test.
The mission grade runs core_clk at 1.0 GHz and the fast grade at 1.1 GHz
(period T = 0.909 ns). The grades share the pins, the outline, the power
budget, the latency of 22 core cycles and every function. The pin timing
belongs to the framer, the FEC and the chip, so it stays in picoseconds at
both grades. The figures that follow the period are listed below.

============================== ================ ================ ======================
Figure                         1.0 GHz          1.1 GHz          Rule
============================== ================ ================ ======================
core_clk, rx_clkN, tx_clkN     1.000 ns         0.909 ns         T
axi_clk                        2.000 ns         1.818 ns         2T
rx_clkN falling edge           800 ps           754.5 ps         300 ps + T/2
Duty-cycle term on the egress  20 ps            18.2 ps          2% of T
Other func ports               500 ps           455 ps           T/2, up to the ps
Reset pins into synchronizer   1.000 ns         0.909 ns         T
Latency, 22 core cycles        22 ns            20 ns            22T
Throughput                     128.0 Gb/s       140.8 Gb/s       128 bits each cycle
SRAM macro power (estimate)    1.5 mW           1.65 mW          scaled with the clock
============================== ================ ================ ======================

The constraint files read T in ps from the variable CORE_PERIOD_PS, which
each grade's sign-off configuration sets, and compute every figure above
from it. Synthesis and layout work at 0.909 ns, so the mission grade has
91 ps more on every path whose budget follows the period. The rx_clkN rising
edge stays at 300 ps at both grades, because it is the centre of a window
given in picoseconds. The egress window is half a period less 380 ps on
each side, 120 ps at 1.0 GHz and 74.5 ps at 1.1 GHz, and is the fast grade's
structural limit (see Egress window).

Clocks
------

The clocks and the relation that the constraints model are listed below.
None is asynchronous. T is the grade's period.

============= ========== ======= ========================================== =============================================
Clock         Source     Period  Relation at the pins                       Constraint
============= ========== ======= ========================================== =============================================
core_clk      port       T       main, duty cycle 48 to 52%                  create_clock
rx_clk0, 1    port       T       rises 150 to 450 ps after core_clk          create_clock, rising edge at 300 ps
tx_clk0, 1    output     T       core_clk inverted, forwarded with the lane  create_generated_clock -invert on the port
axi_clk       port       2T      core_clk / 2, rising edges within 20 ps     create_clock, edges aligned with core_clk
============= ========== ======= ========================================== =============================================

The rx window is modelled as an edge at its centre (300 ps) with the
half-width of 150 ps added to the inter-clock uncertainty. Source latency is
not used on rx_clkN, because it would also move the lane's own pin capture
against its clock. The window form keeps the pin capture exact and times the
crossing at both ends of the window. The axi_clk pin skew of 20 ps is the
limit that chip integration must hold between axi_clk and core_clk at the
pins. The core_clk duty-cycle limit matters only to the egress, because the
tx_clkN rising edge is the core_clk falling edge, and it moves that edge by up
to 2% of the period either way.

Inter-clock uncertainty
-----------------------

The uncertainties below replace the clocks' own 30 ps (setup) and 8 ps (hold)
on the paths named, so each includes them. The rx and axi crossings are
constrained in both directions.

========================== ======== ======== =============================================
Paths                      Setup    Hold     Origin
========================== ======== ======== =============================================
within any clock           30 ps    8 ps     jitter and margin
rx_clkN to and from core   180 ps   158 ps   150 ps window half-width
axi_clk to and from core   50 ps    28 ps    20 ps pin-skew limit
core_clk to tx_clkN        50 ps    28 ps    20 ps (2% of T) from the 48 to 52% duty cycle
same, at 1.1 GHz           48.2 ps  26.2 ps  18.2 ps (2% of T)
========================== ======== ======== =============================================

The egress is thereby timed at both extremes of the duty cycle. On the rx
crossing at 1.0 GHz the setup check sees the rx edge at 450 ps (520 ps left
for the path and setup, 429 ps at 1.1 GHz) and the hold check sees it at
150 ps (142 ps of margin before the path).

Port budgets
------------

Timing is checked at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 5% OCV on cells and nets and 10% on the SRAM macros. The SRAM views are
typical only, so every timing figure through a macro is an estimate. The port
budgets are listed below.

================= ================ ============================================
Ports             Reference        Budget
================= ================ ============================================
rx_*              rx_clkN pin      input changes 120 to 450 ps after the edge
tx_*              tx_clkN pin      output stable 380 ps either side of the edge
axi_*             axi_clk          900 ps input and output delay
trig_in, trig_out core_clk         450 ps input and output delay
scan_in, scan_out core_clk         T/2 in func (500 or 455 ps), 4.0 ns in shift
core_rst_n        first sync stage T maximum delay, no hold relation
axi_rst_n         first sync stage T maximum delay, no hold relation
================= ================ ============================================

The reset pins are asynchronous, so they carry only a maximum delay into the
first synchronizer stage and no hold check. AXI and trigger delays are taken
against their clock's mean arrival at the port registers.

Egress window
-------------

The FEC needs data stable 380 ps either side of the tx_clkN edge, which leaves
120 ps each side for the mismatch between the data's and the clock's paths
from the lane's shared leaf. The forwarded clock is delayed after its inverter
by cells that match the data's clock-to-output and output buffer (about
65 ps at SS), so the mismatch stays small at SS and FF. The budget below is
an estimate until the tx port report of a routed layout replaces it.

=============================================== ======== ======== ========== ==========
Item                                            Setup    Hold     Setup      Hold
                                                1.0 GHz  1.0 GHz  1.1 GHz    1.1 GHz
=============================================== ======== ======== ========== ==========
Half window, T/2 - 380 ps                       120 ps   120 ps   74.5 ps    74.5 ps
Uncertainty                                     -30 ps   -8 ps    -30 ps     -8 ps
Duty-cycle limit, 2% of T                       -20 ps   -20 ps   -18.2 ps   -18.2 ps
OCV, 10% of 350 ps shared insertion             -35 ps   -35 ps   -35 ps     -35 ps
Left for data-to-clock mismatch                 35 ps    57 ps    -8.7 ps    13.3 ps
=============================================== ======== ======== ========== ==========

Without the matched delay the setup check failed by about 25 ps at SS. The
budget takes no credit for the shared part of the tree, because the clock
is itself the data at the port, so at 1.1 GHz it closes only with the
reconvergence credit that flat timing gives on the shared core_clk tree
(about 20 ps at SS). Sign-off and flat timing from the netlist and SPEF
carry that credit; a Liberty view of the block cannot, and reads the window
short at 1.1 GHz. The duty-cycle distortion that the tree adds to tx_clkN
is timed in the same paths, since rise and fall are timed apart, and is
held to 2% of the period at the pin.

Modes
-----

In func, scan_en and scan_mode are 0 by case analysis. In shift, both are 1
and every clock runs at 10 ns. Shift leaves out the hold check of the paths
from rx_clkN to core_clk. Every flop takes SI in shift and the rx lanes
shift on chains of their own, so these paths end on D pins that the scan mux
ignores, and the rx trees are about 160 ps shorter than core_clk's. A
capture cycle with all clocks aligned at the pins would race on them, so a
tester must pulse rx_clkN and core_clk in separate capture cycles or mask
the lane registers.

Floorplan
=========

Size
----

The macros are listed below with their areas.

================= ====== ================== ================ ============
Memory            Macros Kit cell           Size (um)        Area (um2)
================= ====== ================== ================ ============
Frame capture     8      fakeram_256x64     16.72 x 42.0     5,617.9
Schedule          2      fakeram7_256x32    8.36 x 42.0      702.2
Counter history   2      fakeregfile_128x64 8.36 x 33.6      561.8
Delay line        3      fakeregfile_32x46  6.08 x 16.8      306.4
Total             15                                         7,188.4
================= ====== ================== ================ ============

The outline follows from the areas below. Utilization is counted as standard
cells (without fill, tap and decap) plus macros, over the core area. The plan
estimated the cells before any synthesis, and the outline was fixed at RTL
freeze from the routed cell area of sign-off run F2.

============================================== =============== ===============
Item                                           Plan estimate   Fixed at freeze
============================================== =============== ===============
Standard cells                                 5,500 um2       7,124.6 um2
Macros                                         7,188 um2       7,188.4 um2
Cells and macros                               12,688 um2      14,313.0 um2
Core at 52% utilization                        24,400 um2      27,528.7 um2
Core at 1.3:1 (width x height)                 178 x 137 um    189.162 x 145.53 um
Core to die margin                             2.16 um         2.16 um
Die                                            182 x 141 um    193.482 x 149.85 um
============================================== =============== ===============

The core is snapped to the placement site (0.054 x 0.270 um), 3,503 sites
wide and 539 rows high, so the die area is 28,993.3 um2. The floorplan takes
these sizes from the flow settings. The capture row fills the width with
eight macros and four pin channels of at least 10 um, so the core may not be
narrower than 8 x 16.72 + 4 x 10 = 173.8 um. At 189.162 um each channel is
about 13.8 um wide. The floorplan stops with an error if the core would be
narrower.

Placement
---------

The block is one flat level, whitney_gmp, with no hardened block inside, so
flat timing across a hierarchy of levels does not apply to it. Data flow west
to east, with the ingress lanes on the west edge, the egress lanes on the
east, and AXI, clocks, resets, trigger and scan on the north. The south edge
has no pins.

* The eight capture macros stand flush with the south edge in four facing
  pairs that fill the width. In each pair the west macro is MY and the east
  macro R0, so that both face a pin channel that holds the pair's write
  register and hold buffers. The pairs stand back to back, and the width
  left over is shared equally by the four channels.
* The delay line is a column of three macros centred at 60% of the width
  and midway between the capture row and the north edge, on the main path,
  oriented R0 so that their pins face the ingress.
* The schedule macros stand flush with the north edge as a facing pair
  around a 10 um pin channel, 22 um from the east edge, above the injector.
* The history macros stand flush with the north edge as a facing pair
  around a 10 um pin channel, centred at 36% of the width, beside the
  counters and the AXI slave.
* Every macro pin sits on the left edge on M4, so each macro is placed R0 or
  MY only. Each macro has a 1.08 um placement halo.
* Each lane's 67 pins (data, valid, frame and clock) form one group on M4 at
  0.384 um pitch (25.7 um), with the clock pin in the middle. Between the top
  of the capture row and the north edge, lane 0 is centred at 70% of that
  span and lane 1 at 35%, on both sides. The 66 capture or output flops of a
  lane form a column beside its pins.
* The 154 north pins are on M5 at 0.48 um pitch (74 um), centred on core_clk
  at the middle of the edge, with the AXI inputs to the west and the AXI
  outputs to the east of the clocks, resets and trigger.

Routing
-------

The block routes signals on M2 to M7 and clocks on M4 to M7. A third of the
M7 tracks is reserved for the other port's buses in three vertical bands,
each one ninth of the core width (21.02 um), centred at one sixth, one half
and five sixths of the width (die x = 23.18 to 44.20, 86.23 to 107.25 and
149.29 to 170.30 um). The bands carry no wire of this block, and the hand-off LEF leaves
them open. The west-to-east buses therefore run on M2, M4 and M6.

Power grid
==========

The grid has M1 and M2 rails on every row, M5 vertical and M6 horizontal
straps, and M7 vertical straps outside the reserved bands, which are the
block's supply pins. The SRAMs' M4 supply pins are strapped by M5 over each
macro. The geometry is listed below.

========== ============ ========== ========== =================================
Layer      Width        Spacing    Pitch      Use
========== ============ ========== ========== =================================
M1, M2     0.018 um                0.54 um    row rails
M5         0.12 um      0.072 um   5.4 um     straps, VDD and VSS pair
M6         0.288 um     0.096 um   5.4 um     straps, VDD and VSS pair
M7         0.544 um     0.128 um   10.8 um    supply pins, outside the bands
M5         0.12 um      0.072 um   2.16 um    over each macro, to its M4 pins
========== ============ ========== ========== =================================

The pitch is derived for a static drop of at most 3% per rail at the typical
corner (21 mV of 0.70 V), with 1.5 mW per SRAM macro and all 15 active. The
macros draw 22.5 mW and the cells are estimated at 12 mW, about 49 mA in
all. The densest load sits under the capture macros, 1.5 mW over 702 um2
(3.05 uA/um2), and the derivation takes 3.5 uA/um2 everywhere. M7 is fed
along its length from the chip, so the drop inside the block is that of the
straps and vias below it. A strap of resistance r per um that serves a strip
of pitch p between feeds L apart drops J x p x r x L^2 / 8 at its middle. The
sheet resistances are those of the ASAP7 platform's per-layer figures
(M1 1.27, M2 0.83, M5 0.46, M6 0.38 ohm per square).

================ =================================== ========== ==========
Part             Span                                Drop       Of 21 mV
================ =================================== ========== ==========
M1 and M2 rails  5.4 um between M5 straps            0.2 mV     1%
M5 straps        5.4 um between M6 straps            0.3 mV     1%
M6 straps        30.6 um across a band and a pitch   2.9 mV     14%
Via stacks       M2 to M7 at each crossing            1.9 mV     9%
Total                                                5.3 mV     25%
================ =================================== ========== ==========

The drop is an estimate, because the macro power and the cell power rest on
typical-only views and on no workload yet. The M6 straps across a band carry
the largest share. The largest M6 pitch that would still meet 3% is about
34 um. The pitch is held at 5.4 um, a quarter of the limit, because the capture
row concentrates 12 mW in the south strip and because the resistances and
power are estimates. The M6 straps then take 14% of the M6 tracks.

Clock trees
===========

core_clk enters at the north centre and is grown by the tree builder from
its port, through the clock gates, whose branches the builder balances
against the free ones. The targets are an insertion delay of at most 350 ps
and a skew of at most 80 ps at SS, with the mean arrival of gated and free
registers within about 10 ps. SRAM clock pins are taken off the tree before
it is built and hung on it afterwards at a chosen lead.

Each egress lane's 66 flops share one leaf with that lane's tx_clkN
inverter, so that the clock and the data share the tree to the last stage,
and the lane's skew target is 30 ps. Every register on a port path (tx
flops, trigger registers, AXI registers and rx capture flops) is held within
25 ps of its clock's mean arrival at SS and FF, against 30 ps in sign-off.
No port register is gated. scan_out is gated by scan_mode, so chain tails
are not port registers in func, and every chain begins and ends on an
ungated flop.

axi_clk enters beside core_clk, and its tree is balanced to core_clk's
insertion, so that the crossing paths see only the skew. Each rx_clkN drives
a one- or two-level tree to its 66 capture flops beside its pins, with an
insertion of at most 100 ps from the pin and a skew of at most 30 ps. The
ingress hold at FF has 120 ps at the pins less this insertion. Shift mode
uses the same trees.

Tree as built
-------------

The tree builder grows core_clk, axi_clk and both rx_clkN trees from their
ports with BUFx12, BUFx8 and BUFx4 (L) buffers, a BUFx12 root and a skew
bound of 25 ps. The upper core_clk nets, above the nets at registers and
gates, are routed at double width and spacing. The 16-tap H-tree of the
first pass and a root under the pin with a trunk towards the load centre
were both tried against the builder on the same placement, and both cost
insertion and hold cells. With the trunk's end named to the builder, the
branches behind the gates were not balanced (the run record of T1 gives the
figures).

Each SRAM clock pin gets a BUFx12 of its own beside it, fed from the nearby
tree net whose arrival puts the pin 50 ps before the mean arrival of its
clock's registers at SS. SRAM inputs need about 50 ps of hold at every
corner, and the paths into and out of the macros have over 300 ps of setup
to spare, so the lead saves the hold cells that the inputs would otherwise
need.

Each egress lane has a leaf buffer of its own, placed at the centre of its
66 output flops. It clocks the 66 flops and the lane's own inverter (INVx3,
SL), and three BUFx2 (SL) delay cells follow the inverter, ahead of the
tx_clkN port buffer (BUFx6f, SL), to match the data's clock-to-output and
output buffer. The leaf is fed from the nearby core_clk net whose arrival
suits it and sized so that the lane's flops arrive at core_clk's mean or up
to 6 ps after it at SS and FF, or as near that window as a size allows. In
run F6 the lanes arrive 5.1 and 3.9 ps after the mean at SS and 8.8 and
6.7 ps after it at FF. In shift the outputs are held against
core_clk's mean with a minimum delay of 0, so an early lane needed hold
cells ahead of its output buffers, which lengthened the func window's data
path. Because the forwarded clock comes from the same leaf, the func window
does not move. The lane's cells and data nets are kept out of resizing and
hold repair in every stage. The one inverter that synthesis shares between
both forwarded clocks is removed.

axi_clk is balanced to core_clk by BUFx4 (L) delay cells inserted at its
root until its mean arrival at the registers at SS is within 10 ps of
core_clk's. The rx_clkN trees are left as the builder makes them. Setup and
hold are repaired behind the trees, hold with a margin of 10 ps, and again
after routing (`Routed ECO`_). The measured trees are given in the
Whitney-GMP lane timing data sheet.

Routed ECO
----------

A scripted stage repairs the routed design before the final database is
written. It extracts the wires at SS and FF, repairs func and shift to the
flow's margins of 20 ps setup and 10 ps hold, legalizes only the new and
resized cells, routes their nets again and extracts once more. Its report
lists what changed, which may be nothing. The margins stay in the block,
because a top that times it flat reads hold a few picoseconds worse than
the block alone.

Clock gating
============

Registers that load under an enable which is idle in most cycles are clocked
on core_clk through an integrated clock gate, one gate for each bank. Every
gate is an instance of the clock_gate wrapper on the kit's ICGx1 cell, which
latches its enable while the clock is low. A gate's enable is exactly the
load condition of its bank, with core_reset where the bank resets
synchronously, and the bank loads on every edge of its gated clock. Gating
therefore changes nothing at the pins. The banks are listed below. The flop
counts are those of the synthesized netlist at N_COUNTERS = 48.

=============== ================================================ ===== ====== ====================================================
Module          Registers                                        Gates Flops  Enable
=============== ================================================ ===== ====== ====================================================
event_counters  counter value, one bank per counter              48    2,304  core_reset, clear, or its staged count non-zero
core_registers  counter select, one bank per counter             48    288    core_reset, or select_write_q and its counter_hit_q
core_registers  counter shadow, one bank per counter             48    768    core_reset, or shadow_load_q and its counter_hit_q
core_registers  request (register, write, data, address, hit)    1     98     core_reset, or access_start in IDLE
core_registers  read staging (simple, counter and shadow read)   1     96     phase DECODE
core_registers  TRIGGER fields                                   1     13     core_reset or trigger_write_q
core_registers  CAPTURE post-trigger count                       1     10     core_reset or capture_write_q
core_registers  HISTORY period                                   1     16     core_reset or history_write_q
core_registers  INJ_JC, INJ_SH and INJ_FCS counts, one bank each 3     96     core_reset or a non-zero count of the class
counter_history write staging (index, entry, data)               1     80     core_reset, snapshot_active or index_valid
frame_capture   central write register                           1     139    m_valid and armed
frame_capture   pair write data, one bank per pair               4     512    a write to the pair
frame_capture   pair address, one bank per pair                  4     32     a write to the pair or a read of the pair
error_injector  SCHED_LO and SCHED_HI staging, one bank each     2     64     a write of SCHED_LO (SCHED_HI)
error_injector  SCHED_ADDR and SCHED_START, one bank each        2     16     core_reset, or a write of SCHED_ADDR (SCHED_START)
error_injector  schedule answer                                  1     32     core_reset, op_issued or any schedule request
error_injector  SCHED_END (release 1.1)                          1     9      core_reset or a write of SCHED_END
error_injector  loop in force, SCHED_START and SCHED_END copies  1     17     core_reset or inject_enable 0
                (release 1.1)
Total                                                            169   4,590  of 9,425 registers (48.7%)
=============== ================================================ ===== ====== ====================================================

The gate is clocked ahead of its bank, so each enable comes from a register or
from at most three gate levels, inverters and buffers aside. Writes of the
configuration registers and of the counter selects are therefore decoded as
the request is taken, into strobes that are high in the DECODE cycle of the
write, and the counter index is held one-hot beside the address
(counter_hit_q). A LOW read leaves a strobe that is high in its SELECT cycle
and loads the shadow of that counter.

The pair address of a capture macro takes the write pointer on a write and
the read entry on an AXI read, so its gate opens on both. A gate opened by
writes alone would stay shut on reads, which come only while the store is
frozen, and every capture read would return the last entry written in the
bank.

Two banks load on a simpler condition than the cycles in which their value is
used, which keeps their enables short. The history write staging loads while
a snapshot runs and for one cycle after it, and holds between snapshots, when
the write enable of the register files is low. The schedule answer loads on
every schedule request. A SCHED_LO or SCHED_HI read loads zero, which the
memory answer replaces when op_issued rises, and the answer is read only with
response_ready.

The test enable of every gate is scan_en, routed down from the port, so that
every gate is open in shift. In func scan_en is 0.

The through path (rx capture, ingress, delay line and egress), the decode
pipeline and the injector apart from its schedule staging load in every
cycle and are never gated. No register on a port path in either mode is
gated: the tx output flops, the rx capture flops, trig_out, the trig_in
capture register, and the AXI slave's input and output registers. A gate adds
a cell to its bank's clock path, and these registers are held close to their
clock's mean arrival (`Clock trees`_). Nothing on axi_clk is gated.

The gates are placed one level above the leaves, and the tree builder
balances the gated and the free registers through them, so that the mean
arrival of the two groups stays within about 10 ps.

Macro clocks
------------

From release 1.2 the clock pins of the capture, schedule and history
macros are gated too. Each macro is charged its clock-pin energy on every
edge whether it is enabled or not, and these macros are idle in most
cycles. Seven gates clock fourteen pins, as listed below. The delay line's
three register files are written and read in every cycle and stay on the
free clock.

=============== ============================= ======== ===== ===================================
Module          Macro clock pins              Clock    Gates Enable
=============== ============================= ======== ===== ===================================
frame_capture   capture pairs, 8 x 256x64     core_clk 4     chip_enable_q of each pair
error_injector  schedule, 2 x 256x32          core_clk 1     fetch_request or op_pending
counter_history history write ports, 2 x wclk core_clk 1     write_enable_q
counter_history history read ports, 2 x rclk  axi_clk  1     read_enable
=============== ============================= ======== ===== ===================================

A gate passes the edge at the end of a cycle in which its enable is high,
so each enable is the macros' own enable as they sample it at that edge:
the registered chip enable, write enable or read enable, or the registers
that form it. A gate enabled by the D of that register would pass the edge
one cycle early and block the one at which the macro acts, so a capture
read would return the old word. The macros see an edge exactly where they
read or write, and their read data holds between reads as before. The
locked testbench reads every gated macro (capture, schedule, history and
workload runs), and its capture run refuses a gate enabled a cycle early.

An ICGx1 cannot drive two macro clock pins at the kit's clock slew, so each
gate drives a BUFx12 placed between its macros' pins. Gate and buffer leave
the trees before they are built and are hung on them afterwards as one
stage, at the same lead over the registers' mean as the free SRAM pins
(`Tree as built`_). Each gate's enable is timed against that early clock
as clock-gating setup.

Spare cells
===========

From release 1.2 the core holds 36 clusters of spare gates for later
metal-only changes, one at each point of a 6 x 6 grid at 31.53 x 24.25 um
pitch over the core. A cluster is one row of abutted LVT cells, as listed
below. Every input is tied low through the cluster's two TIELOx1 cells, at
most ten inputs a tie, and every output is open. The clusters are placed
after global placement, nearest their grid point clear of the macros' 1.08
um halo, and the two lowest grid rows, which fall on the capture macros,
are moved into the pin channels or just above the macro row. The cells and
their tie nets are fixed and kept from every repair. They hold no flop, so
they are in no scan chain and on no clock tree. Their instance names begin
with spare\_, and the measures count them against the flow settings.

========== ======= ============
Cell       Cluster All clusters
========== ======= ============
INVx2      2       72
BUFx4      1       36
NAND2x1    2       72
NOR2x1     2       72
AOI21x1    1       36
OAI21x1    1       36
XOR2x2     1       36
TIELOx1    2       72
Total      12      432
========== ======= ============

Metal-only change of release 1.3
--------------------------------

Release 1.3 builds code 63 and the PARAM revision from 28 spare gates of
release 1.2.1's layout, with no cell added, removed, moved or resized. The
change list is eco/change_list.tcl, derived from the patched RTL and its
synthesis and proved equal to it by the sign-off command. Three registers
change. The D nets of all three run up to M6 (45 um to trig_out's flop), so
each register is changed at the inputs of the last gate ahead of its D pin,
whose nets lie on M1 to M4 only, and the D nets keep their wires.

================== ================ ==========================================
Register           Last gate        New term at the gate's inputs
================== ================ ==========================================
trig_out           AND3 (reset,     both data inputs take the table entry
                   select, table)   ORed with TRIGGER[5:0] = 63 and any
                                    injection
trigger_now        AND2 (reset,     the data input takes the multiplexer ORed
                   multiplexer)     with TRIGGER[13:8] = 63, TRIGGER[16] and
                                    any injection
simple_read_q[16]  NAND2 (two       one input is cleared when the access
                   terms)           decodes PARAM, which sets the bit
================== ================ ==========================================

The OR of the six injection count bits (any injection) is built once and
serves both triggers. AOI21 and OAI21 gates with A1 and A2 joined serve as
NOR2 and NAND2. Sources are taken at flop outputs, or behind an inverter
where a flop's own net reaches M5, so that every net that the change
touches lies on M1 to M4 before and after it. The clusters used are listed
below with the gates taken. Distances are from the cluster's first cell to
the register and to its last gate, in um.

========== ========================= ====================== ==========================
Cluster    Serves                    Register / last gate   Gates taken
========== ========================= ====================== ==========================
spare_3_2  any injection, capture    65.4/19.3, 13.6/13.0   2 NAND2, 2 NOR2, AOI21,
                                                            OAI21, 2 INV
spare_3_3  any injection, trig_out,  61.4/22.7, 17.6/17.7,  2 NAND2, 2 NOR2, AOI21,
           capture, PARAM            24.3/22.2              OAI21, 2 INV
spare_4_2  trig_out select decode    41.1/30.1              NAND2, 2 NOR2, AOI21
spare_2_2  capture select decode     35.2/37.3              NAND2, 2 NOR2, AOI21
spare_4_3  PARAM register decode     48.6/46.5              2 NAND2, 2 NOR2
========== ========================= ====================== ==========================

The change touches 65 nets: 28 new nets, 24 source nets, the three nets
whose gate pin moves and the ten tie nets of the five clusters. Each is
routed again on M2 to M4, and every other net keeps its wires. The spares
left after release 1.3 are given below by type. Clusters spare_3_2 and
spare_3_3 keep only their BUFx4 and XOR2x2, spare_4_2 and spare_2_2 keep
two INVx2, a NAND2x1, an OAI21x1, a BUFx4 and an XOR2x2, spare_4_3 keeps
two INVx2, an AOI21x1, an OAI21x1, a BUFx4 and an XOR2x2, and the other 31
clusters are whole.

========== ============ =========== ==========
Cell       Release 1.2  Used in 1.3 Left
========== ============ =========== ==========
INVx2      72           4           68
BUFx4      36           0           36
NAND2x1    72           8           64
NOR2x1     72           10          62
AOI21x1    36           4           32
OAI21x1    36           2           34
XOR2x2     36           0           36
TIELOx1    72           0           72
Total      432          28          404
========== ============ =========== ==========

Scan
====

Flops are swapped to scan flops after the floorplan and stitched by location
after the first global placement, in 16 chains, so that the placed database
holds complete chains. Each chain stays inside one clock domain and holds at
most 800 flops. No chain ends on a synchronizer's first stage, whose second
stage follows it, and every chain begins and ends on a flop that no clock
gate drives.

From release 1.2 each chain's flops are reordered once the clock trees are
built, ahead of the timing repair behind them. A chain keeps its flops and
its domain and is walked branch by branch down the tree, so that no link's
capture flop is clocked later than its launch flop by more than the link's
hold margin at SS and FF. That margin is the launch flop's clock-to-QN less
the SI hold time, the 8 ps hold uncertainty and the flow's 10 ps margin,
about 10 to 15 ps at FF for SDFHx1, and a link across branches also keeps
15% of the clock path that its two flops do not share. Head and tail are
ungated flops within 15 ps of their clock's register mean at SS and FF,
inside the 25 ps rule for port registers. A link out of an egress flop loads
the lane's kept data net, so each lane leaves its chain once, to a flop
within 20 um. The final netlist and the tree stage's chain report give the
order that the scan shift test flushes. The chains hold the counts below,
as stitched in release 1.2.

========= ========= ==================== =============
Chains    Clock     Flops per chain      Flops in all
========= ========= ==================== =============
0         rx_clk0   66                   66
1         rx_clk1   66                   66
2         axi_clk   185                  185
3 to 15   core_clk  701 (chain 15: 696)  9,108
========= ========= ==================== =============

The ASAP7 scan flop has only a QN output, so every stage inverts, and a
chain of n flops returns its input inverted when n is odd. Chains 2 to 14
therefore return their input inverted and chains 0, 1 and 15 do not. The scan
shift test expects that. scan_out[i] is scan_mode AND the tail of chain i,
through a gate whose tail input is tied low in the RTL and connected when
the chains are stitched.

Derivative B
============

Derivative B (release 2.1, sign-off level whitney_gmp_b) is the block for a
tester chip that takes it in release 2.0's slot with fewer, larger capture
memories. Everything seen at the ports and registers is release 2.0's, cycle
by cycle: function, PARAM with 2.0's revision (`Events and counters`_),
latency 22, throughput, clocks, modes, pins, pin order and outline.

Capture organization
--------------------

The capture store (1,024 x 128, section Capture) is held in four
fakeram_256x128 macros (16.72 x 84.0 um, pins on the left edge on M4,
supply pins as horizontal M4 stripes, so placed R0 or MY only), one for
each depth bank, in place of 2.0's eight fakeram_256x64 (a pair of 64-bit
halves per bank). Each bank's macro is written with the whole 128-bit word
from the same pair registers as in 2.0 and read whole; the read return
selects the 64-bit half from its output where 2.0 selects the half macro.
The chip enable, write enable, address and write data registers, the macro
clock gates and the read pipeline are 2.0's. The 11 macros of B are the four
capture macros and 2.0's seven others: two fakeregfile_128x64 of the
counter history, two fakeram7_256x32 of the injection schedule and three
fakeregfile_32x46 of the delay line.

Selection
---------

The define CAPTURE_256X128 selects B's organization in frame_capture, by
the preprocessor around the macro instances and the half select, so that
no generate scope is added and 2.0's macro instance names and build do not
change. design.json builds 2.0. design_b.json, written from it by
scripts/grade_design.py, adds rtl/sram_256x128.sv, the define and
fakeram_256x128 in place of fakeram_256x64 in its list of macros. The
module stays whitney_gmp in both, and every step that names macros reads
the variant's list from its design file.

Floorplan of B
--------------

B keeps 2.0's die (193.482 x 149.85 um), tracks, pins, the three reserved
M7 bands and the grid's plan with M5 straps over each macro; it reads the
outline, tracks, pins and the seven other macros from the start plan
signoff/pin_plan_b.def, which scripts/pin_plan.py writes from 2.0's plan
without the capture macros. The four capture macros stand as two facing
pairs side by side in the middle of the south edge (x = 44.1 to 149.4 um),
and the delay-line column stands above them (y = 91.8 to 142.2 um). Run V1
chose this row over one pair under each half. From release 2.2 B lays its
rows over the whole core on the plan's site grid, heights and orientations
and cuts them around its own macros only, so that no whole site slot of
the core lies outside every row and halo (release 2.1's B left 3,386 um2
without rows, run V3).

B is laid out with 2.0's flow at 909 ps. Three settings are its own (runs
V2 and V3): its SRAM clock pins lead their registers' mean by 62 ps at SS,
its tree builder aims at 15 ps of skew, and each egress lane leaf is fed by
a fixed chain of six BUFx12f from the deepest core_clk tree net at level 2
or above that lies above 90% of the registers that launch into the lane's
output flops (lane timing note, section Lane feed of B; runs J1 and P2).

Speed grades of B
-----------------

B's parts are sorted by speed as 2.0's are (section Speed grades). One
layout of B is signed off at 1.0 GHz (signoff/whitney_gmp_b.toml,
design_b.json) and at 1.1 GHz (signoff/whitney_gmp_b_1100mhz.toml,
design_b_1100mhz.json, written from design_b.json by
scripts/grade_design.py with the grade's clocks and claimed 140.8 Gb/s).
The 1.1 GHz grade takes 2.0's grade limits, with 3.3 mW for each
fakeram_256x128 and 1.65 mW for each other macro in the IR-drop analysis,
and its hand-off views carry the level's name, whitney_gmp_b_1100mhz. As
for 2.0, the Liberty views read the egress window short at 1.1 GHz and the
chip times B's egress lanes flat at that grade.

Errata
======

The sections above state the behaviour intended. Parts of earlier
revisions miss it in the cases below, by PARAM[19:16]:

=========================================== =========== ========== ==========
Fault                                       Revision 0  Revision 2 Revision 3
                                            and 1
=========================================== =========== ========== ==========
Cm after an early marker                    has it      mended     mended
Injection after inject_enable falls         has it      has it     mended
Slots of frames shorter than 18 cycles      has it      has it     mended
=========================================== =========== ========== ==========

Parts of revision 3 are built from the RTL of the repository, which holds
all three mends. The extra bench's errata run checks the Cm after an early
marker, and its injector runs check the other two (test plan, sections
Errata run and Injector mend).

Cm after an early marker
------------------------

A frame that starts at an early marker takes the Cm decoded last before the
marker (`Justification overhead`_). On parts of revision 0 and 1
(releases 1.0 to 2.2, derivative B among them) a Cm decoded from JC3
reaches the client positions only at a frame start 4 or more cycles after
JC3's lane merge. When the frame cut short
changes Cm in its JC3 and the marker is merged 1 to 3 cycles after JC3
(words 1 to 3 of row 2 while valid is high in every cycle), the new frame
starts as listed below. Later frames take the new Cm, and a frame cut short
without a change of Cm is not affected.

====== ================ =======================================
Cycles CM reads         Client positions of the new frame
====== ================ =======================================
1      the previous Cm  by the previous Cm
2      the new Cm       by the previous Cm
3      the new Cm       by neither, a mix of the two
====== ================ =======================================

The client stream of the new frame is then misread. At the pins this shows
as sync-header errors, loss of block lock (event 11, trig_out,
STATUS.block_lock) and a client-word count that does not match the stream,
until lock is found again, and scheduled sync-header and FCS injections can
be missed. The through path and its latency are not affected. With Cm
changed from 180 to 170 the extra bench counted 195, 195 and 65
sync-header errors and 3, 3 and 1 losses of lock for 1, 2 and 3 cycles on
the RTL of 2.0 and B, and changes across 190 (180 to 190, 190 to 180) are
misread as well. On a part of revision 0 or 1, a test that needs an
early marker within 3 cycles of JC3 keeps Cm unchanged in the frame that it
cuts short.

On parts of revision 2 or more a frame started 1 to 3 cycles after JC3
takes the new Cm, in CM and in its client positions, as `Client
positions`_ describes. Release 2.3 (revision 2) holds the mend as a
metal-only change of the released layouts of 2.0 and B; parts of revision
3 hold it in their RTL.

Injection after inject_enable falls
-----------------------------------

On parts of revision 0 to 2 (every release) the injector applies a target
decided in the completion
cycle of the write that clears inject_enable, which is the first cycle
with inject_enable at 0. Its word leaves with the bit inverted, and INJ_JC,
INJ_SH or INJ_FCS and events 17 to 19 count it. Targets decided in later
cycles are not applied, and no missed event is counted, as
`Schedule`_ states. The RTL of those parts tests the slot's open flag in
the apply terms, and that flag is cleared only at the end of the first
cycle with inject_enable at 0. INJ_* read after injection stops can
therefore hold one injection more on such a part than on one of revision
3, which applies nothing in that cycle.

Slots of frames shorter than 18 cycles
--------------------------------------

On parts of revision 0 to 2 (every release) the RTL picks a target's slot
by frame_parity alone and keeps one
pending close, which each frame start loads anew. When a frame starts less
than 18 cycles after the previous one, two faults follow. The fetch of
frame f + 2 reloads the slot of frame f while targets of frame f can still
be decided, and those targets are then counted against frame f + 2's entry
and applied by it. The close of frame f's slot is dropped, so frame f
counts no missed event. Frames of 18 cycles or more are not affected. On
such a part, a test that injects keeps every frame at 18 words or more, or
leaves injection off while frames are cut short. Parts of revision 3 close
the slot of frame f when frame f + 2 loads its entry and compare each
candidate's stamp with its slot's frame start, as `Schedule`_ and
`Applied and missed injections`_ state.
