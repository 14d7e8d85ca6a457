..
   ============================================================================
    eco11.rst    The scripted second ECO round on release 1.0's layout
   ============================================================================

###########################################################
eco11: the second ECO round of make signoff, on signoff5
###########################################################

Commit 1ee3d08 makes a second ECO round a stage of ``make signoff``: sign-off
extracts the first round's database into a folder of its own, and
flow/eco.tcl runs again with ECO_ROUND=2, which chooses the cells of the
SRAM clock buffers on that extraction and moves no feed and no register
clock pin. eco11 ran that round alone, before the first full run of the new
flow, on signoff5's layout (the first round's result of release 1.0, eco9),
with the extraction that signoff5's sign-off run wrote of it, in a build
folder of its own, with 4 threads (26 minutes, then the flow's final
report)::

    ECO_ROUND=2 ECO_SPEF=<signoff5>/signoff/parasitics make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=eco2 run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
    make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=eco2 do-6_report

It wrote ``ECO: round 2`` and ``ECO: 0 register clock pins moved``, chose
the same cells as trial eco10, made one slew driver stronger, routed 22 nets
again with 0 violations and found 0 antenna violations.

The table below comes from scripts/sram_leads.py on signoff5's first-round
log (eco9), eco11's log and the own clock report on both databases. Slow
and fast leads are in ns; a star marks a lead outside 0.2 to 0.5 ns.

========================  =====  ====================  =====  =================  =================  ====================  =================  =================
SRAM                      Pin    Round 1 cell          Feed   R1 predicted       R1 measured        Round 2 cell          R2 predicted       R2 measured
========================  =====  ====================  =====  =================  =================  ====================  =================  =================
u_ram_channels0.u_sram    A_CLK  sg13g2_buf_4          moved  0.477 / 0.204      0.449 / 0.198 *    sg13g2_buf_1          0.476 / 0.208      0.477 / 0.211
u_ram_channels0.u_sram    B_CLK  sg13g2_dlygate4sd1_1  kept   0.471 / 0.229      0.461 / 0.229      sg13g2_dlygate4sd1_1  0.469 / 0.227      0.461 / 0.229
u_ram_channels1.u_sram    A_CLK  sg13g2_buf_4          moved  0.481 / 0.216      0.446 / 0.209      sg13g2_buf_1          0.476 / 0.219      0.473 / 0.222
u_ram_channels1.u_sram    B_CLK  sg13g2_dlygate4sd1_1  kept   0.476 / 0.206      0.465 / 0.208      sg13g2_dlygate4sd1_1  0.474 / 0.205      0.465 / 0.208
u_ram_channels2.u_sram    A_CLK  sg13g2_buf_4          kept   0.491 / 0.220      0.482 / 0.223      sg13g2_buf_4          0.490 / 0.220      0.481 / 0.223
u_ram_channels2.u_sram    B_CLK  sg13g2_dlygate4sd1_1  kept   0.449 / 0.207      0.442 / 0.212      sg13g2_dlygate4sd1_1  0.452 / 0.208      0.442 / 0.212
u_ram_channels3.u_sram    A_CLK  sg13g2_dlygate4sd1_1  kept   0.485 / 0.218      0.481 / 0.221      sg13g2_dlygate4sd1_1  0.487 / 0.219      0.481 / 0.221
u_ram_channels3.u_sram    B_CLK  sg13g2_buf_16         moved  0.476 / 0.219      0.445 / 0.202      sg13g2_buf_1          0.451 / 0.206      0.448 / 0.213
u_ram_time0.u_sram        A_CLK  sg13g2_buf_2          moved  0.494 / 0.210      0.468 / 0.206      sg13g2_buf_1          0.475 / 0.207      0.474 / 0.209
u_ram_time0.u_sram        B_CLK  sg13g2_dlygate4sd1_1  kept   0.443 / 0.210      0.436 / 0.210      sg13g2_dlygate4sd1_1  0.443 / 0.208      0.436 / 0.210
u_ram_time1.u_sram        A_CLK  sg13g2_buf_4          moved  0.486 / 0.219      0.448 / 0.211      sg13g2_buf_1          0.477 / 0.220      0.475 / 0.223
u_ram_time1.u_sram        B_CLK  sg13g2_dlygate4sd1_1  kept   0.478 / 0.211      0.466 / 0.215      sg13g2_dlygate4sd1_1  0.476 / 0.211      0.466 / 0.214
u_ram_time2.u_sram        A_CLK  sg13g2_buf_4          kept   0.490 / 0.220      0.481 / 0.223      sg13g2_buf_4          0.488 / 0.219      0.480 / 0.222
u_ram_time2.u_sram        B_CLK  sg13g2_dlygate4sd1_1  kept   0.478 / 0.235      0.489 / 0.247      sg13g2_dlygate4sd1_1  0.497 / 0.240      0.486 / 0.246
u_ram_time3.u_sram        A_CLK  sg13g2_dlygate4sd1_1  kept   0.483 / 0.217      0.479 / 0.220      sg13g2_dlygate4sd1_1  0.485 / 0.217      0.479 / 0.220
u_ram_time3.u_sram        B_CLK  sg13g2_dlygate4sd1_1  kept   0.500 / 0.235      0.529 * / 0.258    sg13g2_dlygate4sd2_1  0.456 / 0.207      0.441 / 0.214
========================  =====  ====================  =====  =================  =================  ====================  =================  =================

Measured leads outside the window: 2 of 32 after round 1, 0 of 32 after
round 2. Round 2 moved 0 feeds.

Where round 1 moved a buffer to a new feed, its prediction was 26 to 38 ps
too high at the slow corner, although it already cut 0.05 ps per um of the
new wire: the new wire and the buffer's new input slew are not in the
extraction that it read. u_ram_time3's B_CLK kept its feed and was still 29
ps off, since the buffer that moved onto its tree net (u_ram_channels3's
B_CLK buffer, 459 um away) slowed that net's other loads, among them the
flip-flops that the pin is compared with. Round 2 reads an extraction that
holds all of these wires, and its predictions lie within 15 ps of the
measured leads; the rest of the difference is that the clock report reads
the flow's extraction of the final database and the ECO sign-off's
extraction of the database before its own changes.

eco11 is a trial on release 1.0's layout and not a layout of record. The
full sign-off was not run on it. The full flow with the spare cells and both
rounds is run signoff6.
