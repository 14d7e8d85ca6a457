..
   ============================================================================
    clock2.rst    The core_clk register tree and the SRAM column
   ============================================================================

#####################################################
clock2: the core_clk register tree and the SRAM column
#####################################################

Run signoff6 missed two own clock targets that release 1.0 (run signoff5)
met: core_clk insertion 2.742 ns against 2.7 ns, and core_clk skew 0.727 ns
against 0.6 ns, at the slow corner on the final database. The routed
database before the ECO already read 2.711 ns and 0.694 ns. This record
traces the cause and gives the trials that led to the clock tree step of
commit 8c73b61.

1 Cause
=======

Latencies are late arrivals from the core_clk port at the slow corner, on
each run's routed database before the ECO with sign-off's extraction.

Over the 8,331 core_clk flip-flops, signoff6 has 731 flip-flops at 2.5 ns or
later, against 208 in signoff5. The latest groups of signoff6 all hang on
leaf buffers in the band between u_ram_time2 and u_ram_channels2
(y = 877 to 960 um), the band of u_reader2::

    leaf buffer                    latest  parent (x, y in um)
    clkbuf_leaf_20_core_clk_regs   2.711   clkbuf_5_19_0 (288, 1508), 2.249 ns
    clkbuf_leaf_18_core_clk_regs   2.710   clkbuf_5_19_0 (288, 1508)
    clkbuf_leaf_19_core_clk_regs   2.653   clkbuf_5_18_0 (420, 1501), 2.226 ns
    clkbuf_leaf_24_core_clk_regs   2.644   clkbuf_5_18_0 (420, 1501)
    clkbuf_leaf_15_core_clk_regs   2.622   clkbuf_5_16_0 (377, 1470), 2.227 ns

The parents lie in the band between u_ram_time1 and u_ram_channels1, two
SRAMs north of their leaves. The SRAM's abstract blocks Metal1 to Metal4,
and Metal5, the one routing layer above it that clock nets use, runs
east-west, so a wire from one band to another has to leave the column at
its west or east edge. The parents' nets came out much longer than their
bounding boxes:

==============================  =============  =============
Net                             signoff6       signoff5
==============================  =============  =============
clknet_5_19_0_core_clk_regs     1,970 / 768    1,909 / 881
clknet_5_18_0_core_clk_regs     1,379 / 828    746 / 702
clknet_5_16_0_core_clk_regs     1,302 / 708    423 / 356
==============================  =============  =============

(routed wire / bounding box, um). The stage from clkbuf_5_19_0's output to
the leaf output took 0.46 ns, against 0.13 to 0.17 ns for a buffer stage
inside one band. In signoff5, the same flip-flops hung from parents at
x = 72 to 142 um, beside the column's west edge, and reached 2.36 ns.

The tree builder places its branch points by the sinks' positions alone and
moves a point that falls on a placed macro to the nearest free site (it
reports the eight SRAMs as blockages, CTS-0201). In signoff6 the three
parents sit just north of u_ram_time1, whose top edge is at 1,459.6 um,
where such a move off that SRAM puts them; in signoff5 they sit beside the
column's west edge. The two placements differ by the spare cells, which
shift the sinks a little and with them the builder's branch points. The
cause is the builder's blindness to the column's bands, which the spare
cells exposed.

2 Trials
========

Each trial ran the clock tree stage with the changed post_cts.tcl and then
the flow's global route stage (repairs included) with 4 threads, and read
the latencies on the global route's own parasitics at the slow corner. The
global-route figures are higher than routed ones (signoff6: 3.363 ns at
global route, 2.711 ns routed), so trials are compared with each other.

==========================  ========  =============  =======  ========  ========
Trial                       Moved     core_clk late  Skew     Setup     Hold
==========================  ========  =============  =======  ========  ========
signoff6's tree, again      0         2.371 - 3.363  0.992    +0.042    -0.037
Path length, trial 1        26        2.345 - 3.431  1.086    +0.067    +0.028
Band copies, trial 2        41        2.365 - 3.081  0.717    +0.046    +0.028
==========================  ========  =============  =======  ========  ========

Setup and hold are the worst slack at global route (slow and fast) with
scan_en and test_mode at 0.

