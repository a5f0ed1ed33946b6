.. ============================================================================
.. interface.rst    Whitney-GMP ports, registers and access rules
.. ============================================================================

=====================
Whitney-GMP interface
=====================

.. sectnum::

Overview
========

Whitney-GMP has two ingress lanes on the west edge, two egress lanes on the
east edge, and a 32-bit AXI4-Lite control port, the trigger pins and the test
pins on the north edge. This document gives what is seen at those pins and
in the register map, including the outcome wherever two requests can meet on
one address or resource. The function behind the registers is described in
the Whitney-GMP specification.

Ports
=====

The ports are listed below. Lane N is 0 or 1. Lane 0 carries bytes 0 to 7 of
each 16-byte word in transmission order and lane 1 bytes 8 to 15. Bit 63 of
a lane is the first bit sent.

================ ====== ====== ============ ===================================================
Port             Width  Dir    Timed by     Description
================ ====== ====== ============ ===================================================
core_clk         1      in                  core clock, 1.0 or 1.1 GHz by grade
core_rst_n       1      in     async        core reset, active low
rx_clkN          1      in                  lane N forwarded clock, as core_clk
rx_dataN         64     in     rx_clkN      lane N data
rx_validN        1      in     rx_clkN      lane N carries a word
rx_frameN        1      in     rx_clkN      frame marker, with word 0 of row 0
tx_clkN          1      out                 lane N forwarded clock, core_clk inverted
tx_dataN         64     out    tx_clkN      lane N data
tx_validN        1      out    tx_clkN      lane N carries a word
tx_frameN        1      out    tx_clkN      frame marker, 22 cycles after its input
axi_clk          1      in                  control clock, core_clk / 2
axi_rst_n        1      in     async        control reset, active low
axi_awaddr       16     in     axi_clk      write byte address
axi_awvalid      1      in     axi_clk      write address valid
axi_awready      1      out    axi_clk      write address accepted
axi_wdata        32     in     axi_clk      write data
axi_wstrb        4      in     axi_clk      0000 makes an empty write, else whole word
axi_wvalid       1      in     axi_clk      write data valid
axi_wready       1      out    axi_clk      write data accepted
axi_bresp        2      out    axi_clk      write response, OKAY (00) or SLVERR (10)
axi_bvalid       1      out    axi_clk      write response valid
axi_bready       1      in     axi_clk      write response taken
axi_araddr       16     in     axi_clk      read byte address
axi_arvalid      1      in     axi_clk      read address valid
axi_arready      1      out    axi_clk      read address accepted
axi_rdata        32     out    axi_clk      read data
axi_rresp        2      out    axi_clk      read response, OKAY (00) or SLVERR (10)
axi_rvalid       1      out    axi_clk      read data valid
axi_rready       1      in     axi_clk      read data taken
trig_in          1      in     core_clk     external trigger, level
trig_out         1      out    core_clk     selected event seen in the previous cycle
scan_en          1      in                  scan shift enable, 0 in func
scan_mode        1      in                  scan mode, 0 in func
scan_in          16     in     chain clock  scan chain inputs
scan_out         16     out    chain clock  scan chain outputs, 0 while scan_mode is 0
================ ====== ====== ============ ===================================================

Clocks, resets and lane timing
==============================

Clocks
------

The block comes in two speed grades, sorted at test: core_clk at 1.0 GHz
(T = 1.0 ns) and at 1.1 GHz (T = 0.909 ns). The clock relations that chip
integration must hold at the pins are listed below. They are the same in
picoseconds at both grades.

========== ========= ======================================================
Clock      Period    Relation at the pins
========== ========= ======================================================
core_clk   T         duty cycle 48 to 52%
rx_clkN    T         rises 150 to 450 ps after core_clk
tx_clkN    T         core_clk inverted, driven by the block
axi_clk    2T        rising edge within 20 ps of a core_clk rising edge
========== ========= ======================================================

In scan shift every clock runs at 10 ns with scan_en and scan_mode at 1.

Lane timing
-----------

