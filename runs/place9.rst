..
   ============================================================================
    place9.rst    Placements of the merge fix: adders and outline
   ============================================================================

##############################################
place9 to place11: the merge fix placed
##############################################

The fix of the merge faults (record function3) moves the offset adders from
R2 of the buffer readers to the merge, where their sums feed the compares
of the order matrix. Three placements judged it, each with ``make place
NUM_CORES=8`` (place10 with 4 threads) from a copy of the source tree, and
timed with the flow's own load script at sign-off's capacitance corners
with scan_en and test_mode at 0.

1 Adders
========

place9 placed the first version, with the offsets added by the plain
``+`` operator. Synthesis mapped each adder as a near-ripple chain, 3.3 ns
of its 7.9 ns path at the slow corner, since the flow's ABC script recovers
area on every cone below its longest path. An ABC clock of 5 ns in place of
8.333 ns gave a netlist of the same area, because that script takes no
delay target.

::

    u_registers.g_offset[2].offset[0]$_DFF_PN0_/Q   0.43
    ... 17 nand2/nand3/a21oi gates of carry ...     4.09
    _45726_/Y (sg13g2_xnor2_1)                      4.54
    ... equality and matrix logic ...               7.86
    u_merge.equal[1]$_DFF_PN0_/D                    -0.52 slack (VIOLATED)

place10 used the Brent-Kung adder of rtl/prefix_adder.v, whose prefix
levels are kept wires, so that each level maps alone. The matrix compares
then had +0.61 ns (equal) and +0.67 ns (order) on the placement before
detailed placement. Its worst path, -0.17 ns, ran from head_present through
the winner into the emission and the prefetch queue's shift select:
emission then waited for a winner and for the revaluation's own start.
Commit b6132d0 takes the refill from a winner gated by an offer that needs
only a candidate, and keeps a missing winner out of the hold.

2 Outline
=========

The cell area after scan rose from 833,425 um2 (place6, the frozen RTL) to
855,058 um2. At 53% the formula of the specification, section 4.1, gives a
die of 1626 x 2439 um (3,965,814 um2), above the specification's die area
limit of 3,927,000 um2. The outline stays at the 1618 x 2427 um fixed at
RTL freeze, and the starting utilization becomes 53.56%, within the 53% +-
1 of the floorplan target.

3 Results
=========

The table below compares the three placements. place11 is the placement of
run signoff12, one ``make signoff`` of commit b6132d0.

=====================================  ==========  ==========  ==========
Figure                                 place9      place10     place11
=====================================  ==========  ==========  ==========
Offset adders                          ``+``       kept BK     kept BK
core_clk WNS (ns)                      -0.52       -0.17 (1)   +0.260
Worst order and equality bits (ns)     -0.52       +0.61       +1.096
Worst prefetch entry (ns)              ..          -0.17       +1.205
Hold WNS, fast (ns)                    ..          ..          -0.269
Cell area after scan (um2)             851,656     855,294     855,058
Die (um)                               1626x2439   1626x2439   1618x2427
=====================================  ==========  ==========  ==========

(1) Before detailed placement.

On place11 the worst core_clk path is again the SRAM read into R1
(u_reader3.capture_time[5], +0.260 ns), as at place8 (+0.453 ns), and the
merge's registers have more than 1 ns.
