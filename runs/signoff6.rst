..
   ============================================================================
    signoff6.rst    make signoff with spare cells and two ECO rounds
   ============================================================================

###################################################################
signoff6: make signoff from a clean checkout, with spare cells
###################################################################

A fresh clone of commit 1ee3d08, with an empty build folder, an empty HOME
and the locked limits beside it, ran ``make signoff NUM_CORES=8`` from 19:28
to 23:58 (4 hours 30 minutes; trials ran beside it from 21:37 on). Nothing
was pulled into the clone. Commit 1ee3d08 adds the spare cell stage
(specification, section 4.6) and the second ECO round to the flow of
release 1.0. The run ended SIGNOFF FAIL on two checks, grid and ir, because
1,400 spare cells were left off the supply nets (section 3). make exited
with code 2. The run is not a release; release 1.0 (run signoff5) stays the
release, and runs/signoff.csv stays signoff5's.

1 Stages
========

Slack is at sign-off's parasitic corners with scan_en and test_mode at 0:
from scripts/stage_timing.tcl on copies of the stage databases before
routing, and from the flow's final report after it.

==================  ========  ==============  ==============  ==================
Stage               Time      Setup, slow     Hold, fast      Other
==================  ========  ==============  ==============  ==================
Synthesis           0:44      ..              ..              ..
Floorplan           1:48      ..              ..              ..
Placement           16:10     +0.453          ..              140 spare clusters
Clock tree          10:47     +0.474          +0.048          ..
Global route        11:22     +0.310          -0.132          0 overflow
Detailed route      57:57     -0.15           -0.05           0 violations
Final report        8:04      ..              ..              ..
Extraction          3:36      ..              ..              ..
ECO round 1         34:00     +0.20           +0.03           0 violations,
                                                              0 antenna
Report, GDS         11:30     ..              ..              ..
Extraction          4:26      ..              ..              ..
ECO round 2         23:00     +0.20           +0.05           0 violations,
                                                              0 antenna
Report, GDS         7:30      ..              ..              ..
Sign-off            77:00     ..              ..              ..
==================  ========  ==============  ==============  ==================

The spares cost no setup before routing: placement equals release 1.0's
(+0.453 ns), and the tree and global route read 0.055 and 0.134 ns better
than signoff5's. At global route the worst SRAM read path (u_ram_time0 to
u_reader0.capture_time[15]) had +0.310 ns against signoff5's +0.185 ns, and
no SRAM's read path had less. Global routing used 45.91% of
Metal2, 36.59% of Metal3, 29.86% of Metal4 and 9.72% of Metal5, with no
overflow. The routed database (route7) read -0.15 ns of setup in the flow's
final report, against +0.09 ns in signoff5, and the first ECO round (eco12)
repaired it.

2 ECO rounds
============

The first round (eco12) moved 8 register clock pins, made 81 slew drivers
stronger, inserted 15 slew buffers and routed 642 nets again. It predicted
three SRAM clock pins outside the window: u_ram_channels0's B_CLK (0.247 ns
slow, 0.149 ns fast), u_ram_channels1's A_CLK (0.501 ns slow) and
u_ram_time0's B_CLK (0.196 ns fast). The second round (eco13) read sign-off's
extraction of the first round's database, moved no feed and no register
clock pin, chose new cells for 6 SRAM clock buffers, made 4 slew drivers
stronger and routed 39 nets again. runs/sram_leads.rst gives every pin's
predicted and measured lead for both rounds: after round 1, 3 of 32 leads
were outside the window, and after round 2, 2 of 32.

3 Sign-off
==========

``signoff run signoff/prescott.toml -D work=orfs --record -j 8`` took 77
minutes, 71 of them in drc, and ended::

    FAIL  grid         6 of 7 items passed, 179 s
            fail pins: 2800 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_logic_c5_r14_buf/VDD, ...
    ERROR ir           0 of 1 items passed, 1213 s
            error run: the current of spare_logic_c5_r14_buf, spare_logic_c5_r14_a21o, spare_logic_c5_r14_mux2 and 1397 more cannot be counted, since their supply pins are on no supply net
    PASS  drc          3 of 3 items passed, 4254 s
    SIGNOFF FAIL prescott (not signed off): 27 passed; failed: grid, ir; not applicable: frozen, rebuilt, levels, faults, record