An ingress lane's data, valid and frame change 120 to 450 ps after each
rising edge of its rx_clkN at the pins and are captured on the next rising
edge. An egress lane's data, valid and frame are stable from 380 ps before to
380 ps after each rising edge of its tx_clkN at the pins. A word leaves 22
core cycles after its capture, with or without injection. A word may arrive
in every cycle. Valid may be low in any pattern.

Resets
------

core_rst_n and axi_rst_n are asynchronous at the pins and are synchronized in
their own domain by two stages. Each must be held low for at least two
periods of its clock, with the clock running. The internal reset starts two
edges after the pin falls and ends two edges after it rises. While core_rst_n
is in effect tx_validN and tx_frameN are low. The first word captured after
the core reset ends leaves with its valid and frame bits 22 cycles later, and
every later word as usual. tx_clkN runs in every reset.

Control port
============

The control port is an AXI4-Lite slave with 16-bit byte addresses and 32-bit
data. It serves one access at a time, as follows.

* A write is accepted when axi_awvalid and axi_wvalid are both high.
  axi_awready and axi_wready are then asserted together for one cycle. A write
  address without its data, or data without an address, waits.
* When a read and a write are both presented in the same cycle, the read is
  served first and the write waits. Accesses presented in different cycles
  are served in the order accepted. A master that issues a read and a write
  together must not rely on their order.
* No new access is accepted until the response of the current one has been
  taken (axi_bready or axi_rready).
* A write with at least one strobe of axi_wstrb high stores all 32 bits. A
  write with every strobe low changes nothing. It is answered without the
  core, with axi_bvalid rising at the edge that accepts it: SLVERR if address
  bits [1:0] are not zero, else OKAY, also at an unmapped address and while
  the core is in reset.
* A read, or a write with a strobe high, to an address with bits [1:0] not
  zero or to an unmapped address completes with SLVERR. The read then
  returns 0 and the write changes nothing.
* A write to a read-only register, to HISTORY_ENTRY or to CAPTURE_ENTRY is
  ignored and completes with OKAY.
* A history read completes within 4 axi_clk cycles of its acceptance, and any
  other access within 16.
* Outside resets, a write with a strobe high to a register on core_clk
  other than SCHED_ADDR, SCHED_LO, SCHED_HI, SCHED_START and SCHED_END takes
  effect in its completion cycle, the core cycle that begins 4 core_clk edges after the
  axi_clk edge that accepts the write, and axi_bvalid rises 4 core_clk
  edges after that cycle begins. A read of such a register, other than
  CAPTURE_ENTRY, returns the values of one core cycle, the one that begins
  3 core_clk edges after the axi_clk edge that accepts the read.
* Register bits not listed read as 0.
* While axi_bvalid is low, axi_bresp holds the response of the last write,
  and while axi_rvalid is low, axi_rdata and axi_rresp hold those of the
  last read. After axi_rst_n all three are 0 (OKAY, data 0) until the first
  response of their channel.

Registers other than the history entries are held on core_clk and reached
through a handshake of held levels between the two clock domains.

Register map
============

Registers
---------

The registers are listed below with their byte addresses and reset values.
N is N_COUNTERS (PARAM[7:0]).

