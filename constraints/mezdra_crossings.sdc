# CAMERA FIFO CROSSING
# Gray pointers and FIFO entries cross between cam_clk and core_clk. Each
# pointer's bits are bounded to half the shortest time between two of its
# changes, so that spread and skew can never show a code that is neither the
# old nor the new one. The write pointer moves at most once a cam_clk period
# (20 ns). Entries are read two core cycles after their pointer.
set cam_clocks [get_clocks {cam_clk cam_clk_occ}]
set core_clocks [get_clocks {core_clk core_clk_occ}]
set_max_delay 10.0 -ignore_clock_latency -from $cam_clocks -to $core_clocks
set_false_path -hold -from $cam_clocks -to $core_clocks

# The FIFO clear and the read pointer go the other way, into two-flop
# synchronizers on cam_clk. The read pointer can move in every core cycle
# (10 ns), when an entry holds one valid word.
set_max_delay 5.0 -ignore_clock_latency -from $core_clocks -to $cam_clocks
set_false_path -hold -from $core_clocks -to $cam_clocks

# RESETS
# Both reset pads assert asynchronously and release through synchronizers in
# func, or act directly when test_mode bypasses them.
set reset_inputs [get_ports {cam_rst_n core_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
