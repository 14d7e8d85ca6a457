..
   ============================================================================
    spec.rst    Specification, floorplan and clocking
   ============================================================================

############################
Prescott-CSE specification
############################

Prescott-CSE is the cross-module correlated search engine of the backplane
hub. It merges the record streams of four logic analyzer modules into one
stream ordered by timestamp, evaluates pattern terms over the combined channel
state and runs an eight-level trigger sequencer over the result. It is one
flat IHP SG13G2 block with the top module ``prescott``, built for a 120 MHz
core clock with about 32,000 cells and eight SRAM macros.

Records enter on four source-synchronous links at the west edge and are
written into one buffer per module on the link clock. The core clock reads
them back, merges them by timestamp and passes each record through the state
vector, the pattern terms and the sequencer. Matches leave at the east edge as
a 64-bit valid/ready stream. A register port on its own clock configures the
engine. Ports, link framing, registers and the outcome of each reset are
specified in the interface specification and are not repeated here.

1 Design
========

1.1 Units
---------

The block contains the following units, each one module in one file. The cell
counts are first estimates at eight pattern terms.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 10 40 10

   * - Unit
     - Module
     - Copies
     - Clock
     - Function
     - Cells
   * - Link receiver
     - ``link_receiver``
     - 4
     - lclkN
     - Lane capture, frame alignment, four-beat assembly, SRAM write port,
       Gray write pointer, fill and pause, ended toggle, overflow flag
     - 600 each
   * - Buffer memory
     - ``buffer_ram``
     - 8
     - both
     - One two-port SRAM, port A written on lclkN, port B read on core_clk
     - macro
   * - Buffer reader
     - ``buffer_reader``
     - 4
     - core_clk
     - Write pointer synchronizer, read requests with a credit counter, read
       data capture, five-entry prefetch queue
     - 1,300 each
   * - Merge
     - ``merge``
     - 1
     - core_clk
     - Four heads, timestamp offsets, registered order and equality matrix,
       winner select, head refill, matrix revaluation, last-of-timestamp tag
       and event end
     - 4,500
   * - State vector
     - ``state_vector``
     - 1
     - core_clk
     - Latest 32 channels of each module (128 bits), previous vector and its
       valid bits
     - 700
   * - Pattern term
     - ``pattern_term``
     - NUM_TERMS
     - core_clk
     - VALUE, MASK and EDGE registers of 128 bits and the term compare
     - 1,300 each
   * - Sequencer
     - ``sequencer``
     - 1
     - core_clk
     - Eight levels of term combination, time window and occurrence count
     - 3,500
   * - Match queue
     - ``match_fifo``
     - 1
     - core_clk
     - 16 words of 64 bits, valid/ready output, registered hold
     - 2,500
   * - Register file
     - ``register_file``
     - 1
     - core_clk
     - Decode, control and status registers, read multiplexer
     - 3,000
   * - Register port
     - ``register_port``
     - 1
     - reg_clk
     - Pin protocol and four-phase request and acknowledge crossing
     - 300
   * - Wrappers
     - ``sync_cell``, ``reset_sync``, ``clock_gate``, ``prefix_adder``
     - many
     - any
     - Two-stage synchronizer, reset synchronizer, sg13g2_slgcp_1 clock gate,
       32-bit Brent-Kung adder with its levels kept through synthesis
     -

The estimates add up to 4 x 600 + 4 x 1,300 + 4,500 + 700 + 8 x 1,300 +
3,500 + 2,500 + 3,000 + 300 = 32,500 cells.

1.2 Memories
------------

Each module has two RM_IHPSG13_2P_512x32_c2_bm_bist two-port SRAMs at the same
addresses. One holds the channel bits and the other the timestamp, so a buffer
holds 512 records. Port A writes a whole record on lclkN in the cycle after
the fourth beat, and port B reads one record per core_clk cycle. The
``buffer_ram`` wrapper ties A_DLY and B_DLY to 1, the BIST inputs to 0 and the
bit masks to all ones.

A macro measures 685.49 x 219.77 um, which is 150,650 um2. The eight macros
take 8 x 150,650 um2 = 1.205 mm2. All signal pins of a macro lie on one long
edge on Metal2, its supply pins VDD!, VDDARRAY! and VSS! are on Metal4, and
the macro blocks Metal1 to Metal4.

Read data is captured in flip-flops at the macro pins, with no logic between
B_DOUT and the flip-flop. At the slow corner the clock-to-output of B_DOUT is
6.56 to 6.86 ns, depending on slew and load, out of the 8.333 ns period
(section 6.1).

2 Pipeline and flow control
===========================

2.1 Core pipeline
-----------------

A record passes through the following core_clk stages, each ending in a
register.

=====  ================  ======================================================
Stage  Unit              Work
=====  ================  ======================================================
R0     buffer_reader     Read address and enable registered into port B
R1     buffer_reader     Read data captured at the macro pins, in the pair
                         channel
R2     buffer_reader     Record written into the prefetch queue beside the
                         merge
M1     merge             Offsets added at the heads and queue outputs, winner
                         chosen from the compare matrix, its head refilled
                         from its queue
M2     merge             Merged record and its last-of-timestamp tag, or the
                         end of an event
T1     state_vector      Winner's channels replace its module's slice
T2     pattern_term      Term hits
S1     sequencer         Level decision, occurrence count, deadline
S2     match_fifo        Match word written
=====  ================  ======================================================