The spare gates and tie cells are dont_touch, and global_connect, which
the later stages run to join new cells to VDD and VSS, skips a dont_touch
cell (OpenROAD warns ODB-0383). Only the 140 spare flip-flops, which are not
dont_touch, were joined. In the layout every spare sits on the rows'
followpins, and LVS passed. Commit 0803cc6 joins each spare's supply pins
when the stage script makes it, and the spare check now checks them; on
signoff6's database the check fails with 2,800 of 3,080 supply pins off
VDD and VSS.

Every other check passed: lock, design, size, structure, placement,
coverage, antenna, equiv, crossings, bench (20 of 20), parasitics,
electrical, corners, slack, macros, exceptions, clocks, constrained, sdc,
routing, rtl, power, gatesim, lvs, mutants, drc (with the kit's extra rules)
and goals. The main figures:

==================================  ==================================
Figure                              Value
==================================  ==================================
Setup WNS, func, slow               +0.204 ns
Setup WNS, shift, slow              +3.174 ns
Hold WNS, func, fast                +0.049 ns (slow +0.112, typ +0.075)
Hold WNS, shift, fast               +0.048 ns
Clock skew (sign-off)               0.739 ns
Port skew                           0.244 ns
Worst clock slew, typical           135.0 ps
Power, workload                     31.61 mW (clock network 19.11 mW)
DRC and router violations           0 and 0
Placed cells, cell area             51,499; 1,130,591 um2
Wire length, vias                   4.656 m; 397,636
Lines, branches, mutants            100%, 100%, 100% (control 100%)
Merge rate                          120.005 Mrecords/s
==================================  ==================================

--record wrote these figures to the clone's runs/signoff.csv. They were
not committed, since the run failed.

4 Own checks
============

==================  =======  ================================================
Check               Result   Figures
==================  =======  ================================================
Utilization         PASS     53.11% of the core at the floorplan
Four-state          PASS     RTL and final netlist
Scan shift          PASS     13 chains, all 9,170 scan registers on a chain;
                             140 spare flip-flops with their clock tied, on
                             no chain
Clock report        FAIL     core_clk insertion 2.742 ns and skew 0.727 ns at
                             the slow corner; SRAM leads 15 of 16 at each
                             corner
Lanes               PASS     68 lanes at slow and fast
Spares              PASS     140 clusters, 1,120 spare cells, worst distance
                             105.4 um (this version of the check had no
                             supply item)
==================  =======  ================================================

The SRAM leads outside the window are u_ram_channels2's B_CLK, 0.502 ns at
the slow corner, and u_ram_channels0's B_CLK, 0.152 ns at the fast one.
core_clk reads 2.015 to 2.742 ns at the slow corner (0.910 to 1.383 ns at
the fast one, skew 0.473 ns, which passes). The routed database before the
ECO already read 2.017 to 2.711 ns and 0.694 ns of skew, so the tree built
on the placement with spares is longer and wider than release 1.0's (2.053
to 2.601 ns, 0.548 ns); the cause was not traced in this run.

5 Outcome
=========

The spare stage and the second ECO round ran as one make signoff from a
clean checkout. The spares cost no timing before routing, but their supply
pins were left unjoined, which fails grid and ir; the fix (commit 0803cc6)
was checked on the placed database (placement unchanged, +0.453 ns, all
3,080 supply pins on VDD and VSS) and not yet in a full run. Two SRAM leads
stay outside their window, and core_clk's insertion and skew now miss their
own limits. Record eco14 tried feeds up to 900 um for the leads, the third
attempt on this layout. Views and the lane table were not rebuilt from this
run, and no release run was made.

6 Trial fix6
============

fix6 took signoff6's final database, joined the 2,800 supply pins of the
spare gates and ties to VDD and VSS (a 20-line odb script, not committed;
the same joins that commit 0803cc6 makes in the stage script), kept the GDS,
netlist and constraints, and ran the full sign-off on it from the project
checkout, with the locked limits compared (``signoff run
signoff/prescott.toml -D work=fix6 -D variant=eco3 -j 6`` at commit 0803cc6, 67 minutes). It
ended::

    PASS  grid         7 of 7 items passed, 624 s
    PASS  ir           2 of 2 items passed, 1528 s
    PASS  drc          3 of 3 items passed, 3816 s
    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 1.1306e+06, recorded as 1.1076e+06 (within 2.22e+04)
            fail excepted_endpoints: 12114, recorded as 12116 (within 0.02)
    SIGNOFF FAIL prescott (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but record passed. record compares with runs/signoff.csv,
which holds release 1.0's figures: the spares add 2.1% of cell area, and
two fewer endpoints are excepted. A make signoff with --record writes the
new figures. fix6 is a trial on a patched database and not a layout of
record.
