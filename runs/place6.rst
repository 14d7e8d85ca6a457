..
   ============================================================================
    place6.rst    Placement with a data slew limit
   ============================================================================

#########################################
place6: placement with a slew limit
#########################################

Commit 0af6dc9, ``make place NUM_CORES=8``, slow corner with scan_en and
test_mode held at 0, ideal clocks and placement parasitics.

1 Cause
=======

place5 (commit 69bcd60) missed core_clk by 0.544 ns on the issue pointer of
u_reader0. The read-issue term, now also gated by the module enable, was left
on a ``sg13g2_nand2_1`` that drove 0.230 pF at a 2.15 ns slew::

    2    0.199    0.601    0.541    2.392 ^ place16108/X (sg13g2_buf_2)
    3    0.230    2.153    2.180    4.572 v _55235_/Y (sg13g2_nand2_1)
    2    0.038    0.918    1.463    6.035 ^ _55894_/Y (sg13g2_nor2_1)
                                    -0.544   slack (VIOLATED)

The kit's Liberty allows 2.5 ns of slew, so placement's design repair left
such nets alone. With a 1 ns limit the placed database had 1,291 pins over it.

2 Fix
=====

The constraints set a data slew limit of 1 ns for the whole block, so design
repair buffers long nets at placement. The RTL was not changed.

3 Results
=========

The table below compares the two placements of the same RTL.

=====================================  ==============  ==============
Figure                                 place5          place6
=====================================  ==============  ==============
core_clk WNS (ns)                      -0.544          +0.326
lclk0 to lclk3 WNS (ns)                +0.910          +0.908
reg_clk WNS (ns)                       +9.287          +9.817
Setup TNS (ns)                         -1.33           0.00
SRAM read path (ns)                    +0.721          +0.795
Merge loop (ns)                        +1.438          +2.175
Sequencer loop (ns)                    +0.350          +0.326
Utilization at the floorplan check     53.1%           53.1%
=====================================  ==============  ==============

The named paths of place6 are as follows::

    sram_read    0.795  u_ram_channels3.u_sram/B_DOUT[30] -> u_reader3.capture_channels[30]
    merge_loop   2.175  u_merge.head_present[0] -> u_merge.order[2]
    seq_loop     0.326  u_sequencer.current_level[1] -> u_sequencer.window_current[24]

The outline of place6 is 1618 x 2427 um (core area 3.846 mm2), from 833,425
um2 of cells after scan and tie cells and 1,205,201 um2 of SRAM. The
floorplan check passed every item.

4 Open
======

Hold at ideal clocks misses by up to 0.68 ns on the SRAM inputs, for the
clock tree and hold repair to recover.