Backpressure is registered everywhere except at the match port. The stages
from M1 to S2 do not stall. When the match queue is nearly full the merge stops
choosing new records and the stages after it run empty.

2.2 Prefetch queue
------------------

Each buffer reader keeps a queue of five records beside the merge and a credit
counter of its free slots. It starts a read at R0 when the synchronized write
pointer shows a record in the buffer and a credit is free. A slot freed by a
head refill returns to use in five cycles:

1. the credit register counts the freed slot,
2. R0 registers the read address,
3. the SRAM is clocked with that address,
4. R1 captures the read data,
5. R2 writes the record into the slot.

A slot therefore carries one record every five cycles, and five slots sustain
5 / 5 = 1 record per cycle for a module whose backlog is the earliest. Three
slots would give 3 / 5 = 0.6 records per cycle.

2.3 Throughput
--------------

The merge and the sequencer take one record per core_clk cycle, which is
1 / 8.333 ns = 120 Mrecords/s. A link carries one record every four beats of
10 ns, or 25 Mrecords/s, and four full links deliver 4 x 25 = 100 Mrecords/s.
The surplus of 20 Mrecords/s drains the buffers after the match stream has
been held.

2.4 Match queue and hold
------------------------

The match queue holds 16 words of 64 bits. match_data and match_valid come
from flip-flops. match_ready reaches the output register's load enable and the
queue's read pointer through a few gates, so a word transfers on every edge
where valid and ready are both high.

The queue stops the merge with a registered hold. The hold logic compares the
free count during one cycle and loads the hold register at its end, and the
merge sees the hold from the next cycle on. When the hold register is loaded,
four records chosen earlier are in M2, T1, T2 and S1, and a fifth is being
chosen in M1 in the same cycle. A record completes at most one event and an
event writes at most one match word, so 4 + 1 = 5 words can still arrive. An
event end sent without a record (section 3.4) takes a record's place in
this count. The
hold is raised when 5 or fewer entries are free. With match_ready held at 0
the queue then fills to at most 16 entries and no word is lost.

2.5 Buffer fill and pause
-------------------------

While the merge is held, the buffers fill. Each receiver computes its fill
from its own write pointer and the synchronized read pointer and raises
linkN_pause at three quarters of the buffer. The read pointer arrives late
through its synchronizer, so the fill can be overestimated but not
underestimated. A record that arrives into a full buffer is dropped and sets
the sticky overflow flag. The pause level and the 64-beat bound on a module
are given in the interface specification, section 2.4.

3 Merge and evaluation
======================

3.1 Merge order
---------------

Heads are ordered by their unsigned distance from the last emitted timestamp
T. Record a precedes record b when (a - T) mod 2^32 < (b - T) mod 2^32, and
ties go to the lower module number. Distinct timestamps have distinct
distances, so the order is total. T only moves to an emitted record, which
precedes every remaining head, and the distance of each remaining head then
drops by the same amount. No pair changes its order as T advances, and the
entries of the compare matrix stay valid. The order agrees with time while
every record still to be merged lies less than 2^31 ns after T, which is the
span limit of the interface specification, section 4.1. T is 0 after core
reset and is loaded from START_TIME by a restart.

The merge keeps a registered 4 x 4 order and equality matrix. When the head of
module k is loaded, row k is computed from compares of the new head against
the three other heads, in parallel and from registers, and column k is its
complement. The winner is a small function of registered bits, so compare and
refill sustain one record per cycle.

The prefetch queues and the heads hold timestamps as received. The merge adds
each module's OFFSET at the queue output and at the head, so an OFFSET write
reaches every record that has not left the merge. Such a write leaves rows
computed from the old offsets. A module enabled again after T has moved past
its head leaves its row computed against an older T. In both cases, and when
the rows give no winner (only records beyond the span limit can cause that),
the merge revalues the matrix. For one present head a cycle, lowest module
first, it computes the row again from the head's own timestamp, and it loads
and emits nothing meanwhile. Revaluation takes at most five cycles, the cycle
of the write and one for each head.

3.2 Head loading
----------------

Heads are loaded only while CONTROL.RUN is 1, so that every row of the matrix
is computed against the T that a restart has loaded from START_TIME. At most
one head is loaded per core cycle, the lowest module first. A new row is
computed against the other heads' registers, and two heads loaded in the same
cycle would never be compared with each other. In steady state the winner's
refill is the only load. After RUN rises with four full queues the heads are
filled in four cycles.

3.3 Finished modules
--------------------

The merge emits a record only while RUN is 1 and every enabled module has a
head or has finished. A module has finished when its core-side ended flag is
set and its buffer, its reads in flight, its prefetch queue and its head are
all empty. The reader reports the first three as ``drained`` and the merge
adds its own empty head. The ended flag and the last write pointer cross to
core_clk through separate synchronizers, and the last record then still passes
R0 to R2, so the flag can arrive first. Requiring every stage to be empty
keeps the flag from overtaking the last record. With CONTROL.ENDED_OVERRIDE
set, a module counts as finished when its head is empty, which releases a
merge whose end marker was lost.

3.4 Events
----------

