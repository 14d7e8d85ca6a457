..
   ============================================================================
    signoff11.rst    make signoff of the release 1.1 build
   ============================================================================

#####################################################################
signoff11: make signoff from a clean checkout of f8ddc9e
#####################################################################

A fresh clone of commit f8ddc9e, with an empty build folder and an empty
HOME, ran ``make signoff NUM_CORES=8`` from 19:30 to 22:03 (2 h 33 min,
with the trial of record signoff10 running beside it until 20:30). Nothing
was pulled into the clone, and no locked limits stood beside it, so
sign-off's lock check was not applicable; the release run (section 4)
compares them. Commit f8ddc9e changes two things from the flow of
dde7940 (the build of run signoff9):

- The first ECO round bypasses the tree builder's delay buffers on the
  paths of the latest core_clk flip-flops while they arrive after 2.62 ns
  at the slow corner, and repeats its choice of SRAM clock buffers until a
  pass moves no feed (record signoff10).
- The own clock report and lane check read the flow's extraction scaled by
  sign-off's capacitance factor of each corner, which is sign-off's own
  extraction line for line (record signoff10, section 2).

The walk of a clock port's buffer tree also moved into clock_common.tcl
(commit 0622b4c); the clock tree stage's database is the same as before.

make exited 0: sign-off ended SIGNOFF PASS and every own check passed on
the second ECO round's database.

1 Stages
========

==================  ===========  ====================================
Stage               Ended        Figures
==================  ===========  ====================================
Synthesis           19:30        39,671 cells
Placement           19:38        140 spare clusters
Clock tree          19:43        as signoff9
Global route        19:49        0 overflow; Metal2 46.01%, Metal3
                                 36.46%, Metal4 29.80%, Metal5 9.84%
Detailed route      20:23        0 violations; final report +0.08 ns
ECO round 1         20:52        final report +0.28 ns; 2 delay
                                 buffers bypassed, SRAM clock buffers
                                 in 3 passes (3, 1 and 0 feeds moved)
ECO round 2         21:13        final report +0.28 ns; no feed moved
Sign-off            21:57        SIGNOFF PASS
Own checks          22:03        all passed
==================  ===========  ====================================

The placed, clock tree and routed databases, and both ECO rounds' final
databases, differ from those of run signoff10 and its trial (eco21, eco22)
only in the 13 bytes of the source paths stored in them, so the ECO lines
of this run are the trial's, given in record signoff10, section 5.

2 Sign-off
==========

``SIGNOFF PASS prescott: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record``. drc passed 3 of 3 with the kit's extra rules (44
minutes). Figures from runs/signoff.csv and the run's report:

==================================  ==================================
Figure                              Value
==================================  ==================================
Setup WNS, func, slow               +0.2805 ns (signoff9: +0.272)
Hold WNS, both modes                +0.041 ns (shift, fast); func fast
                                    +0.050 ns
Clock skew (sign-off)               0.490 ns (signoff9: 0.588)
Port skew (sign-off)                0.220 ns
Clock slew, typical                 148.4 ps
Worst SRAM read pin, slow           57.75 fF (u_ram_channels3 B_DOUT[20])
Worst slew, slow                    0.586 ns of 0.595 (u_ram_time0
                                    A_DIN[26])
Power                               32.45 mW (clock 19.94 mW)
IR drop                             0.137% (1.65 mV, VSS)
Cell area                           1,132,060 um2
Wire length                         4,654,704 um
Router violations                   0
Gate-level runs                     24 of 24
Mutants caught (all, control)       100%, 100% with the extra benches;
                                    93.3%, 90.0% by the own bench alone
==================================  ==================================

3 Own checks
============

All passed on the second ECO round's database: utilization (53.11% of the
core, against 53% plus or minus one point), four-state, scan shift (13
chains; 9,170 registers on chains, 140 spare flip-flops on none), clock
report, lane check, and spares (140 clusters, 1,120 spare cells, worst
distance 106.0 um).

The clock report now reads the extraction at sign-off's capacitance of each
corner:

===========  ===============  =======  ==================  ================
Corner       core_clk (ns)    Skew     Other clocks (ns)   SRAM leads (ns)
===========  ===============  =======  ==================  ================
Slow         2.115 - 2.630    0.514    1.131 - 1.286       0.438 - 0.499
Fast         0.940 - 1.194    0.253    0.470 - 0.557       0.202 - 0.225
===========  ===============  =======  ==================  ================

The other clocks are lclk0 to lclk3 and reg_clk (late latency, earliest to
latest flip-flop). All 16 SRAM clock pins lie inside 0.2 to 0.5 ns at each
corner. In run signoff9 the same report on sign-off's extraction missed
core_clk insertion (2.732 ns), skew (0.617 ns) and u_ram_channels1 A_CLK
(0.507 ns); here core_clk's latest flip-flop is 70 ps inside its target
and its skew 86 ps inside. The tightest SRAM pin is u_ram_time3 B_CLK at
0.499 ns slow, whose prediction by the second round was the same 0.499 ns.

4 Release run
=============

``signoff run signoff/prescott.toml -D work=clean11 --release -j 8 --out
build/release11`` (run release11) ran from the project checkout at commit
41e7e53, which adds this run's runs/signoff.csv and records to f8ddc9e, on
the same build folder (build/clean11 links to the clone's build/orfs).
It compared the locked limits (lock, 2 of 2), its record check compared
its figures with runs/signoff.csv (16 of 16), and it took 21 minutes,
beside CI, and ended::

    SIGNOFF PASS prescott: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the drc check leaves out the kit's extra rules for a design
of this size; the sign-off run of make signoff ran them and passed.

5 Views, lane table and SRAM leads
==================================

In the clone after make signoff: make views wrote the hand-off views;
make check-views passed (LEF pins against the RTL, 257 pins on their
sides; each Liberty model within 2% or 10 ps of flat timing, 752 figures
in func and 756 in shift at each corner); make lane-table passed (68 lanes
with slack of zero or more, every spread within 0.4 ns, on sign-off's
extraction) and wrote runs/lane_table.rst; make sram-leads wrote
runs/sram_leads.rst, whose table was written again from the same logs and
reports with the run named signoff11 (``scripts/sram_leads.py``, after its
reading of a round's several passes was mended: it had taken the last
pass's own feed as the one the round started from, and listed the four
moved feeds as kept). Round 1 moved four A_CLK feeds, which came out up to
0.020 ns short of prediction at the slow corner (u_ram_time1, 0.480
predicted, 0.460 measured); round 2 set their cells again on the
extraction of round 1 and moved none, and its predictions and the final
database agree within 0.004 ns at either corner. make picture wrote
runs/layout.png.
