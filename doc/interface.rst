..
   ============================================================================
    interface.rst    Ports, link framing, match stream and registers
   ============================================================================

############################
Prescott-CSE interface
############################

Prescott-CSE receives the stored records of four logic analyzer modules over
four source-synchronous links, merges them into one stream ordered by
timestamp, evaluates pattern terms over the combined channel state and runs an
eight-level trigger sequencer. Matches leave as a 64-bit valid/ready stream.
A register port on its own clock configures the engine and reads its status.
This document gives everything that is visible at the ports and registers.

1 Ports
=======

The block has the following ports. N is 0 to 3 and C is 13.

=====================  =====  ========  =====================================
Port                   Dir    Clock     Function
=====================  =====  ========  =====================================
core_clk               in               Core clock, 120 MHz
lclkN                  in               Forwarded clock of link N, 100 MHz
reg_clk                in               Register port clock, 50 MHz
core_rst_n             in     async     Core reset, active low
linkN_rst_n            in     async     Link N receiver reset, active low
reg_rst_n              in     async     Register port reset, active low
linkN_data[15:0]       in     lclkN     Link N data lanes
linkN_frame            in     lclkN     Link N frame lane
linkN_pause            out    lclkN     Link N buffer three quarters full
match_data[63:0]       out    core_clk  Match word
match_valid            out    core_clk  Match word valid
match_ready            in     core_clk  Host accepts the match word
cfg_addr[11:0]         in     reg_clk   Register word address
cfg_wdata[31:0]        in     reg_clk   Write data
cfg_write              in     reg_clk   1 for a write, 0 for a read
cfg_req                in     reg_clk   Request, four-phase
cfg_rdata[31:0]        out    reg_clk   Read data, valid while cfg_ack is 1
cfg_ack                out    reg_clk   Acknowledge, four-phase
scan_en                in               Scan shift enable, 0 in operation
test_mode              in               Test mode, 0 in operation
scan_in[C-1:0]         in               Scan chain inputs
scan_out[C-1:0]        out              Scan chain outputs
=====================  =====  ========  =====================================

All inputs are sampled and all outputs are driven on the rising edge of their
clock. Every output comes from a flip-flop. In operation scan_en and
test_mode are held at 0. The scan ports are stitched after synthesis, so in
the RTL scan_out is 0.

2 Link framing
==============

2.1 Records
-----------

Each link carries records from one module, lanes and frame sampled on every
rising edge of lclkN. A record is 32 channel bits and a 32-bit timestamp in
1 ns ticks, sent in four beats.

====  =====  ========================
Beat  Frame  linkN_data[15:0]
====  =====  ========================
0     1      channels[15:0]
1     0      channels[31:16]
2     0      timestamp[15:0]
3     0      timestamp[31:16]
====  =====  ========================

Between records the frame lane is 0 and the data lanes are free. Records can
follow back to back, one every four beats, which is 25 Mrecords/s a link.

A record is taken only when its beat 0 follows at least three beats with the
frame lane at 0 and its beats 1 to 3 have the frame lane at 0. In other words
the receiver takes a record when the last seven frame samples are
0,0,0,1,0,0,0. After reset, and after a link reset, the frame history counts
as all ones, so a record that was cut by the reset is never taken.

2.2 End marker
--------------

A module ends its stream with an end marker, four consecutive beats with the
frame lane at 1 that follow at least three beats with it at 0 (frame history
0,0,0,1,1,1,1). Further frame-high beats after a marker are ignored until
three frame-low beats have been seen. The marker sets the module's ended flag
in the core (section 4.3). A module must send no record after its end marker
until the engine has been restarted.

2.3 Timestamps
--------------

A module's timestamps must strictly increase along its stream, modulo 2^32.
Each record's timestamp is corrected by the module's cable-delay offset
(OFFSET register, added modulo 2^32) before it is merged. All comparisons use
the corrected timestamp, and the match word carries it.

2.4 Flow control
----------------

Each link has a buffer of 512 records. linkN_pause is asserted when the buffer
holds 384 records or more, and while the receiver or the core is in reset. The
fill count seen by the receiver includes records that the core has already
read but whose read pointer has not yet crossed to lclkN, so pause can be
asserted a few cycles longer than the true fill requires.

A module must start no new record later than 64 beats after it samples
linkN_pause at 1. This leaves 112 records of buffer after the pause
threshold. A record that arrives while the buffer holds 512 records is dropped
and sets the module's sticky overflow flag (STATUS.OVERFLOW).

2.5 Link timing
---------------

At the block pins every lane and the frame lane are valid from 1.75 ns before
to 1.75 ns after the rising edge of lclkN. linkN_pause is valid at the pin
5.5 ns after the rising edge of lclkN at the pin, at the latest, which leaves
4.2 ns outside the block.

