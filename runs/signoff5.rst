..
   ============================================================================
    signoff5.rst    One make signoff from a clean checkout, on a new machine
   ============================================================================

##################################################
signoff5: make signoff from a clean checkout
##################################################

A fresh clone of commit 391ff58 with an empty build folder, on a machine
with no earlier results and with an empty HOME, ran ``make signoff
NUM_CORES=8`` from 11:05 to 14:51. Nothing was pulled into the clone while it
ran: every stage, the ECO, sign-off and the own checks ran the files of
391ff58. The run is the release build. Later commits change only records
and documents, no input of a stage or of sign-off.

1 Stages
========

Slack is at sign-off's parasitic corners (capacitance 1.12 times the
extraction at the slow corner, 0.88 at the fast one) with scan_en and
test_mode at 0: from scripts/stage_timing.tcl on copies of the stage
databases before routing, and from the flow's final report after it.

==================  ========  ==============  ==============  ================
Stage               Time      Setup, slow     Hold, fast      Other
==================  ========  ==============  ==============  ================
Synthesis           0:53      ..              ..              ..
Floorplan           1:55      ..              ..              ..
Placement           13:48     +0.453          ..              ..
Clock tree          9:22      +0.419          +0.048          ..
Global route        13:52     +0.176          -0.164          0 overflow
Detailed route      1:18:34   +0.09           -0.04           0 violations
Final report        9:32      ..              ..              ..
Extraction          1:30      ..              ..              ..
ECO                 20:00     +0.24           +0.05           0 violations,
                                                              0 antenna
ECO report, GDS     6:00      ..              ..              ..
==================  ========  ==============  ==============  ================

Sign-off started at 13:43 and ended at 14:45.

Global routing used 45.73% of Metal2, 36.42% of Metal3, 29.84% of Metal4
and 9.66% of Metal5, with no overflow. Detailed routing took three rounds of
antenna repair (72, 7 and 1 violations) and ended with 0 violations. Every
stage figure up to the routed database equals signoff3's (and signoff4's up
to global route), so route6 reads as route4 built again at 8 threads; the
databases themselves were not compared.

2 ECO
=====

The ECO (eco9) read sign-off's extraction of route6 and wrote the same lines
as eco7 on route4's database::

    ECO: 1 register clock pins moved
    ECO: slew round 0, 82 drivers over 0.9 ns, 67 made stronger
    ECO: slew round 1, 16 drivers over 0.9 ns, 0 made stronger
    ECO: 16 slew buffers inserted
    ECO: 485 nets routed again

The moved pin is ``u_reader3.capture_channels[10]`` (0.409 ns of clock slew
at the slow corner on ``clknet_5_1_0_core_clk_regs``, now on
``clknet_leaf_181_core_clk_regs``). The SRAM clock buffer choices equal
eco7's. The router ended with 0 violations after one round of antenna
repair (8 diodes), and the antenna check found 0 net and 0 pin violations.

3 Sign-off
==========

Sign-off (``signoff run signoff/prescott.toml -D work=orfs --record -j 8``)
took 62 minutes, most of it in drc, and ended with these lines::

    PASS  electrical   19 of 19 items passed, 371 s
    PASS  corners      12 of 12 items passed, 375 s
    PASS  slack        39 of 39 items passed, 376 s
    PASS  power        8 of 8 items passed, 485 s
    PASS  clocks       40 of 40 items passed, 628 s
    PASS  ir           2 of 2 items passed, 868 s
    PASS  gatesim      24 of 24 items passed, 1019 s
    PASS  lvs          10 of 10 items passed, 1143 s
    PASS  mutants      2 of 2 items passed, 1183 s
    PASS  drc          3 of 3 items passed, 3716 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prescott: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

It also passed design, size, structure, coverage, equiv, placement,
crossings, antenna, bench (20 of 20), parasitics, constrained, exceptions,
sdc, routing, rtl, grid and macros. lock was not applicable because the
clean clone has no locked limits beside it to compare with; the release
run compares them. The main figures from its report:

==================================  ==================================
Figure                              Value
==================================  ==================================
Setup WNS, func, slow               +0.241 ns
Setup WNS, shift, slow              +3.507 ns
Hold WNS, func, fast                +0.035 ns (slow +0.097, typ +0.063)
Hold WNS, shift, fast               +0.035 ns
Clock skew (sign-off)               0.548 ns
Port skew                           0.224 ns
Worst clock slew, typical           147.4 ps
Power, workload                     31.71 mW (clock network 19.22 mW)
Static IR drop                      2.16 mV, 0.18%
DRC and router violations           0 and 0
Placed cells, cell area             49,812; 1,107,622 um2
Wire length, vias                   4.633 m; 391,610
Lines, branches, mutants            100%, 100%, 100% (control 100%)
Merge rate                          120.005 Mrecords/s
==================================  ==================================

