set mezdra_mode capture
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir mezdra_clocks.sdc]

# MODE
# At-speed capture: test mode with scan_en low, two functional pulses. The
# tester holds both resets high, as in shift, because test_mode bypasses their
# synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports cam_rst_n]
set_case_analysis 1 [get_ports core_rst_n]

# The scan clock gates are closed because scan_en is low. The timer does not
# pass the constant through the gate's latch.
set_case_analysis 0 [get_pins u_core.u_cam_occ.u_scan_gate.u_cell/GCLK]
set_case_analysis 0 [get_pins u_core.u_core_occ.u_scan_gate.u_cell/GCLK]

source [file join $constraints_dir mezdra_camera.sdc]
source [file join $constraints_dir mezdra_height.sdc]
source [file join $constraints_dir mezdra_scan.sdc]
source [file join $constraints_dir mezdra_crossings.sdc]

# The capture pulses launch nothing that the tester strobes at scan_out before
# the next shift, which is timed in shift mode.
set_false_path -to [get_ports {scan_out[*]}]

# scan_in reaches only the scan data pins, which scan_en = 0 leaves unselected during capture,
# so its window against scan_clk means nothing to the functional registers. The
# crossing keeps a bound of the tester's 20 ns window and one core period.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
