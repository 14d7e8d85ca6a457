..
   ============================================================================
    signoff14.rst    make signoff with SRAM leads judged on intact parasitics
   ============================================================================

###############################################################################
signoff14: make signoff with the SRAM lead rules of commits 11a407b and b94cebd
###############################################################################

A fresh clone of commit 0800c5c, with an empty build folder and an empty
HOME, ran ``make signoff NUM_CORES=8`` from 22:46. Its stages up to the
routed database ended at 00:37 and its extraction at 00:46; their inputs
are the same in 0800c5c, 11a407b and b94cebd, and they equal those of
runs signoff12 and signoff13 (408,154 vias, as route13 and route14). The
first ECO round began with 0800c5c's flow/eco.tcl while the files of
11a407b were being copied into the clone, and stopped at once on a Tcl
error; no database was written. Commit 11a407b was pulled into the clone
and ``make signoff`` went on at 01:15 from the first ECO round. The third
round stopped at 02:45 with a crash of OpenSTA (an arrival read before the
first timing update); b94cebd, which times the design first, was pulled
and ``make signoff`` went on from the third round. The first and second
rounds' inputs are the same in 11a407b and b94cebd. No locked limits
stood beside the clone, so sign-off's lock check was not applicable.

Sign-off ended SIGNOFF PASS with 28 checks passed on the third round's database. The own
clock report failed on 4 of the 32 SRAM lead checks and passed core_clk
insertion (2.639 ns) and skew (0.491 ns); the other own checks
passed, and make exited 2.

1 Stages
========

==================  ===========  ====================================
Stage               Ended        Figures
==================  ===========  ====================================
Routed database     00:37        as route14 (record signoff13)
ECO round 1         01:59        15 buffers bypassed; 10 feeds moved;
                                 29 slew buffers; final report
                                 -0.21 ns
ECO round 2         02:41        3 feeds moved in its first pass;
                                 final report +0.22 ns
ECO round 3         03:05        3 SRAM clock buffers resized, no
                                 other cell; +0.22 ns
Sign-off            04:01        SIGNOFF PASS, 28 passed
Own checks          04:12        clock report failed, the rest
                                 passed
==================  ===========  ====================================

2 SRAM clock leads
==================

Each SRAM clock pin must lead the mean of its flip-flops by 0.2 to 0.5 ns
at the slow and at the fast corner. The fast lead is about 0.44 of the
slow one, so both lie inside only for a slow lead of about 0.455 to
0.5 ns. In run signoff13 the rounds' predictions of moved feeds came out
up to 0.29 ns off. Two causes were found on this run's routed database:

- The old rule tried a feed by connecting the buffer to it and timing it.
  A net whose pins change loses its extracted wires in OpenSTA, and with
  them the arrivals of every flip-flop behind it. Commit 11a407b tries a
  feed without connecting it: the buffer's input is taken to arrive where
  the feed's nearest pin arrives on the extraction, plus the wire to the
  buffer, and the extraction is read again after each move. A dry run of
  the first round on the routed database showed a moved buffer timed at
  its new driver's output once the extraction is read again, as the rule
  assumes, and predicted 31 of the 32 checks inside, against 29 for the
  rule of run signoff13 on the same database.
- A net whose pins change is routed again as a whole. When the first
  round hung the B_CLK buffers of u_ram_channels3, u_ram_time2 and
  u_ram_time3 on clknet_2_0_0_core_clk_regs, which runs round the SRAM
  column to the band 1 and band 3 copies, their leads came out 0.06 to
  0.19 ns below prediction; when the second round moved u_ram_time2's
  buffer off that net again, u_ram_time3's lead, on a feed it kept, came
  out 0.165 ns above its prediction. The net's new route is the likeliest
  cause; it was not traced further. The predictions of rounds 1 and 2 for
  pins on such a net are therefore no better than about 0.2 ns.

The third round (b94cebd) chooses cells only, on the extraction of the
second round's database, for the pins that lie outside, and changes no
other net. Its predictions came out within 0.002 ns of the own clock
report on its database at both corners. The table of predicted and
measured leads of every pin in each round is runs/sram_leads.rst.

========  ====================  ===================
Round     Checks outside        Largest miss (ns)
========  ====================  ===================
1         6 of 32               0.117 (fast)
2         5 of 32               0.048 (slow)
3         4 of 32               0.014 (slow)
========  ====================  ===================

