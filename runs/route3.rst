..
   ============================================================================
    route3.rst    First layout of the term valid copies
   ============================================================================

##################################################
route3: place7 to a routed database and an ECO trial
##################################################

The RTL with a copy of the valid bits in each term (commit e422f02) was
synthesized, placed (place7), given its clock tree and routed in
build/p7 with 8 threads, stage by stage, while the flow changed under it:
placement ran the scan stage of commit 1e9b6ef, the clock tree that of
211c636, and global and detailed routing started before the parasitic
corners of e6ad092 joined the flow. It served to preview the new layout
before the clean run (signoff3), and it is not a layout of record. Slack is
at sign-off's parasitic corners with scan_en and test_mode at 0, from
scripts/stage_timing.tcl for the stages before routing and from the ECO's
first report on sign-off's extraction for the routed database.

1 Stages
========

The table below gives each stage.

==================  ========  ==============  ==============  ================
Stage               Time      Setup, slow     Hold, fast      Other
==================  ========  ==============  ==============  ================
Placement           23:02     +0.487          ..              53.11% at the
                                                              floorplan
Clock tree          13:44     +0.143          +0.033          core_clk skew
                                                              0.587 estimated
Global route        15:53     +0.518          -0.113          0 overflow
Detailed route      1:03:45   -0.20           -0.03           0 violations
==================  ========  ==============  ==============  ================

signoff2 had missed the term hits by 1.331 ns. On this layout the worst
routed setup is 0.20 ns, and the term hits are no longer among the worst.
Global routing used 46.1% of Metal2, 36.2% of Metal3, 29.8% of Metal4 and
9.8% of Metal5.

2 Clock tree
============

The own clock report on the routed database gives the figures below at the
slow corner, first with the flow's extraction and then with sign-off's.

================  ==================  ==================
Figure            Flow's extraction   Sign-off's
================  ==================  ==================
core_clk          2.021 to 2.604      2.072 to 2.687
core_clk skew     0.583               0.615
lclkN, reg_clk    1.074 to 1.265      1.093 to 1.299
================  ==================  ==================

Five SRAM clock pins led by 0.50 to 0.58 ns at the slow corner and four by
0.09 to 0.20 ns at the fast one, which led to the SRAM clock tuning of the
ECO (commit dbfcd19). Tried on this database alone, it brought 8 of the 16
pins inside 0.2 to 0.5 ns at both corners.

3 Electrical
============

On sign-off's extraction the routed database had 336 pins over the 1 ns
slew limit, worst 1.82 ns on the word strobes of term 8, whose flip-flops
drive a clock gate and the scan data input of a distant flip-flop, and 13
placement buffers over the fanout limit of eight. The ECO's design repair
found 189 slew and 13 fanout violations and inserted 72 buffers.

4 ECO
=====

The ECO repaired setup to +0.22 ns and hold to +0.05 ns against sign-off's
extraction and routed 930 nets again, and then stopped before writing its
database::

    Error: eco.tcl, 108 invalid command name "early"

The script had been edited while the ECO ran, and OpenROAD reads a script
as it goes, so the rest of the run read the new file at the old offset.
No ECO database was written, so this run has no sign-off figures. Scripts
are not edited while a run uses them.
