..
   ============================================================================
    function3.rst    Merge faults: captures before and after the fix
   ============================================================================

##############################################
function3: merge captures and the bench
##############################################

Three faults of the merge path were found at the ports: an OFFSET written
while records waited in the prefetch queues or at the merge heads did not
reach them, a head disabled while T moved past it left the order matrix
with a cycle, and an event left open by a module disabled between its
records was closed by the next record of another time. Commit b6132d0 holds
the fix and the bench's seven merge captures, which now close the wrap run.

1 Cause and fix
===============

The buffer reader added the offset at R2, as a record entered the prefetch
queue, and reads went on for an enabled module whatever RUN was. The queue
entries and the head kept the old corrected time. The merge now adds the
offset at the queue output and at the head, so the queues and heads hold
the timestamp as received.

T follows the winners among the enabled heads, so it moved past the head of
a disabled module, whose row of the order matrix had been computed against
an older T. Enabled again, the matrix held a cycle (1 before 0, 0 before 2,
2 before 1) and no head won, but emission needed only a candidate, so M2
took the empty winner (TIME 0, module 0) in every cycle without popping a
head. An OFFSET write, a rising ENABLE bit or a missing winner now revalue
the matrix, one present head a cycle, and a missing winner takes nothing.

The merge tagged module 0's record as not the last of its time because
module 1's head was equal. The state vector kept the event open until a
record tagged last arrived, whatever its time, and module 2's record closed
it with its own time. Each head now keeps a bit that it holds T's time, and
when the merge could take a record but no enabled head holds the open
event's time, it sends an event end through M2. The interface
specification, section 4.1, states the rule.

2 Captures
==========

Each capture sets term 0 to hit every event and level 0 to match on it, so
that every event writes a word, with match_ready at 1. The bench compares
every word with the reference model, and each capture also checks the
words that it must give, written from the interface specification. The
bench was built with Verilator 5.046 on the RTL of commit ebc4681 (before)
and of commit b6132d0 (after), each capture run alone with ``+test=merge
+case=NAME``.

================  ==================================================  ======
Capture           First error before                                  After
================  ==================================================  ======
prefetch          word 1 TIME 00100005 MODULES 0010, expected TIME    pass
                  0010043f MODULES 0001
prefetch_restart  as prefetch                                         pass
heads             word 1 TIME 00200006 MODULES 0100, expected TIME    pass
                  00200464 MODULES 0001
heads_run         as heads, RUN held at 1 during the OFFSET writes    pass
disabled          from word 2 on TIME 00000000 MODULES 0001, expected  pass
                  TIME 0000006a MODULES 0100
open              word 1 TIME 0030006e MODULES 0101 (B + 110),        pass
                  expected TIME 00300064 MODULES 0001 (B + 100)
open_pair         word 1 TIME B + 200 MODULES 0001, expected B + 100  pass
================  ==================================================  ======

The wrap run with the captures fails on the RTL of ebc4681 (match word 292,
TIME 00100005 MODULES 0010 where TIME 00100e14 MODULES 0001 was expected)
and passes on b6132d0. The merge captures also passed with seeds 2 to 9
and with core clock periods of 6, 10 and 12 ns. The reference model ends an
open event by the rule of section 4.1; with that model the twelve runs
still passed on the RTL of ebc4681, whose words differ only after a change
of ENABLE.

3 Sign-off's function checks
============================

``signoff run signoff/prescott.toml --only lock,design,bench,coverage,mutants
-j 6`` on commit b6132d0 passed every check. A first attempt with the
captures as a thirteenth run failed the design check (13 bench runs, at
most 12), which is why they close the wrap run.

=================================  ==============  ==============  ==========
Figure                             All runs        Design's 12     Bar
=================================  ==============  ==============  ==========
bench_merge_mrecords_per_s         120.005         120.005         120.0
Bench runs passing                 12 of 12        12 of 12        12
Lines covered                      525 of 525      100%            90%
Branches covered                   198 of 198      100%            90%
Mutants caught, all modules        30 of 30        93.3%           85%
Mutants caught, control logic      20 of 20        90.0%           70%
=================================  ==============  ==============  ==========

The review variants (``make -f tb/bench.mk bench-variants``) still fail
their runs on b6132d0.

4 Not checked
=============

Beyond the span limit the order is not defined, and no capture makes the
rows give no winner without an ENABLE change, so the revaluation that a
missing winner starts is not reached by the bench; the draw of 30 mutants
did not touch it.
