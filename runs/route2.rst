..
   ============================================================================
    route2.rst    Clock tree, routing and GDS of the frozen RTL
   ============================================================================

##################################################
route2: clock tree, routing and GDS of place6
##################################################

The placement of place6 (frozen RTL, commit 0af6dc9 with the 1 ns slew
limit) was taken through the clock tree, global and detailed routing, fill
and GDS in build/orfs with ``make finish NUM_CORES=8``, using the tree and
routing stages of record route1 (committed in b66e425). Slack is at the slow
corner for setup and the fast corner for hold, with scan_en and test_mode at
0, from the flow's own parasitics unless sign-off is named.

1 Stages
========

The table below gives each stage.

================  ========  ======================  ===============  =========
Stage             Time      Setup WNS (ns)          Hold WNS (ns)    Other
================  ========  ======================  ===============  =========
Clock tree        8:30      -0.661 before repair    +0.050           ..
Global route      15:21     -0.10                   ..               0 overflow
Detailed route    1:20:18   ..                      ..               0 DRC
Final report      5:58      -0.841 (TNS -2.27)      -0.168           60% util.
================  ========  ======================  ===============  =========

Global routing used 43.9% of Metal2, 34.0% of Metal3, 25.4% of Metal4 and
10.0% of Metal5, with no overflow on any layer. Detailed routing ended with
no violation after three rounds of antenna repair. The design area after
routing is 2,295,173 um2, 60% of the core.

2 Clock tree
============

The own clock report on the routed database (SPEF of the flow) gives these
figures at the slow corner.

=========  ==========  ==================  ===========  ==============
Clock      Registers   Insertion (ns)      Skew (ns)    Target
=========  ==========  ==================  ===========  ==============
core_clk   8,299       1.931 to 2.709      0.778        2.7, 0.6
lclk0..3   188 each    1.090 to 1.319      0.103..0.136 2.7
reg_clk    87          1.056 to 1.126      0.070        2.7
=========  ==========  ==================  ===========  ==============

core_clk misses both targets, by 9 ps of insertion and 0.178 ns of skew.
Thirteen SRAM clock pins lead their flip-flops by 0.2 to 0.5 ns at the slow
corner, and three B_CLK pins lead by only 0.084 to 0.186 ns. At the fast
corner every lead shrinks to 0.08 to 0.18 ns. The lane table passes at both
corners (spread at most 0.011 ns, setup slack at least 1.697 ns at fast).

3 Open
======

The worst setup path runs from ``u_state.previous_present`` to the hit
flip-flops of the terms: each valid bit fans out to 128 bits of every term.
The routed ECO (``make eco``) repairs it against sign-off's parasitics.