Trial 1 placed every buffer of the register trees again, from the leaves up,
where the longest path below it, counted round the column, was shortest. It
moved 26 buffers and cut the longest path of the u_reader2 subtree from
2,032 to 876 um, but it stacked the upper buffers of the tree in the band
between u_ram_channels2 and u_ram_time1, so that the last net before a leaf
carried the whole length: clkbuf_5_21_0 drove a leaf 900 um away in the
u_reader0 band, and u_reader0's flip-flops came last. A path's length is not
its delay when one net carries it all, so the idea was dropped.

Trial 2 keeps every buffer where the builder put it, unless it lies in one
band and drives loads in another. Then those loads move to a copy of the
buffer placed among them in their band, fed from the buffer's own driver
(at most eight loads on that driver), or the buffer itself moves when all of
its loads lie in one other band. Delay buffers and the tree of the clock
gates are left alone. On the placement of commit da62be4 (run signoff7) it
copied or moved 41 buffers; the latest core_clk arrival at global route fell
by 0.28 ns and the skew by 0.275 ns, with setup and hold no worse. At the
tree stage's placement estimate, which routes across the column, the same
tree reads worse (2.333 to 3.219 ns against 2.308 to 2.983 ns), so the
trial was judged at global route only.

Commit 8c73b61 makes trial 2 part of the clock tree stage. Its first full
run is signoff8.

3 Global-route figures of the records
=====================================

The trials above time each global route in the session that made it. The
global-route figures in the records of signoff3, signoff5 and signoff6 came
instead from scripts/stage_timing.tcl reading the saved route guides, which
the router says give no parasitics (GRT-0008). On the tree of signoff6
(and signoff7, the same tree) that reading gave +0.310 ns of setup and
-0.132 ns of hold, the placement estimate on the same database +0.334 and
-0.033 ns, and the global route run again +0.042 and -0.037 ns. Those
earlier global-route figures are therefore not global-route timing, and
they are left in their records as what was read. stage_timing.tcl now runs
the stage again for its global-route figures.

4 In a full run
===============

Run signoff8 built commit 8c73b61 from a clean checkout. On its final
database core_clk reads 2.125 to 2.653 ns with 0.528 ns of skew at the slow
corner (signoff7: 2.015 to 2.742 ns and 0.727 ns), and both of these own
targets pass. The routed database before the ECO read 2.052 to 2.660 ns and
0.608 ns: two flip-flops that the builder hung straight on an inner net of
the register tree came one buffer stage early. Record signoff8 has the
figures, and three things it found:

- The flip-flops on inner tree nets are one buffer stage short. Trial 3
  (below) gives each such group a leaf buffer of its own.
- The ECO's choice of a feed for an SRAM clock buffer is blind to the
  column in the same way as the tree builder: its moves onto band copies in
  other bands mispredicted three leads by up to 0.29 ns, and five leads
  ended outside their window.
- An SRAM read net, u_ram_time2 B_DOUT[17], reached 71.14 fF against
  sign-off's 64 fF, because the buffer that the global route stage's
  repair put on it (wire24489, an sg13g2_buf_8) sits east of the column at
  339 um of wire, where signoff7's (an sg13g2_buf_4) sat in the band at
  110 um.

Trial 3 (clock2c) ran the clock tree stage of 8c73b61 with one more step,
which gives every group of flip-flops hanging on an inner register tree net
(26 groups on this placement) a leaf buffer of the net's driving cell, and
then global and detailed routing and the flow's final report, on
signoff8's placement with 6 threads at nice 10 beside signoff8. Its routed
database, on the flow's extraction:

=====================  ===============  =======  =================
Routed database        core_clk (ns)    Skew     Final report
=====================  ===============  =======  =================
signoff8 (route9)      2.052 - 2.660    0.608    +0.10 ns
Trial 3                2.117 - 2.623    0.506    +0.06 ns
=====================  ===============  =======  =================

So the step takes the skew under 0.6 ns before any ECO, with 94 ps to
spare. The trial went no further than the routed database; its ECO rounds
and sign-off were not run. u_ram_time2's B_DOUT[17] net has the same
repair buffer east of the column as in signoff8 (337.7 um of wire), so that
capacitance miss does not come from the tree step. Commit 10b4705 makes
the step part of the clock tree stage; no full run has built it yet.
