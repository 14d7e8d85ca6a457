..
   ============================================================================
    gatesim1.rst    Gate-level test-mode failure and its cause
   ============================================================================

##################################################
gatesim1: gate-level test-mode failure
##################################################

signoff2 failed ``gatesim`` on run resets, on the synthesized and on the
final netlist, from all four starts. The test-mode section of the run
releases core_rst_n with test_mode at 1 and expects every linkN_pause to fall
by the third lclkN edge, followed by a register access. The RTL run passed::

    ERROR at 100.322 us: link0_pause is 1 three lclk0 edges after core_rst_n in test mode
    ERROR at 120.313 us: no cfg_ack for the access to 006

1 Cause
=======

The failing run was repeated outside sign-off from its own command files,
with a waveform of the reset bypass, the pause flip-flops and the register
handshake. When test_mode rose with core_rst_n at 1, the netlist's core reset
and the four receivers' core resets fell to 0 and stayed there for 40 us,
over thousands of clock edges, while the RTL's stayed at 1.

Both netlists hold one gate, ``_53579_``, that computes the NAND of
core_rst_n and test_mode, and the reset muxes are built on it. The reset of
receiver 0 is ``~((test_mode | ~stage2) & ~(core_rst_n & test_mode))``,
which is core_rst_n in test mode and stage2 otherwise, the RTL's mux. The
gate's only inputs are two pins that the bench writes from class code through
its interface. In the code that Verilator 5.046 generates, that gate is
computed only in the time-zero settle routine and read in ten run-time
routines, so it kept its time-zero value of 1. The RTL's mux also reads a
flip-flop and is evaluated again, so the RTL passed. A search of the
generated code for variables that are written only at time zero and read
later found this gate alone in each netlist build.

The design is not at fault, and the cells have no delay, so the bench's
timing is not either. The cause is the simulator's scheduling of a gate fed
only by class-driven pins. A small two-module case with the same shape did
not reproduce it, so the exact condition is not known.

2 Fix
=====

The bench copies the eight reset and test pins (core_rst_n, linkN_rst_n,
reg_rst_n, scan_en, test_mode) in a module process, once at time zero and at
every change, and connects the block to the copies (commit 1672b62). No
stimulus or check changed, and the test stays in. With the patched bench no
variable of either netlist build is written only at time zero.

3 Results
=========

The table below gives the runs before and after the fix, on the netlists of
signoff2.

==================================  ===================  ===================
Runs                                Bench as it was      Patched bench
==================================  ===================  ===================
gatesim synthesized, run resets     4 fail               4 pass
gatesim final, run resets           4 fail               4 pass
gatesim, all runs of each netlist   44 of 48 pass        48 of 48 pass
RTL bench, 12 runs                  12 pass              12 pass
==================================  ===================  ===================

The other 44 runs of each netlist gave the same match words and register
accesses as in signoff2. Sign-off's own gatesim check, run alone on the same
two netlists with the patched bench (``signoff run --only gatesim``), passed
24 of 25 items in 696 s. The one failure was the pending row of this miss,
which sign-off asked to remove because nothing failed under it, and it was
removed. The data pins (cfg_*, the lanes, match_ready and
scan_in) are still written through the interface. Neither netlist has a gate
fed only by them, but a later netlist could, and the settle search then
finds it.
