..
   ============================================================================
    lane_table.rst    Slack and skew of every link lane
   ============================================================================
   Written by scripts/lane_rst.tcl (make lane-table) for run eco5 from
   build/e6/results/ihp-sg13g2/prescott/eco/6_final.odb.
   The lanes were timed by scripts/lane_table.tcl with these parasitics
   and cell libraries:
   build/e6/preview/parasitics/slow_1p08V_125C.spef
   $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   build/e6/preview/parasitics/fast_1p32V_m40C.spef
   $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

############
Lane table
############

Each link has 16 data lanes and a frame lane, captured on its lclkN. Setup
and hold are the worst slack at a lane's capture flip-flop. Data-clk is the
late data delay from the lane's pin to the flip-flop minus the late clock
latency from the lclkN pin. The spread of a link is the range of data-clk
over its 17 lanes and may be 0.4 ns at most at each corner, with every slack
at zero or more (Prescott-CSE specification, section 6.2). Times are in ns.

1 Links
=======

The table below gives the worst slack and the spread of each link.

====  ==========  =========  ===========  ==========  =========  ===========  ======
Link  Setup slow  Hold slow  Spread slow  Setup fast  Hold fast  Spread fast  Result
====  ==========  =========  ===========  ==========  =========  ===========  ======
0     +2.002      +0.889     0.022        +1.702      +1.349     0.008        pass
1     +2.016      +0.875     0.021        +1.709      +1.343     0.007        pass
2     +2.012      +0.878     0.023        +1.706      +1.343     0.010        pass
3     +2.029      +0.850     0.030        +1.712      +1.334     0.011        pass
====  ==========  =========  ===========  ==========  =========  ===========  ======

2 Lanes
=======

The table below gives every lane at both corners.

