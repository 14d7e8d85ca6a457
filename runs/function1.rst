..
   ============================================================================
    function1.rst    Bench, coverage and mutants on the full RTL
   ============================================================================

##############################################
function1: bench, coverage and mutants
##############################################

Commit 69bcd60 (RTL as for routing), ``signoff run signoff/prescott.toml
--only lock,design,bench,coverage,mutants -j 4``, 7 minutes on 4 cores.

1 Results
=========

Every check of the run passed, with the figures below.

=================================  ==========  ==========
Figure                             Measured    Bar
=================================  ==========  ==========
bench_merge_mrecords_per_s         120.005     120.0
Bench runs passing                 12 of 12    12
RTL simulation of all runs (s)     18.4        40
Lines covered                      100%        90%
Branches covered                   100%        90%
Mutants caught, all modules        28 of 30    26
Mutants caught, control logic      18 of 20    14
=================================  ==========  ==========

The merge rate is 1,575 records in 1,575 core cycles over the drain of a full
backlog, with the workload run failing on any idle cycle in that window. The
four full links then stream 300 records each with no pause.

2 Earlier runs
==============

The first sign-off runs of the bench found three RTL faults (B1 to B3 of the
design review): a disabled module read into its queue (run ready), the pause
falling while a link reset was held across a core reset (run linkreset), and
a record five edges after a core reset dropped by the first fix of that
(run resets). Each was fixed in the RTL, and the bench was not changed to
pass. The review cases S1 to S6 and R7 were also run against RTL copies
without their fixes, and all nine variant runs failed as intended.

3 Survivors
===========

Four mutants survived. Three remove the reset of a flip-flop whose reset
cannot be observed: u_receiver0.marker_ready, u_receiver2.record_ready and
u_reader0.read_issued reload 0 in the two edges for which their reset
synchronizer still holds the domain in reset, because the frame history is
all ones or the reader is idle. The fourth holds ``~restart`` at 1 in the
state vector's record decode. It shows only when a restart meets a record in
the cycle that it leaves the merge, and the interface specification leaves
that case open, because a restart is meant for an engine whose modules have
finished. No run restarts with records in flight, so this survivor stays
listed.
