set mezdra_mode func
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir mezdra_clocks.sdc]

# MODE
# Operation: no test mode, no shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir mezdra_camera.sdc]
source [file join $constraints_dir mezdra_height.sdc]
source [file join $constraints_dir mezdra_scan.sdc]
source [file join $constraints_dir mezdra_crossings.sdc]

# scan_in reaches only the scan data pins, which scan_en = 0 leaves unselected,
# so its window against scan_clk means nothing to the functional registers. The
# crossing keeps a bound of the tester's 20 ns window and one core period.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
