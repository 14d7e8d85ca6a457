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

1 Delivered views
=================

The following views are handed to the chip's top-level owner. The project's
Makefile builds them, together with the gate netlist and the SPEF.

=====================  ======================================================
View                   Contents
=====================  ======================================================
GDS                    Routed layout of the block
LEF                    Outline, pins, obstructions and power pins
Liberty                One timing model for each mode (func and shift)
SDC                    The block's constraints for each mode
Per-lane table         Setup and hold slack of each of the 17 lanes of every
                       link, and their data-minus-clock skew, at the slow and
                       fast corners
=====================  ======================================================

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
Liberty models.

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
     - Valid at the block pin 4.2 ns after the rising edge of lclkN at its
       pin, at the latest.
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
the rest of the chip's budget.

9 Scan access
=============

The block has 13 scan chains on scan_in[12:0] and scan_out[12:0], each within
one clock domain, assigned as in the Prescott-CSE specification, section 9.2.
For shift the tester holds scan_en and test_mode at 1 and clocks all six clock
pins at 25 MHz. Capture uses the same clocks with scan_en at 0. It is not a
separate timing mode, and at 25 MHz it has more time on every clock than the
func mode. In operation the chip holds scan_en and test_mode at 0, and the
scan inputs may be tied.
