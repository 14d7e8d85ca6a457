..
   ============================================================================
    runs.rst    Table of flow and sign-off runs
   ============================================================================

#############
Run table
#############

Each run below was made from the commit given, with 8 threads. Slack is at
the slow corner for setup and at the fast corner for hold, with scan_en and
test_mode at 0. Runs up to placement have ideal clocks and placement
parasitics. Two dots mark a figure that the stage does not give.

=========  ========  ======  =========  ========  =========  ========  ========  ========  =====  ===========
Run        Commit    Stage   core WNS   lclk WNS  reg WNS    TNS       Hold WNS  Overflow  DRC    Cell area
=========  ========  ======  =========  ========  =========  ========  ========  ========  =====  ===========
syn1       0bfd2b1   synth   ..         ..        ..         ..        ..        ..        ..     643,125
place1     bf16993   place   +0.277     +0.915    +9.26      0.00      -0.67     ..        ..     768,101
syn2       53b3f12   synth   ..         ..        ..         ..        ..        ..        ..     654,048
place2     53b3f12   place   -0.189     +0.915    +9.248     -0.48     -0.67     ..        ..     785,133
place3     2680419   place   +0.421     +0.914    +9.223     0.00      -0.66     ..        ..     825,456
place4     888acf7   place   +0.331     +0.911    +9.278     0.00      -0.68     ..        ..     ..
place5     69bcd60   place   -0.544     +0.910    +9.287     -1.33     -0.67     ..        ..     ..
place6     0af6dc9   place   +0.326     +0.908    +9.817     0.00      -0.68     ..        ..     833,425
route1     b66e425   route   -1.391     ..        ..         -14.6     -0.043    0         0      ..
signoff1   b66e425   full    -2.146     ..        ..         -49.8     -0.044    0         0      ..
route2     b66e425   route   -0.841     +1.963    +9.794     -2.27     -0.168    0         0      ..
signoff2   dd09ac9   full    -1.331     ..        ..         -5.63     -0.107    0         0      ..
eco2       dd09ac9   eco     +0.225     +1.963    +9.809     0.00      +0.001    ..        0      ..
function2  0053c6f   bench   ..         ..        ..         ..        ..        ..        ..     ..
place7     1e9b6ef   place   +0.487     ..        ..         0.00      ..        ..        ..     ..
route3     211c636   route   -0.20      ..        ..         ..        -0.03     0         0      ..
route4     3f7fc79   route   +0.091     ..        ..         0.00      -0.037    0         0      1,105,740
eco4       dbfcd19   eco     -0.615     ..        ..         -1.31     -0.213    ..        0      ..
signoff3   dbfcd19   full    -0.615     ..        ..         -1.31     -0.213    0         0      1,107,749
eco5       5731b7b   eco     +0.241     ..        ..         0.00      +0.004    ..        ..     ..
eco6       ..        eco     +0.241     ..        ..         0.00      +0.041    ..        0      ..
eco7       1ad6b58   eco     +0.241     ..        ..         0.00      +0.035    ..        0      ..
route5     025748b   route   ..         ..        ..         ..        ..        0         0      ..
eco8       2f78f7d   eco     +0.24      ..        ..         0.00      +0.05     ..        0      ..
signoff4   2f78f7d   full    ..         ..        ..         ..        ..        0         ..     ..
route6     391ff58   route   +0.09      ..        ..         0.00      -0.04     0         0      ..
eco9       391ff58   eco     +0.24      ..        ..         0.00      +0.05     ..        0      ..
signoff5   391ff58   full    +0.241     ..        ..         0.00      +0.035    0         0      1,107,622
release5   1c9c694   full    +0.241     ..        ..         0.00      +0.035    0         0      1,107,622
eco10      391ff58   eco     +0.241     ..        ..         0.00      +0.048    ..        0      ..
place8     1ee3d08   place   +0.453     ..        ..         0.00      -0.270    ..        ..     ..
eco11      1ee3d08   eco     +0.24      ..        ..         0.00      +0.05     ..        0      ..
route7     1ee3d08   route   -0.15      ..        ..         -0.15     -0.05     0         0      ..
eco12      1ee3d08   eco     +0.20      ..        ..         0.00      +0.03     ..        0      ..
eco13      1ee3d08   eco     +0.20      ..        ..         0.00      +0.05     ..        0      ..
signoff6   1ee3d08   full    +0.204     ..        ..         0.00      +0.048    0         0      1,130,591
eco14      1ee3d08   eco     +0.21      ..        ..         0.00      +0.05     ..        0      ..
fix6       0803cc6   full    +0.204     ..        ..         0.00      +0.048    0         0      1,130,591
route8     da62be4   route   -0.15      ..        ..         -0.15     ..        0         0      ..
eco15      da62be4   eco     +0.20      ..        ..         0.00      ..        ..        ..     ..
eco16      da62be4   eco     +0.20      ..        ..         0.00      ..        ..        ..     ..
signoff7   da62be4   full    +0.204     ..        ..         0.00      +0.048    0         0      1,130,590
clock2a    8c73b61   grt     +0.067     ..        ..         ..        +0.028    ..        ..     ..
clock2b    8c73b61   grt     +0.046     ..        ..         ..        +0.028    ..        ..     ..
clock2c    10b4705   route   +0.06      ..        ..         0.00      ..        0         0      ..
route9     8c73b61   route   +0.10      ..        ..         0.00      ..        0         0      ..
eco17      8c73b61   eco     +0.23      ..        ..         0.00      ..        ..        ..     ..
eco18      8c73b61   eco     +0.22      ..        ..         0.00      ..        ..        ..     ..
signoff8   8c73b61   full    +0.225     ..        ..         0.00      +0.043    0         0      1,130,240
route10    dde7940   route   +0.08      ..        ..         0.00      ..        0         0      ..
eco19      dde7940   eco     +0.27      ..        ..         0.00      ..        ..        ..     ..
eco20      dde7940   eco     +0.27      ..        ..         0.00      ..        ..        ..     ..
signoff9   dde7940   full    +0.272     ..        ..         0.00      +0.041    0         0      1,131,863
release9   7e709f5   full    +0.272     ..        ..         0.00      +0.041    0         0      1,131,863
route11    5871eff   route   +0.08      ..        ..         0.00      ..        0         0      ..
eco21      f8ddc9e   eco     +0.28      ..        ..         0.00      ..        ..        ..     ..
eco22      f8ddc9e   eco     +0.28      ..        ..         0.00      +0.041    ..        ..     ..
route12    f8ddc9e   route   +0.08      ..        ..         0.00      ..        0         0      ..
eco23      f8ddc9e   eco     +0.28      ..        ..         0.00      ..        ..        ..     ..
eco24      f8ddc9e   eco     +0.28      ..        ..         0.00      ..        ..        ..     ..
signoff11  f8ddc9e   full    +0.2805    ..        ..         0.00      +0.041    0         0      1,132,060
release11  41e7e53   full    +0.2805    ..        ..         0.00      +0.041    0         0      1,132,060
function3  b6132d0   bench   ..         ..        ..         ..        ..        ..        ..     ..
place9     ..        place   -0.52      ..        ..         ..        ..        ..        ..     851,656
place10    ..        place   -0.17      ..        ..         ..        ..        ..        ..     855,294
place11    b6132d0   place   +0.260     +0.87     ..         0.00      -0.269    ..        ..     855,058
route13    b6132d0   route   -0.16      ..        ..         -0.27     ..        0         0      ..
eco25      b6132d0   eco     -0.21      ..        ..         -0.21     ..        ..        0      ..
eco26      b6132d0   eco     +0.22      ..        ..         0.00      ..        ..        0      ..
eco27      b4ec554   eco     +0.22      ..        ..         0.00      ..        ..        0      ..
signoff12  b6132d0   full    +0.218     ..        ..         0.00      +0.038    0         0      1,147,762
release12  b4ec554   full    +0.218     ..        ..         0.00      +0.038    0         0      1,147,762
eco28      ..        eco     -0.29      ..        ..         ..        ..        ..        0      ..
eco29      a64b905   eco     +0.06      ..        ..         0.00      ..        ..        0      ..
route14    0e5e525   route   -0.16      ..        ..         -0.27     ..        0         0      ..
eco30      3dba4ff   eco     -0.21      ..        ..         -0.26     ..        ..        0      ..
eco31      3dba4ff   eco     +0.18      ..        ..         0.00      ..        ..        0      ..
eco32      3dba4ff   eco     +0.18      ..        ..         0.00      ..        ..        0      ..
signoff13  3dba4ff   full    +0.182     ..        ..         0.00      +0.029    0         0      1,150,420
release13  2878ad9   full    +0.182     ..        ..         0.00      +0.029    0         0      1,150,420
route15    0800c5c   route   -0.16      ..        ..         -0.27     ..        0         0      ..
eco33      11a407b   eco     -0.21      ..        ..         -0.21     ..        ..        0      ..
eco34      11a407b   eco     +0.22      ..        ..         0.00      ..        ..        0      ..
eco35      b94cebd   eco     +0.22      ..        ..         0.00      ..        ..        0      ..
signoff14  b94cebd   full    +0.220     ..        ..         0.00      +0.033    0         0      1,150,389
release14  e049473   full    +0.220     ..        ..         0.00      +0.033    0         0      1,150,389
=========  ========  ======  =========  ========  =========  ========  ========  ========  =====  ===========

