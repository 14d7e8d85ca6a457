..
   ============================================================================
    signoff13.rst    make signoff with the bypass of the clock tree's delay
   ============================================================================

#####################################################################
signoff13: make signoff with the tree bypass of commit 3dba4ff
#####################################################################

A fresh clone of commit 0e5e525, with an empty build folder and an empty
HOME, ran ``make signoff NUM_CORES=8`` from 15:42. Its stages up to the
routed database ended at 17:53; their inputs are the same in 0e5e525 and
in 3dba4ff, and they equal those of run signoff12 (the netlist of the
final database and the routed via count are the same). Commit a64b905 was
pulled into the clone before its first ECO round began, and that round
ran with it; trial eco29 (section 2) showed that rule to fail, so the run
was stopped at 18:11, during that round. Commit 3dba4ff was pulled into
the clone, and ``make signoff`` went on at 18:19 from the first ECO
round, since the ECO stamp had changed and no earlier stage's had. No
locked limits stood beside the clone, so sign-off's lock check was not
applicable; the release run compares them.

Sign-off ended SIGNOFF PASS with 28 checks passed on the third round's
database. The own clock report failed at both corners (core_clk
insertion 2.721 ns and 7 of the 32 SRAM lead checks, 16 pins at two
corners), the other own
checks passed, and make exited 2. The continued run took 2 h 55 min, with
trials eco28 and eco29 beside it for its first hour.

1 Stages
========

==================  ===========  ====================================
Stage               Ended        Figures
==================  ===========  ====================================
Routed database     17:53        as route13 (record signoff12)
ECO round 1         18:53        15 buffers bypassed; 10 feeds moved;
                                 final report -0.21 ns
ECO round 2         19:35        4 feeds moved in its first pass;
                                 final report +0.18 ns
ECO round 3         20:09        nothing resized; +0.18 ns
Sign-off            21:08        SIGNOFF PASS, 28 passed
Own checks          21:14        clock report failed, the rest
                                 passed
==================  ===========  ====================================

2 Bypass of the tree's buffers
==============================

On the routed database, core_clk reached its flip-flops from 2.192 to
2.844 ns at the slow corner on sign-off's extraction (record signoff12,
section 4). The first ECO round now bypasses buffers on the path of the
latest flip-flop while it is predicted late (flow/eco.tcl). Three rules
were run on that database. Each row gives the prediction of the round and
the own clock report on the round's database after its routes, on
sign-off's extraction of that database at the slow corner. eco28 and eco29
ran the first round alone, with 6 threads, in a folder of their own.

=========  ======================================  ========  ==============  ==============  ======
Run        Rule                                    Bypassed  Predicted (ns)  Measured (ns)   Skew
=========  ======================================  ========  ==============  ==============  ======
eco28      From the port down, whole delay of      8         2.054 to 2.544  2.062 to 2.687  0.626
           every buffer, reach 800 um, bound
           2.55 ns, lowest 2.05 ns
eco29      Delay buffers from the port down, then  82        2.038 to 2.530  2.061 to 2.900  0.839
           tree buffers from the flip-flop up,
           reach 600 um, bound 2.5 ns, lowest
           2.0 ns (commit a64b905)
