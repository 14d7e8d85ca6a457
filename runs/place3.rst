..
   ============================================================================
    place3.rst    Placement on the tie-aware outline, nine terms
   ============================================================================

###############################################
place3: placement on the tie-aware outline
###############################################

Commit 2680419, ``make place NUM_CORES=8``, slow corner with scan_en and
test_mode held at 0, ideal clocks and placement parasitics.

1 Cause
=======

The previous placement (place2) ran at 54.2% utilization against the 53% of
the outline formula. The floorplan step gives every load of a tie cell its own
cell, 5,556 cells and 40,323 um2, which the outline did not count. Its worst
core path, the register file read from ``access_address`` to ``remote_read``,
missed by 0.189 ns behind a ``sg13g2_nor2_1`` that drove 0.162 pF at a
2.06 ns slew.

2 Fix
=====

The outline now adds the tie cells of the fanout split. The die grew from
1598 x 2397 um to 1614 x 2421 um, and utilization came to 53.2%. The register
read path was not changed, because it met once the placement had the
intended density.

3 Results
=========

The table below compares the two placements.

=====================================  ==============  ==============
Figure                                 place2          place3
=====================================  ==============  ==============
Die (um)                               1598 x 2397     1614 x 2421
Utilization at the floorplan check     54.2%           53.2%
core_clk WNS (ns)                      -0.189          +0.421
lclk0 to lclk3 WNS (ns)                +0.915..0.928   +0.914..0.927
reg_clk WNS (ns)                       +9.248          +9.223
Setup TNS (ns)                         -0.48           0.00
SRAM read path (ns)                    +0.714          +0.718
Merge loop (ns)                        +1.251          +0.703
Sequencer loop (ns)                    +0.592          +0.421
=====================================  ==============  ==============

The named paths of place3 are as follows::

    sram_read    0.718  u_ram_time1.u_sram/B_DOUT[28] -> u_reader1.capture_time[28]
    merge_loop   0.703  u_merge.head_present[0] -> u_merge.order[5]
    seq_loop     0.421  u_sequencer.current_level[1] -> u_sequencer.window_current[9]

The floorplan check passed every item (utilization 53.2%, eight macros in
their column and orientation, halos and channel blockages, pins by side,
thirteen chains on one clock each, no signal above Metal5). ``signoff run
--early`` on this database passed lock, exceptions, constrained and sdc
(PARTIAL, with 48,674 timed endpoints).

4 Open
======

Hold is not judged here. With ideal clocks the SRAM data and address inputs
miss hold by up to 0.67 ns, which the early SRAM clock of the tree and hold
repair must recover. The database predates the two receiver and reader fixes
of commit 0cd5fec, which change no timing path of note.
