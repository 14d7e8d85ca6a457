..
   ============================================================================
    signoff8.rst    make signoff with the clock tree's band step
   ============================================================================

#####################################################################
signoff8: make signoff from a clean checkout of 8c73b61
#####################################################################

A fresh clone of commit 8c73b61, with an empty build folder, an empty HOME
and the locked limits beside it, ran ``make signoff NUM_CORES=8`` from 03:12
on, with run signoff7 beside it at nice 15. Nothing was pulled into the
clone. Commit 8c73b61 adds the clock tree stage's band step (specification,
section 5.2; record clock2) to the flow of signoff7.

Sign-off ended SIGNOFF FAIL with 28 checks passed (lock 2 of 2
against the locked limits) and electrical failed on one SRAM read pin over
its capacitance limit (section 4). The own clock report passes core_clk's
insertion and skew for the first time on the layout with spares, and fails
five SRAM clock leads (sections 2 and 3). make's other own checks passed:
utilization, four-state, scan shift (9,170 scan registers on 13 chains,
the 140 spare flip-flops apart), lanes at both corners, and the spare check
(worst distance 106.1 um against 110 um). make exited with code 2 at 07:09,
3 hours 57 minutes after the start. The run is not a release.
runs/layout_signoff8.png is the picture of its final database.

1 Stages
========

Slack is at sign-off's parasitic corners with scan_en and test_mode at 0:
from scripts/stage_timing.tcl (4 threads) on copies of the stage databases
before routing, where the global route stage is run again and timed on its
own routes, and from the flow's final report after routing.

==================  ========  ==============  ==============  ==================
Stage               Time      Setup, slow     Hold, fast      Other
==================  ========  ==============  ==============  ==================
Synthesis           0:43      ..              ..              ..
Floorplan           1:40      ..              ..              ..
Placement           13:46     +0.453          -0.270          140 spare clusters
Clock tree          8:03      +0.516          +0.048          41 buffers moved
                                                              or copied
Global route        11:08     +0.046          +0.028          0 overflow
Detailed route      61:53     +0.10           ..              0 violations
ECO round 1         ..        +0.23           ..              ..
ECO round 2         ..        +0.22           ..              ..
==================  ========  ==============  ==============  ==================

Global routing used 46.04% of Metal2, 36.53% of Metal3, 29.72% of Metal4
and 9.70% of Metal5. The routed database reads +0.10 ns in the flow's final
report, against -0.15 ns for signoff6's and signoff7's tree.

2 Clock tree
============

The own clock report (scripts/clock_report.tcl) on the flow's extraction of
each database, at the slow corner:

==========================  ===============  =======  ===============  =======
Database                    core_clk (ns)    Skew     signoff7         Skew
==========================  ===============  =======  ===============  =======
Routed, before the ECO      2.052 - 2.660    0.608    2.017 - 2.711    0.694
ECO round 1                 2.125 - 2.653    0.528    ..               ..
ECO round 2 (final)         2.125 - 2.653    0.528    2.015 - 2.742    0.727
==========================  ===============  =======  ===============  =======

On the final database core_clk's insertion (2.653 ns against 2.7 ns) and
skew (0.528 ns against 0.6 ns) pass at the slow corner, and at the fast
corner the tree reads 0.951 to 1.292 ns. The band step brought u_reader2's
flip-flops, the latest of signoff7 at up to 2.71 ns, to 2.461 ns at most;
the latest flip-flops are now pattern-term words behind their clock gates
(g_term[0].u_term.g_word[5], 2.653 ns). On the
routed database two flip-flops, u_reader2.capture_channels[8] and [10],
hung straight on an inner tree net one buffer stage above the others and
arrived first (2.052 ns), which alone put the skew over 0.6 ns. After the
ECO the earliest flip-flop arrives at 2.125 ns.

3 SRAM clock leads
==================

Five of the 32 leads end outside 0.2 to 0.5 ns, against two in signoff7:

===========================  =========  ==================  =================
Pin                          Corner     Round 2 prediction  Final database
===========================  =========  ==================  =================
u_ram_time0 B_CLK            slow       0.511               0.504
u_ram_channels1 B_CLK        fast       0.173               0.178
u_ram_time1 B_CLK            fast       0.157               0.161
u_ram_time2 B_CLK            fast       0.128               0.129
u_ram_time3 B_CLK            fast       0.159               0.162
===========================  =========  ==================  =================

The second round's predictions hold within 7 ps, so the second round
converged; the misses come from the first. Round 1 moved the hung buffers
of u_ram_channels1, u_ram_time1 and u_ram_time2 B_CLK to
clkbuf_2_2_1_core_clk_regs_band4_clock, a band copy in the band between
u_ram_channels2 and u_ram_time1, while those buffers sit in other bands. It
predicted 0.422, 0.471 and 0.478 ns at the slow corner and measured 0.132,
0.195 and 0.188 ns on the next extraction: the new feed wires go round the
column, which the ECO's cost of 0.5 ns per mm of straight distance does not
see. This is the blindness of record clock2 in the ECO's feed choice, and
the second round, which moves no feed, cannot undo it with cells alone.
u_ram_time3's B_CLK has no feed that leads by enough at the fast corner.

4 Sign-off
==========

Passed: lock, design, size, structure, coverage, equiv, placement,
crossings, antenna, grid (7 of 7), bench, parasitics, slack (39 of 39),
corners, macros, power, routing, lvs, ir, rtl, exceptions, clocks (40 of
40), constrained, sdc, gatesim (24 of 24), mutants, drc (3 of 3, with the
kit's extra rules, 60 minutes) and goals. Figures from the run's csv, which
--record wrote in the clone and which is not committed: setup +0.225 ns
(func, slow; signoff7 +0.204 ns), hold +0.043 ns (signoff7 +0.048 ns),
32.29 mW (signoff7 31.61 mW), cell area 1,130,240 um2, 49,566 timed
endpoints.

Failed: electrical, 15 of 19 items. u_ram_time2.u_sram/B_DOUT[17] drives
71.14 fF at the slow corner and 64.94 fF at the typical one, against
sign-off's 64 fF, in both modes. The net runs 339.4 um to wire24489, an
sg13g2_buf_8 that the global route stage's repair placed east of the
column at (788.6, 805.1) um, beside u_ram_time2 rather than in the band of
u_reader2; in signoff7 the same net ran 109.6 um to an sg13g2_buf_4 in the
band. Trial clock2c, with the leaf buffers added to the tree step, has the
same buffer there (337.7 um), so the fix belongs to the repair at global
route, not to the tree.
