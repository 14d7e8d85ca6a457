..
   ============================================================================
    signoff1.rst    First full sign-off of the routed block
   ============================================================================

#################################################
signoff1: first full sign-off of the routed block
#################################################

``signoff run signoff/prescott.toml -D work=pd --out build/pd/signoff -j 8``
judged the routed database of route1 before its ECO (kept as
6_0_routed.*), with the synthesized netlist of place3. Once the ECO was
installed, ``signoff run ... --only slack,electrical,clocks,routing,antenna,placement
--out build/pd/signoff_eco -j 4`` judged the database that 6_final.* now
holds. Both read the committed SDC, which had gained a data slew limit of
1 ns after place3.

1 Verdict
=========

The full run took 99 minutes and ended SIGNOFF FAIL: 24 checks passed, and
gatesim, rtl, slack, clocks, electrical and record failed (frozen, rebuilt,
levels and faults had nothing to judge). Among the passes are bench,
coverage, mutants, equiv, crossings, structure, sdc, constrained,
exceptions, placement, macros, grid, antenna, routing (no router violation),
power (28.6 mW), ir (0.15% drop), lvs and drc, whose decks took 5,930 s of
the run. The run after the ECO ended SIGNOFF FAIL on slack and electrical,
with clocks open.

2 Failing checks
================

=============  ===============================  ================================
Check          Before the ECO                   After the ECO
=============  ===============================  ================================
slack          setup -2.146 ns (93 endpoints),  setup -0.739 ns (5 endpoints),
               hold -0.044 ns (18, fast)        hold +0.041 ns
electrical     2,857 pins over 1 ns slew,       2,752 pins over 1 ns slew,
               2 over 300 fF, 2 roots at        the rest unchanged
               fanout 16, 18 scan ports
               without a buffer
clocks         slew 251 ps at typical on 12     unchanged
               clock pins (limit 150 ps)
gatesim        ready, linkreset and resets      not run
               fail on both netlists
rtl            3,516 of 9,026 registers differ  not run
record         runs/signoff.csv has no row      not run
=============  ===============================  ================================

Excerpts from the full run::

    FAIL  slack        32 of 39 items passed, 935 s
            fail setup/func/slow_1p08V_125C: -2.1458 ns (at least 0), u_state.previous_present[0]$_DFF_PN0_/Q to g_term[2].u_term.hit$_DFF_PN0_/D; 93 of 18690 endpoints miss, by 49.8 ns in all
            fail hold/func/fast_1p32V_m40C: -0.044295 ns (at least 0), g_term[3].u_term.g_word[0].word[3]$_DFF_PN0_/Q to g_term[0].u_term.g_word[10].word[3]$_DFF_PN0_/SCD; 18 of 18516 endpoints miss, by 0.261 ns in all
    FAIL  gatesim      18 of 24 items passed, 2525 s
            fail final/test=ready: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 91.513 us: linkN_pause is 0000 at 384 records
    FAIL  rtl          5 of 6 items passed, 2794 s
            fail registers: 3516 of 9026 registers' next states differ from the RTL

And from the run after the ECO::

    FAIL  slack        38 of 42 items passed, 754 s
            fail setup/func/slow_1p08V_125C: -0.73866 ns (at least 0), u_state.previous_present[3]$_DFF_PN0_/Q to g_term[1].u_term.hit$_DFF_PN0_/D; 5 of 18690 endpoints miss, by 1.239 ns in all
    figures: ... setup_slack_ns=-0.73866 hold_slack_ns=0.040777

3 Clock figures
===============

Sign-off's clock figures at the slow corner are below. The ECO changed
none of them by more than 1 ps.

=======================  ===========
Figure                   Value
=======================  ===========
core_clk mean arrival    2.303 ns
lclk0..3 mean arrival    1.114 to 1.181 ns
reg_clk mean arrival     1.165 ns
Clock skew               0.720 ns
Port skew                0.326 ns
Clock pin slew (typ)     251 ps
=======================  ===========

4 Causes
========

- The setup misses are the pattern term hit paths from the state vector,
  which cross the logic region on single-strength inverters (0.23 pF at
  1.17 ns slew), and the clock gate enables of the terms.
- The slew misses follow from the 1 ns limit, which the placement of place3
  did not see, so its repair left long nets on weak drivers.
- The two fanout misses are roots that the tree builder made for the gated
  clocks of u_match and u_sequencer, each driving 16 buffers.
- gatesim and rtl judge the place3 netlist against the RTL of 0cd5fec and
  later, so they will pass only with a placement of the frozen RTL.
- 18 scan ports reach flip-flops, delay cells or logic directly, as the
  chains were stitched, and port_buffers wants a buffer at each.
- runs/signoff.csv holds no row yet, and ``--record`` belongs to a run that
  passes.

Every miss has its row in signoff/pending.
