..
   ============================================================================
    correlation1.rst    Flow and sign-off timing of route2 compared
   ============================================================================

##################################################
correlation1: flow and sign-off timing of route2
##################################################

The routed database of route2 (6_final.odb) was timed in own OpenROAD
sessions, changing one factor at a time between the flow's final report and
sign-off's timing step of signoff2. One chain started from the flow's final
report and one from a copy of sign-off's own script and command line, which
reproduced every slack of signoff2 at the slow and fast corners exactly.
Setup is the func mode at the slow corner on
``g_term[8].u_term.hit`` from ``u_state.previous_present[1]``, and hold is
the fast corner on the scan data pin of
``g_term[1].u_term.g_word[3].word[6]``. The worst of the nine term hit
endpoints and of the ten worst hold pins of signoff2 was the same in every
session on this database.

1 Factors
=========

The table below changes one factor in each row, starting from the flow's
final report. The steps add up to sign-off's figures.

==============================================  =================  =================
Factor changed                                  Setup (ns)         Hold (ns)
==============================================  =================  =================
Flow's final report (both corners, one SPEF)    -0.719             -0.125
Each corner reads its own SPEF                  -0.719 (0)         -0.131 (-0.007)
Sign-off's SDC, read again in the func mode     -0.719 (0)         -0.131 (0)
Sign-off's analysis settings                    -0.719 (0)         -0.131 (0)
Sign-off's capacitance at each corner           -1.331 (-0.612)    -0.107 (+0.024)
Sign-off, signoff2                              -1.331             -0.107
==============================================  =================  =================

The chain from sign-off's script gave the same steps in reverse. With the
flow's SPEF in place of sign-off's, its worst setup and hold were those of
the flow's one-corner sessions. The flow's SDC then moved 347 port endpoints
at the slow corner and 339 at the fast corner, none of them near the worst,
and the analysis settings (on-chip variation, recovery, removal and clock
gating checks) moved none.

Sign-off's parasitics are the flow's own extraction. Both run OpenRCX with
the same rules on the same database, and the bodies of the two SPEF files
are identical. Sign-off only scales the capacitance unit of each corner::

    6_final.spef (flow)                   *C_UNIT 1 PF
    slow_1p08V_125C.spef (sign-off)       *C_UNIT 1.12 PF
    fast_1p32V_m40C.spef (sign-off)       *C_UNIT 0.88 PF

The other factors were found equal. Both read the platform's standard-cell
Liberty, the kit's SRAM views (``fast_1p32V_m55C`` at the fast corner), the
same 5% early and late derates on cells and nets, and propagated clocks with
the same uncertainty (0.25 ns setup and 0.05 ns hold on core_clk). The
derates are worth 0.585 ns of setup and 0.087 ns of hold on these paths, at
both ends alike.

2 Worst setup path
==================

The 12% more capacitance costs the worst path 0.612 ns, nearly all of it on
the data path through the slow four-input gates of the term compare. The
table below splits it.

=======================  ==============  ==============  ==============
Part                     Flow (ns)       Sign-off (ns)   Change (ns)
=======================  ==============  ==============  ==============
Launch clock latency     2.198           2.270           +0.072
Data path                8.061           8.634           +0.574
Capture clock latency    1.851           1.897           +0.046
Reconvergence credit     0.032           0.034           +0.002
Setup time               0.427           0.441           +0.014
Slack                    -0.719          -1.331          -0.612
=======================  ==============  ==============  ==============

These lines are from the flow's final report and from sign-off's report::

    1    0.05    1.30    1.22    7.80 ^ _53315_/Y (sg13g2_nor4_1)
    1    0.03    0.74    1.01    8.82 v _53369_/Y (sg13g2_nand4_1)
                                -0.72   slack (VIOLATED)

    1   54.0087    1.4433    1.3546    8.2758 ^ _53315_/Y (sg13g2_nor4_1)
    1   34.0381    0.8235    1.1165    9.3923 v _53369_/Y (sg13g2_nand4_1)
                                      -1.3313   slack (VIOLATED)

At the fast corner the lower capacitance speeds the capture clock (57 ps)
more than the data (31 ps), which gains 24 ps of hold. The 7 ps between one
SPEF for both corners and one for each lies in the fast corner's clock
arrivals, which came out 23 to 34 ps earlier with one SPEF read for both.

3 Figures in the run records
============================

The setup and hold figures that place6, route2 and eco2 give as the flow's
own are not those of the flow's final report. They are reproduced by one
corner a session with the kit's copy of the standard-cell Liberty (revision
0.1.4), which the own timing scripts read. The flow and sign-off read the
platform's copy (revision 0.1.3), whose delay tables differ. The table below
gives the recorded figures beside both. The routed figures with the
platform's Liberty are those of the final reports, and the placed one is
from a session on 3_place.odb with the placement estimate.