======================== ================ ======= ============ =============================================
Address                  Name             Access  Reset        Content
======================== ================ ======= ============ =============================================
0x0000                   ID               RO      0x474D5031   block identity
0x0004                   PARAM            RO      see fields   N_COUNTERS, latency, revision (release 1.3)
0x0008                   CONTROL          RW      0            injection enable, clear, snapshot
0x000C                   STATUS           RO      0            frame, lock and capture state
0x0010                   CM               RO      0            Cm of the current frame, last good sum of CnD
0x0014                   INJ_JC           RO      0            applied justification injections
0x0018                   INJ_SH           RO      0            applied sync-header injections
0x001C                   INJ_FCS          RO      0            applied FCS injections
0x0020                   SCHED_ADDR       RW      0            schedule entry for SCHED_LO and SCHED_HI
0x0024                   SCHED_LO         RW      memory       low half of a schedule entry
0x0028                   SCHED_HI         RW      memory       high half of a schedule entry
0x002C                   SCHED_START      RW      0            first entry after inject_enable rises
0x0030                   TRIGGER          RW      0            trig_out and capture trigger selects
0x0034                   CAPTURE          RW      0            arm, post-trigger word count
0x0038                   CAPTURE_POS      RO      0            trigger entry and frame position
0x003C                   SCHED_END        RW      0            last entry of the schedule loop (release 1.1)
0x0040                   HISTORY          RW      0            snapshot period in frames
0x0044                   HISTORY_STATUS   RO      0            write pointer, busy, snapshots taken
0x0100 + 16 i            COUNTER_SELECT   RW      0            event select of counter i (i < N)
0x0104 + 16 i            COUNTER_LOW      RO      0            bits [31:0] of counter i
0x0108 + 16 i            COUNTER_HIGH     RO      0            latched bits [47:32] of counter i
0x1000 + 8 e             HISTORY_ENTRY    RO      undefined    bits [31:0] of history entry e (e < 256)
0x1004 + 8 e             HISTORY_ENTRY    RO      undefined    bits [63:32] of history entry e
0x8000 + 16 e + 4 w      CAPTURE_ENTRY    RO      undefined    word w of capture entry e (e < 1024)
======================== ================ ======= ============ =============================================

Every other address is unmapped. HISTORY_ENTRY is served on axi_clk, every
other register on core_clk.

Fields
------

The fields are listed below. "W1" marks a command bit that acts when written
with 1 and reads as 0.

================ ========= ===================== ===========================================================
Register         Bits      Field                 Meaning
================ ========= ===================== ===========================================================
PARAM            [7:0]     n_counters            N_COUNTERS built (24 to 48)
PARAM            [15:8]    latency               pin-to-pin latency in core cycles, 22
PARAM            [19:16]   revision              0 up to release 1.2.1, 1 from 1.3 to 2.2, 2 in 2.3, 3 in the RTL of the repository
CONTROL          [0]       inject_enable         injection from the schedule on
CONTROL          [1]       clear (W1)            clear every live counter
CONTROL          [2]       snapshot (W1)         request a history snapshot
STATUS           [0]       frame_known           frame position known
STATUS           [1]       block_lock            64B/66B block lock
STATUS           [2]       armed                 capture writing
STATUS           [3]       triggered             capture trigger seen
STATUS           [4]       frozen                capture complete and readable
CM               [13:0]    cm                    Cm used for the current frame
CM               [25:16]   sum_d                 D1 (bit 25) to D10 of the last JC4 to JC6 with a good CRC-5
INJ_JC           [31:0]    count                 applied justification injections, wraps
INJ_SH           [31:0]    count                 applied sync-header injections, wraps
INJ_FCS          [31:0]    count                 applied FCS injections, wraps
SCHED_ADDR       [7:0]     entry                 entry reached by SCHED_LO and SCHED_HI
SCHED_LO         [31:0]    low                   write stages, read returns entry bits [31:0] from memory
SCHED_HI         [31:0]    high                  write commits, read returns entry bits [63:32] from memory
SCHED_START      [7:0]     start                 entry fetched at the first frame after inject_enable rises
SCHED_END        [7:0]     end_entry             last entry of the loop; the fetch after it fetches SCHED_START
SCHED_END        [8]       end_enable            1 turns the schedule at end_entry, 0 runs it modulo 256
TRIGGER          [5:0]     trig_out_select       event shown on trig_out, 63 any injection (release 1.3)
TRIGGER          [13:8]    capture_select        event that triggers capture, 63 as for trig_out_select
TRIGGER          [16]      capture_source        0 trig_in, 1 the event of capture_select
CAPTURE          [0]       arm                   write 1 to arm, reads 1 while armed
CAPTURE          [25:16]   post_count            words written after the trigger word, taken at the arm
CAPTURE_POS      [9:0]     trigger_entry         entry of the trigger word
CAPTURE_POS      [25:16]   trigger_position      row x 239 + word (0 to 955), 1023 if unknown
CAPTURE_POS      [31]      valid                 a trigger has been recorded since arming ([25:0] valid)
HISTORY          [15:0]    period                snapshot every period frames, 0 off
HISTORY_STATUS   [7:0]     write_pointer         entry of the next snapshot's first write
HISTORY_STATUS   [8]       busy                  snapshot in progress
HISTORY_STATUS   [31:16]   snapshots             snapshots completed, wraps
COUNTER_SELECT   [5:0]     event                 event code counted (0 and 23 to 63 count nothing)
COUNTER_LOW      [31:0]    low                   counter bits [31:0], latches bits [47:32]
COUNTER_HIGH     [15:0]    high                  bits [47:32] latched by the last COUNTER_LOW read
================ ========= ===================== ===========================================================