Records with equal timestamps form one event. The merge tags the winner as the
last of its timestamp when no other head equals it, which the equality bits
give directly. A module's timestamps strictly increase, so its own next record
cannot equal the winner. Every record updates its module's slice of the state
vector, and only the tagged record makes the terms and the sequencer evaluate.
No term sees a vector in which only some records of one timestamp have been
applied.

A change of ENABLE or OFFSET can leave an event open with no enabled head at
its time. Each head therefore keeps a bit that it holds T's time, taken from
the equality bits when a record is emitted and from a compare against T when
the head is loaded or revalued. When the merge could take a record and no
enabled head has the bit set, it sends an event end through M2 in place of a
record. The state vector then closes the event and the terms and the
sequencer evaluate it. A record of that time merged later forms an event of
its own, as the interface specification, section 4.1, states.

3.5 State vector, terms and sequencer
-------------------------------------

The state vector holds the latest 32 channels of each module and keeps the
vector of the previous event for edges. One valid bit per module marks that
the module's previous slice comes from an earlier event since the last
restart. Reset and restart clear the valid bits, and the edge bits of a module
without a valid previous slice never match, so the first record of a module
produces no edge. Each term has its own copy of the four valid bits, loaded
together with the previous vector, so that no flip-flop drives the compare
bits of every term.

Each pattern term holds its VALUE, MASK and EDGE registers beside its compare
and registers one hit bit per event. The sequencer has eight levels of term
combination, time window and occurrence count. It computes the deadline of a
level when the level is entered, so that the level decision of S1 fits in one
cycle. The exact rules are in the interface specification, sections 4.2 to
4.4, and the restart in section 4.5.

3.6 Restart
-----------

The register file raises the restart for one core cycle, called R here, on
the edge that loads the other CONTROL fields, and holds RUN low in R. The
merge therefore chooses no record and loads no head in R, and no record leaves
a prefetch queue. The table below gives what the edge at the end of R does to
each stage of section 2.1, named as in section 2.4.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Stage
     - Content in R
     - At the end of R
   * - Buffers, R0 to R2
     - Records not yet at a head, reads in flight
     - Kept. The reads complete into the prefetch queues.
   * - Heads
     - One record of each enabled module
     - Cleared, and T is loaded from START_TIME. The order matrix is left as
       it is, because each row is computed again when its head is loaded.
   * - M2
     - Record chosen in R-1
     - Not applied to the state vector and not counted
   * - T1
     - Event flag of the record chosen in R-2
     - Dropped. Both vectors, the valid bits and the open event are cleared.
   * - T2
     - Term hits of the record chosen in R-3
     - The level decision on them is dropped. Level, count and sequence
       number are cleared.
   * - S1
     - Match word decided in R-1
     - Written into the match queue, not counted in MATCH_COUNT
   * - S2, match queue
     - Match words
     - Kept and delivered

Records of one timestamp never straddle a restart. The merge chooses only
while every enabled module has a head or has finished, so when the first
record of a timestamp is chosen the others wait at the heads. An event whose
last record is in M2, T1 or T2 in R is discarded whole, and its earlier
records reached only the state vector, which the restart clears. While the
merge chooses in every cycle, a restart discards every head and the three
records in M2 to T2. When the match queue holds the merge, M2 to T2 have run
empty and only the heads are lost.

The ended flag of each reader is cleared at the end of R unless its
synchronized toggle changes in R, so a marker that arrives in R counts for
the new capture.

4 Outline and floorplan
=======================

4.1 Outline
-----------

The core area is the synthesized cell area after scan insertion plus the
1.205 mm2 of SRAM, divided by the starting utilization of 0.53. The outline is
a rectangle whose west edge is 1.5 times its north edge, so the core width is
the square root of the core area divided by 1.5. With about 0.75 mm2 of cells
the figures are as follows:

- core area = (0.75 + 1.205) / 0.53 = 3.689 mm2
- width = sqrt(3.689 / 1.5) = 1.568 mm
- height = 1.5 x 1.568 = 2.352 mm

The exact outline is fixed at RTL freeze from the measured cell area with the
same formula, and it then joins the specification's limits.

The RTL is frozen at commit 69bcd60. Later RTL changes need a reason from a
report, a review or a failing test. The outline of the frozen RTL (run
place6) follows from the figures below. The cell area counts each flip-flop
at its scan size and the tie cells that the floorplan step gives each tie
load, and leaves out the buffers that synthesis inserts.

================================  ==============
Figure                            Value
================================  ==============
Cells without synthesis buffers   31,609
Flip-flops                        9,138
Cell area after scan (um2)        833,425
SRAM area (um2)                   1,205,201
Core area (um2)                   3,846,386
Core (um)                         1598 x 2407
Die (um)                          1618 x 2427
Die area (um2)                    3,926,886
================================  ==============

The die width is rounded to 2 um, and the core lies 10 um inside the die on
every side. Later RTL changes keep this outline, and the floorplan step
reports the starting utilization that they give.

One change was made after the freeze. Sign-off of the routed design (run
signoff2) found the term hits 1.331 ns short of setup, because one set of
valid bits drove the compare of all nine terms. Each term now has its own
copy of the valid bits, which adds 32 flip-flops (9,170 in all) and leaves the
outline as it is. The Gray decoding of the read buffers and the link
receivers was moved into one module at the same time.

4.2 Receiver strip and macro column
-----------------------------------

