..
   ============================================================================
    clock1.rst    Clock tree trials on the frozen placement
   ============================================================================

#############################################
clock1: clock tree trials on place6
#############################################

The placement of place6 (route2's input) was taken through the clock tree
step and global routing with several tree settings, at commit e422f02 with
4 threads a trial, to find where the routed core_clk skew of 0.778 ns
(route2, own clock report) comes from and what removes it. Each trial ran
the SRAM clock hook but no timing repair. Figures are late arrivals at the
slow corner over the 8,299 core_clk flip-flops of place6, from placement
parasitics after the tree and from global-route parasitics.

1 Arrivals by branch
====================

The routed database of route2 was tabulated by the clock gate, if any,
behind each flip-flop. The tree builder treats the 196 clock gates as macro
sinks, clustered four to a buffer over up to 1,371 um, and builds the 799
ungated flip-flops as a tree of their own::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1371.0 um.
    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 8 and with maximum cluster diameter of 50.0 um.

The table below gives the spread of each kind of branch.

=================================  =========  ================  ==============
Branch                             Flops      Arrival (ns)      Depth
=================================  =========  ================  ==============
Ungated tree                       799        1.931 to 2.493    13 to 14
Clock gate pins                    196 gates  0.462 to 1.893    ..
Behind the reader entry gates      64 each    2.05 to 2.11      gate + 3
Behind the term word gates         32 each    2.39 to 2.709     gate + 4
=================================  =========  ================  ==============

The early end is the ungated tree near its root, and the late end is the
term words, whose 32 flip-flops are spread over their term and sit four
buffer levels below their gate (0.8 to 0.9 ns). Of the 0.778 ns, 0.56 ns is
the spread of the ungated tree alone.

2 Trials
========

The table below gives each trial. v0 repeats route2's settings.

=====  ===============================================  ===============  ===============
Trial  Settings beyond the stock tree                   After the tree   Global route
=====  ===============================================  ===============  ===============
v0     none                                             2.170 to 2.812   2.249 to 3.116
v1     gates 2 to a cluster within 150 um               2.347 to 2.914   2.427 to 3.295
v2     -balance_levels                                  2.170 to 2.812   2.249 to 3.116
v3     flops within 100 um, gates 4 within 300 um,      2.344 to 2.859   2.420 to 3.292
       -balance_levels
v4     v0, late gates moved to earlier tree nets        2.170 to 2.853   2.300 to 3.124
v5     v3 without -balance_levels, late gates moved     2.344 to 2.911   2.428 to 3.279
=====  ===============================================  ===============  ===============

The skews are 0.642, 0.568, 0.642, 0.515, 0.683 and 0.567 ns after the tree,
and 0.868, 0.868, 0.868, 0.872, 0.824 and 0.851 ns after global routing.
-balance_levels changed nothing. Tighter clusters narrowed the spread after
the tree but not after global routing, and raised the insertion by 0.17 ns.
Moving the late gates (v4, v5) did not converge: each of four rounds moved
over 50 gates, because the nets with a free load lie far from the gates and
the wire to them cost what the move gained, so the script was dropped.

Neither stage predicts the routed tree. route2's tree read 0.642 ns of skew
after the tree and 0.868 ns after global routing, and 0.778 ns once routed
and extracted, with the latest register at 2.812, 3.116 and 2.709 ns.

3 Outcome
=========

No tree setting met 0.6 ns of skew at either stage, so the stock settings
stay. The flow keeps two changes that the trials showed to work: roots over
eight loads are split (two roots of 16, and one of lclk2), and the SRAM
clock pins are hung for a lead at both corners and then slowed step by step.
On place7's tree that put 9 of the 16 pins within 0.21 to 0.49 ns at both
corners, 6 more led by 0.49 to 0.56 ns at the slow corner, and one led by
0.20 ns. A second clock net repair after the pins were hung stopped the step
with EST-0104 in both trials that had it, and was dropped. The skew of core_clk stays open with these figures.