PARAM.revision is 0 on parts of releases up to 1.2.1, 1 on parts of
releases 1.3 to 2.2 (derivative B among them), 2 on parts of release 2.3
and 3 on parts built from the RTL of the repository, 2.0's and B's alike.
Parts of revision 2 or more are mended of the Cm after an early marker,
and parts of revision 3 or more also of the injection after inject_enable
falls and of the slots of frames shorter than 18 cycles (specification,
section Errata). On parts of
revision 0 and 1, a frame started by a marker 1 to 3 cycles after the JC3
of a frame that changes Cm takes the previous Cm, or a mix of the two, for
its client positions, and CM can read the previous Cm.

The event codes are those of the events and counters section of the
specification. From release 1.3 code 63 stands for any applied injection at
the two trigger selects, and a counter whose select is 63 still counts
nothing. The schedule entry format is given in its error injection section.
INJ_JC, INJ_SH and INJ_FCS are cleared only by a core reset, not by
CONTROL.clear. A core reset returns every RW register to 0, so TRIGGER
never selects code 63 after a reset.

Memory access rules
===================

Schedule
--------

A schedule entry is written by writing SCHED_ADDR, then SCHED_LO, then
SCHED_HI. Writing SCHED_LO only stages the low half. Writing SCHED_HI writes
the staged low half and the new high half together into entry SCHED_ADDR, and
its response is given after both are in memory. The staged half is kept after
the commit, so a second SCHED_HI write reuses it, and it is undefined after
power-up until SCHED_LO is first written. A core reset leaves it as it is.
Reads of SCHED_LO and SCHED_HI return the memory's halves of entry
SCHED_ADDR. SCHED_ADDR does not advance by itself.

Capture
-------

CAPTURE_ENTRY reads are served only while STATUS.frozen is 1, and complete
with SLVERR and data 0 otherwise. Word 0 of an entry holds bytes 0 to 3 of the
stored 16-byte word (bits [127:96]) and word 3 holds bytes 12 to 15. The
entries before the trigger entry, modulo 1,024, hold the words that preceded
the trigger word, as far as they were written after arming.

A CAPTURE write with arm 1 starts a new capture in any state. The arm acts in
the write's completion cycle, the arm cycle (section Control port). A word
written into the store in the arm cycle belongs to the capture that the arm
ends. Entry 0 holds the first valid word merged in or after the arm cycle
when a capture was running, which it is up to the end of the cycle in which
it freezes, and the first one merged after it when the store was idle or
frozen. The arm clears
CAPTURE_POS.valid but not trigger_entry and trigger_position, which keep the
previous capture's values until the new trigger word, so software reads them
only with valid at 1. Triggers in the arm cycle and the other rules are given
in the arm cycle section of the Whitney-GMP specification.

History
-------

HISTORY_ENTRY reads go straight to the history memory on axi_clk. The low
word (+0) holds the counter value bits [31:0] and the high word (+4) holds
value bits [47:32], the counter index in [23:16] and the sequence number in
[31:24]. The two words of an entry are read in two accesses. Software that
reads an entry close behind the write pointer checks that the sequence number
is the same before and after reading the low word. An entry that has never
been written reads undefined data.

