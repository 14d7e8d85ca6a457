..
   ============================================================================
    eco10.rst    A second ECO round on the SRAM clock leads
   ============================================================================

####################################################
eco10: the ECO run again on its own extracted result
####################################################

signoff5's layout misses two of the 32 SRAM clock leads (record signoff5):
u_ram_time3's B_CLK leads by 0.529 ns at the slow corner and
u_ram_channels0's A_CLK by 0.198 ns at the fast one. The ECO had predicted
0.500 and 0.204 ns for them. Its prediction misses where it moves a buffer
to a new feed, since the new wire is not in the extraction that it reads
(record eco6). u_ram_channels3's B_CLK buffer moved to
``clknet_2_0_1_core_clk_regs`` 459 um away, and that feed's wire slowed the
flip-flops that u_ram_time3's B_CLK serves.

1 Run
=====

eco10 is a trial and not a layout of record. It ran the unchanged ECO of
commit 391ff58 (flow/eco.tcl) a second time, on eco9's final database
(signoff5's layout), with sign-off's extraction of that database (the
parasitics that signoff5's sign-off run wrote) in place of the extraction of
the routed database, in a build folder of its own (build/t2round), with 4
threads::

    ECO_SPEF=<signoff5>/signoff/parasitics make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
    make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=eco do-6_report

It took 32 minutes with its report. Every wire of the moved feeds is now in
the extraction, so the second round chose cells against the true loads. It
wrote::

    ECO: 0 register clock pins moved
    ECO: u_ram_channels0.u_sram/A_CLK leads by 0.476 and 0.208 ns with sg13g2_buf_1 on delaynet_0_lclk0, was sg13g2_buf_4 on delaynet_0_lclk0
    ECO: u_ram_channels3.u_sram/B_CLK leads by 0.451 and 0.206 ns with sg13g2_buf_1 on clknet_2_0_1_core_clk_regs, was sg13g2_buf_16 on clknet_2_0_1_core_clk_regs
    ECO: u_ram_time3.u_sram/B_CLK leads by 0.456 and 0.207 ns with sg13g2_dlygate4sd2_1 on clknet_2_0_0_core_clk_regs, was sg13g2_dlygate4sd1_1 on clknet_2_0_0_core_clk_regs
    ECO: slew round 0, 1 drivers over 0.9 ns, 1 made stronger
    ECO: 22 nets routed again

and made three other lclkN buffers weaker (the A_CLK buffers of
u_ram_channels1, u_ram_time0 and u_ram_time1, to sg13g2_buf_1); the other
SRAM clock buffers kept their cells and feeds. The router ended with 0 violations and the antenna check with 0
net and 0 pin violations.

2 Results
=========

The own clock report (flow's extraction of eco10) passes at both corners:
all 32 SRAM leads lie inside 0.2 to 0.5 ns, from 0.436 to 0.486 ns at the
slow corner and 0.208 to 0.246 ns at the fast one::

    u_ram_time3.u_sram       B_CLK  core_clk   1.872     10   2.353     32   2.301    0.441  pass
    u_ram_channels0.u_sram   A_CLK  lclk0      0.303     42   0.514      0       -    0.211  pass
    clock_report: PASS at the slow corner
    clock_report: PASS at the fast corner

core_clk insertion is 2.053 to 2.601 ns with 0.548 ns of skew at the slow
corner, as in signoff5. Sign-off (``signoff run --only
parasitics,slack,electrical,clocks -j 4``) gave::

    PASS  electrical   19 of 19 items passed, 429 s
    PASS  parasitics   3 of 3 items passed, 430 s
    PASS  slack        39 of 39 items passed, 430 s
    PASS  clocks       40 of 40 items passed, 691 s

with setup +0.241 ns (func, slow), hold +0.048 ns (shift, fast), clock skew
0.549 ns and worst clock slew 147.4 ps at the typical corner.

3 Outcome
=========

A second ECO round on the ECO's own extraction closes both SRAM lead
misses, and changes nothing else that these checks judge. It is the fourth
attempt on the leads, and the first to meet them. It is not part of ``make
signoff`` yet: the release layout is signoff5's, and the leads stay in
signoff/pending until a ``make signoff`` from a clean checkout runs the
second round as a scripted stage (extraction of the ECO's database, then
the ECO again) and passes the full sign-off. The other sign-off checks, the
scan shift, four-state and lane checks were not run on eco10.
