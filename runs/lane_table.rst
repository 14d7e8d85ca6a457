..
   ============================================================================
    lane_table.rst    Slack and skew of every link lane
   ============================================================================
   Written by scripts/lane_rst.tcl (make lane-table) from
   build/orfs/results/ihp-sg13g2/prescott/eco2/6_final.odb.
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
0     +2.008      +0.869     0.030        +1.708      +1.340     0.010        pass
1     +1.967      +0.922     0.026        +1.693      +1.356     0.010        pass
2     +2.037      +0.844     0.027        +1.716      +1.331     0.009        pass
3     +2.040      +0.836     0.030        +1.710      +1.334     0.014        pass
====  ==========  =========  ===========  ==========  =========  ===========  ======

2 Lanes
=======

The table below gives every lane at both corners.

==============  ==========  =========  =============  ==========  =========  =============
Lane            Setup slow  Hold slow  Data-clk slow  Setup fast  Hold fast  Data-clk fast
==============  ==========  =========  =============  ==========  =========  =============
link0_data[0]   +2.042      +0.872     -1.041         +1.718      +1.341     -0.446
link0_data[1]   +2.043      +0.871     -1.041         +1.719      +1.340     -0.447
link0_data[2]   +2.042      +0.872     -1.040         +1.718      +1.341     -0.446
link0_data[3]   +2.039      +0.875     -1.037         +1.717      +1.342     -0.445
link0_data[4]   +2.044      +0.870     -1.043         +1.719      +1.340     -0.447
link0_data[5]   +2.036      +0.877     -1.036         +1.716      +1.342     -0.445
link0_data[6]   +2.030      +0.882     -1.031         +1.714      +1.344     -0.443
link0_data[7]   +2.041      +0.873     -1.040         +1.718      +1.341     -0.446
link0_data[8]   +2.031      +0.881     -1.028         +1.715      +1.343     -0.443
link0_data[9]   +2.008      +0.903     -1.014         +1.708      +1.349     -0.438
link0_data[10]  +2.022      +0.890     -1.024         +1.712      +1.346     -0.441
link0_data[11]  +2.026      +0.886     -1.026         +1.712      +1.346     -0.441
link0_data[12]  +2.013      +0.899     -1.015         +1.708      +1.349     -0.438
link0_data[13]  +2.045      +0.869     -1.043         +1.719      +1.340     -0.447
link0_data[14]  +2.044      +0.870     -1.042         +1.718      +1.341     -0.446
link0_data[15]  +2.030      +0.883     -1.030         +1.713      +1.345     -0.442
link0_frame     +2.037      +0.876     -1.035         +1.717      +1.342     -0.445
link1_data[0]   +1.986      +0.933     -0.980         +1.700      +1.360     -0.427
link1_data[1]   +1.993      +0.926     -0.985         +1.702      +1.359     -0.428
link1_data[2]   +1.989      +0.929     -0.980         +1.701      +1.359     -0.427
link1_data[3]   +1.998      +0.922     -0.990         +1.704      +1.356     -0.431
link1_data[4]   +1.983      +0.935     -0.978         +1.698      +1.362     -0.425
link1_data[5]   +1.968      +0.949     -0.965         +1.693      +1.366     -0.421
link1_data[6]   +1.987      +0.931     -0.980         +1.701      +1.359     -0.427
link1_data[7]   +1.991      +0.929     -0.984         +1.702      +1.359     -0.428
link1_data[8]   +1.990      +0.929     -0.983         +1.701      +1.359     -0.428
link1_data[9]   +1.967      +0.950     -0.964         +1.694      +1.365     -0.422
link1_data[10]  +1.996      +0.923     -0.989         +1.704      +1.357     -0.430
link1_data[11]  +1.987      +0.932     -0.980         +1.700      +1.361     -0.427
link1_data[12]  +1.994      +0.926     -0.987         +1.702      +1.359     -0.429
link1_data[13]  +1.990      +0.929     -0.984         +1.702      +1.359     -0.428
link1_data[14]  +1.993      +0.926     -0.986         +1.702      +1.359     -0.428
link1_data[15]  +1.991      +0.928     -0.984         +1.702      +1.359     -0.428
link1_frame     +1.993      +0.926     -0.987         +1.703      +1.358     -0.429
link2_data[0]   +2.066      +0.846     -1.065         +1.726      +1.332     -0.455
link2_data[1]   +2.069      +0.844     -1.067         +1.727      +1.332     -0.455
link2_data[2]   +2.063      +0.849     -1.062         +1.725      +1.333     -0.454
link2_data[3]   +2.063      +0.850     -1.062         +1.724      +1.335     -0.453
link2_data[4]   +2.060      +0.852     -1.057         +1.724      +1.334     -0.452
link2_data[5]   +2.037      +0.874     -1.041         +1.716      +1.341     -0.446
link2_data[6]   +2.055      +0.857     -1.056         +1.722      +1.336     -0.451
link2_data[7]   +2.062      +0.850     -1.061         +1.725      +1.334     -0.453
link2_data[8]   +2.057      +0.855     -1.056         +1.722      +1.337     -0.450
link2_data[9]   +2.050      +0.862     -1.050         +1.720      +1.338     -0.448
link2_data[10]  +2.063      +0.850     -1.062         +1.724      +1.335     -0.452
link2_data[11]  +2.051      +0.861     -1.052         +1.720      +1.338     -0.449
link2_data[12]  +2.066      +0.847     -1.064         +1.726      +1.333     -0.454
link2_data[13]  +2.056      +0.855     -1.057         +1.722      +1.336     -0.451
link2_data[14]  +2.066      +0.846     -1.065         +1.727      +1.331     -0.456
link2_data[15]  +2.063      +0.849     -1.062         +1.725      +1.334     -0.453
link2_frame     +2.063      +0.850     -1.062         +1.724      +1.335     -0.452
link3_data[0]   +2.075      +0.837     -1.074         +1.724      +1.335     -0.452
link3_data[1]   +2.068      +0.844     -1.067         +1.718      +1.341     -0.446
link3_data[2]   +2.046      +0.865     -1.048         +1.711      +1.348     -0.439
link3_data[3]   +2.073      +0.838     -1.073         +1.723      +1.336     -0.451
link3_data[4]   +2.050      +0.861     -1.052         +1.712      +1.347     -0.440
link3_data[5]   +2.050      +0.861     -1.052         +1.712      +1.347     -0.440
link3_data[6]   +2.064      +0.847     -1.065         +1.720      +1.338     -0.449
link3_data[7]   +2.071      +0.841     -1.071         +1.721      +1.338     -0.449
link3_data[8]   +2.075      +0.836     -1.074         +1.724      +1.334     -0.453
link3_data[9]   +2.046      +0.865     -1.048         +1.711      +1.348     -0.439
link3_data[10]  +2.067      +0.844     -1.067         +1.722      +1.336     -0.450
link3_data[11]  +2.073      +0.838     -1.073         +1.723      +1.336     -0.451
link3_data[12]  +2.048      +0.863     -1.050         +1.711      +1.347     -0.440
link3_data[13]  +2.062      +0.849     -1.062         +1.718      +1.341     -0.446
link3_data[14]  +2.040      +0.870     -1.044         +1.710      +1.348     -0.439
link3_data[15]  +2.059      +0.852     -1.060         +1.716      +1.343     -0.444
link3_frame     +2.051      +0.860     -1.052         +1.713      +1.345     -0.442
==============  ==========  =========  =============  ==========  =========  =============
