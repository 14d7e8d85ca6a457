..
   ============================================================================
    design_review.rst    Plan review findings, fixes and tests
   ============================================================================

############################
Prescott-CSE design review
############################

1 Review
========

The plan was reviewed by reading it against the requirements. Concrete cases
were worked through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults
that could be shown with a failing case were kept. The first reading gave
findings R1 to R8 and a second reading of the revised plan gave S1 to S6.
Every fix is part of the design as described in the Prescott-CSE
specification and the interface specification.

2 Findings
==========

The findings, their fixes and the testbench runs that cover them are listed
below. Runs are named as in the Prescott-CSE specification, section 11.1.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With match_ready registered on entry and ready at 1, 1, 0, 0, 1, 1 on
       six edges, the block acts on the previous edge's ready. It loses the
       word at the first low ready and sends the word at the next high ready
       twice.
     - High
     - match_ready reaches the output load enable and the queue read pointer
       through a few gates. Data and valid stay on flip-flops.
     - ready
   * - R2
     - A freed prefetch slot takes five cycles to refill, so three slots give
       0.6 records per cycle. A backlog of 400 records in module 0 takes
       about 667 cycles to drain instead of 400.
     - High
     - Five slots per queue with a credit counter in the reader.
     - workload
   * - R3
     - A reg_rst_n after the core has seen the request clears the held address
       and data, and the core writes 0 to address 0. A core_rst_n after the
       acknowledge clears the read data, and the host reads 0.
     - High
     - Held address, data, direction and read data are not reset and load
       only while idle. A request that reached the core completes once. After
       reg_rst_n the port waits for a low acknowledge.
     - regreset
   * - R4
     - Modules 0 and 1 both raise channel 0 at 1,000 ns. Applied one at a
       time, the vector passes through a state that never existed, and a term
       needing both edges never hits.
     - High
     - Equality bits in the merge, a last-of-timestamp tag, and one
       evaluation per timestamp against the previous event's vector.
     - coincident
   * - R5
     - Heads at 0x00000000, 0x58000000 and 0xB0000000 each precede another by
       bit 31 of the difference, so no head wins and the merge hangs.
     - Medium
     - Order by unsigned distance from the last emitted timestamp, ties to
       the lower module, and a stated span limit.
     - wrap
   * - R6
     - Four full links deliver 100 Mrecords/s, so a merge rate measured on
       them cannot show 120.
     - Medium
     - The workload fills the buffers with RUN at 0 and measures the drain
       while every head holds a record, then streams four full links.
     - workload
   * - R7
     - A link reset during the last record and the end marker turns the
       remaining beats into a record with timestamp 0 and loses the marker,
       so the merge waits forever. A link whose clock stopped under reset
       completes a stale record on the first edge after it returns.
     - Medium
     - A reset synchronizer that asserts without a clock, a record start only
       after three frame-low beats, and an ended override bit.
     - linkreset, ended
   * - R8
     - The requirements place clocks on the north edge, but a north lclk3 pin
       would lie about 2.3 mm from its lanes, adding about 0.9 ns of clock
       wire against a 3.5 ns window.
     - Low
     - Each lclkN stays in its link's pin group on the west edge, with the
       reason in the specification.
     - Pin-side check of the floorplan script in CI
   * - S1
     - After reset T is 0. A capture that starts above 2^31 ns and wraps puts
       its wrapped records nearest to T, so they are merged first.
     - High
     - START_TIME register, T loaded from it by a restart, heads loaded only
       while RUN is 1.
     - wrap
   * - S2
     - When RUN rises, all four heads load in one cycle. Each new row is
       computed against the old, empty heads, so the four new heads are
       never compared with each other.
     - High
     - At most one head is loaded per core cycle, lowest module first.
     - ended, workload
   * - S3
     - The ended flag crosses to core_clk before the last record has passed
       the reader, so the merge treats the module as finished and emits
       later records of other modules ahead of it.
     - High
     - A module counts as finished only when its ended flag is set and its
       buffer, reads in flight, prefetch queue and head are all empty.
     - ended
   * - S4
     - Ended flags set in one capture stay set into the next, so the merge
       treats those modules as finished and misorders their new records.
     - High
     - Each end marker flips a toggle in lclkN that link reset leaves alone.
       The core sets its flag on a change of the synchronized toggle, and a
       restart clears it.
     - ended, linkreset
   * - S5
     - The asynchronously asserted link reset drives the receiver's
       synchronous resets directly, at any phase of lclkN, so part of the
       receiver can reset one cycle before the rest and write a mixed record.
     - Medium
     - Two ordinary lclkN flip-flops after the reset synchronizer, with the
       record write and pointer step delayed to match.
     - linkreset, resets
   * - S6
     - After reset or restart the previous vector is zero, so the first
       record of a module with a channel high looks like a rising edge to
       every edge term.
     - Medium
     - One valid bit per module for the previous vector, cleared by reset and
       restart. Edge bits without a valid previous slice never match.
     - coincident

