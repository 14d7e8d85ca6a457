..
   ============================================================================
    lane_table.rst    Slack and skew of every link lane
   ============================================================================
   Written by scripts/lane_rst.tcl (make lane-table) from
   build/orfs/results/ihp-sg13g2/prescott/eco3/6_final.odb.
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
0     +1.970      +0.883     0.052        +1.693      +1.343     0.020        pass
1     +2.042      +0.835     0.028        +1.717      +1.328     0.012        pass
2     +1.990      +0.882     0.035        +1.701      +1.345     0.011        pass
3     +2.084      +0.776     0.038        +1.731      +1.308     0.015        pass
====  ==========  =========  ===========  ==========  =========  ===========  ======

2 Lanes
=======

The table below gives every lane at both corners.

==============  ==========  =========  =============  ==========  =========  =============
Lane            Setup slow  Hold slow  Data-clk slow  Setup fast  Hold fast  Data-clk fast
==============  ==========  =========  =============  ==========  =========  =============
link0_data[0]   +2.026      +0.890     -1.022         +1.713      +1.347     -0.440
link0_data[1]   +2.006      +0.907     -1.007         +1.707      +1.351     -0.436
link0_data[2]   +2.030      +0.886     -1.026         +1.715      +1.345     -0.442
link0_data[3]   +2.025      +0.890     -1.021         +1.712      +1.347     -0.440
link0_data[4]   +2.018      +0.897     -1.016         +1.709      +1.350     -0.437
link0_data[5]   +2.031      +0.885     -1.026         +1.715      +1.345     -0.442
link0_data[6]   +2.029      +0.886     -1.025         +1.714      +1.345     -0.442
link0_data[7]   +2.020      +0.895     -1.017         +1.710      +1.349     -0.438
link0_data[8]   +2.029      +0.887     -1.026         +1.713      +1.347     -0.441
link0_data[9]   +2.027      +0.888     -1.024         +1.713      +1.347     -0.440
link0_data[10]  +2.022      +0.893     -1.019         +1.711      +1.348     -0.439
link0_data[11]  +1.990      +0.924     -0.992         +1.700      +1.357     -0.430
link0_data[12]  +1.986      +0.927     -0.989         +1.699      +1.358     -0.429
link0_data[13]  +1.970      +0.942     -0.975         +1.693      +1.363     -0.424
link0_data[14]  +2.031      +0.884     -1.027         +1.716      +1.343     -0.444
link0_data[15]  +2.032      +0.883     -1.028         +1.716      +1.343     -0.444
link0_frame     +2.026      +0.890     -1.022         +1.712      +1.348     -0.440
link1_data[0]   +2.069      +0.842     -1.070         +1.726      +1.331     -0.456
link1_data[1]   +2.071      +0.840     -1.072         +1.727      +1.331     -0.456
link1_data[2]   +2.063      +0.848     -1.065         +1.724      +1.333     -0.454
link1_data[3]   +2.048      +0.861     -1.053         +1.719      +1.338     -0.449
link1_data[4]   +2.042      +0.867     -1.048         +1.717      +1.339     -0.448
link1_data[5]   +2.070      +0.841     -1.071         +1.727      +1.332     -0.456
link1_data[6]   +2.054      +0.856     -1.057         +1.721      +1.336     -0.450
link1_data[7]   +2.055      +0.855     -1.057         +1.721      +1.336     -0.451
link1_data[8]   +2.060      +0.851     -1.062         +1.723      +1.335     -0.452
link1_data[9]   +2.047      +0.862     -1.052         +1.719      +1.337     -0.450
link1_data[10]  +2.071      +0.840     -1.071         +1.727      +1.331     -0.456
link1_data[11]  +2.073      +0.837     -1.075         +1.730      +1.328     -0.459
link1_data[12]  +2.052      +0.858     -1.057         +1.723      +1.334     -0.453
link1_data[13]  +2.076      +0.835     -1.077         +1.730      +1.328     -0.459
link1_data[14]  +2.071      +0.840     -1.073         +1.729      +1.329     -0.458
link1_data[15]  +2.071      +0.840     -1.073         +1.729      +1.328     -0.459
link1_frame     +2.077      +0.835     -1.077         +1.729      +1.329     -0.458
link2_data[0]   +2.029      +0.887     -1.025         +1.714      +1.346     -0.441
link2_data[1]   +2.030      +0.886     -1.025         +1.714      +1.346     -0.441
link2_data[2]   +2.025      +0.890     -1.021         +1.711      +1.348     -0.439
link2_data[3]   +2.034      +0.882     -1.028         +1.714      +1.345     -0.442
link2_data[4]   +2.027      +0.889     -1.024         +1.713      +1.347     -0.441
link2_data[5]   +2.030      +0.887     -1.025         +1.714      +1.346     -0.441
link2_data[6]   +2.001      +0.913     -1.000         +1.704      +1.354     -0.433
link2_data[7]   +2.021      +0.895     -1.016         +1.711      +1.348     -0.438
link2_data[8]   +2.014      +0.901     -1.011         +1.709      +1.350     -0.437
link2_data[9]   +2.013      +0.902     -1.012         +1.708      +1.351     -0.436
link2_data[10]  +2.023      +0.892     -1.020         +1.711      +1.348     -0.439
link2_data[11]  +1.995      +0.919     -0.996         +1.701      +1.356     -0.431
link2_data[12]  +2.027      +0.889     -1.022         +1.712      +1.347     -0.440
link2_data[13]  +2.029      +0.887     -1.025         +1.714      +1.346     -0.441
link2_data[14]  +2.028      +0.888     -1.024         +1.714      +1.346     -0.441
link2_data[15]  +1.990      +0.923     -0.993         +1.701      +1.356     -0.431
link2_frame     +2.028      +0.888     -1.025         +1.714      +1.346     -0.441
link3_data[0]   +2.130      +0.776     -1.136         +1.746      +1.310     -0.477
link3_data[1]   +2.125      +0.781     -1.130         +1.747      +1.310     -0.477
link3_data[2]   +2.111      +0.794     -1.119         +1.742      +1.313     -0.473
link3_data[3]   +2.116      +0.789     -1.124         +1.744      +1.312     -0.475
link3_data[4]   +2.128      +0.778     -1.134         +1.748      +1.308     -0.479
link3_data[5]   +2.084      +0.818     -1.098         +1.731      +1.323     -0.464
link3_data[6]   +2.109      +0.796     -1.118         +1.740      +1.316     -0.471
link3_data[7]   +2.122      +0.784     -1.129         +1.744      +1.312     -0.475
link3_data[8]   +2.116      +0.790     -1.123         +1.743      +1.313     -0.474
link3_data[9]   +2.126      +0.780     -1.132         +1.745      +1.312     -0.475
link3_data[10]  +2.114      +0.791     -1.122         +1.743      +1.313     -0.474
link3_data[11]  +2.100      +0.804     -1.110         +1.736      +1.318     -0.468
link3_data[12]  +2.092      +0.812     -1.104         +1.733      +1.321     -0.466
link3_data[13]  +2.089      +0.814     -1.101         +1.732      +1.322     -0.465
link3_data[14]  +2.126      +0.779     -1.132         +1.745      +1.312     -0.475
link3_data[15]  +2.120      +0.786     -1.127         +1.745      +1.311     -0.476
link3_frame     +2.119      +0.786     -1.126         +1.743      +1.313     -0.474
==============  ==========  =========  =============  ==========  =========  =============