A receiver strip about 80 um wide runs along the west edge. The 17 capture
flip-flops of each link sit in a fenced group beside the link's pins, with the
lclkN pin in the middle of the group.

East of the strip the eight SRAMs form one column of four pairs, link 0 at the
north and link 3 at the south. In R0 the signal pins of a macro face south, so
the upper macro of a pair is placed R0 and the lower one MX, and both pin
edges face one channel of about 80 um between them. The channel holds the
write data from the receiver, the read capture flip-flops, the tie cells and
the clock branches of both ports. Pairs are about 60 um apart. Halos and soft
blockages keep the channel mouths free of unrelated logic.

The column fits the height with room to spare:
8 x 219.77 + 4 x 80 + 3 x 60 = 1,758 + 320 + 180 = 2,258 um against 2,352 um,
which leaves about 47 um at each end. The strip and the column take
80 + 685.49 = 765.5 um of the width, which leaves 1,568 - 765.5 = 803 um for
the logic region, about 0.80 x 2.35 = 1.89 mm2.

4.3 Logic region
----------------

The channels open east into the logic region. The four prefetch queues and the
merge sit at its west side at mid-height, where the four channels meet. The
state vector and the terms lie east of the merge, with the registers of each
term beside its compare. The sequencer and the match queue lie east of them,
next to the match pins on the south half of the east edge. The register port
and the register file sit on the north half of the east edge, beside the cfg
pins and reg_clk.

4.4 Pins
--------

The pins are placed on the sides given in the following table.

=====  ===================================================  =====  ====================================
Side   Pins                                                 Count  Placement
=====  ===================================================  =====  ====================================
West   linkN_data[15:0], linkN_frame, lclkN, linkN_pause    76     One group of 19 per link beside its
                                                                   pair, link 0 at the north, lclkN in
                                                                   the middle of its group
North  core_clk, core_rst_n, link0_rst_n to link3_rst_n,    8      core_clk 40 um east of the macros,
       reg_clk, reg_rst_n                                          reg_clk and reg_rst_n at the east end
East   cfg_addr, cfg_wdata, cfg_write, cfg_req, cfg_rdata,  79     North half
       cfg_ack
East   match_data, match_valid, match_ready                 66     South half
South  scan_en, test_mode, scan_in[12:0], scan_out[12:0]    28
=====  ===================================================  =====  ====================================

The requirements place clocks and resets on the north edge, but each lclkN
stays in its link's pin group on the west edge. A north lclk3 pin would be
about 2.3 mm of wire from the lanes of link 3, which adds an estimated 0.9 ns
of buffered clock wire against the lanes' 3.5 ns valid window. The 17 lanes
would then need delay cells to meet the hold limit of section 6.2.

4.5 Routing and power
---------------------

Signals are routed on Metal1 to Metal5. Over the SRAMs only Metal5 is free,
and its preferred direction is horizontal, which suits the wires between the
channels and the logic region.

The power grid consists of Metal1 followpins along the rows, horizontal
Metal5 straps and vertical TopMetal1 straps. The block's power pins are the
TopMetal1 straps. The VDD!, VDDARRAY! and VSS! pins of each SRAM are crossed
by the Metal5 straps of a macro grid. TopMetal2 is left to the chip. The
static IR drop is at most 3% on VDD and on VSS.

4.6 Spare cells
---------------

The block carries spare cells, so that a later logic fix needs new metal and
via masks only. Each cluster holds the mix below, with every input tied low
by a tie cell of its own cluster and no output connected.

===============  =====  ====================================================
Cell             Count  Use
===============  =====  ====================================================
sg13g2_nand2_1   1      Two-input NAND
sg13g2_nor2_1    1      Two-input NOR
sg13g2_inv_1     2      Inverters
sg13g2_mux2_1    1      2:1 multiplexer
sg13g2_a21o_1    1      AND-OR; also an AND or an OR with one input tied
sg13g2_buf_1     1      Buffer
sg13g2_sdfrbp_1  1      Scan flip-flop with asynchronous reset
sg13g2_tielo     3      Ties: one for the flip-flop, two for the seven gates
===============  =====  ====================================================

The flip-flop's clock, data, scan and reset pins are tied low, so it holds 0
and sits on no clock tree and no scan chain. A spare put to use must be
stitched into the chain of its clock. The gates and tie cells are
dont_touch, so that no repair resizes or removes them. The flip-flop is not,
since the tree builder stops on a dont_touch register. The stage script
inserts the clusters after global placement, once the chains are stitched,
joins every spare's supply pins to VDD and VSS before it sets dont_touch,
since a later global_connect cannot join a dont_touch cell, and the place
stage's detailed placement legalizes them.

Reach sets the count. A spare is of use only near the logic that it mends,
and every standard cell is to lie within about 100 um, in a straight line
between centres, of a cluster. The clusters are placed as follows.

- Logic region, from the SRAM column's east edge to the core's east edge:
  833 x 2,404 um. A grid of tiles no larger than 160 um gives 6 columns of
  138.8 um and 16 rows of 150.3 um, with a cluster at the centre of each
  tile: 96 clusters. The farthest point of a tile is
  sqrt(69.4^2 + 75.1^2) = 102.3 um from its centre.