3 Match stream
==============

A match word is offered on match_data with match_valid at 1 and transfers on
every rising edge of core_clk where match_valid and match_ready are both 1.
match_valid never falls and match_data never changes while a word is offered
and not yet taken. match_ready may change in any cycle, and may be held at 0
for any time. The block then stops merging once its 16-entry match queue
nears full, its buffers fill and the links are paused, and no match is lost.
With match_ready held at 1 one word can transfer in every cycle.

The match word has the following fields.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
31:0     TIME        Corrected timestamp of the event that completed the match
47:32    SEQUENCE    Number of matches since the last restart, modulo 2^16,
                     starting at 0
51:48    MODULES     Modules with a record at that timestamp, bit N for module N
60:52    HITS        Term hits of that event, bit i for term i (bits for terms
                     at or above NUM_TERMS are 0)
63:61    LEVEL       The sequencer's last level (CONTROL.LAST_LEVEL)
=======  ==========  ===========================================================

4 Operation
===========

4.1 Merge
---------

The merge takes one record at a time from the heads of the four buffers and
emits them in the order of their corrected timestamps. The order is measured
as the unsigned distance from the last emitted timestamp T: record a precedes
record b when (a - T) mod 2^32 < (b - T) mod 2^32. Records with equal
timestamps are emitted in the order of their module numbers, lowest first.

T is loaded from START_TIME by a restart (CONTROL.RESTART) and is 0 after
core reset. It then follows the emitted records. The host must set START_TIME
at or before the earliest corrected timestamp of the capture, and every record
still to be merged must lie less than 2^31 ns after T. Records that break this
span limit are still emitted, but their order is not defined.

The merge emits a record only while CONTROL.RUN is 1 and every enabled module
(CONTROL.ENABLE) has either a record waiting at its head or has finished. A
module has finished when its end marker has been seen since the last restart
(STATUS.ENDED) and all its records have been emitted, or when its
CONTROL.ENDED_OVERRIDE bit is 1 and it has no record waiting. A disabled
module is neither waited for nor read: its records stay in its buffer. The
merge takes one record in every core_clk cycle while these conditions hold.

If a change of ENABLE or OFFSET leaves no enabled head at the time of an event
that has begun to leave the merge, the event is evaluated without its
remaining records as soon as the merge could take a record. A record of that
time merged later forms an event of its own.

4.2 Events and the state vector
-------------------------------

Records with equal timestamps form one event. The state vector holds the
latest 32 channels of each module, module N in bits 32N+31 to 32N. Every
record replaces its module's slice. When the last record of a timestamp has
been applied, the event is evaluated: the terms and the sequencer see the
vector after all records of that timestamp (the current vector) and the vector
after the previous event (the previous vector). No term sees a vector in which
only some of the records of one timestamp have been applied.

A module's slice of the previous vector is valid once the module has had a
record in an earlier event since the last restart. Until then the edge bits of
that module's slice never match (section 4.3), so a module's first record
produces no edge.

4.3 Pattern terms
-----------------

Each of the NUM_TERMS terms has three 128-bit registers, VALUE, MASK and EDGE,
and is evaluated once for each event. Bit b of the vector matches when:

- MASK[b] is 0, or
- EDGE[b] is 0 and the current bit equals VALUE[b], or
- EDGE[b] is 1, the module's previous slice is valid, and the bit has risen
  (VALUE[b] = 1, previous 0, current 1) or fallen (VALUE[b] = 0, previous 1,
  current 0).

The term hits when all 128 bits match. A term whose MASK is all zeros hits on
every event.

4.4 Sequencer
-------------

The sequencer has eight levels, 0 to 7, and runs from level 0 to
CONTROL.LAST_LEVEL. Level L has a combination (SELECT, ANY), a time window
WINDOW and an occurrence count COUNT, and the sequencer keeps its current
level, the entry time E of that level and the number of occurrences counted at
it. For each event, with timestamp t and term hits h:

1. Timeout. When the current level is above 0, its WINDOW is not 0 and
   (t - E) mod 2^32 > WINDOW, the sequencer returns to level 0 with a count of
   0, and the event is then evaluated at level 0.
2. Condition. With ANY = 0 the condition holds when every term in SELECT hits;
   with ANY = 1 it holds when at least one term in SELECT hits. A SELECT of 0
   never holds.
3. Count. When the condition holds the count increases by 1. When it reaches
   COUNT (a COUNT of 0 acts as 1), the level is passed: at LAST_LEVEL a match
   word is written and the sequencer returns to level 0, otherwise it enters
   the next level with E = t and a count of 0.

Events on which the condition does not hold leave the level and count
unchanged, so occurrences need not be consecutive. WINDOW of level 0 is not
used. A current level above LAST_LEVEL acts as the last level.

