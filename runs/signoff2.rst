..
   ============================================================================
    signoff2.rst    Full sign-off of the frozen RTL's layout
   ============================================================================

##################################################
signoff2: full sign-off of the frozen RTL
##################################################

``signoff run signoff/prescott.toml --out build/orfs/signoff -j 8`` judged
route2, the routed layout of the frozen RTL, before any routed ECO, with the
synthesized netlist of place6. Both modes and the slow, typical and fast
corners were run.

1 Results
=========

The checks below passed: lock, design, size, structure, placement, bench,
coverage, antenna, equiv, crossings, grid, macros, parasitics, corners,
power, exceptions, constrained, sdc, routing, rtl, lvs, ir (0.15% static
drop), mutants, drc and goals. frozen, rebuilt, levels and faults had nothing
to judge. The failing
checks and their worst items are these::

    FAIL  electrical   6 of 19 items passed, 767 s
            fail slew/func/slow_1p08V_125C: 635 pins over; worst g_term[5].u_term.g_word[5].u_gate.u_cell/SCE 2.178 ns (at most 1)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_term[4].u_term.word_write[2]$_DFF_PN0_/Q 300.6 fF (at most 300)
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_match.output_clock/X 16 (at most 8)
    FAIL  slack        32 of 39 items passed, 802 s
            fail setup/func/slow_1p08V_125C: -1.3313 ns (at least 0), u_state.previous_present[1]$_DFF_PN0_/Q to g_term[8].u_term.hit$_DFF_PN0_/D; 10 of 18921 endpoints miss, by 5.634 ns in all
            fail hold/func/fast_1p32V_m40C: -0.10708 ns (at least 0), u_registers.record_count[27]$_DFF_PN0_/Q to g_term[1].u_term.g_word[3].word[6]$_DFF_PN0_/SCD; 29 of 18748 endpoints miss, by 0.5704 ns in all
    FAIL  clocks       38 of 40 items passed, 1448 s
            fail slew/func/typ_1p20V_25C: 233.53 ps (at most 150), u_reader3.issue_pointer[1]$_DFF_PN0_/CLK; 4 of 9138 pins over
    FAIL  gatesim      22 of 24 items passed, 2210 s
            fail synth/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 100.415 us: link1_pause is 1 three edges after core_rst_n in test mode

Every failing item has its row in signoff/pending.

2 Causes
========

- The setup misses are the term hit paths. Each valid bit of the previous
  vector reaches 128 compare bits in each of the nine terms, and the routed
  buffer tree of that fanout takes about 1.3 ns more than the period allows.
- The hold misses at the fast corner lie on scan data pins (SCD) of term
  word registers, which hold repair at the clock tree did not reach after
  routing. One hold miss at the slow corner is an SRAM address whose clock
  leads its flip-flops by only 0.084 ns.
- The slew misses follow the scan enable tree to the clock gates of the term
  words. The two fanout misses are roots that the tree builder made for the
  gated clocks of the match queue and the sequencer.
- The gate-level runs fail only in the test-mode section of run resets, on
  both netlists. The rtl and equiv checks find the netlists equal to the
  RTL, so the difference lies in simulation of the reset bypass or in the
  bench's timing of the release, and has not been found.

3 Not judged here
=================

The routed ECO of ``make eco``, which repairs setup and hold against the
parasitics of this run, is not part of this run.

4 Verdict
=========

The run took 89 minutes, 5,310 s of them in drc, and ended SIGNOFF FAIL:
25 checks passed, and gatesim, slack, clocks, electrical and record failed
(frozen, rebuilt, levels and faults had nothing to judge). drc passed with no
violation, and goals passed with the merge rate. electrical also failed
port_buffers, on 14 scan ports that meet logic with no buffer. record wants
a row in runs/signoff.csv, which is written by a run with ``--record``.

The run's main figures are these.

===========================  =============
Figure                       Value
===========================  =============
Setup slack, worst (ns)      -1.331
Hold slack, worst (ns)       -0.107
Clock latency (ns)           2.219
Clock skew (ns)              0.787
Port skew (ns)               0.345
Clock slew (ps)              233.5
Power (mW)                   30.8
Static IR drop               0.15%
DRC violations               0
Placed cells                 50,461
===========================  =============