Each of S1 to S6 was also run against a copy of the RTL with its fix taken
out (``make -f tb/bench.mk bench-variants``). The runs named above fail on
every such copy, as do linkreset and ended on copies without the fixes of R7.

3 Note on SRAM hold
===================

The first reading also found that the SRAM inputs need more hold time at the
slow corner than a flip-flop's clock-to-output gives. The SRAM clocks are
placed ahead of their flip-flops, which eases this hold and the read path
together. The figures are in the Prescott-CSE specification, section 6.1.

4 Findings from the testbench and the clock tree
=================================================

The first runs of the testbench and of the clock tree found the faults below
in the RTL. Each was fixed at its cause, and the run that found it now passes.

.. list-table::
   :header-rows: 1
   :widths: 5 45 35 15

   * - ID
     - Failing case
     - Fix
     - Found by
   * - B1
     - With CONTROL.ENABLE = 0111, module 3's reader still moved five records
       into its prefetch queue, so its pause rose five records late and five
       records beyond 512 were accepted instead of dropped.
     - The buffer reader issues reads only for an enabled module.
     - ready
   * - B2
     - With a link reset held across a core reset, the pause fell for two
       lclk cycles after core_rst_n was released.
     - A flip-flop pair set by the core reset and cleared by the retimed
       link reset holds the pause alone.
     - linkreset
   * - B3
     - The first fix of B2 kept the retimed link reset active for two edges
       after every core reset, so a record whose beat 0 came five edges after
       release was dropped.
     - The retimed link reset leaves a core reset inactive again, and the
       pause pair of B2 keeps the pause up until the fifth edge.
     - resets
   * - B4
     - After the clock tree the clock gates of the term words missed setup by
       0.661 ns, because their enables were decoded from the access address
       across 108 gates whose clock arrives early.
     - Each term registers its word strobes, and the write lands one cycle
       later while the register port still holds the data.
     - Clock tree run
   * - B5
     - At sign-off of the routed frozen RTL the term hits missed setup by
       1.331 ns on 10 endpoints. Each valid bit of the previous vector
       drove 32 compare bits in each of nine terms, 288 loads behind one
       flip-flop.
     - Each term has its own copy of the four valid bits, loaded on the
       clock of the previous vector, so each copy drives 32 loads. The
       copies are kept apart in synthesis.
     - signoff2

5 Review of the changed clock structure
=======================================

The clock structure of the specification was changed from a placed core_clk
trunk to the tree builder's tree with split roots, SRAM clock pins hung for a
lead at both corners, and a scan enable tree. The change was reviewed from
the requirements and the changed specification only. The table below gives
the faults found.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Gated flip-flops pass a gate tree of three levels, the gate and zero
       to two more levels below it, and nothing in the structure balances
       them against the ungated tree, so the 0.6 ns skew of core_clk is not
       shown to hold.
     - high
     - None found in this pass. The trials of run clock1 show that no tree
       setting met 0.6 ns, and the skew stays open with its figure.
     - clock1, own clock report
   * - C2
     - A lead of 0.4 ns on R0 becomes 0.65 ns on R1 if R1 arrives 0.25 ns
       later, which the 0.6 ns skew allows, so no pin setting meets the lead
       against every flip-flop.
     - medium
     - The lead is defined against the mean arrival of the flip-flops, as
       the own clock report measures it, and their spread is left to the
       setup and hold checks.
     - own clock report, sign-off slack
   * - C3
     - The slow-corner window for a 0.2 ns fast lead is empty once the
       fast-to-slow ratio falls to 0.37, and the hanging step slows a pin
       only on its slow lead.
     - medium
     - The hanging step predicts both corners and chooses the tree net on
       both. After routing the own clock report judges both corners.
     - own clock report at slow and fast
   * - C4
     - A pin hung on a net that already has eight loads breaks the fanout
       limit.
     - low
     - Pins are hung only on nets with fewer than eight loads, which the
       specification now states.
     - sign-off electrical
   * - C5
     - The text read as bisection into 2,048 groups and 2,341 buffers, not
       about 1,340.
     - low
     - The text now gives ceil(n / 8) groups of nearly equal size, and the
       count of run place7 (1,343).
     - place7
   * - C6
     - The pin table placed core_clk above a trunk that is no longer built.
     - low
     - The table now gives the pin's place, 40 um east of the macros.
     - floorplan check
