..
   ============================================================================
    eco6.rst    ECO trials for the last slew and clock misses
   ============================================================================

##################################################
eco6 and eco7: the ECO on route4's database
##################################################

eco5 had left three kinds of miss on route4's database (the routed layout of
signoff3): eight pins at up to 1.083 ns of slew behind two drivers that have
no stronger cell, one register clock pin at 348 ps of slew at the typical
corner, and three SRAM clock leads outside 0.2 to 0.5 ns. eco6 and eco7 ran
the changed ECO on the same database and extraction with 6 threads (build/e7
and build/e8), and were judged by ``signoff run --only
slack,electrical,clocks`` and the own clock report.

1 Causes
========

The clock pin of ``u_reader3.capture_channels[10]`` was not behind a clock
gate, as eco5's record said. The tree builder had left it as a load of the
level-5 net ``clknet_5_1_0_core_clk_regs``, whose driver stands 630 um away
beside six leaf buffers. The pin read 408 ps at the slow corner and 348 ps
at the typical one. Twenty other registers hang on upper tree nets, but the
next worst of them read 178 ps at the slow corner, under the limit at the
typical one.

The two slew drivers (``_52605_`` and ``_33351_``, both sg13g2_a22oi_1)
each drive one load 170 um or more away, and the kit has no stronger
a22oi. The ECO had not inserted a buffer because a new net has no wires in
the extraction, but a buffer beside the driver leaves the long wire to a
strong cell, so the missing wire does not matter there.

2 Fixes
=======

================================  ============================================
Miss                              ECO step
================================  ============================================
Register clock pin over 0.18 ns   Moved to the nearest tree net that drives
at slow                           registers and has a free load
Slew driver with no stronger      A logic cell gets a buf_4 beside it for its
cell                              loads. A buffer keeps its near half of the
                                  loads, and the far half moves behind a buf_8
                                  halfway to them
SRAM clock lead outside the       Other tree nets within reach are tried as
window with every cell            the buffer's feed, with every cell
================================  ============================================

The new feed of an SRAM clock buffer has no wire in the extraction, so its
leads are cut by 0.050 ps per um at the slow corner and 0.034 ps per um at
the fast one. Those figures come from reconnecting u_ram_channels3's B_CLK
buffer to its own feed, which took 18 ps and 12 ps off its arrival over
357 um. The extraction is read again after the edits, so that the nets
whose pins were reconnected get their wires back.

3 Results
=========

eco6 had the clock move and the buf_4 step, repaired slew against the full
limit and tried SRAM feeds within 300 um without the wire cut. eco7 is the
ECO of commit 1ad6b58. The table below gives both against eco5.

==================================  =============  =============  =============
Figure                              eco5           eco6           eco7
==================================  =============  =============  =============
Setup WNS, slow (ns)                +0.241         +0.241         +0.241
Hold WNS, fast (ns)                 +0.004         +0.041         +0.035
Pins over 1 ns, slow                8 (1.083 ns)   5 (1.013 ns)   0
Clock pins over 150 ps, typical     1 (348 ps)     0              0 (147 ps)
SRAM leads in window, slow          13 of 16       15 of 16       15 of 16
SRAM leads in window, fast          15 of 16       12 of 16       15 of 16
Slew buffers inserted               ..             2              16
Nets routed again                   357            371            485
==================================  =============  =============  =============

eco6's five pins sat on one net that runs 1,160 um north through four
antenna diodes of the routing stage. Its driver (``place20523``) was a
buf_8 that eco6 had made a buf_16, and the wire's own resistance kept the
far end at 1.013 ns. eco7 therefore repairs against 90% of the limit (82
drivers found, 67 made stronger, 16 buffered, among them place20523 with
its far half of the loads behind a buf_8).

Sign-off's lines for eco6 were::

    OPEN  electrical   17 of 19 items passed, 234 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst ANTENNA_26/A 1.013 ns (at most 1), place20522/A 1.013 ns (at most 1)
    PASS  slack        39 of 39 items passed, 235 s
    FAIL  clocks       40 of 41 items passed, 505 s
            fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row prescott:clocks:slew/*/typ_1p20V_25C: remove the row

and for eco7::

    FAIL  electrical   19 of 20 items passed, 255 s
            fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row prescott:electrical:slew/*/slow_1p08V_125C: remove the row
    PASS  slack        39 of 39 items passed, 256 s
    FAIL  clocks       40 of 41 items passed, 532 s
            fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row prescott:clocks:slew/*/typ_1p20V_25C: remove the row

eco7 has no pin over a limit of electrical or clocks, and the two pending
rows were removed. Its worst data slew outside the SRAMs is under 0.9 ns,
and its worst clock pin reads 147.4 ps at the typical corner
(``u_reader2.read_pointer[0]``, on an upper tree net, 176 ps at the slow
corner, under the ECO's bound of 0.18 ns).

4 SRAM clock leads
==================

eco7 brought u_ram_channels3's B_CLK inside the window (0.445 ns slow,
0.202 ns fast) by feeding its buffer from ``clknet_2_0_1_core_clk_regs``,
459 um away. That feed slowed the rest of its subtree by about 40 ps, which
the ECO did not see, and u_ram_time3's B_CLK, whose flip-flops hang there,
went to 0.529 ns at the slow corner. u_ram_channels0's A_CLK reads
0.198 ns at the fast corner. The own clock report on eco7 gives::

    u_ram_channels3.u_sram   B_CLK  core_clk   1.860     10   2.358     32   2.289    0.445  pass
    u_ram_time3.u_sram       B_CLK  core_clk   1.789     10   2.358     32   2.306    0.529  FAIL, not 0.2 to 0.5 ns ahead
    u_ram_channels0.u_sram   A_CLK  lclk0      0.316     42   0.514      0       -    0.198  FAIL, not 0.2 to 0.5 ns ahead

The lead at the fast corner is 0.44 to 0.47 of the lead at the slow one on
this tree, so that both lie inside the window only for a slow lead of about
0.455 to 0.5 ns. The third attempt (feed and cell on the extraction) came
within 29 ps at slow and 2 ps at fast, against 5 ps and 92 ps for eco5. The
ECO cannot see the wire of a new feed or its load on the rest of the tree,
and a window of 45 ps is smaller than that error. A lead that is made more
of wire and less of cells would have a better ratio between the corners
(the wire of the B_CLK feed above lost 12 ps at fast for 18 ps at slow),
and that is not tried.

5 Not run
=========

Neither run went through the other sign-off checks, the scan shift,
four-state or lane checks. Both are trials on the database of signoff3, and
the layout of record is the one of the next full run.