4.5 Restart
-----------

Writing CONTROL with RESTART = 1 prepares the engine for a new capture in one
core cycle, the restart cycle. T is loaded from START_TIME, the ended flags
are cleared, the state vector and its valid bits are cleared, and the
sequencer returns to level 0 with a count of 0. RECORD_COUNT, MATCH_COUNT and
the match sequence number are cleared, and from then on they count only the
records merged and the matches decided after the restart. The configuration
registers keep their values.

A restart is meant for an engine whose modules have all finished, and it then
meets no record. A restart that meets records on their way through the engine
treats each record as given in the table below. No record leaves the merge in
the restart cycle, and the sequencer decides an event in the third core cycle
after the event's last record leaves the merge.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Record at the restart
     - Outcome
   * - In a buffer, being read from one, or in a prefetch queue
     - Kept, and merged after the restart in the order of its module
   * - Waiting at a merge head
     - Discarded
   * - Left the merge in one of the three cycles before the restart cycle
     - Discarded, together with the other records of its event
   * - Left the merge earlier, its event decided
     - Its match word, if any, is delivered after the restart with the
       SEQUENCE of the old capture

A discarded record is neither counted nor evaluated, and no event is evaluated
on a vector in which only some of its records were applied. While the merge
takes one record in every cycle, a restart therefore discards the record at
every head and the three records that left the merge last. The words of the
old capture come first on the match stream, and the first word of the new
capture has SEQUENCE 0. An end marker that reaches the core in the restart
cycle counts for the new capture.

5 Register port
===============

5.1 Protocol
------------

The host drives cfg_addr, cfg_wdata and cfg_write, then raises cfg_req, and
holds all four until it samples cfg_ack at 1. The block then performs the
access once, raises cfg_ack, and for a read drives cfg_rdata with the data.
cfg_ack and cfg_rdata stay until the host lowers cfg_req. The block then
lowers cfg_ack, and the host may raise cfg_req again once it has sampled
cfg_ack at 0. cfg_req is registered on entry, so it may rise in the same cycle
as the address and data.

An access takes several reg_clk cycles from cfg_req to cfg_ack, because the
request and the acknowledge each cross between reg_clk and core_clk through a
two-stage synchronizer. The host must allow any number. Accesses never overlap. A write takes effect on one
core_clk edge. A read returns the register as it stood on one core_clk edge,
so a 32-bit counter is read whole.

5.2 Register map
----------------

Addresses are word addresses. Addresses that are not listed read as 0, and
writes to them are ignored, as are writes to read-only registers. The reset
value of every writable register is 0.

==============================  ========  ====  =========================================
Address                         Name      Type  Contents
==============================  ========  ====  =========================================
0x000                           CONTROL   rw    Run, module enables, restart
0x001                           START     rw    START_TIME, reference time T at restart
0x002                           STATUS    ro    Ended, overflow, heads, sequencer level
0x003                           RECORDS   ro    RECORD_COUNT, records merged since restart
0x004                           MATCHES   ro    MATCH_COUNT, matches since restart
0x005                           LAST      ro    T, the last emitted timestamp
0x006                           ID        ro    Constants of this build
0x010 + N                       OFFSET    rw    Cable-delay offset of module N
0x100 + 16i + w                 VALUE     rw    Term i, VALUE bits 32w+31 to 32w (w 0 to 3)
0x104 + 16i + w                 MASK      rw    Term i, MASK bits 32w+31 to 32w
0x108 + 16i + w                 EDGE      rw    Term i, EDGE bits 32w+31 to 32w
0x200 + 4L                      COMBINE   rw    Level L, SELECT and ANY
0x201 + 4L                      WINDOW    rw    Level L, time window in ns
0x202 + 4L                      COUNT     rw    Level L, occurrence count
==============================  ========  ====  =========================================

Word w of a term register holds module w's channels. Terms at or above
NUM_TERMS are not present: their addresses read as 0.

The CONTROL register has the following fields.

=======  ===============  ====  ==================================================
Bits     Field            Type  Meaning
=======  ===============  ====  ==================================================
0        RUN              rw    1: the merge may emit records
7:4      ENABLE           rw    Bit N: module N takes part in the merge
11:8     ENDED_OVERRIDE   rw    Bit N: module N counts as finished when its head is empty
18:16    LAST_LEVEL       rw    Last sequencer level
31       RESTART          wo    Write 1: restart (section 4.5); reads as 0
=======  ===============  ====  ==================================================

The STATUS register has the following fields.

