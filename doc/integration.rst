..
   ============================================================================
    integration.rst    Notes for the hub's top-level integration
   ============================================================================

#################################
Prescott-CSE integration notes
#################################

Prescott-CSE is the hub's cross-module correlated search engine. It takes the
record streams of the four module slots on four source-synchronous links,
merges them by timestamp, evaluates pattern terms and a trigger sequencer, and
sends matches to the host controller as a 64-bit valid/ready stream. It is a
flat IHP SG13G2 block named ``prescott`` with eight SRAM macros inside. Its
ports and registers are specified in the interface specification, and its
floorplan, clocks and budgets in the Prescott-CSE specification.

These notes go with release 1.2 of the block, whose layout is that of run
signoff14 (record signoff14). The figures below are from that run unless
another run is named. Release 1.2 is not signed off: 4 of its 32 SRAM
clock lead checks miss the block's own targets (section 3), while
sign-off passes.

1 Views
=======

The views are built from the final routed database with ``make views`` and
are written to build/orfs/views, or to the folder named by VIEWS. They are
handed over and not committed. Up to four sessions of one thread run side by
side, and a build took a few minutes in run signoff14. The files are listed
below.

==========================  ===================================================
File                        Contents
==========================  ===================================================
prescott.gds                Routed layout, a copy of the final GDS
prescott.lef                Abstract: outline, signal pins, supply pins and
                            obstructions
prescott.v                  Gate netlist of the final database
prescott_CORNER.spef        Parasitics of each corner
prescott_MODE.sdc           Constraints of each mode
prescott_MODE_CORNER.lib    Timing model of each mode at each corner
==========================  ===================================================

MODE is func or shift (Prescott-CSE specification, section 9.1). CORNER is
one of the three corners below, whose parasitics are sign-off's own
extraction of the same database. The build stops if sign-off extracted
another database.

======  ===============  =============  ==================
Corner  Standard cells   SRAM           Parasitics
======  ===============  =============  ==================
slow    1.08 V, 125 C    1.08 V, 125 C  Maximum RC
typ     1.20 V, 25 C     1.20 V, 25 C   Typical
fast    1.32 V, -40 C    1.32 V, -55 C  Minimum RC
======  ===============  =============  ==================

The per-lane table is committed with the run records as the Lane table.
``make lane-table`` writes it from the final database and sign-off's
parasitics at the slow and fast corners, and fails when a lane has negative
slack or a link spreads by more than 0.4 ns.

1.1 Abstract
------------

The abstract is that of write_abstract_lef with two changes. Its obstructions
cover the whole outline on Metal1 to Metal5 and nothing above, so TopMetal1
holds only the VDD and VSS straps, which are the supply pins, and TopMetal2 is
free. Each signal pin carries the ANTENNAGATEAREA and ANTENNADIFFAREA of the
cell pins on its net, which the tool leaves out, so that the chip's antenna
check sees the gates behind the pins. Signal pins are on Metal2 on the north
and south edges and on Metal3 on the east and west edges.

1.2 Constraints and timing models
---------------------------------

The SDC of a mode is the block's own constraints, read on the final database
with all three corners loaded and written out again by write_sdc. Budgets that
count from the mean clock arrival then name the clock pin of their reference
register, so the file reads without any file of the sign-off tool. It keeps
the sg13g2_buf_4 driving cells and 20 fF loads of section 4.

Each model is written by write_timing_model in a session of its own, with
only its corner's Liberty and SPEF loaded, from the mode's SDC without its
set_driving_cell lines. A driving cell at a clock port would add its delay to
every arc. The top level must note the following:

- The models hold the block's clock insertion (min_clock_tree_path and
  max_clock_tree_path), and the output arcs include it only with propagated
  clocks. With ideal clocks the late clock-to-output of match_data[8] reads
  0.32 ns at the slow corner in place of 2.76 ns (views of run route2).
- The models carry no derate. The top's -cell_delay derates scale the
  clock-to-output arcs but not the setup and hold arcs, which are therefore
  smaller than flat timing with the block's 5% derates: by 47 to 50 ps on the
  lanes and up to 190 ps on core_clk ports at the slow corner, and by 20 to
  78 ps at the fast corner (views of run route2).