- SRAM column, from the core's west edge to the column's east edge (765 um):
  cells lie in nine bands across it, the four channels, the three gaps of
  60 um between pairs and the two ends of the column. Each band gets 4
  clusters on its centre line, 191.2 um apart, the first in the receiver
  strip: 36 clusters. In an 80 um channel the farthest cell is
  sqrt(95.6^2 + 40^2) = 103.6 um from a cluster.
- Receiver strip, west of the SRAMs: the link resets and port buffers beside
  each SRAM lie up to 145 um from the nearest band, so a cluster sits in the
  strip beside the middle of each SRAM: 8 clusters.

That is 140 clusters, 1,120 spare gates and 420 tie cells, with
140 x 154.2 = 21,591 um2 of cells. Against the 49,812 placed cells and
1,107,622 um2 of cell area of release 1.0 (run signoff5), the spare gates
are 2.2% of the cells and the clusters 1.9% of the cell area; the core's
utilization rises by 0.56 points. About 1% of the cells, 500 gates or 62
clusters, was the first estimate. Spread over the same area, 62 clusters
would stand about 200 um apart, reach about 140 um and leave the gaps
between pairs without spares, so the count follows the reach.

Legalization moves the clusters' cells by a few um, and the clock tree and
the repairs add cells of their own, so the worst distance measured on a
layout lies a little above the grid's figures: 103.4 um on the placed
database of run place8 and 105.4 um on the final database of run signoff6. The floorplan check counts the spares by
type, checks their ties, outputs and dont_touch, and measures the worst
distance from a standard cell to a cluster against a limit of 110 um. It
also checks that every spare's supply pins are on VDD and VSS. A copy with
one cluster removed and one spare off VDD fails it (136.8 um, 139 clusters,
1 supply pin). make signoff runs the same items on the final database.

The spares cost no setup at placement: run place8, the placement of this
stage script, has +0.453 ns of setup at the slow corner, the same as
release 1.0's placement (run signoff5).

5 Clocks
========

5.1 Clock ports
---------------

The block has the following clocks, all asynchronous to each other.

==============  ========================  =========  ============================  =============================================
Clock           Pin                       Period     Source                        Domain
==============  ========================  =========  ============================  =============================================
core_clk        North                     8.333 ns   Chip clock pad                Buffer readers, merge, state vector, terms,
                                                                                   sequencer, match queue, register file
lclk0 to lclk3  West, in the link group   10 ns      Forwarded by module N         Link receiver N, port A of its two SRAMs
reg_clk         North, east end           20 ns      Host controller               Register port
==============  ========================  =========  ============================  =============================================

5.2 Clock structure
-------------------

core_clk is built by the tree builder from its north pin. Its 196 clock
gates are hung on a tree of their own, four to a buffer, and the ungated
flip-flops on a second tree with leaf clusters of at most eight sinks within
50 um. Below each gate its flip-flops get a tree of the same kind. A tree
root that drives more than eight loads is split into groups of eight, each
behind a copy of its buffer, since the kit's fanout limit binds clock nets as
well. The insertion delay is at most 2.7 ns on every clock, and the skew of
core_clk is at most 0.6 ns over all its flip-flops. Clock slew is held to
0.2 ns at the slow corner, which keeps it under 150 ps at the typical corner.

The SRAM column blocks Metal1 to Metal4, and Metal5 runs east-west over it,
so a clock wire between two of the column's bands runs round the column's
west or east edge. The tree builder places its branch points without regard
to the bands, and moves one that falls on an SRAM to the nearest free site,
which may be the band on the far side of the SRAM. After the tree is built,
a buffer of a register tree that lies in one band and drives loads in
another gets a copy of itself in that band, fed from its own driver, and
those loads move to the copy, while a buffer whose loads all lie in one
other band moves there. Then one wire per band goes round the column, and
the loads' own wires stay in their band. Delay buffers and the tree of the
clock gates are left as built. The builder also hangs a few flip-flops
straight on inner register tree nets, one buffer stage above the rest; each
such group gets a leaf buffer of its own, so that every ungated flip-flop
sits the same number of stages from the root (record clock2). The tree
builder also pads its branches with delay buffers, and a clock gate whose
flip-flops spread far then brings them last. After routing, the first ECO
round takes the buffers on the path of the latest core_clk flip-flop from
the port down and bypasses the first that can go, while the latest is
predicted after 2.55 ns at the slow corner on sign-off's extraction. A
delay buffer can go, and a tree buffer only where it drives one load,
when its driver keeps at most eight loads within 800 um and no flip-flop
behind it falls below 2.12 ns. A delay buffer's bypass saves its delay, as
does that of a one-load buffer within 100 um of its driver, and a
repeater's about half of it, since its wire stays (record signoff13).

A placed trunk down the west side of the logic region, with a branch into
each pair channel, was tried first (run route1). The tree builder then left
the gated branches unbalanced, with 2.10 ns of skew, so the trunk is not
built.

