..
   ============================================================================
    signoff7.rst    make signoff of the spare cells with joined supply pins
   ============================================================================

#####################################################################
signoff7: make signoff from a clean checkout of da62be4
#####################################################################

A fresh clone of commit da62be4, with an empty build folder, an empty HOME
and the locked limits beside it, ran ``make signoff NUM_CORES=8`` from 01:54
on. Nothing was pulled into the clone. Commit da62be4 is signoff6's flow
with the spare cells joined to VDD and VSS when they are made (commits
0803cc6 and da62be4). From 03:12 on, run signoff8 ran beside it, and this
run was lowered to nice 15 so that signoff8 kept its cores; its stage times
after 03:12 are therefore longer than the flow needs.

1 Stages
========

==================  ========  ==================================================
Stage               Time      Result
==================  ========  ==================================================
Synthesis           0:35      ..
Floorplan           1:27      ..
Placement           13:36     +0.453 ns (as signoff6), 140 spare clusters
Clock tree          9:55      the same tree as signoff6 (2.308 to 2.983 ns at
                              the placement estimate)
Global route        14:18     0 overflow
Detailed route      56:29     0 violations; final report -0.15 ns
ECO round 1         ..        final report +0.20 ns
ECO round 2         ..        final report +0.20 ns
==================  ========  ==================================================

The run repeats signoff6 up to sign-off: the same placement figures, the
same tree, the same final-report slack after each ECO round, and the same
own clock report on the final database (below).

2 Sign-off
==========

Sign-off ended SIGNOFF PASS with 29 checks passed, lock 2 of 2 against the
locked limits, and frozen, rebuilt, levels, faults and record not
applicable (record is written by --record). With the spare cells on VDD
and VSS, grid passed 7 of 7 and ir 2 of 2. The other figures equal
signoff6's: setup +0.204 ns (func, slow), hold +0.048 ns, 31.61 mW, cell
area 1,130,590 um2, 49,567 timed endpoints, electrical 19 of 19, clocks 40
of 40, DRC 0 with the kit's extra rules (87 minutes at nice 15), LVS,
equivalence, gatesim 24 of 24 and mutants. The clone's runs/signoff.csv was
rewritten by --record; it is not committed, since this run is not a
release.

3 Own checks
============

make signoff's own checks on the final database: utilization, four-state,
scan shift (9,170 scan registers on 13 chains), lanes at both corners and
the spare check passed; the clock report failed, 3 targets at the slow
corner and 1 at the fast one, so make exited with an error at 06:37, 4 hours
43 minutes after the start. The clock report gives signoff6's figures
again:

==========================  ==================  ==================
Figure                      Slow corner         Fast corner
==========================  ==================  ==================
core_clk late latency       2.015 to 2.742      0.910 to 1.383
core_clk skew               0.727 (limit 0.6)   0.473
SRAM leads outside window   u_ram_channels2     u_ram_channels0
                            B_CLK 0.502 ns      B_CLK 0.152 ns
==========================  ==================  ==================

So the spare supply fix holds in a clean run, and the clock misses of
signoff6 are those of this flow, not of one run. Record clock2 traces the
core_clk misses.
