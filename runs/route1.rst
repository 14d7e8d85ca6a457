..
   ============================================================================
    route1.rst    Clock tree, routing and GDS from place3
   ============================================================================

#################################################
route1: clock tree, routing and GDS from place3
#################################################

The placement of place3 (commit 2680419) was copied into build/pd and taken
through the clock tree, global and detailed routing, fill and GDS with
``make WORK_HOME=$PWD/build/pd NUM_CORES=8 -o .../3_place.odb cts route
finish``. The ``-o`` keeps make from rebuilding the copied placement after
the RTL changed in 0cd5fec. Slack is at the slow corner for setup and the fast
corner for hold. Unless stated, scan_en and test_mode are held at 0, as in
the functional mode.

1 Clock tree
============

The placed core_clk trunk of the specification was built first
(``PRESCOTT_CLOCK_TRUNK = 1``): a hub at mid-height, two quarter buffers and
a tap at each pair channel, each tap feeding a channel branch, a logic band
and the band's clock gates. The tree builder cannot balance the branches
behind the 206 clock gates against the rest when each is handed over as its
own root, so core_clk came out at 1.51 to 3.61 ns of insertion with 2.10 ns
of skew. The stock tree from the ports balances them. Its buffer distance was
chosen on place3 before repair:

==================  ==================  ===========  ============
CTS_BUF_DISTANCE    core_clk insertion  Skew         Delay cells
==================  ==================  ===========  ============
100                 2.69 to 3.27 ns     0.58 ns      123
200                 2.24 to 2.74 ns     0.51 ns      99
300                 2.07 to 2.81 ns     0.74 ns      76
==================  ==================  ===========  ============

The run therefore uses the stock tree with a distance of 200 and no placed
trunk. The channel branches and the capture branches of the lclkN trees of
the clocking section are not built as such.

The SRAM clock pins are held back from the tree builder, which would
otherwise put the macros on a tree of their own. After the tree each pin
gets a buffer of its own, fed from the tree net that puts it closest to
0.35 ns ahead of the mean arrival of the flip-flops at its pins. Three rounds
of measuring placed all 16 pins between 0.31 and 0.46 ns ahead of that mean.
Against single flip-flops the lead ranges from 0.04 ns (u_ram_time0 B_CLK)
to 0.60 ns (u_ram_channels1 B_CLK).

The clock figures after repair, at placement parasitics, are as follows.

=========  ==========  ==================  ===========
Clock      Registers   Insertion           Skew
=========  ==========  ==================  ===========
core_clk   8,191       2.236 to 2.850 ns   0.614 ns
lclk0..3   186 each    1.067 to 1.272 ns   0.086 to 0.204 ns
reg_clk    87          1.210 to 1.306 ns   0.096 ns
=========  ==========  ==================  ===========

2 Repair
========

With scan_en and test_mode free, their quarter-period input delays and the
8.333 ns crossing bound leave the scan enables of 8,600 flip-flops 3.3 ns
from the reg_clk edge. The first repair after the tree ground through 14,635
such endpoints (WNS -6.85 ns, 480 iterations to -1.09 ns) and was stopped.
No mode times these paths, because both modes hold the two ports by case
analysis. Setup is now repaired with both held at 0, and hold with both free,
so that the shift paths still get their delay cells (626 hold buffers). The
repairs after global routing hold both at 0 (flow/global_route.tcl).

Setup after the tree stopped at -0.661 ns on 8 clock gate enables. The
worst after global routing runs from ``u_registers.access_address[0]``
through a chain of seven sg13g2_buf_1 at fanout 8 from placement, into an
sg13g2_nor2_1 that drives 0.168 pF at a 2.15 ns slew to the GATE pin of
``g_term[7].u_term.g_word[7].u_gate.u_cell``. The tree builder moves each
gate to the centre of its flip-flops, away from its enable logic.

3 Routing
=========

With the floorplan's adjustments (0.65, 0.5, 0.15, 0.15 on Metal2 to
Metal5), global routing still had 710 overflows after 30 extra iterations,
mostly horizontal over the pattern terms (x 1140 to 1500 um, y 1440 to
1810 um), and it restarted the iterations after dropping the tree's
double-spacing rules. It was stopped. With 0.5, 0.3, 0.1 and 0.1 set in
PRE_GLOBAL_ROUTE_TCL and the rules taken off up front, it finished with no
overflow: Metal2 43%, Metal3 33%, Metal4 26% and Metal5 10% used, 5.22 m of
wire. Detailed routing went from 27,046 violations to none in eight
iterations (43 minutes on 8 threads).

4 Routed ECO
============

``make eco`` read sign-off's slow and fast parasitics into the routed
database of route1, repaired setup and then hold in the functional mode, and
routed the 610 nets on new, resized or moved cells again (flow/eco.tcl), in
the flow variant eco. ``make eco-install`` copied its results over
6_final.* and kept the routed ones as 6_0_routed.*. The round took 54
minutes beside the sign-off run.

=====================================  ============  ============
Figure                                 Before        After
=====================================  ============  ============
Setup WNS, sign-off parasitics (ns)    -2.146        -0.344
Violating setup endpoints              93            1
Hold WNS (ns)                          -0.044        +0.050
Cells resized, hold buffers added      ..            103, 185
Router violations                      0             0
=====================================  ============  ============

The figures after the round are the repair's own, with sign-off's
parasitics on the nets that were not routed again. The one endpoint left is ``g_term[2].u_term.hit``, reached from
``u_state.previous_present[0]`` through an sg13g2_inv_1 that drives 0.23 pF
at a 1.17 ns slew, which repair_timing could not rebuffer (RSZ-0075).

5 Results
=========

Setup is the worst over the flow's corners and hold the worst over them,
from the flow's own reports (placement or global-route parasitics up to
global routing, the flow's extraction after it).

=================  ==========  ===============  =========  ========  =====  ===========
Stage              Runtime     Setup WNS/TNS    Hold WNS   Overflow  DRC    Utilization
=================  ==========  ===============  =========  ========  =====  ===========
Placement (copy)   ..          0.00 / 0.00      -0.66      ..        ..     54.7%
Clock tree         8:54        -0.661 / ..      +0.050     ..        ..     58.9%
Global route       10:46       -0.353 / -1.79   +0.012     0         ..     59.4%
Detailed route     1:14:41     ..               ..         ..        0      ..
Finish             6:17        -1.391 / -14.6   -0.043     ..        0      59.4%
ECO and finish     about 54 m  -0.144 / -0.14   +0.040     ..        0      59.4%
=================  ==========  ===============  =========  ========  =====  ===========

Detailed routing includes two rounds of antenna repair (47, then 1
violation). The GDS is 6_final.gds, and runs/layout.png was drawn from it by
KLayout (LayoutView, one level of hierarchy).

6 Open items
============

- The placed core_clk trunk and the channel branches are not built, and
  core_clk misses the insertion limit of 2.7 ns and the skew limit of
  0.6 ns (section 1).
- One setup endpoint misses after the ECO (section 4), and the data slew
  limit of 1 ns, which the SDC gained after place3, is not met.
- The placement predates the RTL of 0cd5fec, so the routed netlist is not
  that of the current RTL.