Runs route1 and route2 are timed with the flow's parasitics, and the full
sign-off runs signoff1 and signoff2 with their own. From place7 on, every
figure is at sign-off's parasitic corners (capacitance 1.12 times the
extraction at the slow corner and 0.88 times at the fast one, record
correlation1) with the flow's cell Liberty, and the figures of place6,
route2 and eco2 read 0.12 to 0.23 ns of setup apart from those, since they
came from the kit's newer cell Liberty.
route1 placed the netlist of place3, and route2 that of place6, the frozen
RTL. Global routing had no overflow in either. A full run's WNS is the worst
over every clock.

Cell area is in um2: after synthesis without buffers for the synthesis runs,
and after scan replacement (place3 also with the tie cells of the floorplan)
for the placement runs. Slack is in ns. Overflow is the number of global
routing cells over capacity at the end of the global route stage, read from
each run's record. A full run shows the overflow of the layout that it
judged, and a run that stopped before routing has none. An ECO run routes
its changed nets again with the incremental global route, which prints no
overflow figure, so its column holds two dots; its detailed route count is
in the DRC column.

Notes on the runs:

- syn1 was the first synthesis of the full RTL at 8 terms: 33,144 cells
  without synthesis buffers.
- syn2 synthesized 6, 7, 8 and 9 terms after the clock gates were added, and
  set NUM_TERMS to 9 (31,477 cells). The specification's sizing section
  holds the sweep.