- Reset inputs have setup arcs against every clock that they reach, in place
  of the block's set_max_delay bound.

1.3 Check
---------

``make check-views`` times the routed block at each mode and corner with its
SPEF and the mode's SDC, without driving cells, port delays or derates, as
the model was written. It then reads each model in OpenSTA under a wrapper
with the RTL's ports and times it the same way. Setup and hold of every input
against every clock that captures it, for a rising and a falling input, and
the late clock-to-output of every output at 20 fF must agree within 2% or
10 ps, whichever is larger, and no figure may be missing on either side. The
check also requires of the abstract one pin for each RTL port bit with its
direction, on its side of section 2, the link groups in order with lclkN in
the middle, signal shapes on Metal1 to Metal5 only, both supply pins on
TopMetal1, obstructions over the outline on Metal1 to Metal5 only and
antenna areas on every signal pin. ``make check-views-bad`` moves one setup
arc of the func model at the slow corner by 50 ps and lclk1 to the north edge,
and passes only when each check fails on exactly its damage.

2 Pins
======

The pins lie on the sides listed below. The positions within each side are
those of the LEF.

=====  ====================================================================
Side   Pins and groups
=====  ====================================================================
West   Four link groups from north to south, link 0 to link 3, each with
       linkN_data[15:0], linkN_frame, linkN_pause and lclkN in the middle
North  core_clk, core_rst_n, link0_rst_n to link3_rst_n, with reg_clk and
       reg_rst_n at the east end
East   Register port (cfg_*) on the north half, match stream (match_*) on
       the south half
South  scan_en, test_mode, scan_in[12:0], scan_out[12:0]
=====  ====================================================================

The forwarded clocks are in their link groups on the west edge rather than on
the north edge with the other clocks, because a north lclk3 pin would add
about 0.9 ns of clock wire against the lanes' 3.5 ns valid window. The chip
should route each lclkN and its 17 lanes from the pads to the block as one
group of matched wires.

3 Clocks
========

The block has six clocks, all asynchronous to each other.

==============  =========  ================================================
Clock           Frequency  Source
==============  =========  ================================================
core_clk        120 MHz    Chip clock pad
lclk0 to lclk3  100 MHz    Forwarded by module N with its link, from its
                           own oscillator
reg_clk         50 MHz     Host controller
==============  =========  ================================================

In the shift mode the tester drives all six clock pins at 25 MHz. The block
contains its own clock trees, and their insertion delays are part of its
Liberty models. The table below gives the insertion delay of each clock from
its pin to the flip-flops, late latency at the slow and fast corners on the
release layout (run signoff14), on the extraction at sign-off's capacitance
factor of each corner (1.12 times the nominal at the slow corner, 0.88
times at the fast one), so that the chip's tree can balance to it.

=========  ====================  ====================
Clock      Slow corner (ns)      Fast corner (ns)
=========  ====================  ====================
core_clk   2.148 to 2.639        0.934 to 1.240
lclk0      1.170 to 1.242        0.499 to 0.528
lclk1      1.160 to 1.300        0.485 to 0.547
lclk2      1.159 to 1.348        0.495 to 0.570
lclk3      1.178 to 1.298        0.501 to 0.546
reg_clk    1.100 to 1.232        0.454 to 0.527
=========  ====================  ====================

Each SRAM clock pin leads the mean of the flip-flops at its pins by 0.2 to
0.5 ns, so that the SRAM inputs keep their hold margin. In run signoff14,
14 pins do so at each corner: at the slow corner B_CLK of u_ram_channels3
and u_ram_time2 lead by 0.505 and 0.514 ns, and at the fast corner B_CLK
of u_ram_time0 and u_ram_time3 by 0.199 and 0.194 ns (record signoff14,
and the SRAM clock lead table of that run).
Sign-off's hold check passes at every SRAM pin at every corner.
The leads are inside the block and need nothing from the chip.

4 Port timing
=============