Counters
--------

Each counter has its own shadow of the high half. A COUNTER_LOW read returns
bits [31:0] and copies bits [47:32] of the same value into the shadow, and a
COUNTER_HIGH read returns the shadow. Reading LOW then HIGH therefore gives
one consistent 48-bit value, however the counter moves between the two
reads. The shadow changes only on a COUNTER_LOW read of its counter and on a
core reset, so CONTROL.clear leaves it alone.

Requests that meet
==================

The outcomes when two requests meet on one address or resource are listed
below. The capture rows follow the arm cycle section of the specification.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - SCHED_HI commit and the injector's schedule fetch in the same cycle
     - The fetch goes first and reads the old entry whole. The commit is
       written in the next cycle. The frame never runs a half-written entry.
   * - SCHED_LO or SCHED_HI read and a fetch in the same cycle
     - The fetch goes first and the read follows in the next cycle.
   * - Commit to an entry that the current frame has already fetched
     - The frame keeps the entry it fetched. The new entry is used at the
       next fetch of that index.
   * - SCHED_ADDR written between the SCHED_LO and SCHED_HI writes
     - The commit goes to the value of SCHED_ADDR at the SCHED_HI write.
   * - SCHED_START written while inject_enable is 1
     - It takes effect the next time inject_enable rises. Until then a turn
       at end_entry goes to the start entry in force when injection began.
   * - SCHED_END written while inject_enable is 1
     - It is stored and reads back at once, and takes effect the next time
       inject_enable rises. The running loop keeps its end_entry and
       end_enable until then.
   * - SCHED_END written in the cycle of a schedule fetch
     - The fetch uses the loop in force, which the write does not change
       while inject_enable is 1. With inject_enable 0 no fetch is made.
   * - SCHED_END written
     - SCHED_START keeps its value. SCHED_START written leaves SCHED_END as
       it was.
   * - inject_enable written with 0 during a frame
     - From the write's completion cycle on, no further flip is written and
       no missed event is counted. Flips already in the flip table still
       leave with their words.
   * - Two injection targets in one word
     - The first flip written is kept. A later target in that word is not
       eligible and is not counted toward the k of its class. Targets
       decided in one cycle never share a word.
   * - HISTORY_ENTRY read of an entry of the snapshot being written
     - The read completes with SLVERR and data 0. This holds for every entry
       from the snapshot's first entry to N_COUNTERS - 1 past it, from before
       the first write until after the last.
   * - HISTORY_ENTRY read when a snapshot starts
     - The read returns the entry's previous contents with OKAY, or SLVERR.
       It never returns new or mixed data.
   * - HISTORY_ENTRY read of any other entry during a snapshot
     - Served normally.
   * - Period snapshot and CONTROL.snapshot together, or a request during a
       snapshot
     - One snapshot is taken for all requests that meet. A request made
       during a snapshot starts one more snapshot after it ends.
   * - HISTORY written while periodic snapshots run
     - The count of frame starts is not restarted. The next periodic
       snapshot comes at the first frame start that brings the count since
       the last periodic snapshot to the new period or beyond.
   * - CONTROL write with clear and snapshot both 1
     - The counters are cleared first, and the snapshot records the counts
       since the clear.
   * - CONTROL.clear during a snapshot
     - The entries written after the clear hold the cleared counts.
   * - CONTROL.clear and an event in the same cycle
     - The event is not counted, and neither is a count still in flight.
       The counters hold only the events of later cycles.
   * - CAPTURE_ENTRY read while armed, or while triggered and not yet frozen
     - SLVERR with data 0. The capture goes on undisturbed.
   * - CAPTURE_ENTRY read before any capture has frozen, or after a core
       reset
     - SLVERR with data 0.
   * - CAPTURE.arm written while a capture runs, with a word written in the
       arm cycle
     - The word is written at the running capture's next entry and is not
       part of the new capture. Entry 0 holds the first valid word merged in
       or after the arm cycle. CAPTURE_POS.valid is cleared.
   * - CAPTURE.arm written while the store is idle or frozen
     - Entry 0 holds the first valid word merged after the arm cycle.
       CAPTURE_POS.valid is cleared.
   * - CAPTURE.arm written as the last post-trigger word is written
     - The arm wins, since the store is armed in the cycle of its freeze. It
       does not freeze, and entry 0 holds the first valid word merged in or
       after the arm cycle.
   * - CAPTURE or STATUS read in the cycle of a freeze
     - CAPTURE[0] and STATUS.armed read 1 and STATUS.frozen 0. A read of the
       next cycle gives armed 0 and frozen 1.
   * - Capture trigger in the arm cycle, or waiting for a word at the arm
     - Dropped. A trigger in a later cycle, before entry 0 is written, makes
       entry 0 the trigger word.
   * - CAPTURE written with arm 0 during a capture
     - post_count reads back the new value at once. The running capture
       keeps the count taken at its arm and is not disarmed.
   * - TRIGGER written
     - A TRIGGER write takes effect in its completion cycle: events of that
       cycle and later are judged by the new selects, and earlier events by
       the old ones, so trig_out follows the new trig_out_select from the
       next cycle. A trigger already recorded, or waiting for a word, stands.
   * - COUNTER_LOW read of a counter that increments in the same cycle
     - LOW and the shadow come from the value of one cycle.
   * - COUNTER_HIGH read without a preceding COUNTER_LOW read
     - Returns the shadow left by the last LOW read of that counter, or 0
       after a core reset.
   * - COUNTER_SELECT written while its counter counts
     - Events of the write's completion cycle and later are counted under
       the new select. The counter is not cleared.
   * - Several events of one trigger select in one cycle, such as two
       injection classes under code 63
     - trig_out is high for one cycle, and the capture sees one trigger. A
       counter adds the whole count of its own event.
   * - CONTROL.clear and a counter read
     - They cannot meet, because both are AXI accesses and the port serves
       one at a time.
   * - AXI read and write presented in the same cycle
     - The read is served first. The write is accepted after the read
       response has been taken.