- place2 ran 1 point above the 53% utilization because of tie cells, which
  place3 corrects (record place3).
- place5 left a read-issue net of u_reader0 on a single-strength gate at
  2.15 ns of slew, since the kit's limit is 2.5 ns. place6 adds a 1 ns slew
  limit to the constraints and places the same RTL with every clock met
  (record place6).
- clock1 tried six clock tree settings on place6's placement (record
  clock1), and correlation1 traced the difference between the flow's final
  timing and sign-off's on route2 (record correlation1). gatesim1 found the
  cause of the gate-level test-mode failure of signoff2 in the simulator's
  scheduling and mended the bench (record gatesim1).
- function2 ran the bench, coverage and mutants after the term valid copies
  and the restart and pulse runs (record function2).
- place7 and route3 took the term valid copies to a routed database while the
  flow was still changing, as a preview. route3's ECO stopped before writing
  its database (record route3).
- signoff3 is one ``make signoff`` from a clean checkout: route4 is its
  routed database and eco4 its ECO, whose design repair damaged setup, hold
  and slew. eco5 ran the corrected ECO on route4's database and was judged
  by sign-off's slack, electrical and clocks checks (record signoff3). From
  route4 on, cell area is the standard-cell area of the final database.
- eco6 and eco7 ran the ECO on route4's database again, to clear the slew
  pins and the clock pin that eco5 left (record eco6). eco6 ran a draft of
  the ECO of commit 1ad6b58, without its 90% slew target, its buffer split
  and its feed cut. Both were judged by sign-off's slack, electrical and
  clocks checks, and eco7 passed all three.
- signoff4 is one ``make signoff`` from a clean checkout of 025748b, with
  the ECO and pending list of 2f78f7d pulled in before the ECO. route5 and
  eco8 are its routed database and ECO: 0 router violations, and the ECO
  wrote the same lines as eco7. The machine was restarted during its sign-off run, which ended it
  with no verdict and removed its results (record signoff4).
- signoff5 is one ``make signoff`` from a clean checkout of 391ff58, on a
  new machine with an empty build folder and HOME. route6 and eco9 are its
  routed database and ECO (record signoff5). The rows of eco8 and eco9
  give the flow's own final report, at two decimals, on sign-off's
  extraction. route5's slack was not read before its results were lost.
- release5 is the release run of sign-off (``--release``) on signoff5's
  layout, from the project checkout with the locked limits compared (record
  signoff5).
- eco10 ran the ECO a second time on signoff5's layout with sign-off's
  extraction of it, as a trial, and was judged by sign-off's parasitics,
  slack, electrical and clocks checks and the own clock report (record
  eco10).
- place8 placed the netlist with the spare cells of commit 1ee3d08, in a
  build folder that took synthesis and floorplan from signoff5's; its hold
  figure is with ideal clocks (specification, section 4.6).
- eco11 ran the second ECO round of commit 1ee3d08 alone on signoff5's
  layout with sign-off's extraction of it, and gives the flow's final
  report (record eco11).