==============  ==========  =========  =============  ==========  =========  =============
Lane            Setup slow  Hold slow  Data-clk slow  Setup fast  Hold fast  Data-clk fast
==============  ==========  =========  =============  ==========  =========  =============
link0_data[0]   +2.020      +0.895     -1.018         +1.710      +1.349     -0.438
link0_data[1]   +2.022      +0.893     -1.019         +1.711      +1.349     -0.438
link0_data[2]   +2.022      +0.894     -1.019         +1.710      +1.349     -0.438
link0_data[3]   +2.011      +0.903     -1.010         +1.707      +1.352     -0.435
link0_data[4]   +2.027      +0.889     -1.023         +1.711      +1.350     -0.437
link0_data[5]   +2.016      +0.899     -1.014         +1.707      +1.352     -0.435
link0_data[6]   +2.018      +0.898     -1.015         +1.707      +1.353     -0.434
link0_data[7]   +2.016      +0.900     -1.013         +1.706      +1.353     -0.434
link0_data[8]   +2.015      +0.900     -1.010         +1.708      +1.351     -0.435
link0_data[9]   +2.006      +0.909     -1.004         +1.703      +1.356     -0.430
link0_data[10]  +2.003      +0.912     -1.001         +1.702      +1.356     -0.430
link0_data[11]  +2.025      +0.891     -1.021         +1.710      +1.350     -0.437
link0_data[12]  +2.002      +0.913     -1.000         +1.704      +1.354     -0.432
link0_data[13]  +2.022      +0.894     -1.019         +1.710      +1.350     -0.437
link0_data[14]  +2.021      +0.895     -1.017         +1.708      +1.352     -0.435
link0_data[15]  +2.011      +0.904     -1.009         +1.705      +1.354     -0.433
link0_frame     +2.015      +0.901     -1.013         +1.707      +1.352     -0.435
link1_data[0]   +2.018      +0.895     -1.018         +1.709      +1.349     -0.438
link1_data[1]   +2.032      +0.883     -1.029         +1.714      +1.345     -0.442
link1_data[2]   +2.017      +0.896     -1.016         +1.709      +1.349     -0.438
link1_data[3]   +2.039      +0.876     -1.036         +1.716      +1.343     -0.444
link1_data[4]   +2.026      +0.889     -1.025         +1.712      +1.347     -0.441
link1_data[5]   +2.025      +0.889     -1.024         +1.711      +1.347     -0.440
link1_data[6]   +2.031      +0.884     -1.027         +1.714      +1.345     -0.441
link1_data[7]   +2.032      +0.882     -1.031         +1.714      +1.345     -0.442
link1_data[8]   +2.025      +0.889     -1.024         +1.711      +1.348     -0.439
link1_data[9]   +2.016      +0.897     -1.017         +1.709      +1.349     -0.438
link1_data[10]  +2.027      +0.887     -1.027         +1.713      +1.346     -0.441
link1_data[11]  +2.028      +0.887     -1.027         +1.713      +1.346     -0.441
link1_data[12]  +2.037      +0.878     -1.034         +1.715      +1.345     -0.443
link1_data[13]  +2.040      +0.875     -1.037         +1.717      +1.343     -0.445
link1_data[14]  +2.037      +0.878     -1.033         +1.715      +1.345     -0.442
link1_data[15]  +2.038      +0.877     -1.034         +1.716      +1.343     -0.444
link1_frame     +2.038      +0.877     -1.036         +1.716      +1.343     -0.444
link2_data[0]   +2.034      +0.882     -1.029         +1.715      +1.345     -0.442
link2_data[1]   +2.022      +0.892     -1.020         +1.711      +1.348     -0.439
link2_data[2]   +2.028      +0.887     -1.024         +1.713      +1.346     -0.441
link2_data[3]   +2.038      +0.878     -1.033         +1.716      +1.343     -0.444
link2_data[4]   +2.025      +0.890     -1.022         +1.712      +1.347     -0.440
link2_data[5]   +2.019      +0.896     -1.016         +1.710      +1.349     -0.438
link2_data[6]   +2.027      +0.890     -1.022         +1.711      +1.349     -0.438
link2_data[7]   +2.025      +0.890     -1.022         +1.712      +1.347     -0.440
link2_data[8]   +2.022      +0.894     -1.019         +1.711      +1.348     -0.439
link2_data[9]   +2.012      +0.903     -1.010         +1.706      +1.353     -0.434
link2_data[10]  +2.032      +0.884     -1.027         +1.713      +1.347     -0.440
link2_data[11]  +2.019      +0.896     -1.017         +1.709      +1.350     -0.437
link2_data[12]  +2.032      +0.884     -1.027         +1.713      +1.347     -0.440
link2_data[13]  +2.027      +0.889     -1.022         +1.711      +1.348     -0.439
link2_data[14]  +2.034      +0.882     -1.029         +1.715      +1.345     -0.442
link2_data[15]  +2.028      +0.888     -1.024         +1.711      +1.348     -0.439
link2_frame     +2.024      +0.892     -1.021         +1.710      +1.350     -0.438
link3_data[0]   +2.053      +0.859     -1.053         +1.722      +1.336     -0.451
link3_data[1]   +2.063      +0.850     -1.062         +1.725      +1.334     -0.453
link3_data[2]   +2.041      +0.871     -1.042         +1.717      +1.340     -0.447
link3_data[3]   +2.055      +0.858     -1.053         +1.721      +1.337     -0.449
link3_data[4]   +2.049      +0.864     -1.047         +1.718      +1.340     -0.446
link3_data[5]   +2.053      +0.859     -1.052         +1.721      +1.337     -0.450
link3_data[6]   +2.057      +0.855     -1.056         +1.723      +1.335     -0.451
link3_data[7]   +2.059      +0.855     -1.057         +1.723      +1.336     -0.451
link3_data[8]   +2.060      +0.853     -1.058         +1.724      +1.336     -0.452
link3_data[9]   +2.030      +0.881     -1.033         +1.713      +1.344     -0.443
link3_data[10]  +2.057      +0.856     -1.054         +1.722      +1.337     -0.450
link3_data[11]  +2.061      +0.852     -1.059         +1.723      +1.336     -0.451
link3_data[12]  +2.044      +0.867     -1.044         +1.717      +1.341     -0.446
link3_data[13]  +2.048      +0.864     -1.048         +1.718      +1.340     -0.447
link3_data[14]  +2.044      +0.868     -1.044         +1.717      +1.340     -0.446
link3_data[15]  +2.051      +0.862     -1.050         +1.720      +1.338     -0.449
link3_frame     +2.029      +0.882     -1.032         +1.712      +1.345     -0.442
==============  ==========  =========  =============  ==========  =========  =============