The SRAM clock pins are placed 0.2 to 0.5 ns ahead of the mean arrival of
the flip-flops that feed and capture them, at the slow and at the fast
corner. The spread of those flip-flops around their mean is left to the
setup and hold checks of section 6.1. The pins are held back from the tree
builder and hung afterwards, each through a buffer of its own beside the
pin, on a tree net with fewer than eight loads that gives that lead. The lead at the
fast corner is about half the lead at the slow corner, so the slow lead must
lie between about 0.4 and 0.5 ns, and a pin's buffer is swapped for a slower
cell step by step where its lead is too large. The early clock adds the same
amount to the read path of section 6.1 and to the hold margin at the SRAM
inputs, and the input paths start at flip-flops with no logic and have most
of the period to spare. The same offset applies to A_CLK against the
write-side flip-flops on lclkN. The offset is reported separately from skew.
After routing, the first ECO round chooses each pin's buffer cell, and a
new feed where no cell gives both leads, on sign-off's extraction; it
repeats the choice over all pins until a pass moves no feed, since a
buffer that leaves a net speeds up the others on it. A feed is judged
without connecting the buffer to it, from the arrival of the feed's pin
nearest to the buffer plus the wire between them, since a net whose pins
change loses its extracted wires in the timer. The second round, on the
extraction of the first round's result, chooses the cells again, and
moves the feed of a pin only where no cell gives both leads. A net whose
pins change is routed again as a whole, so a moved feed's leads, and
those of the other pins on its net, can come out some 0.2 ns off (record
signoff14). A third round, on the extraction of the second round's
result, chooses the cell of each pin still outside the window, moving no
feed, and gives the slowest stage of each path still short of 0.1 ns of
setup the next stronger cell of its kind, since the first two rounds'
repairs time new nets on estimates.

Each lclkN is a small tree from its west pin. One branch clocks the fenced
capture group and another reaches A_CLK of both SRAMs and the write-side
logic. The insertion delay stays at about 1.5 ns or less at the slow corner,
so the lanes need no delay cells (section 6.2).

reg_clk is a short tree at the north-east corner.

6 Timing budgets
================

Budgets are for the slow corner (1.08 V, 125 C) with derates of 5% early and
late on cells and nets. Hold is checked at the fast corner as well. Setup
uncertainty is 3% of each period, which is 0.25 ns for core_clk, 0.30 ns for
lclkN, 0.60 ns for reg_clk and 1.20 ns in shift mode. Hold uncertainty is
50 ps.

6.1 Paths
---------

The budgets of the critical paths follow from the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - Path
     - Arithmetic
     - Budget
     - Consequence
   * - SRAM port B to R1 capture, setup
     - 8.333 - 0.25 - 6.86 x 1.05
     - 0.88 ns for setup, wire and skew
     - No logic after B_DOUT, SRAM clock early
   * - Flip-flop to SRAM input, hold
     - Library hold at 0.1 ns slews
     - Address 0.85 ns slow and 0.34 ns fast, write data 0.98 ns slow and
       0.36 ns fast
     - SRAM clock early, delay cells for the rest
   * - Link lane to capture flip-flop
     - Section 6.2
     - Clock minus data insertion about -1.35 to +1.6 ns
     - lclkN insertion below about 1.5 ns, lanes matched within 0.4 ns
   * - lclkN pin to linkN_pause pin
     - 10 - 0.30 - 4.2
     - 5.5 ns
     - Pause flip-flop beside the pin
   * - Match stream inside the block
     - 8.333 - 0.25 - 3.75
     - 4.33 ns
     - Outputs from flip-flops, match_ready through about 1.5 ns of gates
   * - Register port inside the block
     - 20 - 0.60 - 8
     - 11.4 ns
     - cfg_req registered on entry
   * - Merge and sequencer loops
     - One core_clk cycle
     - 8.333 ns
     - Registered compare matrix, level deadline computed on entry

6.2 Link lanes
--------------

At the block pins every lane is valid from 1.75 ns before to 1.75 ns after the
rising edge of its lclkN. The module's launch, the backplane and the pads take
6.5 ns of the 10 ns period, which leaves 10 - 6.5 = 3.5 ns = 2 x 1.75 ns.
Against the lclkN pin the input delay is 1.75 ns minimum and 10 - 1.75 =
8.25 ns maximum.

Let c be the clock insertion from the lclkN pin to a capture flip-flop and d
the data delay from a lane pin to the flip-flop's D input. With setup and hold
times of about 0.1 ns the two checks give the window:

- setup: 8.25 + d + 0.1 <= 10 - 0.30 + c, so c - d >= -1.35 ns
- hold: 1.75 + d >= c + 0.05 + 0.1, so c - d <= 1.6 ns

The data delay across the strip is small, so an insertion of 1.5 ns or less
meets the hold limit without delay cells. Across the 17 lanes of one link the
data-minus-clock arrival must lie within 0.4 ns at both corners, and every
lane must have a setup and hold slack of at least zero.

7 Resets
========

7.1 Mechanism
-------------

Each of the six domains has its own active-low reset pin, and the outcome of
each reset alone is given in the interface specification, section 6. Every
reset pin enters a reset synchronizer (``reset_sync``) in each clock that it
resets. Its output is asserted asynchronously and released after two edges of
that clock. The synchronizers are as follows:

- core_rst_n has one in core_clk and one in each lclkN for the write side of
  the buffer (write pointer, read pointer synchronizer, fill, pause, ended
  toggle and overflow flag),
- linkN_rst_n has one in lclkN,
- reg_rst_n has one in reg_clk.

7.2 Core reset
--------------

core_rst_n returns all core state and configuration to their reset values.
Both pointers of every buffer and the synchronizers between them are cleared
at assertion, so every buffer is emptied on both sides at once and no
synchronizer samples a jump of more than one Gray step. Outside a core reset
the pointers only step by one.

7.3 Link reset
--------------