Resets and accesses
===================

The outcomes of accesses around a reset of either domain are listed below.
An access is accepted when its ready is asserted.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Any access during an axi reset
     - Nothing is accepted. axi_awready, axi_wready, axi_arready, axi_bvalid
       and axi_rvalid are low from the first cycle of the reset.
   * - Access in flight when axi_rst_n falls
     - No response is given. A core-side access that the core has already
       started completes inside the core, so a write takes effect, and its
       answer is dropped. One that the core has not started never runs.
   * - Access in the first cycle after the axi reset ends
     - It is accepted and served normally. A core-side access is held until
       the core has seen the end of the axi reset, and then completes with
       OKAY.
   * - Core-side read, or write with a strobe high, while the core is in
       reset
     - It completes at once with SLVERR and changes nothing.
   * - History read while the core is in reset
     - Served normally.
   * - Core-side access in flight when core_rst_n falls
     - It completes with SLVERR. A schedule commit that had already reached
       the memory stays written. Registers are reset in any case.
   * - Core-side access in the first cycle after the core reset ends
     - The control side sees the core reset as a level that lasts at least
       two axi_clk periods and ends within 6 axi_clk cycles after core_rst_n
       rises. An access accepted while the level is high completes with
       SLVERR and changes nothing. The first access accepted after it falls
       completes normally, and the core never acts on a request left over
       from before the reset.
   * - Core reset alone while injection runs
     - inject_enable, SCHED_START, SCHED_END and the injector's copies of
       the loop in force are cleared. After the reset the schedule runs
       modulo 256 from entry 0 when inject_enable is next written with 1.
       An access to SCHED_END in the first cycle after the reset is handled
       as every core-side access then: it completes with SLVERR while the
       control side still sees the reset, and normally after.
   * - Core reset of one cycle on either core_clk phase
     - The control side sees it for at least two axi_clk periods, so an
       access in flight completes with SLVERR as above.