- signoff6 is one ``make signoff`` from a clean checkout of 1ee3d08, with
  the spare cells and both ECO rounds: route7 is its routed database, eco12
  and eco13 its first and second ECO rounds. It ended SIGNOFF FAIL on grid
  and ir, since the spare gates were left off VDD and VSS (record
  signoff6). route7's TNS is the flow's final report's.
- eco14 ran both ECO rounds on route7 again with feeds up to 900 um, as a
  trial, and gives the flow's final report of its second round (record
  eco14).
- fix6 ran the full sign-off on signoff6's final database with the spare
  cells' supply pins joined, as a trial (record signoff6): every check but
  record, which compares with release 1.0's figures, passed.
- signoff7 is one ``make signoff`` from a clean checkout of da62be4, the
  flow of signoff6 with the spare supply pins joined: route8 is its routed
  database, eco15 and eco16 its ECO rounds (record signoff7). It ran at nice
  15 beside signoff8 from 03:12 on.
- clock2a and clock2b ran the clock tree and global route stages with two
  versions of the tree step on the placement of signoff7, with 4 threads,
  and give the slack of the global route stage on its own routes (record
  clock2); clock2b's step is that of commit 8c73b61. Their commit column
  names the commit that holds the record; clock2a's step is only in the
  record. clock2c added a leaf buffer step to clock2b's and ran on through
  detailed routing with 6 threads on signoff8's placement (record clock2);
  commit 10b4705 makes that step part of the flow.
- signoff8 is one ``make signoff`` from a clean checkout of 8c73b61, with
  the clock tree's band step: route9 is its routed database, eco17 and
  eco18 its ECO rounds (record signoff8). Its stage figures before routing
  come from stage_timing.tcl run with 4 threads.
- signoff9 is one ``make signoff`` from a clean checkout of dde7940, the
  build of release 1.1: route10 is its routed database, eco19 and eco20 its
  ECO rounds (record signoff9). It ran alone, in 2 h 11 min. release9 is
  the release run of sign-off on signoff9's database, from commit 7e709f5
  (record signoff9, section 5).
- From signoff7 on, the hold column of the routed and ECO rows is empty:
  the flow's final report gives setup only, and sign-off's full run gives
  hold.
- route11 is the routed database of run signoff10, one ``make signoff``
  of 5871eff (the flow of dde7940) from a clean checkout on a new machine,
  stopped by hand after its two ECO rounds, which repeated eco19 and eco20
  (record signoff10). eco21 and eco22 are the two ECO rounds of f8ddc9e
  run on route11 as a trial; eco22's hold is sign-off's slack check on its
  database.
- signoff11 is one ``make signoff`` from a clean checkout of f8ddc9e, the
  build of release 1.1: route12 is its routed database, eco23 and eco24
  its ECO rounds, which equal eco21 and eco22 (record signoff11). release11
  is the release run of sign-off on its database, from commit 41e7e53
  (record signoff11, section 4).
- function3 is sign-off's function checks on b6132d0, with the merge
  captures that failed on the RTL of ebc4681 (record function3).
- place9 and place10 placed the merge fix before b6132d0, with the offset
  adders written as ``+`` and then as kept Brent-Kung adders, and place10
  with emission still waiting for a winner. Both would have widened the die
  to 1626 x 2439 um. place10's slack is that before detailed placement.
  place11 is the placement of run signoff12, on the frozen outline (record
  place9).
- signoff12 is one ``make signoff`` from a clean checkout of b6132d0,
  stopped after its second ECO round and continued with b4ec554, the
  first build of release 1.2, which signoff13 replaced: route13 is its routed database, eco25 to eco27 its
  three ECO rounds (record signoff12). release12 is the release run of
  sign-off on its database from the project checkout (record signoff12,
  section 5).
- eco28 and eco29 ran the first ECO round alone on route13, the routed
  database of run signoff12, with 6 threads: eco28 with a rule that was
  not committed, eco29 with that of a64b905 (record signoff13, section 2).
  Their slack is the flow's report at sign-off's slow capacitance.
- signoff13 is ``make signoff`` from a clean checkout of 0e5e525, whose
  ECO rounds ran the flow of 3dba4ff, the build of release 1.2: route14
  is its routed database, equal to route13, and eco30 to eco32 its three
  ECO rounds (record signoff13). release13 is the release run of sign-off
  on its database from the project checkout (record signoff13, section 5).
- signoff14 is ``make signoff`` from a clean checkout of 0800c5c, whose
  ECO rounds ran the flow of 11a407b (rounds 1 and 2) and b94cebd (round
  3), the build of release 1.2 that replaced signoff13: route15 is its
  routed database, equal to route14, and eco33 to eco35 its three ECO
  rounds (record signoff14). release14 is the release run of sign-off on
  its database from the project checkout (record signoff14, section 7).