The output of the link reset synchronizer passes through two ordinary lclkN
flip-flops before it is used as a synchronous reset of the receiver's control
state (frame history, beat count and record assembly). This gives the reset a
settled clock edge to act on. The record write and the pointer step are
delayed by the same two edges, so a record completed in that time is still
cancelled. This includes a stale record completed on the first edge after a
stopped lclkN returns under reset. The link reset leaves the buffer, the write
pointer, the ended toggle and the overflow flag unchanged.

7.4 Ended flag
--------------

Each end marker flips a toggle in lclkN. The toggle crosses through a
two-stage synchronizer, and the core sets its ended flag when the synchronized
toggle changes. A link reset leaves the toggle alone, so an end marker that
was seen is neither lost nor repeated. A restart clears the core flag only,
and core_rst_n clears the toggle, its synchronizer and the flag together.

7.5 Register port
-----------------

The request level and the acknowledge level cross through two-stage
synchronizers. The held address, write data and direction in reg_clk and the
held read data in core_clk are not reset. They load only while the handshake
is idle and stay until it completes, so a reset during an access cannot change
them. reg_rst_n resets the port's control only. After its release the port
starts a new request only when it has sampled the core's acknowledge low.

7.6 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. A receiver
in link reset or core reset takes no record and asserts linkN_pause.
match_valid is low during core reset. The register port raises no acknowledge
during either reset, and a pending request waits for the release of
core_rst_n.

8 Clock-domain crossings
========================

Every crossing has a synchronizer scheme and is constrained with
set_max_delay -ignore_clock_latency of 8.333 ns, the smaller period of every
pair of clocks that exists, together with set_false_path -hold. No crossing
has a full false path or a clock group. The crossings and their reasons are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - From
     - To
     - Signals
     - Scheme and reason
   * - lclkN
     - core_clk
     - Gray write pointer
     - Two-stage synchronizer. The pointer steps at most once per record
       (40 ns), and the bound keeps the skew between its bits below one step,
       so a sample sees the old or the new value.
   * - lclkN
     - core_clk
     - Ended toggle
     - Two-stage synchronizer on a single bit that flips once per end marker.
       The core acts on the change.
   * - lclkN
     - core_clk
     - Overflow flag
     - Two-stage synchronizer on a sticky single bit.
   * - core_clk
     - lclkN
     - Gray read pointer
     - Two-stage synchronizer. The pointer steps at most once per 8.333 ns,
       and the bound keeps the skew between its bits below that, so a sample
       sees one of two adjacent values.
   * - reg_clk
     - core_clk
     - Request level, with address, write data and direction held
     - The level passes a two-stage synchronizer. The held signals are stable
       from before the request rises until the acknowledge falls, and settle
       within 8.333 ns, before the synchronized request qualifies them at
       least two core_clk edges later.
   * - core_clk
     - reg_clk
     - Acknowledge level, with read data held
     - The level passes a two-stage synchronizer. The read data is stable from
       before the acknowledge rises until the request falls, and settles
       within 8.333 ns, before the synchronized acknowledge qualifies it at
       least two reg_clk edges (40 ns) later.
   * - Pins
     - Every domain
     - core_rst_n, linkN_rst_n, reg_rst_n
     - Asserted asynchronously and released through a reset synchronizer. The
       bound limits the assertion path.

The SRAM data crosses inside the macro. The reader reads a slot only after the
write pointer that covers it has crossed to core_clk, and the writer reuses a
slot only after the read pointer that frees it has crossed to lclkN, so no
slot is written and read at the same time.

9 Modes and scan
================

9.1 Modes
---------

The block has two modes, listed below. scan_en and test_mode are held by case
analysis in both.

=====  ===================================================  =====================  =====================
Mode   Clocks                                               Case analysis          Use
=====  ===================================================  =====================  =====================
func   core_clk 8.333 ns, lclk0 to lclk3 10 ns, reg_clk     scan_en = 0,           Operation
       20 ns                                                test_mode = 0
shift  All six clocks at 40 ns (25 MHz) from the tester     scan_en = 1,           Scan shift
                                                            test_mode = 1
=====  ===================================================  =====================  =====================

9.2 Scan
--------

Full scan covers all six domains with 13 chains, and a chain never mixes
domains, so no lockup latches are needed. The chains are assigned as follows.

=========  ===========  ====================
Chains     Clock        Flip-flops per chain
=========  ===========  ====================
0 to 7     core_clk     1,037 to 1,042
8 to 11    lclk0..3     188, one link each
12         reg_clk      87, register port
=========  ===========  ====================

The counts are those of the placed design (run place7), 9,170 flip-flops in
all. The plan's 850 flip-flops a core chain was set for 8 terms, and 9 terms
with their word strobes and valid bits raise it to about 1,040.

No chain ends on the first stage of a synchronizer. That stage samples another
domain during capture and can go metastable, and at the end of a chain it
would drive scan_out without a stage to resolve it. Every clock gate is an
sg13g2_slgcp_1 behind the ``clock_gate`` wrapper, with its test enable (SCE)
on scan_en, so gated flip-flops shift. test_mode bypasses the reset
synchronizers so that the resets are controlled from the pins. The scan ports
are present in the RTL with scan_out tied low, and the chains are stitched
after global placement, which also buffers every scan port.

