..
   ============================================================================
    eco14.rst    Distant feeds for the SRAM clock leads of signoff6
   ============================================================================

###############################################################
eco14: the ECO with a longer feed reach, on signoff6's layout
###############################################################

In run signoff6 the first ECO round found no feed within its reach of
500 um that brings u_ram_channels0's B_CLK inside 0.2 to 0.5 ns at both
corners, and refused to move u_ram_channels1's A_CLK to a feed 270 um away
that predicted a margin of +8 ps, since a move must gain 10 ps over the
pin's present margin (-1 ps). A probe on signoff6's routed database and its
extraction listed, for u_ram_channels0's B_CLK, the 42 flip-flops at its
pins at 2.267 to 2.642 ns (mean 2.469 ns) at the slow corner and the pin at
2.260 ns: no cell on its feed leads by more than 0.247 ns at the slow corner
and 0.149 ns at the fast one. Only tree nets 725 um and more away, at the
second level of the core_clk tree, predicted both leads inside.

eco14 tried those feeds. It ran flow/eco.tcl of commit 1ee3d08 with two
changes, a reach of 900 um and a move accepted whenever it brings a pin
from outside the window to inside, on signoff6's routed database with its
extraction, then sign-off's extraction of the result and the second round,
as make signoff does, in a build folder of its own with 4 threads, beside
signoff6's own run (round 1 51 minutes, round 2 50 minutes). The changed
script was not committed.

Round 1 predicted all 32 leads inside. It moved u_ram_channels0's B_CLK
buffer to ``clknet_2_2_1_core_clk_regs`` (725 um) and u_ram_time0's to
``clknet_1_1_1_core_clk_regs`` (854 um), among 10 feed moves. The table
comes from scripts/sram_leads.py on both rounds' logs and the own clock
report on both databases (slow / fast, ns; a star marks a lead outside the
window):

========================  =====  ====================  =====  =================  =================  ====================  =================  =================
SRAM                      Pin    Round 1 cell          Feed   R1 predicted       R1 measured        Round 2 cell          R2 predicted       R2 measured
========================  =====  ====================  =====  =================  =================  ====================  =================  =================
u_ram_channels0.u_sram    A_CLK  sg13g2_buf_4          moved  0.481 / 0.206      0.455 / 0.201      sg13g2_buf_1          0.486 / 0.210      0.482 / 0.214
u_ram_channels0.u_sram    B_CLK  sg13g2_buf_4          moved  0.464 / 0.254      0.334 / 0.142 *    sg13g2_buf_1          0.375 / 0.177 *    0.379 / 0.173 *
u_ram_channels1.u_sram    A_CLK  sg13g2_buf_4          moved  0.479 / 0.208      0.437 / 0.197 *    sg13g2_buf_1          0.464 / 0.207      0.462 / 0.209
u_ram_channels1.u_sram    B_CLK  sg13g2_dlygate4sd1_1  kept   0.488 / 0.213      0.474 / 0.218      sg13g2_dlygate4sd1_1  0.486 / 0.213      0.479 / 0.219
u_ram_channels2.u_sram    A_CLK  sg13g2_buf_4          moved  0.488 / 0.217      0.450 / 0.209      sg13g2_buf_1          0.481 / 0.219      0.476 / 0.220
u_ram_channels2.u_sram    B_CLK  sg13g2_dlygate4sd2_1  kept   0.497 / 0.237      0.535 * / 0.278    sg13g2_dlygate4sd2_1  0.552 * / 0.269    0.528 * / 0.275
u_ram_channels3.u_sram    A_CLK  sg13g2_dlygate4sd1_1  kept   0.496 / 0.222      0.489 / 0.225      sg13g2_dlygate4sd1_1  0.496 / 0.222      0.489 / 0.225
u_ram_channels3.u_sram    B_CLK  sg13g2_dlygate4sd2_1  moved  0.464 / 0.234      0.398 / 0.193 *    sg13g2_dlygate4sd1_1  0.496 / 0.230      0.482 / 0.235
u_ram_time0.u_sram        A_CLK  sg13g2_buf_4          moved  0.478 / 0.203      0.451 / 0.198 *    sg13g2_buf_1          0.484 / 0.208      0.480 / 0.211
u_ram_time0.u_sram        B_CLK  sg13g2_dlygate4sd3_1  moved  0.401 / 0.215      0.261 / 0.128 *    sg13g2_dlygate4sd3_1  0.275 / 0.123 *    0.249 / 0.121 *
u_ram_time1.u_sram        A_CLK  sg13g2_buf_4          moved  0.480 / 0.209      0.438 / 0.198 *    sg13g2_buf_1          0.469 / 0.210      0.467 / 0.212
u_ram_time1.u_sram        B_CLK  sg13g2_dlygate4sd1_1  kept   0.498 / 0.219      0.472 / 0.217      sg13g2_dlygate4sd1_1  0.484 / 0.212      0.476 / 0.219
u_ram_time2.u_sram        A_CLK  sg13g2_buf_4          moved  0.485 / 0.214      0.450 / 0.208      sg13g2_buf_1          0.479 / 0.218      0.476 / 0.219
u_ram_time2.u_sram        B_CLK  sg13g2_dlygate4sd2_1  kept   0.452 / 0.213      0.466 / 0.238      sg13g2_dlygate4sd2_1  0.477 / 0.231      0.461 / 0.236
u_ram_time3.u_sram        A_CLK  sg13g2_dlygate4sd1_1  kept   0.490 / 0.220      0.484 / 0.223      sg13g2_dlygate4sd1_1  0.490 / 0.220      0.484 / 0.223
u_ram_time3.u_sram        B_CLK  sg13g2_dlygate4sd2_1  kept   0.444 / 0.207      0.414 / 0.201      sg13g2_dlygate4sd2_1  0.427 / 0.195 *    0.414 / 0.201
========================  =====  ====================  =====  =================  =================  ====================  =================  =================

Measured leads outside the window: 7 of 32 after round 1, 3 of 32 after
round 2. Round 2 moved 0 feeds.

The two distant feeds came out 130 and 140 ps short of their prediction at
the slow corner, and round 2, with the cells alone, could not bring
u_ram_channels0's and u_ram_time0's B_CLK back. The 700 to 850 um wires also
loaded nets near the root of the core_clk tree, so every flip-flop behind
them came later: the own clock report gave core_clk insertion up to 2.752 ns
and 0.716 ns of skew at the slow corner, against 2.601 and 0.548 ns in
signoff6, both over their limits of 2.7 and 0.6 ns. After round 2 the
flow's final report read setup +0.20 ns and hold +0.05 ns.

eco14 is the third attempt on signoff6's layout, after its first round
(reach 500 um) and its second round (cells only); all three are in
runs/sram_leads.rst and this record. What limits it: the B_CLK pins of
u_ram_channels0 and u_ram_time0 serve flip-flops that sit late on the
core_clk tree, so the pin must be clocked before almost any register of the
block, and only nets near the root, far from the SRAM, are that early; a
long feed from them costs more than its estimate and slows the whole tree.
The leads need a branch of their own at the clock tree stage, such as the
plan's placed trunk with a branch into each pair channel, rather than a
feed chosen in the ECO.
