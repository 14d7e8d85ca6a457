..
   ============================================================================
    signoff12.rst    make signoff of the release 1.2 build
   ============================================================================

#####################################################################
signoff12: make signoff from a clean checkout of b6132d0
#####################################################################

A fresh clone of commit b6132d0 (the merge fix of record function3), with an
empty build folder and an empty HOME, ran ``make signoff NUM_CORES=8`` from
06:32. Trials ran beside it for its first hour (records place9 and
function3). The ECO rounds' logs showed the first round leaving one path
0.21 ns short of setup on the extraction of its own routes, so the run was
stopped at 09:28, once the second round's database was written and
sign-off had started on it. Commit b4ec554, which adds the third ECO
round, was pulled into the clone, and ``make signoff`` went on at 09:29.
No input of an earlier stage changed, so only the extraction of the second
round, the third round, sign-off and the own checks ran after that. No
locked limits stood beside the clone, so sign-off's lock check was not
applicable; the release run compares them.

Sign-off ended SIGNOFF PASS with 28 checks passed on the third round's
database. The own clock report failed at both corners, the other own
checks passed, and make exited 2.

1 Stages
========

==================  ===========  ====================================
Stage               Ended        Figures
==================  ===========  ====================================
Synthesis           06:33        32,891 cells without synthesis
                                 buffers; 855,058 um2 after scan
Placement           06:45        +0.260 ns, hold -0.269 ns (place11);
                                 starting utilization 53.56%
Clock tree          06:54        +0.022 ns, hold +0.048 ns
Global route        07:06        0 overflow; Metal2 46.82%, Metal3
                                 36.37%, Metal4 27.59%, Metal5 10.47%
Detailed route      08:13        0 violations after two antenna
                                 rounds; final report -0.16 ns
ECO round 1         08:52        final report -0.21 ns; 1 delay
                                 buffer bypassed; 11 feeds moved
ECO round 2         09:28        final report +0.22 ns; no feed moved
ECO round 3         09:50        nothing resized; +0.22 ns
Sign-off            by 11:44     SIGNOFF PASS, 28 passed
Own checks          by 11:44     clock report failed, the rest
                                 passed
==================  ===========  ====================================

The clock tree stage's worst path ran from u_sequencer.entered to the
enable of the sequencer's match clock gate (+0.022 ns), through an
o21ai_1 of 1.21 ns; the next path had +0.43 ns, as in earlier builds. At
the routed stage and after the first ECO round the worst path was a term
hit path, u_state.g_term_valid[2].previous_present[1] to
g_term[2].u_term.hit, with a buf_1 (place19551) driving 0.14 pF at 0.91 ns
of slew into a nand4_1 of 0.96 ns:

::

    place19551/X (sg13g2_buf_1)     0.75    6.47 ^   slew 0.91
    _55363_/Y (sg13g2_nand4_1)      0.96    7.47 v
    ...
    g_term[2].u_term.hit/D                 10.17
    slack (VIOLATED)                       -0.21

The first round's repair had seen that path at +0.086 ns before its
routes. The third round, tried on the first round's database with its
extraction, gave place19551 a buf_2 and took the worst setup slack to
+0.13 ns. In the build itself the second round's routes had already
brought the path above the margin, so the third round resized nothing.

2 Sign-off
==========

``SIGNOFF PASS prescott: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record``. Figures from its report:

==================================  ==============
Figure                              signoff12
==================================  ==============
Setup WNS, func, slow (ns)          +0.218
Hold WNS, shift, fast (ns)          +0.038
Hold WNS, func, fast (ns)           +0.050
Clock skew (ns)                     0.610
Port skew (ns)                      0.228
Clock slew, typical (ps)            121.1
Power, workload (mW)                32.49 (clock 19.89)
IR drop                             0.102%, 1.22 mV
DRC                                 0 (3,690 s)
Cell area (um2)                     1,147,762
Wire length (um)                    4,604,771
Mutants (all, control)              100%, 100%; 93.3%, 90.0% own
                                    bench alone
==================================  ==============

3 Own checks
============

Utilization PASS (53.52%), four-state PASS, scan shift PASS (13 chains,
9,185 scan registers, 140 spare flip-flops on no chain), lanes PASS at
both corners (68 of 68), spares PASS (140 clusters, 1,120 cells, worst
106.9 um). The clock report failed: core_clk 2.193 to 2.834 ns, skew
0.641 ns at the slow corner (0.967 to 1.282 ns at the fast corner), the
other clocks 1.235 to 1.348 ns at most, and 8 of the 64 SRAM lead checks
outside 0.2 to 0.5 ns (section 4).

5 Release run
=============

``signoff run signoff/prescott.toml --release -j 12`` on this database,
from the project checkout with the locked limits beside it and
runs/signoff.csv of this run: ``SIGNOFF PASS prescott: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` (run release12), lock 2 of
2 and record 16 of 16. make views, check-views, lane-table, sram-leads
and the layout picture were not run for this build.

4 Clock targets
===============

The clock tree of this placement came out slower and wider than that of
release 1.1. Before routing, core_clk reached its flip-flops from 2.192 to
2.844 ns at the slow corner, with 1,227 flip-flops within 0.2 ns of the
earliest and 1,078 within 0.2 ns of the latest. The tree builder put the
ungated register tree behind five delay buffers (delaybuf_51 to
delaybuf_55) and late gated branches, such as the term words' gates,
behind two to four. The latest flip-flops were u_registers' request
synchronizer on the register tree (2.843 ns) and g_term[2]'s word 7
(2.830 ns). The first ECO round bypassed delaybuf_55 and found no other
bypass that moved the latest arrival, since the flip-flops near the latest
sit on many branches. The SRAM clock leads were chosen on the extraction
of the routed database, with 11 feeds moved, and came out later once the
first round's own routes were extracted. The second round's cell choice
could not bring 8 of the 64 lead checks back into the window.

The misses stand in signoff/pending. Sign-off's own clock checks (skew,
slew) and its setup and hold checks pass at every SRAM pin. A fix needs
the tree built again or a branch-level ECO of the tree, and no such run
was made.
