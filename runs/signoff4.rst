..
   ============================================================================
    signoff4.rst    make signoff from a clean checkout, stopped in sign-off
   ============================================================================

##################################################
signoff4: make signoff, stopped during sign-off
##################################################

A fresh clone of commit 025748b with an empty build folder and an empty
HOME ran ``make signoff NUM_CORES=8``, from 07:37. The ECO script and the
pending list of commits 1ad6b58 and 2f78f7d were pulled into the clone
before make reached the ECO. No input of a flow stage changed, and the
stamps (content hashes of each stage's inputs) were taken when make reached
each stage. The machine was restarted while sign-off was running, which
stopped the run and removed its build folder, logs and reports. The figures
below were read from its logs before that and are not kept anywhere else.

1 Stages
========

Slack is at sign-off's parasitic corners with scan_en and test_mode at 0,
from scripts/stage_timing.tcl on copies of the stage databases.

==================  ==============  ==============  ================
Stage               Setup, slow     Hold, fast      Other
==================  ==============  ==============  ================
Placement           +0.453          ..              ..
Clock tree          +0.419          +0.048          ..
Global route        +0.176          -0.164          0 overflow
Detailed route      ..              ..              0 violations
==================  ==============  ==============  ================

The stage figures equal signoff3's, so the routed database (route5) is the
layout of route4 built again. The ECO (eco8) wrote the same log lines as
eco7 on route4's database: one register clock pin moved, the same SRAM
clock buffer choices, 82 slew drivers found, 67 made stronger, 16 buffers
added, 485 nets routed again, with 0 router violations and 0 antenna
violations.

2 Sign-off, as far as it ran
============================

These checks had ended when the run stopped, all PASS: parasitics, design,
size, structure, placement, bench (20 of 20), coverage, antenna, equiv,
grid, crossings, macros, electrical (19 of 19), corners and slack (39 of
39). lock, rebuilt and frozen were not applicable. The others (clocks, drc,
lvs, gatesim, mutants, power, ir, routing, rtl, sdc, constrained,
exceptions, goals, record) had not ended, and no verdict was given. The own
checks did not run.

3 Outcome
=========

No verdict. The build was made again from a clean checkout as run
signoff5.
