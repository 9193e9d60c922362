name,figure,value
mezdra,bench_latency_cycles,29
mezdra,bench_readout_heights_per_cycle,1
mezdra,bench_scan_pixels_per_cycle,2
mezdra,cell_area_um2,445377
mezdra,core_area_um2,4.90471e+06
mezdra,die_area_um2,8.74109e+06
mezdra,excepted_endpoints,12560
mezdra,exceptions,31
mezdra,hold_slack_ns,0.054311
mezdra,max_delays_ns,45
mezdra,multicycles,3
mezdra,period_ns,10
mezdra,power_mw,104.785
mezdra,setup_slack_ns,0.197822
mezdra,synth_cells,13632
mezdra,timed_endpoints,29627
mezdra,wire_length_um,1.2945e+06