runs/signoff.csv holds these figures (--record) and is committed.

4 Own checks
============

make signoff then ran the own checks on eco9's database. All passed but
the clock report, which misses one SRAM clock lead at each corner:

==================  =======  ================================================
Check               Result   Figures
==================  =======  ================================================
Utilization         PASS     53.11% of the core at the floorplan, against
                             53% within 1 point
Four-state          PASS     RTL and final netlist, every register starting
                             unknown
Scan shift          PASS     13 chains: 7 of 1,042 and 1 of 1,037 on
                             core_clk, 188 on each lclkN, 87 on reg_clk;
                             all 9,170 scan registers on a chain
Clock report        FAIL     Insertion and skew pass; SRAM leads 15 of 16 at
                             each corner
Lanes               PASS     68 lanes at slow and fast, on the flow's
                             extraction
==================  =======  ================================================

The clock report gave, at the slow corner (late latency from the clock
port, min to max over the flip-flops, and skew)::

    core_clk    8331     1.858     2.053     2.601     0.548  pass
    lclk0        188     0.981     1.085     1.186     0.101  pass
    lclk1        188     1.039     1.149     1.273     0.125  pass
    lclk2        188     1.040     1.150     1.204     0.054  pass
    lclk3        188     1.057     1.168     1.228     0.060  pass
    reg_clk       87     1.020     1.127     1.218     0.090  pass
    u_ram_time3.u_sram       B_CLK  core_clk   1.789     10   2.358     32   2.306    0.529  FAIL, not 0.2 to 0.5 ns ahead

and at the fast corner core_clk 0.934 to 1.272 ns (skew 0.337 ns), the
others 0.476 to 0.572 ns, and::

    u_ram_channels0.u_sram   A_CLK  lclk0      0.316     42   0.514      0       -    0.198  FAIL, not 0.2 to 0.5 ns ahead

These are the leads of eco7 on route4's database, the third attempt of
record eco6. make ended with exit code 2, since the own checks failed on
the clock report alone.

5 Views and lane table
======================

``make views``, ``make check-views``, ``make check-views-bad``, ``make
lane-table LANE_RUN=signoff5`` and ``make lane-table-bad`` ran in the same
clone on eco9's database and sign-off's parasitics of it, after sign-off had
extracted them (13:49 to 13:55; the views check confirms that sign-off's
database equals eco9's). All passed::

    check_lef: PASS, 257 pins on their sides, supplies on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    check_views: PASS, func slow, 752 figures within 2% or 10 ps
    check_views: PASS, func typ, 752 figures within 2% or 10 ps
    check_views: PASS, func fast, 752 figures within 2% or 10 ps
    check_views: PASS, shift slow, 756 figures within 2% or 10 ps
    check_views: PASS, shift typ, 756 figures within 2% or 10 ps
    check_views: PASS, shift fast, 756 figures within 2% or 10 ps
    lane_rst: PASS, 68 lanes with slack of zero or more and every spread within 0.4 ns

The damaged cases failed as they must: the func slow model with one setup
arc moved by 50 ps (1 finding, link2_data[5]), the abstract with lclk1 on
the north edge, the check without a flat table, and the lane rows with one
lane 2.5 ns late (negative slack on link1_data[5], link 1 spread 2.512 ns).
runs/lane_table.rst is this run's: worst setup +2.002 ns at slow and
+1.703 ns at fast, worst hold +0.850 ns at slow and +1.334 ns at fast,
spread at most 0.030 ns.

6 Release run
=============

``signoff run signoff/prescott.toml -D work=clean5 --release -j 12`` (run
release5) ran from the project checkout at commit 1c9c694, which adds this
run's runs/signoff.csv and records to 391ff58, on the same build folder
(build/clean5 links to the clean clone's build/orfs). It compared the
locked limits, and its record check compared its figures with
runs/signoff.csv. It took 24 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1432 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS prescott: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed with the figures of section 3. At a release the
drc check leaves out the kit's extra rules for a design of this size; they
were run, and passed, in the sign-off run of make signoff above (drc 3 of 3
items, 3,716 s).

7 Open
======

- Two SRAM clock leads, one at each corner, outside 0.2 to 0.5 ns: the
  clock report's own target, which sign-off does not judge. Sign-off's
  hold and setup checks pass at both SRAMs' pins at every corner. Both
  stand in signoff/pending with the three attempts of records signoff3 and
  eco6. A lead made more of wire than of cells, whose ratio between the
  corners is wider, or a small load on the SRAM clock buffer's output net
  to trim u_ram_time3's B_CLK by about 30 ps, has not been tried.
- The scan check lists the core_clk chains of 1,037 to 1,042 registers
  against the early plan of about 850 and does not judge them; the
  specification's scan section sets about 1,040 for nine terms.