=======  ==========  ==============================================================
Bits     Field       Meaning
=======  ==========  ==============================================================
3:0      ENDED       Bit N: module N's end marker has been seen since the last restart
7:4      OVERFLOW    Bit N: a record of module N was dropped (sticky, section 6)
11:8     HEADS       Bit N: a record of module N waits at the merge head
18:16    LEVEL       Current sequencer level
=======  ==========  ==============================================================

COMBINE holds SELECT in bits 8:0 (bit i for term i) and ANY in bit 16. SELECT
bits of terms at or above NUM_TERMS are not stored, read as 0 and take no part
in the condition. WINDOW is 32 bits. COUNT holds the count in bits 15:0. ID
reads NUM_TERMS in bits 7:0 and the number of levels (8) in bits 15:8. Bits
outside the listed fields of every register read as 0, and writes to them are
ignored.

5.3 Accesses that meet other activity
-------------------------------------

The outcome where an access meets other activity on the same resource is as
follows.

- A configuration write while RUN is 1 takes effect on one core_clk edge.
  Each event is evaluated by each term with that term's registers as they
  stand in one cycle, and by the sequencer likewise, but a 128-bit term
  register is written one word at a time, so events between the four writes
  see a mix of old and new words. The host should clear RUN while it changes
  terms or levels.
- A read of RECORDS, MATCHES, LAST or STATUS while the engine runs returns the
  value of one core_clk edge. The value is exact for that edge and is already
  old when the host sees it.
- A write of CONTROL with RESTART = 1 and RUN = 1 restarts first and runs from
  the next cycle.
- A write of START while RUN is 1 changes T only at the next restart.
- An OFFSET write, with RUN at 0 or 1, applies to every record that has not
  left the merge when the write takes effect. After it, and after a write of
  CONTROL that sets an ENABLE bit, the merge takes no record for up to five
  core cycles.
- An access while core_rst_n is asserted waits and is performed after release
  (section 6). An access during reg_rst_n or a link reset is covered in
  section 6 as well.

6 Resets
========

Each domain has its own active-low reset port. Every reset is asserted
asynchronously and released synchronously to its clock inside the block. In
test mode (test_mode = 1) the reset synchronizers are bypassed so that the
resets are controlled from the pins.

==============  ===========================================================================
Reset           Effect
==============  ===========================================================================
core_rst_n      Every core register and all configuration return to their reset values.
                Every buffer is emptied on both sides at once, the ended and overflow flags
                are cleared, and every linkN_pause is asserted while the reset lasts. A
                pending register request waits and is served after release.
linkN_rst_n     Only link N's receiver control is reset. The record being assembled is
                dropped, records already in the buffer stay and are merged, and the
                receiver takes nothing while the reset lasts, with linkN_pause asserted.
                The ended and overflow flags are kept.
reg_rst_n       Only the register port's control is reset. cfg_ack falls. A request whose
                level has already reached the core is performed exactly once, with its own
                address and data, and its acknowledge is discarded. A request that had not
                reached the core is not performed. After release the port accepts a new
                request only once the previous access has completed in the core.
==============  ===========================================================================

The following rules give the outcome at the edges of each reset.

- A link reset acts two lclkN edges after linkN_rst_n falls, so that it
  always meets a settled clock. A record whose last beat is sampled two or
  more lclkN edges before linkN_rst_n falls is written to the buffer. A record
  whose last beat is sampled later may be written or dropped, and either
  outcome is correct. From the second lclkN edge after linkN_rst_n falls no
  record is written. A record is never written with beats from both sides of
  a reset. During a link reset linkN_pause rises on the third lclkN edge after
  linkN_rst_n falls, and it falls on the fifth lclkN edge after release.
- A link whose lclkN is stopped while linkN_rst_n is asserted resets on the
  first edges when the clock returns, and the partial record that was held
  when the clock stopped is dropped.
- After release of any reset the first record is taken only after three
  frame-low beats (section 2.1). The receiver's frame history counts as all
  ones until the fourth lclkN edge after release of linkN_rst_n, and until
  the second after release of core_rst_n, so the first record's beat 0 must
  come at least seven beats after release of linkN_rst_n and at least five
  after release of core_rst_n. linkN_pause stays asserted until then, and
  after a core reset alone it falls on the fifth lclkN edge after release.
- An access whose acknowledge the core raised before core_rst_n fell and that
  the port had already seen completes at the port with the read data that the
  core had captured. If the port had not seen the acknowledge, the access is
  performed again after release, on the registers' reset values.
- A core_rst_n that falls while cfg_ack is 1 can make the core perform the
  same access once more after release, with the same address and data. No
  register has a read side effect and the reset has cleared what the first
  write did, so a write leaves either its value or the register's reset
  value.
- A request raised in the first reg_clk cycle after reg_rst_n is released, or
  in the first core_clk cycle after core_rst_n is released, is performed
  normally.
