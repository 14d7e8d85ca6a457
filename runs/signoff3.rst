..
   ============================================================================
    signoff3.rst    One make signoff from a clean checkout
   ============================================================================

##################################################
signoff3: make signoff from a clean checkout
##################################################

A fresh clone of commit 3f7fc79 with an empty build folder and an empty
HOME ran ``make signoff NUM_CORES=8``, from 01:19 to 06:22 for the build and sign-off, and its own checks ran after it. The flow stages
ran at 3f7fc79. Commits that changed no input of those stages were pulled
into the clone while it ran, so that the final report, the ECO and sign-off
ran the scripts of commit dbfcd19. Their stamps, which hash each stage's
inputs, were taken when make reached each stage, so a clean checkout of
dbfcd19 builds the same layout.

1 Stages
========

Slack is at sign-off's parasitic corners (capacitance 1.12 times the
extraction at the slow corner, 0.88 at the fast one) with scan_en and
test_mode at 0: from scripts/stage_timing.tcl before routing, from the
flow's final report after it, and from sign-off at the end. The table below
gives each stage.

==================  ========  ==============  ==============  ================
Stage               Time      Setup, slow     Hold, fast      Other
==================  ========  ==============  ==============  ================
Placement           18:45     +0.453          ..              53.11% at the
                                                              floorplan
Clock tree          12:30     +0.419          +0.048          ..
Global route        14:29     +0.176          -0.164          0 overflow
Detailed route      1:36:46   +0.091          -0.037          0 violations
ECO                 about 40  -0.615          -0.213 (slow)   0 violations
Sign-off            1:40:00  -0.615          -0.213 (slow)   SIGNOFF FAIL
==================  ========  ==============  ==============  ================

Global routing used 45.7% of Metal2, 36.4% of Metal3, 29.8% of Metal4 and
9.7% of Metal5. Before the ECO the routed database had 125 pins over the
1 ns slew limit on sign-off's extraction, worst 1.57 ns, on the term word
strobes and other weak flip-flops that drive a clock gate and a distant scan
data pin.

2 ECO
=====

The ECO read sign-off's extraction and reported +0.09 ns of setup and
-0.04 ns of hold. It tuned the SRAM clock buffers (13 of 16 pins inside 0.2
to 0.5 ns at both corners, three at 0.198 to 0.513 ns), and its design repair
then found 84 slew, 19 fanout and 1 capacitance violations. Timing repair
ended at +0.24 ns of setup and +0.05 ns of hold in its own view, and 514
nets were routed again with no violation.

The design repair did harm. Its new nets have no parasitics in the ECO, so
it sized the buffers it added at sg13g2_buf_1 (``fanout24736`` on a valid-bit
net of term 2, 1.31 ns of slew). After routing and extraction the term hit
path missed setup by 0.615 ns, 135 pins were over the slew limit (worst
2.49 ns) and one net over 300 fF. The hold miss at ``u_ram_channels0``
A_DIN[29] (0.94 ns of library hold time at the slow corner) came from the
same repair: it moved the scan data load of ``u_receiver0.record_channels[29]``
behind a new buffer (``load_slew24756``), so the flip-flop's output reached
the SRAM pin earlier than the hold repair had seen. The ECO was changed (commits 7f05dd5 and 5731b7b):
design repair is left out, and the driver of each slew violator is swapped
for the next stronger cell of its kind instead.

3 Sign-off
==========

The run ended with these lines::

    PASS  drc          3 of 3 items passed, 5963 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL prescott (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

It passed design, size, structure, crossings, grid, equiv, coverage,
placement, antenna, bench, macros, parasitics, corners, power, exceptions,
constrained, sdc, routing, lvs, ir, rtl, gatesim, mutants, drc and goals.
gatesim passed all 24 items on both netlists, with the bench of gatesim1.
The three that failed are below.

==========  ==============================================================
Check       Failing items
==========  ==============================================================
slack       setup -0.615 ns (func, slow) on 4 term hit endpoints; hold
            -0.213 ns at u_ram_channels0 A_DIN[29] in both modes at slow,
            typical and fast
electrical  135 pins over 1 ns of slew at slow (worst 2.488 ns) and 33 at
            typical; 388.5 fF on fanout24739 at every corner
clocks      348.3 ps of slew at typical on u_reader3.capture_channels[10]
            CLK, 1 of 9,170 clock pins, against 150 ps
==========  ==============================================================

The main figures were written to runs/signoff.csv by --record: power
31.7 mW, static drop 2.1 mV (0.18%), 49,849 placed cells, 4.65 m of wire,
clock skew 0.554 ns and port skew 0.223 ns.

The own checks that make signoff runs after sign-off gave, on eco4's
database: utilization PASS (53.11%), four-state PASS on the final netlist,
scan shift PASS on all 13 chains, lane table PASS at slow and fast, and the
clock report FAIL on SRAM leads alone (insertion 2.604 ns and core_clk skew
0.551 ns at slow pass; three SRAM pins miss at slow and one at fast). make
ended with exit code 2, as both halves of the target failed.

4 Second ECO
============

The changed ECO was run on the same routed database (build/e6, commit
5731b7b) and judged by sign-off for slack, electrical and clocks alone.
The changed ECO read the same extraction, tuned the SRAM clock buffers as
before, found 40 drivers over the slew limit and made 38 of them stronger
(two had no stronger cell), repaired setup on one endpoint and hold on 90
with 84 delay cells, and routed 357 nets again with no violation. Its final
report gave +0.241 ns of setup and +0.004 ns of hold at sign-off's corners.
Sign-off (``--only slack,electrical,clocks``) gave::

    FAIL  electrical   17 of 19 items passed, 529 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst _52606_/D 1.083 ns (at most 1), _52605_/Y 1.082 ns (at most 1)
    PASS  slack        39 of 39 items passed, 530 s
    FAIL  clocks       38 of 40 items passed, 807 s
            fail slew/func/typ_1p20V_25C: 348.05 ps (at most 150), u_reader3.capture_channels[10]$_DFF_P_/CLK; 1 of 9170 pins over

Setup and hold are met in both modes at every corner (worst setup +0.241 ns
at slow, worst hold +0.004 ns at fast), and sign-off's clock skew is
0.556 ns. The own clock report on eco5 (the flow's extraction) gives
core_clk 2.053 to 2.603 ns, skew 0.549 ns, every other clock 1.062 to
1.253 ns, and 13 of 16 SRAM clock pins inside 0.2 to 0.5 ns at both corners
(u_ram_channels0 and u_ram_time0 A_CLK at 0.505 and 0.502 ns at slow,
u_ram_channels3 B_CLK at 0.195 and 0.108 ns). The lane table of eco5 passes
on all 68 lanes.

5 Open
======

- Eight pins at up to 1.083 ns behind two drivers with no stronger cell,
  which need a buffer that the ECO does not insert.
- One clock pin at 348 ps at typical, on a branch behind its clock gate
  that the tree builder left without a buffer.
- Three SRAM clock leads, since one cell step moves a lead by about 0.1 ns.
- No full sign-off run has been made on eco5. Its own clock report and lane
  table were run, and its scan shift and four-state checks were not.