==============================  ==========  ==================  ==================
Figure                          Record      Platform Liberty    Kit Liberty
==============================  ==========  ==================  ==================
place6 setup, slow (ns)         +0.326      +0.5554             +0.3256
route2 setup, slow (ns)         -0.841      -0.7194             -0.8414
route2 hold, fast (ns)          -0.168      -0.1246             -0.1677
route2 hold, slow (ns)          -0.110      -0.0812             -0.1096
eco2 setup, slow (ns)           +0.225      +0.3431             +0.2251
eco2 hold, slow (ns)            +0.076      +0.1207             +0.0761
eco2 hold, fast (ns)            +0.001      +0.0388             +0.0015
==============================  ==========  ==================  ==================

4 Routed ECO
============

The ECO of eco2 read sign-off's SPEF for each corner, and its first report
gave -1.33 ns and -0.11 ns, as sign-off did. Its repair resized 22 cells and
added 160 ``sg13g2_dlygate4sd3_1``, and it ended believing +0.025 ns of setup
and +0.050 ns of hold. The database it wrote was then timed with its own
extraction at nominal capacitance (as its final report did) and at sign-off's
corners. The table below gives the three views.

==============================  ==============  ==============  ==============
Figure                          Repair's view   Final report    Sign-off's
                                                                corners
==============================  ==============  ==============  ==============
Setup, slow (ns)                +0.025          +0.343          -0.156
Hold, fast (ns)                 +0.050          +0.039          +0.033
==============================  ==============  ==============  ==============

The final report overstated setup by 0.50 ns, and sign-off can be expected to
find about -0.156 ns on ``g_term[8]``. The repair itself saw 0.18 ns more
than the routed result. The 22 resizes alone, timed on route2's wires at
sign-off's corners, give -0.052 ns on ``g_term[8]``, so about 0.10 ns of it
came from routing the touched nets again. The net from ``place16983`` to the
upsized ``_53315_`` grew from 72 fF to 96 fF at the slow corner. The rest
was not traced, and the ECO's eight pin swaps were not reproduced.

5 Setup by stage
================

The stage databases of route2 were timed the same way, with sign-off's SDC
at the slow corner and the parasitics that each stage has. Each database
holds that stage's repairs too. The table below gives the slack of the
``g_term[8]`` hit path at nominal capacitance and with 12% more.

======================  ========================  ==============  ==============
Database                Parasitics                Nominal (ns)    +12% (ns)
======================  ========================  ==============  ==============
3_place, ideal clocks   Placement estimate        +1.221          +0.824
4_cts                   Placement estimate        +0.062          -0.474
5_1_grt                 Global route estimate     -0.098          -0.648
5_route                 Extraction                -0.719          -1.331
======================  ========================  ==============  ==============

The path loses 1.16 ns when the clocks are built, since its launch clock,
behind the gate of ``u_state.previous_clock``, arrives 0.41 ns after its
capture clock and its data path grows by 0.79 ns. It loses 0.16 ns at
global routing and 0.62 ns from the global route estimate to the
extraction. Over 38,956 nets matched by name the extraction has 7% less
capacitance than the estimate, yet on this path two nets after
``place19881`` have 56% and 58% more (0.155 to 0.241 pF and 0.076 to
0.121 pF). A single scale on the platform's layer values cannot remove that
part.

6 Change that followed
======================

The final report now reads its extraction at sign-off's corners. A hook
after the stock report (POST_FINAL_REPORT_TCL, flow/final_timing.tcl)
writes a copy of 6_final.spef for each corner with the capacitance unit
scaled by PRESCOTT_CAP_SCALE (1.12 slow, 0.88 fast), reads each with
``read_spef -corner`` and reports the metrics again, and the ECO's final
report takes the same hook. The estimates of every stage scale the
platform's layer capacitance per corner with the same factors
(LAYER_PARASITICS_FILE, flow/layer_rc.tcl), so that the repairs after
placement, the clock tree and global routing see sign-off's corners. The
ECO's setup repair aims at ECO_SETUP_MARGIN (0.2 ns), which covers the
0.18 ns by which the routed result of eco2 fell short of its repair. Hold
keeps its margin of 0.05 ns, since the ECO lost 17 ps of it. The own timing
scripts now read the platform's Liberty.

The hook was run in the flow's final report step on a copy of route2's
6_1_fill.odb. It reported -1.331 ns of setup (TNS -5.63) and -0.107 ns of
hold, and its two SPEF copies equal sign-off's apart from the date. In a
session timed the same way, 48,840 of the 49,183 endpoints at the slow
corner and 48,836 at the fast corner agreed with sign-off within 0.5 ps.
The others are port paths, whose -reference_pin registers the flow fixed at
the clock tree. They differ by up to 0.14 ns, and by at most 32 ps
(optimistic) where sign-off's slack is under 0.3 ns. The flow's final
timing therefore needs no slack margin to agree with sign-off.

7 Not checked
=============

- The ECO margin comes from one round, and the ECO of the current commit
  also repairs slew and capacitance.
- The scaled layer values were not tried on route2's stages. They move the
  global route view of ``g_term[8]`` from -0.098 to -0.648 ns.
- The hook writes each figure of the metrics twice. Readers that keep the
  last value of a key get sign-off's corners.
- Only route2's database was timed here.
