..
   ============================================================================
    lane_table.rst    Slack and skew of every link lane
   ============================================================================
   Written by scripts/lane_rst.tcl (make lane-table) for run signoff5 from
   build/orfs/results/ihp-sg13g2/prescott/eco/6_final.odb.
   The lanes were timed by scripts/lane_table.tcl with these parasitics
   and cell libraries:
   build/orfs/signoff/parasitics/slow_1p08V_125C.spef
   $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   build/orfs/signoff/parasitics/fast_1p32V_m40C.spef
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
0     +2.002      +0.889     0.023        +1.703      +1.348     0.008        pass
1     +2.011      +0.881     0.020        +1.707      +1.345     0.007        pass
2     +2.012      +0.878     0.023        +1.706      +1.343     0.010        pass
3     +2.029      +0.850     0.030        +1.712      +1.334     0.011        pass
====  ==========  =========  ===========  ==========  =========  ===========  ======

2 Lanes
=======

The table below gives every lane at both corners.

==============  ==========  =========  =============  ==========  =========  =============
Lane            Setup slow  Hold slow  Data-clk slow  Setup fast  Hold fast  Data-clk fast
==============  ==========  =========  =============  ==========  =========  =============
link0_data[0]   +2.020      +0.895     -1.018         +1.711      +1.348     -0.439
link0_data[1]   +2.022      +0.893     -1.019         +1.711      +1.348     -0.439
link0_data[2]   +2.022      +0.894     -1.019         +1.711      +1.348     -0.439
link0_data[3]   +2.011      +0.903     -1.010         +1.707      +1.351     -0.436
link0_data[4]   +2.028      +0.889     -1.023         +1.711      +1.349     -0.438
link0_data[5]   +2.016      +0.899     -1.014         +1.708      +1.351     -0.436
link0_data[6]   +2.018      +0.898     -1.015         +1.708      +1.352     -0.435
link0_data[7]   +2.016      +0.900     -1.013         +1.707      +1.353     -0.434
link0_data[8]   +2.015      +0.900     -1.010         +1.709      +1.350     -0.436
link0_data[9]   +2.006      +0.909     -1.004         +1.703      +1.356     -0.431
link0_data[10]  +2.003      +0.912     -1.001         +1.703      +1.356     -0.431
link0_data[11]  +2.025      +0.891     -1.021         +1.711      +1.350     -0.438
link0_data[12]  +2.002      +0.912     -1.000         +1.704      +1.354     -0.433
link0_data[13]  +2.023      +0.893     -1.019         +1.710      +1.349     -0.438
link0_data[14]  +2.021      +0.895     -1.017         +1.709      +1.351     -0.436
link0_data[15]  +2.011      +0.904     -1.010         +1.706      +1.354     -0.434
link0_frame     +2.015      +0.901     -1.013         +1.708      +1.352     -0.435
link1_data[0]   +2.013      +0.901     -1.013         +1.708      +1.350     -0.437
link1_data[1]   +2.026      +0.889     -1.023         +1.712      +1.347     -0.440
link1_data[2]   +2.012      +0.902     -1.011         +1.707      +1.351     -0.436
link1_data[3]   +2.034      +0.882     -1.030         +1.715      +1.345     -0.442
link1_data[4]   +2.020      +0.894     -1.019         +1.711      +1.349     -0.439
link1_data[5]   +2.021      +0.894     -1.019         +1.710      +1.349     -0.438
link1_data[6]   +2.025      +0.890     -1.021         +1.712      +1.347     -0.440
link1_data[7]   +2.027      +0.888     -1.025         +1.712      +1.347     -0.440
link1_data[8]   +2.019      +0.896     -1.017         +1.709      +1.350     -0.437
link1_data[9]   +2.011      +0.903     -1.011         +1.707      +1.351     -0.436
link1_data[10]  +2.022      +0.893     -1.021         +1.711      +1.348     -0.439
link1_data[11]  +2.023      +0.892     -1.021         +1.711      +1.348     -0.439
link1_data[12]  +2.031      +0.884     -1.027         +1.713      +1.347     -0.441
link1_data[13]  +2.034      +0.881     -1.031         +1.715      +1.345     -0.443
link1_data[14]  +2.030      +0.885     -1.026         +1.713      +1.347     -0.440
link1_data[15]  +2.032      +0.883     -1.028         +1.714      +1.345     -0.442
link1_frame     +2.033      +0.883     -1.030         +1.714      +1.345     -0.442
link2_data[0]   +2.034      +0.882     -1.029         +1.715      +1.345     -0.442
link2_data[1]   +2.022      +0.892     -1.020         +1.711      +1.348     -0.439
link2_data[2]   +2.028      +0.887     -1.025         +1.713      +1.346     -0.441
link2_data[3]   +2.038      +0.878     -1.033         +1.716      +1.343     -0.444
link2_data[4]   +2.025      +0.890     -1.022         +1.712      +1.347     -0.440
link2_data[5]   +2.019      +0.895     -1.016         +1.710      +1.349     -0.438
link2_data[6]   +2.027      +0.889     -1.022         +1.711      +1.349     -0.438
link2_data[7]   +2.025      +0.890     -1.022         +1.712      +1.347     -0.440
link2_data[8]   +2.022      +0.893     -1.019         +1.711      +1.348     -0.439
link2_data[9]   +2.012      +0.903     -1.010         +1.706      +1.353     -0.434
link2_data[10]  +2.032      +0.884     -1.028         +1.713      +1.347     -0.440
link2_data[11]  +2.019      +0.896     -1.017         +1.709      +1.350     -0.437
link2_data[12]  +2.032      +0.884     -1.027         +1.713      +1.347     -0.440
link2_data[13]  +2.027      +0.889     -1.022         +1.711      +1.348     -0.439
link2_data[14]  +2.034      +0.882     -1.029         +1.715      +1.345     -0.442
link2_data[15]  +2.028      +0.888     -1.024         +1.711      +1.348     -0.439
link2_frame     +2.025      +0.891     -1.021         +1.710      +1.350     -0.438
link3_data[0]   +2.053      +0.859     -1.053         +1.722      +1.336     -0.451
link3_data[1]   +2.063      +0.850     -1.062         +1.725      +1.334     -0.453
link3_data[2]   +2.041      +0.870     -1.043         +1.717      +1.340     -0.447
link3_data[3]   +2.055      +0.858     -1.053         +1.721      +1.337     -0.450
link3_data[4]   +2.049      +0.864     -1.047         +1.718      +1.340     -0.446
link3_data[5]   +2.053      +0.859     -1.053         +1.721      +1.337     -0.450
link3_data[6]   +2.057      +0.855     -1.056         +1.723      +1.335     -0.451
link3_data[7]   +2.059      +0.855     -1.057         +1.723      +1.336     -0.451
link3_data[8]   +2.060      +0.853     -1.058         +1.724      +1.335     -0.452
link3_data[9]   +2.030      +0.881     -1.033         +1.713      +1.344     -0.443
link3_data[10]  +2.057      +0.856     -1.055         +1.722      +1.337     -0.450
link3_data[11]  +2.061      +0.852     -1.060         +1.723      +1.336     -0.451
link3_data[12]  +2.044      +0.867     -1.044         +1.717      +1.341     -0.446
link3_data[13]  +2.048      +0.864     -1.048         +1.718      +1.340     -0.447
link3_data[14]  +2.044      +0.868     -1.044         +1.717      +1.340     -0.446
link3_data[15]  +2.051      +0.862     -1.050         +1.720      +1.338     -0.449
link3_frame     +2.029      +0.882     -1.032         +1.712      +1.345     -0.442
==============  ==========  =========  =============  ==========  =========  =============