eco30      From the port down, delay buffers at    15        2.126 to 2.621  2.147 to 2.709  0.562
           their whole delay, tree buffers only
           where they repeat a wire to one load,
           at half their delay, reach 800 um,
           bound 2.55 ns, lowest 2.12 ns (commit
           3dba4ff; this run's first round)
=========  ======================================  ========  ==============  ==============  ======

eco28 bypassed delaybuf_52 and delaybuf_53 and the repeater
clkbuf_regs_0_core_clk on the register tree's root, the trunk buffers
clkbuf_1_1_0, clkbuf_1_1_1 and clkbuf_1_0_1 of core_clk, and the first
level of two term word gates' trees. The trunk buffers saved about half
their delay, since their wires stayed and one driver now drove them, and
the latest flip-flops were the 64 of g_term[2]'s words 3 and 7, which
still had delaybuf_8 to delaybuf_11 and delaybuf_13 on their paths
because the prediction had them done.

eco29 bypassed 82 buffers, most of them leaves and inner levels of the
gated trees. Behind u_state.u_previous_gate the stages that were left
drove the wires of those they replaced, 0.15 to 0.29 ns a stage, and the
flip-flops of u_state.previous_vector came last at 2.900 ns. A tree
buffer with several loads is not bypassed since.

eco30 bypassed eleven delay buffers and four one-load repeaters, and the
latest flip-flop came out 0.088 ns later than predicted. The latest
flip-flops (up to 2.709 ns) are u_reader3's, on the register tree's
band 1 copy: clkbuf_2_0_0_core_clk_regs drives ``clkbuf_2_0_1_..._band1``
round the SRAM column, 0.51 ns from output to output. The earliest,
2.147 ns, are behind u_reader2's prefetch entry gates.

The first round chose the SRAM clock buffers' cells and moved 10 feeds on
the extraction read again after its bypasses. On its database 8 of the 32
lead checks lay outside the window, all at the fast corner (SRAM clock
leads of run signoff13). The second round, on the extraction of that database, moved 4 feeds in its
first pass and set the cells again in its second. It found no cell and no
tree net within 500 um that brings the B_CLK of u_ram_channels3 and
u_ram_time3 inside at both corners (its prediction for u_ram_time3 was
0.221 and 0.046 ns). Its choices came out up to 0.057 ns (slow) and
0.031 ns (fast) below its prediction on the extraction of its own routes,
including two pins whose feed it did not move, so that 7 checks lie
outside (section 4). The B_CLK buffers of u_ram_channels3 and
u_ram_time3 hang on the band 1 copy's net, whose flip-flops are the latest
of core_clk.

3 Sign-off
==========

``SIGNOFF PASS prescott: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record``. Figures from its report:

==================================  ==============
Figure                              signoff13
==================================  ==============
Setup WNS, func, slow (ns)          +0.182
Hold WNS, shift, fast (ns)          +0.029
Hold WNS, func, fast (ns)           +0.029
Clock skew (ns)                     0.547
Port skew (ns)                      0.181
Clock slew, typical (ps)            121.7
Power, workload (mW)                32.27 (clock 19.66)
IR drop                             0.102%, 1.22 mV
DRC                                 0 (3,545 s)
Cell area (um2)                     1,150,420
Wire length (um)                    4,613,340
Mutants (all, control)              100%, 100%; 93.3%, 90.0% own
                                    bench alone
==================================  ==============

4 Own checks
============

Utilization PASS (53.52%), four-state PASS, scan shift PASS (13 chains,
9,185 scan registers, core chains of 1,038 to 1,044, 140 spare
flip-flops on no chain), lanes PASS at both corners (68 of 68), spares
PASS (140 clusters, 1,120 cells, worst 106.9 um). The clock report
failed:

=========  ==================  ==================  =======
Clock      Slow (ns)           Fast (ns)           Skew
=========  ==================  ==================  =======
core_clk   2.147 to 2.721      0.934 to 1.238      0.574
lclk0      1.170 to 1.270      0.497 to 0.536      ..
lclk1      1.160 to 1.300      0.485 to 0.547      ..
lclk2      1.149 to 1.362      0.491 to 0.575      ..
lclk3      1.181 to 1.302      0.502 to 0.547      ..
reg_clk    1.099 to 1.227      0.454 to 0.525      ..
=========  ==================  ==================  =======

core_clk insertion misses 2.7 ns by 0.021 ns; its skew, 0.574 ns, meets
0.6 ns. The SRAM leads outside 0.2 to 0.5 ns: A_CLK of u_ram_time1 at
0.500 ns (slow), B_CLK of u_ram_time3 at 0.186 ns (slow) and 0.022 ns
(fast), and B_CLK of u_ram_channels0, u_ram_channels3, u_ram_time1 and
u_ram_time2 at 0.196, 0.152, 0.184 and 0.196 ns (fast). Against run
signoff12 (2.834 ns, 0.641 ns, 8 lead misses) the insertion came 0.113 ns
earlier and the skew within its target.

The latest core_clk flip-flops are u_reader3's on the band 1 copy of the
register tree; its feed runs round the SRAM column, 0.52 ns from
clkbuf_2_0_0_core_clk_regs's output to the copy's. After the second
round, which gave u_ram_time3's B_CLK buffer on that copy's net a buf_8
for a buf_1, they came 0.012 ns later than after the first. A next attempt would
repair that branch in the clock tree stage (a feed that does not go round
the column, or a repeater on it), and would choose the last SRAM cells on
the extraction of the round that routes them.

5 Release run
=============

``signoff run signoff/prescott.toml --release -j 6`` on this database,
from the project checkout of 3dba4ff with the locked limits beside it and
runs/signoff.csv of this run, as committed in 2878ad9: ``SIGNOFF PASS
prescott: 30 passed; not applicable: frozen, rebuilt, levels, faults``
(run release13), lock 2 of 2 and record 16 of 16. It ran after the own
checks, beside ``make views``, ``make check-views`` (every mode and corner
within 2% or 10 ps, 752 figures a corner in func and 756 in shift),
``make lane-table``, ``make sram-leads`` and ``make picture`` on the same
database.
