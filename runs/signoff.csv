name,figure,value
mezdra,bench_latency_cycles,29
mezdra,bench_readout_heights_per_cycle,1
mezdra,bench_scan_pixels_per_cycle,2
mezdra,cell_area_um2,413406
mezdra,core_area_um2,4.85007e+06
mezdra,die_area_um2,8.66882e+06
mezdra,excepted_endpoints,11038
mezdra,exceptions,31
mezdra,hold_slack_ns,0.043529
mezdra,max_delays_ns,45
mezdra,multicycles,3
mezdra,period_ns,10
mezdra,power_mw,67.1553
mezdra,setup_slack_ns,0.183964
mezdra,synth_cells,12989
mezdra,timed_endpoints,26211
mezdra,wire_length_um,1.31528e+06