The chip must meet the following budgets at the block pins. As in the
block's SDC, the link budgets count from the edge of lclkN at its block pin,
and the match stream and register port budgets from the mean arrival of their
clock at the block's registers. Every port is timed with an sg13g2_buf_4
driver and a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Ports
     - Budget at the block pins
   * - linkN_data, linkN_frame
     - Valid from 1.75 ns before to 1.75 ns after the rising edge of lclkN at
       the block pin. The module's launch, the backplane, the pads and the
       chip's wiring share the other 6.5 ns of the 10 ns period.
   * - linkN_pause
     - Valid at the block pin 5.5 ns after the rising edge of lclkN at its
       pin, at the latest, which leaves 4.2 ns outside the block.
   * - match_data, match_valid, match_ready
     - 3.75 ns outside the block in each direction, against core_clk.
   * - cfg_*
     - 8 ns outside the block in each direction, against reg_clk.
   * - scan_in, scan_out
     - A quarter of the 40 ns shift period (10 ns) in each direction.

All outputs come from flip-flops.

5 Resets
========

Each of the six resets (core_rst_n, linkN_rst_n, reg_rst_n) is active low. It
may be asserted asynchronously at any time, with or without its clock, and is
released synchronously inside the block. Release needs two edges of the
domain's clock. The resets need no order among themselves, and the outcome of
each reset alone is given in the interface specification, section 6.

core_rst_n empties every buffer and returns all configuration to its reset
values, so records not yet merged are lost. A link reset keeps the records in
its buffer and suits a module that restarts or is replaced. A start from power
up can run as follows:

1. Hold all six resets asserted while the clocks start.
2. Release core_rst_n and reg_rst_n.
3. Release each linkN_rst_n once its lclkN runs.
4. Write the configuration and START, then CONTROL with RESTART and RUN.

In test mode (test_mode = 1) the reset synchronizers are bypassed, and the
resets act directly from the pins.

6 Register port
===============

The host drives cfg_addr, cfg_wdata and cfg_write, raises cfg_req, and holds
all four until it samples cfg_ack high. For a read cfg_rdata is valid while
cfg_ack is high. The host then lowers cfg_req, the block lowers cfg_ack, and
the host may raise cfg_req again once it has sampled cfg_ack low. Request and
acknowledge each cross a two-stage synchronizer, so an access takes several
reg_clk cycles, and the host must allow any number. The protocol and the
register map are in the interface specification, section 5.

7 Links and pause
=================

Each module sends one record every four beats at most, which is 25 Mrecords/s
a link and 100 Mrecords/s for four full links. The block merges
120 Mrecords/s. It pauses a link while the match stream is held, or while the
link's records are later in time than those that other modules have still to
send.

linkN_pause rises when the link's buffer holds three quarters of its 512
records, and a module must start no new record later than 64 beats (640 ns)
after it samples linkN_pause high. Those 64 beats carry at most 64 / 4 = 16
records, so 112 of the 128 records above the pause level remain as margin. A
module meets the bound when the following add up to at most 64 beats:

- the return path of linkN_pause from the block pin through the chip, the
  pads and the backplane,
- the synchronizer that takes linkN_pause into the module's transmit clock,
- the records that the module's transmitter has already committed, four beats
  each.

A transmitter that stops at the next record boundary after its synchronized
pause meets the bound with a large margin. A record that arrives into a full
buffer is dropped and sets the module's overflow flag (STATUS.OVERFLOW).

8 Power
=======

The block's power pins are its vertical TopMetal1 straps of VDD and VSS. The
chip's grid connects to them from TopMetal2, which is free over the whole
block for the chip's grid and routing. Signals inside the block use Metal1 to
Metal5 only.

The block's static IR drop is at most 3% per rail, measured from its
TopMetal1 pins to the cells. This is the block's share of the chip's budget.
The drop of the chip's grid up to the block's pins adds to it and must fit in
the rest of the chip's budget. In run signoff14 the block drew 32.21 mW in
the bench's sustained workload (19.60 mW of it in the clock network) and
dropped 1.22 mV, 0.10% of the supply, from its pins.

9 Scan access
=============

The block has 13 scan chains on scan_in[12:0] and scan_out[12:0], each
within one clock domain, so no chain needs a lockup latch. The chains are
listed in the table below, with the lengths that the scan check read from
the release layout (run signoff14).

