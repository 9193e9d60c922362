# CLOCKS ON PORTS
create_clock -name cam_clk -period 20.0 [get_ports cam_clk]
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# CONTROLLER OUTPUTS
# Each controller's OR output carries its functional clock as a combinational
# copy. Without it the timer traces the hgt_clk latency through the gate's
# enable register, which is about 1 ns too long on this kit.
if {$mezdra_mode ne "shift"} {
    create_generated_clock -name cam_clk_occ -combinational -source [get_ports cam_clk] \
        [get_pins u_core.u_cam_occ.u_clock_or.u_cell/X]
    create_generated_clock -name core_clk_occ -combinational -source [get_ports core_clk] \
        [get_pins u_core.u_core_occ.u_clock_or.u_cell/X]
}

# FORWARDED HEIGHT CLOCK
# core_clk divided by two in a falling-edge register, so hgt_clk rises at the
# first falling edge of core_clk.
if {$mezdra_mode ne "shift"} {
    create_generated_clock -name hgt_clk -source [get_pins u_core.u_core_occ.u_clock_or.u_cell/X] \
        -master_clock core_clk_occ -edges {2 4 6} [get_ports hgt_clk]
}

# UNCERTAINTY AND DERATES
# Setup takes 3% of each period, hold 50 ps.
set_clock_uncertainty -setup 0.6 [get_clocks cam_clk*]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk*]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
if {$mezdra_mode ne "shift"} {
    set_clock_uncertainty -setup 0.6 [get_clocks hgt_clk]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# DUTY CYCLE
# At their pins cam_clk may have 45 to 55% duty, core_clk 48 to 52% and
# scan_clk 40 to 60%. A path from one edge to the other then loses up to 1.0 ns
# (cam_clk), 0.2 ns (core_clk) or 4.0 ns (scan_clk) of setup. Every hgt_clk
# edge comes from a falling edge of core_clk and the height data from its
# rising edge, so the whole window against hgt_clk moves by up to 0.2 ns either
# way. The timer has no duty-cycle range, so both extremes are added to the
# uncertainty of the paths they shorten.
set scan_edges [get_clocks scan_clk]
set_clock_uncertainty -setup 5.2 -rise_from $scan_edges -fall_to $scan_edges
set_clock_uncertainty -setup 5.2 -fall_from $scan_edges -rise_to $scan_edges
if {$mezdra_mode ne "shift"} {
    set cam_edges [get_clocks {cam_clk cam_clk_occ}]
    set core_edges [get_clocks {core_clk core_clk_occ}]
    set_clock_uncertainty -setup 1.6 -rise_from $cam_edges -fall_to $cam_edges
    set_clock_uncertainty -setup 1.6 -fall_from $cam_edges -rise_to $cam_edges
    set_clock_uncertainty -setup 0.5 -rise_from $core_edges -fall_to $core_edges
    set_clock_uncertainty -setup 0.5 -fall_from $core_edges -rise_to $core_edges
    set_clock_uncertainty -setup 0.8 -from $core_edges -to [get_clocks hgt_clk]
    set_clock_uncertainty -hold 0.25 -from $core_edges -to [get_clocks hgt_clk]
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Clocks are ideal until the tree is built. The forwarded clock is propagated
# from the start, so that its divider and pad count against the data's.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} elseif {$mezdra_mode ne "shift"} {
    set_propagated_clock [get_clocks hgt_clk]
}

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]