scan_en reaches 9,388 pins (9,170 scan flip-flops and the 218 clock gates of
all clocks) and test_mode the reset bypasses. Each is distributed by a tree
built from the sinks' locations: n sinks are split into ceil(n / 8) groups of
nearly equal size, eight at most because of the kit's fanout limit, by cuts
across the wider side of their box. Each group gets a buffer at its centre,
and the buffers are grouped again the same way. scan_en takes 1,343 buffers
in four levels (run place7). The tester sets
scan_en a quarter of the shift period ahead of the clocks, which leaves the
tree far more time than it needs.

10 Sizing
=========

The number of pattern terms, NUM_TERMS, sets the size of the block. It may be
6 to 9 and was planned at 8. Throughput does not depend on it. It is set to the
value whose cell count, counted without the buffers that synthesis inserts,
comes nearest 32,000. From section 1.1 a term was estimated at about 1,300
cells and the rest of the block at about 22,100 cells.

The first synthesis of the full RTL, at 8 terms, gave 33,144 cells without
buffers. The register banks that load on an enable were then given clock gates,
which removed their enable multiplexers, and each size was synthesized again.
The table below lists the estimates against those counts. A term measures
1,300 to 1,960 cells, and 9 terms come nearest 32,000, so NUM_TERMS is 9.

=========  ========  ==============  =====================  ==============
NUM_TERMS  Estimate  Measured cells  Synthesis buffers      Cell area (mm2)
=========  ========  ==============  =====================  ==============
6          29,900    26,486          2,224                  0.558
7          31,200    27,762          2,365                  0.589
8          32,500    29,725          8,350                  0.622
9          33,800    31,477          9,006                  0.654
=========  ========  ==============  =====================  ==============

Cell area is that of the synthesized logic without buffers and before scan
replacement. The counts come from the synthesis step of the flow (make synth)
with each NUM_TERMS set in turn.

The cell area of the chosen NUM_TERMS gives the outline of section 4.1.

11 Verification
===============

11.1 Reference model and testbench
----------------------------------

A SystemVerilog reference model of the interface specification is written
before the RTL. It takes the records of each module and the register accesses
and gives the match words and the register read data. The self-checking
top-level testbench is written from this specification and the interface
specification, not from the RTL. It drives each link on its own lclkN, the
register port on reg_clk and match_ready at random or held, compares every
match word with the model and ends with BENCH PASS. Its twelve runs take less
than 40 seconds together.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - Buffers are filled to the pause level with RUN at 0, then drained with
       module 0's backlog earliest, then four full links are streamed with a
       check that no linkN_pause is asserted. The run measures the merge rate
       and gives the activity for power.
   * - ready
     - match_ready random and held low, every match taken once and in order,
       one word per cycle while match_ready is 1.
   * - regreset
     - reg_rst_n and core_rst_n at several phases of a register access, each
       access performed at most once with its own address and data, an access
       in the first cycle after each release.
   * - coincident
     - Records of several modules at one timestamp, the state that never
       existed, a term needing both edges, the first record of each module.
   * - wrap
     - START_TIME, timestamps across the 32-bit wrap, heads spanning more than
       2^31 ns, ties across modules. OFFSET written while records wait in the
       prefetch queues and at the heads, a module disabled with a loaded head
       while T moves past it, an event left open by a module disabled between
       its records.
   * - linkreset
     - Link reset in mid-record and in mid-marker, lclkN stopped and restarted
       under reset, the first record after release.
   * - ended
     - End markers, the ended flag against the last record, the ended
       override, two captures with a restart between them.
   * - resets
     - Each of the six resets alone in mid-traffic, an access in the first
       cycle after each release.
   * - registers
     - Every register, its reset value and access, unlisted addresses, terms
       at or above NUM_TERMS.
   * - sequencer
     - Term combinations, windows, counts and LAST_LEVEL.
   * - random, seed 1 and seed 2
     - Seeded random traffic, configuration and match_ready.

11.2 Throughput figure
----------------------

The workload run prints ``FIGURE merge_mrecords_per_s``, the records merged
divided by the time, over the window in which every enabled head holds a
record. The specification's limits require at least 120. One record per cycle
at 8.333 ns gives 120.005, so over a window of a few thousand cycles a single
lost cycle fails the limit.

11.3 Coverage, mutants and the project's scripts
------------------------------------------------

The sign-off command runs the testbench on the RTL and the netlists, and
measures coverage and mutants. The project's own scripts cover the rest, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Script
     - Pass condition
   * - Scan shift simulation
     - A pattern shifted through each of the 13 chains of the scan netlist
       leaves it unchanged.
   * - Four-state simulation (Icarus)
     - No control output (linkN_pause, match_valid, cfg_ack) is unknown after
       reset.
   * - Per-lane table
     - Setup and hold slack of each lane at least zero, data-minus-clock
       arrival within 0.4 ns across one link, at both corners.
   * - Insertion delay and skew
     - Insertion at most 2.7 ns on every clock, core_clk skew at most 0.6 ns,
       each SRAM clock pin 0.2 to 0.5 ns ahead, at the slow and the fast
       corner, on the extraction scaled by sign-off's capacitance factor of
       the corner.
   * - Utilization
     - 53% at the start of placement.
   * - Floorplan check in CI
     - Pin sides (lclkN on the west edge), macro orientation, keep-outs, scan
       chains and routing layers as in sections 4 and 9.
