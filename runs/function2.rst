..
   ============================================================================
    function2.rst    Bench, coverage and mutants after the RTL change
   ============================================================================

##############################################
function2: bench, coverage and mutants
##############################################

Commit 0053c6f (the term valid copies, gray_decode, the restart and pulse
runs, and the bench's copied reset and test pins), ``signoff run
signoff/prescott.toml --only lock,design,bench,coverage,mutants -j 4``, on 4
cores of a loaded machine (mutants 432 s).

1 Results
=========

Every check of the run passed, with the figures below. The runs restart and
pulse are extra bench runs beside the design's twelve, so they count for
coverage and mutants but not at a release.

=================================  ==============  ==============  ==========
Figure                             All runs        Design's 12     Bar
=================================  ==============  ==============  ==========
bench_merge_mrecords_per_s         120.0           120.0           120.0
Bench runs passing                 12 of 12        12 of 12        12
Lines covered                      491 of 491      100%            90%
Branches covered                   181 of 181      100%            90%
Mutants caught, all modules        30 of 30        93.3%           85%
Mutants caught, control logic      20 of 20        90.0%           70%
=================================  ==============  ==============  ==========

2 Survivors of function1
========================

The four survivors of function1 are caught by the extra runs. Run restart
writes RESTART with records in flight and checks the outcome that the
specification now gives (section 3.6), which kills ``~restart`` stuck at 1
in ``u_state.take``. Run pulse gives a test-mode core reset of 2 ns that
holds no clock edge, so that the reset values of ``marker_ready``,
``record_ready`` and ``read_issued`` are seen at the ports (STATUS and
RECORDS). Each run was seen to fail on a copy of the RTL with its mutant
(tests/cases/mutant_*.patch).
