name,figure,value
prescott,bench_merge_mrecords_per_s,120.005
prescott,cell_area_um2,1.15039e+06
prescott,core_area_um2,3.84153e+06
prescott,die_area_um2,3.92689e+06
prescott,excepted_endpoints,12170
prescott,exceptions,14
prescott,hold_slack_ns,0.033142
prescott,max_delays_ns,8.333
prescott,period_ns,8.333
prescott,power_mw,32.2083
prescott,setup_slack_ns,0.219528
prescott,synth_cells,46521
prescott,timed_endpoints,49670
prescott,wire_length_um,4.61271e+06
