set mezdra_mode shift
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir mezdra_clocks.sdc]

# MODE
# Shift: every scan register on scan_clk. scan_en is left free and timed as a
# tester input, so its fall into capture and its rise back are checked too.
# The tester holds both resets high throughout shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports cam_rst_n]
set_case_analysis 1 [get_ports core_rst_n]

# The functional clock gates stay closed during shift, because the pulse
# counter only opens them in the first two cycles after scan_en falls. The
# clock-controller simulation checks that no functional pulse leaves a
# controller during shift.
set_case_analysis 0 [get_pins u_core.u_cam_occ.u_func_gate.u_cell/GCLK]
set_case_analysis 0 [get_pins u_core.u_core_occ.u_func_gate.u_cell/GCLK]

source [file join $constraints_dir mezdra_scan.sdc]

# TESTER TIMING OF THE OTHER PORTS
# The tester applies every input 4 to 20 ns after a scan_clk edge and strobes
# every output 20 ns before the next one.
set other_inputs [get_ports {cam_data[*] cam_lv cam_fv scan_en}]
set_input_delay -clock scan_clk -max 20.0 $other_inputs
set_input_delay -clock scan_clk -min 4.0 $other_inputs
set other_outputs [get_ports {hgt_clk hgt_data[*] hgt_valid}]
set_output_delay -clock scan_clk -max 20.0 $other_outputs
set_output_delay -clock scan_clk -min 0.0 $other_outputs

# scan_clk stays low for a whole period before scan_en falls and after it
# rises, so scan_en has two periods to settle before the next edge that can
# capture it. The clock-controller simulation asserts this protocol.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]

# The first capture pulse leaves a controller two core_clk periods after the
# scan_en fall reaches its synchronizer, long before the two scan_clk periods
# above. Every scan enable pin (scan flops and the lane and readout clock
# gates) must therefore settle within scan_enable_bound of the fall at the pin.
# The clock-controller simulation measures the shortest fall-to-pulse time and
# fails unless it is 1.5 times this bound. The 20 ns are the tester's latest
# input delay, which the bound counts from.
set scan_enable_bound 10.0
set_max_delay [expr {20.0 + $scan_enable_bound}] -ignore_clock_latency \
    -from [get_ports scan_en] -to [get_pins -hierarchical */SCE]

# The tester does not compare hgt_clk during shift. The divider launches on the
# falling edge, at the strobe, and is observed through its chain instead.
set_false_path -to [get_ports hgt_clk]

# scan_en also enters each clock controller through a two-flop synchronizer on
# the raw functional clock, the only registers on cam_clk and core_clk in this
# mode. That crossing keeps a bound of the tester's 20 ns window and one core
# period.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {cam_clk core_clk}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {cam_clk core_clk}]

# Every scan_clk edge in shift comes while scan_en is high, so the camera
# inputs reach no register through a data pin. Capture mode times them.
set_false_path -from [get_ports {cam_data[*] cam_lv cam_fv}]