=========  ===========  ================  ==============================
Chains     Clock        Flip-flops each   Ports
=========  ===========  ================  ==============================
0 to 7     core_clk     1,038 to 1,044    scan_in[7:0], scan_out[7:0]
8 to 11    lclk0..3     188               scan_in[11:8], scan_out[11:8]
12         reg_clk      87                scan_in[12], scan_out[12]
=========  ===========  ================  ==============================

For shift the tester holds scan_en and test_mode at 1 and clocks all six
clock pins at 25 MHz, with scan_in driven and scan_out strobed a quarter
period (10 ns) from the clock edge. A core chain then takes 1,044 cycles,
41.8 us. Capture uses the same clocks with scan_en at 0. Capture is timed
within each domain only, so each capture pulse clocks one domain (or the
patterns mask captures across domains), and the scan_en tree is not timed.
test_mode bypasses the reset synchronizers, so each reset
acts directly from its pin while test_mode is 1. In operation the chip holds
scan_en and test_mode at 0, and the scan inputs may be tied. Every scan
port has a buffer beside its pin, and scan_en (9,388 sinks: 9,170 scan
flip-flops and 218 clock gates in run signoff5; not read again since) and test_mode
reach their sinks through buffer trees inside the block.

10 Spare cells
==============

Release 1.2 carries 140 clusters of spare cells for metal-only changes
(Prescott-CSE specification, section 4.6); release 1.0 had none. Each
cluster holds the mix below, with every input tied low by a tie cell of the same cluster and no output
connected. The gates and tie cells are dont_touch; the flip-flop's clock,
data, scan and reset pins are tied low, so it holds 0, on no clock tree and
no scan chain.

================  ===========  ======  =========================================
Cell              Per cluster  Total   Pins
================  ===========  ======  =========================================
sg13g2_nand2_1    1            140     A, B, Y
sg13g2_nor2_1     1            140     A, B, Y
sg13g2_inv_1      2            280     A, Y
sg13g2_mux2_1     1            140     A0, A1, S, X
sg13g2_a21o_1     1            140     A1, A2, B1, X (AND-OR)
sg13g2_buf_1      1            140     A, X
sg13g2_sdfrbp_1   1            140     D, SCD, SCE, CLK, RESET_B, Q, Q_N
sg13g2_tielo      3            420     L_LO
================  ===========  ======  =========================================

A spare is named ``spare_<cluster>_<kind>`` and its ties
``spare_<cluster>_tieN``; tie0 serves the flip-flop, tie1 and tie2 the
gates. The clusters lie as follows:

- spare_logic_cC_rRR: a grid of 6 columns and 16 rows over the logic region,
  east of the SRAM column, at 138.8 um by 150.3 um, with C counting from the
  west and RR from the south.
- spare_bandB_N: four clusters, 191.2 um apart, along each of the nine bands
  across the SRAM column: band 0 is the bottom end, bands 1, 3, 5 and 7
  the channels of links 3, 2, 1 and 0, bands 2, 4 and 6 the gaps between
  pairs, and band 8 the top end. The first of each band lies in the
  receiver strip, so each link's lclk logic has spares in its channel and
  beside its pins.
- spare_strip_u_ram_*: one in the receiver strip beside the middle of each
  SRAM.

A change that uses a spare connects its inputs and output in metal and
leaves the rest tied. A spare flip-flop put to use must also be given its
clock and be stitched into the scan chain of that clock, and the scan check
then counts it as a scan register. The own checks count the spares by type,
check their ties, supply pins, free outputs and dont_touch, and measure
the worst distance from a standard cell to a cluster, which is to be about
100 um (limit 110 um; 106.9 um on the final database of run signoff14).

11 Not checked
==============

The following were not checked, or rest on an estimate:

- The Liberty models carry no derate. Against flat timing with the block's
  5% derates they are optimistic by up to 50 ps on the lanes and 190 ps on
  core_clk ports at the slow corner, so the top should apply its own
  derates to the models' arcs.
- The models include the block's clock insertion only with propagated
  clocks at the top.
- Capture in scan mode is not simulated, and no ATPG has been run.
- The SRAM timing comes from the kit's Liberty views of the macro at each
  corner, and no SPICE characterization of the macro was made here.
