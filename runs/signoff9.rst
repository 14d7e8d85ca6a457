..
   ============================================================================
    signoff9.rst    make signoff of the release 1.1 build
   ============================================================================

#####################################################################
signoff9: make signoff from a clean checkout of dde7940
#####################################################################

A fresh clone of commit dde7940, with an empty build folder and an empty
HOME, ran ``make signoff NUM_CORES=8`` from 08:34 to 10:45 (2 h 11 min).
Nothing was pulled into the clone, and no locked limits stood beside it, so
sign-off's lock check was not applicable; the release run (section 5)
compares them. Commit dde7940 adds two changes to the flow of 10b4705:

- The ECO's choice of a feed for an SRAM clock buffer counts the wire's
  way round the SRAM column (clock_common.tcl, column_path_um), where it
  took the straight distance before (record clock2, section 4).
- Repairs keep a quarter below capacitance limits, where they kept a
  tenth (flow/config.mk), after signoff8's SRAM read pin at 71.14 fF.

make exited 0: sign-off ended SIGNOFF PASS and every own check passed on
the second ECO round's database.

1 Stages
========

Figures from the flow's own reports (flow parasitics):

==================  ===========  ====================================
Stage               Ended        Figures
==================  ===========  ====================================
Synthesis           08:36        39,671 cells
Placement           08:43        140 spare clusters
Clock tree          08:48        band and leaf steps; SRAM clock pins
                                 hung in 5 rounds
Global route        08:54        0 overflow; Metal2 46.01%, Metal3
                                 36.46%, Metal4 29.80%, Metal5 9.84%
Detailed route      09:27        0 violations; final report +0.08 ns
ECO round 1         ..           final report +0.27 ns; 16 SRAM clock
                                 buffers set, 12 slew buffers
ECO round 2         ..           final report +0.27 ns; 11 nets routed
                                 again, no feed moved
==================  ===========  ====================================

The stages were not timed at sign-off's corners by scripts/stage_timing.tcl
in this run.

2 Sign-off
==========

``SIGNOFF PASS prescott: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record``. drc passed 3 of 3 with the kit's extra rules
(35 minutes). Figures from runs/signoff.csv and the run's report:

==================================  ==================================
Figure                              Value
==================================  ==================================
Setup WNS, func, slow               +0.272 ns
Hold WNS, both modes                +0.041 ns (shift, fast)
Clock skew (sign-off)               0.588 ns
Clock slew, typical                 149.1 ps
Worst SRAM read pin, slow           57.75 fF (u_ram_channels3 B_DOUT[20])
Worst slew, slow                    0.586 ns of 0.595 (u_ram_time0
                                    A_DIN[26])
Power                               32.49 mW
IR drop                             0.137%
Cell area                           1,131,863 um2
Wire length                         4,652,951 um
Router violations                   0
==================================  ==================================

The capacitance margin took the worst SRAM read pin from 71.14 fF
(signoff8) to 57.75 fF at the slow corner.

3 Own checks
============

All passed on the second ECO round's database: utilization, four-state,
scan shift (13 chains), clock report, lane table and spares (140 clusters,
1,120 spare cells, worst distance 106.0 um).

The clock report reads the flow's extraction of the final database. At the
slow corner core_clk reads 2.059 to 2.638 ns with 0.579 ns of skew, and at
the fast one 0.970 to 1.279 ns. All 32 SRAM clock leads lie inside 0.2 to
0.5 ns: 0.427 to 0.498 ns at the slow corner and 0.204 to 0.227 ns at the
fast one. The first ECO round moved no feed onto a tree net in another
band; the second round's predictions, on sign-off's extraction of the
first round, were 0.438 to 0.507 ns and 0.202 to 0.225 ns.

4 A weakness of the clock report
================================

The clock report was run once more, as a probe, on the same database with
sign-off's own extraction in place of the flow's (TIMING_SPEF set to
sign-off's parasitics of each corner). At the fast corner it passes. At
the slow corner it misses three targets: core_clk reads 2.115 to 2.732 ns
(target 2.7 ns at most) with 0.617 ns of skew (target 0.6 ns), and
u_ram_channels1 A_CLK leads by 0.507 ns, as the second ECO round predicted.
The likely cause, not checked against the SPEF files, is that the flow's
extraction lacks sign-off's slow-corner capacitance factor of 1.12, so
that the report reads the slow tree about 0.09 ns early. The
own targets are therefore met on the flow's extraction and missed on
sign-off's; the difference stands open in signoff/pending. Sign-off's own
clock checks (clocks, 40 of 40) pass.

Record signoff10 later confirmed that cause (the two extractions differ only
by the factor), and run signoff11 meets the three targets on sign-off's
capacitance (record signoff11).

5 Release run
=============

``signoff run signoff/prescott.toml -D work=clean9 --release -j 10 --out
build/release9`` (run release9) ran from the project checkout at commit
7e709f5, which adds this run's runs/signoff.csv to dde7940, on the same
build folder (build/clean9 links to the clone's build/orfs). It compared
the locked limits (lock, 2 of 2), its record check compared its figures
with runs/signoff.csv (16 of 16), and it took 13 minutes and ended::

    SIGNOFF PASS prescott: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the drc check leaves out the kit's extra rules for a design
of this size; the sign-off run of make signoff ran them and passed.

6 Views
=======

In the clone after make signoff: make views wrote the hand-off views;
make check-views passed (LEF pins against the RTL; each Liberty model
within 2% or 10 ps of flat timing, 752 figures in func and 756 in shift at
each corner); make lane-table passed (68 lanes with slack of zero or more,
every spread within 0.4 ns) and wrote runs/lane_table.rst. make sram-leads
was not run.
