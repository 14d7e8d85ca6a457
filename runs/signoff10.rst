..
   ============================================================================
    signoff10.rst    The own clock report on sign-off's slow extraction
   ============================================================================

#####################################################################
signoff10: release 1.1's build again, and the clock report's miss
#####################################################################

Run signoff9, the build of release 1.1, passed the own clock report on the
flow's extraction, but a probe of the same report on sign-off's slow
extraction missed three targets (record signoff9, section 4). This record
finds the cause of that difference and the causes of the three misses, on
a new build of the same flow. The ECO and the report were changed in
commit f8ddc9e, and record signoff11 gives the clean run of that commit.

1 The run
=========

A fresh clone of commit 5871eff, whose stage inputs equal dde7940's (the
build of release 1.1), ran ``make signoff NUM_CORES=8`` with an empty build
folder and an empty HOME on a new machine, from 17:38. It stopped by hand
once the second ECO round's database was written (19:17): sign-off of the
same flow is run signoff9's, and the databases were what this record
needed. Stages ended at 17:45 (placement), 17:49 (clock tree), 17:55
(global route), 18:38 (detailed route), 19:03 (ECO round 1) and 19:17 (ECO
round 2). The ECO log repeats signoff9's choices line for line, among them
the round 2 prediction of u_ram_channels1 A_CLK at 0.507 ns.

2 The report's extraction
=========================

The own clock report read ``6_final.spef`` beside the database: the flow's
extraction at the nominal capacitance of the extraction rules. Sign-off
times the slow corner on its own extraction with every capacitance 1.12
times the nominal (``*C_UNIT 1.12 PF``) and the fast one at 0.88 times.
The flow's final report already writes a copy of its extraction for each
corner at those factors (``6_final_slow.spef``, ``6_final_fast.spef``,
flow/final_timing.tcl). On the routed database of this run, sign-off's
slow SPEF (``routed_parasitics/parasitics/slow_1p08V_125C.spef``) and the
flow's slow copy have the same 2,428,637 lines, and after their four
header lines (name, date, tool, version) not one line differs. So the
only difference between the report and sign-off was the factor, and the
report now reads the corner's copy (scripts/timing_corner.tcl, used by the
clock report and the lane check). A database whose nominal extraction
stands without the corner's copy is refused ("has no copy at the slow
corner's capacitance ... not run", exit 1, tried on a folder holding only
the second round's ``6_final.odb``, ``.sdc`` and ``.spef``).

On this run's final database the changed report gives, at the slow
corner::

    core_clk    8331     1.914     2.115     2.732     0.617  FAIL, insertion over 2.7, skew over 0.6
    u_ram_channels1.u_sram   A_CLK  lclk1      0.701     42   1.208      0       -    0.507  FAIL, not 0.2 to 0.5 ns ahead

the same three misses as signoff9's probe.

3 The latest core_clk flip-flops
================================

On the routed database, on sign-off's slow extraction, the 8,331 core_clk
flip-flops arrive at 2.116 to 2.734 ns; 389 arrive after 2.6 ns, 63 after
2.65 ns and 15 after 2.7 ns. The latest are the 32 flip-flops of
g_term[6].u_term.g_word[8], behind their clock gate, which the placer
spread over 1,450 um of the logic region (y = 939 to 2,387 um). Their path:

====================================  ===========  =========================
Cell                                  Output (ns)  Note
====================================  ===========  =========================
wire23672                             0.363        below the port
clkbuf_0_core_clk                     0.654
clkbuf_1_1_0_core_clk                 0.801
delaybuf_25_core_clk                  0.926        delay buffer
delaybuf_26_core_clk                  1.034        delay buffer
clkbuf_2_2_0_core_clk                 1.153
clkbuf_3_4_0_core_clk                 1.291
delaybuf_24_core_clk                  1.446        delay buffer
clkbuf_leaf_17_core_clk               1.588
u_gate.u_cell (sg13g2_slgcp_1)        1.835        the word's clock gate
four buffer levels below the gate     2.033-2.707
flip-flops                            2.595-2.734
====================================  ===========  =========================

Every buffer that drives a core_clk tree net is an sg13g2_buf_16 (3,348
of them; the 47 smaller buffers and the inverters on the tree are the tree
builder's dummy loads, and the eight SRAM clock buffers stand apart), so
no buffer can be made stronger. The tree builder put 85 delay buffers
(delaybuf_*, 0.095 to 0.207 ns each) into the tree, and three of them hold
back this gate. The ECO of commit f8ddc9e therefore bypasses delay
buffers on the latest flip-flops' paths (section 5).

4 u_ram_channels1 A_CLK
=======================

The first ECO round chose each SRAM clock pin's buffer in turn. It set
u_ram_channels1 A_CLK to an sg13g2_buf_4 on delaynet_3_lclk1, predicting
0.501 and 0.216 ns (0.001 ns outside; no other feed gained the required
0.01 ns), and later moved u_ram_time1's A_CLK buffer from the same net to
delaynet_0_lclk1. With one load less, that net came out faster, and the
second round, which moves no feed, read u_ram_channels1 A_CLK at 0.507 and
0.218 ns with no cell inside the window. The first round of f8ddc9e makes
its choice over all pins again until a pass moves no feed (at most three
passes, the last moving none).

5 Trial eco21: the changed ECO on this run's routed database
============================================================

Both ECO rounds of commit f8ddc9e ran on this run's routed database and
its sign-off extraction, with 8 threads at nice 2, beside run signoff11.
Round 1 bypassed two delay buffers, delaybuf_25 (latest 2.734 to 2.662
ns) and delaybuf_17 (to 2.619 ns), predicting 2.116 to 2.619 ns, and chose
the SRAM clock buffers in three passes: pass 1 moved 3 feeds, pass 2
moved u_ram_channels1 A_CLK to clknet_1_0__leaf_lclk1 with an
sg13g2_dlygate4sd1_1 (0.492 and 0.217 ns predicted), pass 3 moved none,
and every prediction lay inside the window. The flow's final report of
round 1 gives setup +0.28 ns and hold +0.040 ns.

Sign-off's extraction of round 1's database then fed round 2, which made
one pass, moved no feed and predicted every lead inside the window (0.438
to 0.499 ns slow, 0.202 to 0.225 ns fast); its final report gives setup
+0.28 ns and hold +0.050 ns.

The own clock report, now at sign-off's capacitance, on each round's
database:

=====================  ======  ===============  =======  ===============
Database               Corner  core_clk (ns)    Skew     SRAM leads (ns)
=====================  ======  ===============  =======  ===============
Round 1                slow    2.115 - 2.630    0.514    0.438 - 0.499
Round 2 (final)        slow    2.115 - 2.630    0.514    0.438 - 0.499
Round 2 (final)        fast    0.940 - 1.194    0.253    0.202 - 0.225
=====================  ======  ===============  =======  ===============

All targets pass at both corners on round 2's database: 16 of 16 leads at
each corner, lclk0 to lclk3 and reg_clk at most 1.286 ns. The bypasses
came out 11 ps later than predicted (2.630 against 2.619 ns), inside the
80 ps between the bound and the target.

Sign-off's slack, electrical and clocks checks on round 2's database
(``signoff run --only slack,electrical,clocks``, 6 threads): slack 39 of
39 (setup +0.2805 ns, hold +0.041 ns), electrical 19 of 19, clocks 40 of
40. The full sign-off and the other own checks were left to the clean run
of f8ddc9e, whose placement and clock tree databases equal this run's but
for the source file paths stored in them (record signoff11).