The 4 checks left are ones that no cell of the lead list brings inside on
the pin's feed: the lead jumps by more than the window between
neighbouring cells. u_ram_time3's B_CLK leads by 0.548 / 0.241 ns with
sg13g2_buf_1 and by 0.432 / 0.194 ns with sg13g2_dlygate4sd1_1;
u_ram_channels3's B_CLK by 0.505 / 0.216 ns with sg13g2_buf_4;
u_ram_time2's B_CLK by 0.514 / 0.241 ns with sg13g2_dlygate4sd2_1;
u_ram_time0's B_CLK by 0.467 / 0.199 ns with sg13g2_dlygate4sd1_1.
Sign-off's setup and hold checks pass at every SRAM pin.

3 core_clk insertion and skew
=============================

The first round bypassed 15 buffers, ten delay buffers and five one-load
tree buffers (eleven and four in run signoff13; a one-load buffer beside
its driver now counts at its whole delay), with the latest flip-flop
predicted at 2.621 ns, as in run signoff13. Measured on the rounds'
databases by the own clock report at the slow corner:

========  ==================  =======
Round     core_clk (ns)       Skew
========  ==================  =======
routed    2.192 to 2.844      0.652
1         2.147 to 2.685      0.539
2         2.148 to 2.639      0.491
3         2.148 to 2.639      0.491
========  ==================  =======

At the fast corner core_clk reaches its flip-flops from 0.934 to
1.240 ns. On the routed database the latest flip-flops of u_reader3
(2.689 ns) lie behind clkbuf_2_0_1_core_clk_regs, the branch of
clkbuf_2_0_0_core_clk_regs outside the SRAM column, and not behind its
band 1 copy as record signoff13 gave; the band 1 copy's flip-flops arrive
from 2.631 to 2.686 ns. The latest flip-flop came 0.046 ns earlier in
the second round, which moved u_ram_time2's B_CLK buffer off
clknet_2_0_0_core_clk_regs, the net above both, and left u_ram_time3's
buffer on it at sg13g2_buf_1, where run signoff13's second round had given
it a buf_8. Which flip-flops are the latest after the rounds was not
traced.

4 Sign-off
==========

``SIGNOFF PASS prescott: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record``. Figures from its report:

==================================  ==============
Figure                              signoff14
==================================  ==============
Setup WNS, func, slow (ns)          +0.220
Hold WNS, shift, fast (ns)          +0.033
Hold WNS, func, fast (ns)           +0.033
Clock skew (ns)                     0.468
Port skew (ns)                      0.179
Clock slew, typical (ps)            122.0
Power, workload (mW)                32.21 (clock 19.60)
IR drop                             0.102%, 1.22 mV
DRC                                 0 (3,322 s)
Cell area (um2)                     1,150,389
Wire length (um)                    4,612,713
Mutants (all, control)              100%, 100%; 93.3%, 90.0% own
                                    bench alone
==================================  ==============

5 Own checks
============

Utilization PASS (53.52%), four-state PASS, scan shift PASS (13 chains,
9,185 scan registers, core chains of 1,038 to 1,044, 140 spare
flip-flops on no chain), lanes PASS at both corners (68 of 68), spares
PASS (140 clusters, 1,120 cells, worst 106.9 um). The clock report
failed on 4 SRAM lead checks (section 2) and passed every insertion and
skew target:

=========  ==================  ==================  =======
Clock      Slow (ns)           Fast (ns)           Skew
=========  ==================  ==================  =======
core_clk   2.148 to 2.639      0.934 to 1.240      0.491
lclk0      1.170 to 1.242      0.499 to 0.528      ..
lclk1      1.160 to 1.300      0.485 to 0.547      ..
lclk2      1.159 to 1.348      0.495 to 0.570      ..
lclk3      1.178 to 1.298      0.501 to 0.546      ..
reg_clk    1.100 to 1.232      0.454 to 0.527      ..
=========  ==================  ==================  =======

6 Hand-off
==========

``make views``, ``make check-views`` (every mode and corner within 2% or
10 ps, 752 figures a corner in func and 756 in shift; LEF check PASS with
257 pins), ``make lane-table`` (68 of 68 lanes, PASS at both corners),
``make sram-leads`` and ``make picture`` ran in the clone on the third
round's database while sign-off ran, with 4 threads, and the lane table
read sign-off's parasitics once that step had written them.

7 Release run
=============

``signoff run signoff/prescott.toml --release -j 6`` on this database,
from the project checkout with the locked limits beside it and
runs/signoff.csv of this run, as committed in e049473, from 04:12 to
04:41: ``SIGNOFF PASS prescott: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` (run release14), lock 2 of 2 and record 16 of
16. A run of ``.ci/run`` on a clean clone of e049473 with an empty HOME
ran beside it.
