..
   ============================================================================
    eco2.rst    Routed ECO of route2 against sign-off parasitics
   ============================================================================

###############################################
eco2: routed ECO of route2
###############################################

``make eco`` (commit dd09ac9) read the routed database of route2 with the
slow and fast parasitics of run signoff2, repaired setup and hold, legalized
only new and resized cells, routed the 380 touched nets again and wrote a
new final database and GDS in the ``eco`` flow variant. Detailed routing
ended with no violation. The repaired database was then timed with the
flow's own extraction, scan_en and test_mode at 0. It has not been judged by
sign-off, and ``make eco-install`` has not been run, so route2 stays the
layout of record.

The table below gives the worst slack before and after.

==========================  ===================  ===================
Figure                      route2               eco2
==========================  ===================  ===================
Setup, core_clk, slow (ns)  -0.841 (TNS -2.27)   +0.225 (TNS 0)
Hold, core_clk, slow (ns)   -0.110               +0.076
Hold, core_clk, fast (ns)   -0.168               +0.001
Hold, lclk0..3, fast (ns)   -0.018 to +0.046     +0.014 to +0.070
Setup, lclk0..3, slow (ns)  +1.963               +1.963
==========================  ===================  ===================

Repair inserted 23 setup buffers on the term hit paths from
``u_state.previous_present`` and 119 hold buffers, mostly on scan data pins
of term words and on SRAM inputs. The first attempt stopped after the
database was written, because the ECO script was edited while it ran, and
was made again.

The electrical misses of signoff2 (slew on the scan enable tree, two gated
clock roots at fanout 16, scan ports without buffers) are not addressed by
this round, which runs no design repair.
