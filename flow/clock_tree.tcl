# CLOCK TRUNKS
# The trunks are built here and the tree builder only fills in the leaves
# behind each tap (CTS_ARGS with -clk_nets, set at the end). Left to itself it
# also buffered the short nets from the pads to the controllers and lost the
# clock pins of sinks that the controller move had put on one spot.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc pad_pin_location { port } {
  set net [[ord::get_db_block] findNet $port]
  foreach iterm [$net getITerms] {
    set pad [[$iterm getInst] findITerm p2c]
    if { $pad ne "NULL" } {
      lassign [$pad getAvgXY] found x y
      return [list [microns $x] [microns $y]]
    }
  }
  error "no input pad on port $port"
}

# Cells of a pattern in a small block around a point, a few microns apart so
# that no two clock pins share a location
proc place_cells { pattern x y } {
  set cells [get_cells $pattern]
  if { [llength $cells] == 0 } {
    error "no cells match $pattern"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set column [expr { $index % 4 }]
    set row [expr { $index / 4 }]
    $inst setLocation [expr { round(($x + 8.0 * $column) * $dbu) }] \
      [expr { round(($y + 3.78 * $row) * $dbu) }]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts [format "Placed %d cells of %s at %.1f %.1f" [llength $cells] $pattern $x $y]
}

proc pin_location { pin } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc mean_location { pins } {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $pins] }] [expr { $sum_y / [llength $pins] }]]
}

proc sinks_of { driver } {
  return [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
}

proc net_name { pin } {
  return [get_full_name [get_nets -of_objects $pin]]
}

# One clock buffer at each point, from the driver toward the loads. Returns
# the input of the first buffer.
proc buffer_chain { loads points name } {
  if { [llength $loads] == 0 } {
    error "buffer chain $name has no loads"
  }
  for { set index [expr { [llength $points] - 1 }] } { $index >= 0 } { incr index -1 } {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
      -location [lindex $points $index] -buffer_name ${name}_ -net_name ${name}_net_]
    set loads [get_pins [get_full_name $buffer]/A]
  }
  return $loads
}

# A buffer that drives the given sinks as one net for the tree builder.
# Returns the new net. The tree builder skips a net whose driver the resizer
# has inserted, so the tap is marked as part of the netlist.
proc tap { loads point name } {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location $point \
    -buffer_name ${name}_ -net_name ${name}_net_]
  [sta::sta_to_db_inst $buffer] setSourceType NETLIST
  set net [net_name [get_pins [get_full_name $buffer]/X]]
  puts [format "Tap %s: %d sinks, %s" $name [llength $loads] $net]
  return $net
}

proc split_sinks { sinks pattern } {
  set matched {}
  set others {}
  foreach pin $sinks {
    if { [regexp $pattern [get_full_name [get_cells -of_objects $pin]]] } {
      lappend matched $pin
    } else {
      lappend others $pin
    }
  }
  return [list $matched $others]
}

proc inverter_sinks { sinks } {
  set inverters {}
  set others {}
  foreach pin $sinks {
    if { [string match sg13g2_inv_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend inverters $pin
    } else {
      lappend others $pin
    }
  }
  return [list $inverters $others]
}

# Points every step um on the straight line between two places, the first
# at the start
proc route_points { from to step } {
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
  set count [expr { max(1, int(ceil($length / $step))) }]
  set points {}
  for { set index 0 } { $index < $count } { incr index } {
    set fraction [expr { double($index) / $count }]
    lappend points [list [expr { $x1 + ($x2 - $x1) * $fraction }] \
      [expr { $y1 + ($y2 - $y1) * $fraction }]]
  }
  return $points
}

source [file join [file dirname [info script]] clock_wires.tcl]
estimate_parasitics -placement

# FLOORPLAN
# Lane channels between the two SRAM rows of each lane, the central band
# between the lanes, and the spine between the two SRAMs of a row
set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $sram_master } {
    continue
  }
  regexp {u_lane(\d+)} [$inst getName] -> lane
  set box [$inst getBBox]
  lappend sram_boxes($lane) [list [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
foreach lane {0 1} {
  set boxes [lsort -real -index 1 $sram_boxes($lane)]
  set channel_low($lane) [lindex $boxes 0 3]
  set channel_high($lane) [lindex $boxes end 1]
  set channel_middle($lane) [expr { ($channel_low($lane) + $channel_high($lane)) / 2 }]
}
set boxes [lsort -real -index 0 $sram_boxes(0)]
set spine_x [expr { ([lindex $boxes 0 2] + [lindex $boxes end 0]) / 2 }]
set band_low [expr { [lindex [lsort -real -index 3 $sram_boxes(1)] end 3] }]
set band_high [expr { [lindex [lsort -real -index 1 $sram_boxes(0)] 0 1] }]
set band_middle [expr { ($band_low + $band_high) / 2 }]
set halo 20.0  ;# outside the SRAM halo
puts [format "Spine %.1f, band %.1f to %.1f, lane channels at %.1f and %.1f" $spine_x \
  $band_low $band_high $channel_middle(0) $channel_middle(1)]

# CONTROLLERS AND GATES
# The core controller sits in the middle of the band on the spine, so that
# the trunk reaches both lanes over the same length. The camera controller
# stays beside its pad. The tree builder roots each tree near the middle of
# its sinks, so each gate goes there: the lane gates where the spine leaves
# the band, since most of a lane's registers lie in its channel beyond the
# SRAM row, and the readout gate in the middle of the readout.
set step 500.0  ;# trunk buffer spacing
set core_x [expr { $spine_x - 16.0 }]
set core_y $band_middle
set root [list $spine_x $core_y]
place_cells u_core.u_core_occ.* $core_x $core_y

set gate_place(0) [list $spine_x [expr { $band_high - $halo }]]
set gate_place(1) [list $spine_x [expr { $band_low + $halo }]]
place_cells u_core.u_lane0_gate.* {*}$gate_place(0)
place_cells u_core.u_lane1_gate.* {*}$gate_place(1)
set readout_place [mean_location [sinks_of [get_pins u_core.u_readout_gate.u_cell/GCLK]]]
place_cells u_core.u_readout_gate.* {*}$readout_place

lassign [pad_pin_location cam_clk] cam_pad_x cam_pad_y
set cam_x [expr { [microns [$core xMin]] + 4.0 }]
set cam_y $cam_pad_y
place_cells u_core.u_cam_occ.* $cam_x $cam_y

# CORE FEED
# From the north pad down the spine to the controller
buffer_chain [sinks_of [get_pins u_pad_n_core_clk/p2c]] [list \
  [list $spine_x $channel_middle(0)] [list $spine_x [expr { $band_high - $halo }]]] clock_feed_core

# SCAN FEEDS
# Both controllers take scan_clk from the same spine feed. The camera
# controller's branch runs west along the top of the band, and its delay is
# matched to the core tree after the tree is built.
set scan_sinks [sinks_of [get_pins u_pad_n_scan_clk/p2c]]
buffer_chain $scan_sinks [list [list $spine_x $channel_middle(0)] \
  [list $spine_x [expr { $band_high - $halo }]]] clock_feed_scan
set cam_scan [get_pins u_core.u_cam_occ.u_scan_gate.u_cell/CLK]
buffer_chain $cam_scan [route_points [list $spine_x [expr { $band_high - $halo }]] \
  [list $cam_x $cam_y] $step] clock_feed_scan_camera

# LANE BRANCHES
# Each lane gate drives its eight SRAM clock pins through two buffers, the
# second in the channel between the SRAM rows, so the SRAM pins come several
# stages ahead of the capture registers. The lane's registers lie mostly in
# its channel and partly in the band, and each side gets a tap of its own.
# With one tap the tree builder grouped sinks from both sides of the SRAM row
# under one leaf net, whose long wire slowed the clock edge at the far pins.
# The gate cell has a single drive strength, so it keeps the two loads that it
# had with one tap, and a buffer beside it drives both taps.
proc split_by_height { pins boundary } {
  set below {}
  set above {}
  foreach pin $pins {
    if { [lindex [pin_location $pin] 1] < $boundary } {
      lappend below $pin
    } else {
      lappend above $pin
    }
  }
  return [list $below $above]
}

set row_middle(0) [expr { ($band_high + $channel_low(0)) / 2 }]
set row_middle(1) [expr { ($channel_high(1) + $band_low) / 2 }]
set tap_nets {}
foreach lane {0 1} {
  set gate_output [get_pins u_core.u_lane${lane}_gate.u_cell/GCLK]
  lassign [split_sinks [sinks_of $gate_output] {u_sram\d+\.u_macro$}] sram_pins registers
  buffer_chain $sram_pins [list $gate_place($lane) [list $spine_x $channel_middle($lane)]] \
    clock_sram_$lane
  buffer_chain $registers [list $gate_place($lane)] clock_split_lane$lane
  lassign [split_by_height $registers $row_middle($lane)] below above
  if { $lane == 0 } {
    lassign [list $above $below] channel band
  } else {
    lassign [list $below $above] channel band
  }
  lappend tap_nets [tap $channel $gate_place($lane) clock_tap_lane$lane]
  lappend tap_nets [tap $band $gate_place($lane) clock_tap_lane${lane}_band]
}

lappend tap_nets [tap [sinks_of [get_pins u_core.u_readout_gate.u_cell/GCLK]] $readout_place \
  clock_tap_readout]

# CORE TRUNK
# From the controller up and down the spine to the lane gates, to the
# readout gate, east along the band to the height registers, and to the
# middle of the remaining core registers. Each branch starts with its own
# buffer at the controller.
set core_or [get_pins u_core.u_core_occ.u_clock_or.u_cell/X]
set core_sinks [sinks_of $core_or]
lassign [split_sinks $core_sinks {^u_core\.u_lane0_gate\.}] gate_clock(0) core_sinks
lassign [split_sinks $core_sinks {^u_core\.u_lane1_gate\.}] gate_clock(1) core_sinks
lassign [split_sinks $core_sinks {^u_core\.u_readout_gate\.}] readout_clock core_sinks
lassign [split_sinks $core_sinks {^u_core\.u_transmitter\.hgt_(data|valid)}] height core_sinks
lassign [inverter_sinks $core_sinks] divider core_sinks
if { [llength $height] != 21 || [llength $divider] != 1 } {
  error "expected 21 height registers and one divider inverter, found [llength $height] and [llength $divider]"
}

foreach lane {0 1} {
  buffer_chain $gate_clock($lane) [route_points $root $gate_place($lane) $step] \
    clock_trunk_lane$lane
}
buffer_chain $readout_clock [route_points $root $readout_place $step] clock_trunk_readout

# The height registers line the east edge. The divider gets its own buffer
# from the same branch, and its delay is set after the tree is built.
lassign [mean_location $height] height_x height_y
set height_place [list [expr { $height_x - 20.0 }] $core_y]
buffer_chain [concat $height $divider] [route_points $root $height_place $step] clock_trunk_east
lappend tap_nets [tap $height $height_place clock_tap_height]
buffer_chain $divider [list [pin_location [lindex $divider 0]]] clock_divider

set core_place [mean_location $core_sinks]
buffer_chain $core_sinks [route_points $root $core_place $step] clock_trunk_core
lappend tap_nets [tap $core_sinks $core_place clock_tap_core]

insert_buffer -buffer_cell sg13g2_buf_16 -net [net_name $core_or] -location $root \
  -buffer_name clock_root_core_ -net_name clock_root_core_net_

# CAMERA TREE
# The falling-edge receiver registers see the pad's slower falling edge, so
# they get a tap of their own that is matched to the rest after the tree is
# built.
set cam_or [get_pins u_core.u_cam_occ.u_clock_or.u_cell/X]
lassign [inverter_sinks [sinks_of $cam_or]] falling rising
foreach group {falling rising} name {camera_fall camera} {
  set pins [set $group]
  set place [mean_location $pins]
  buffer_chain $pins [route_points [list $cam_x $cam_y] $place $step] clock_trunk_$name
  lappend tap_nets [tap $pins $place clock_tap_$name]
}

# Legal places before the tree builder reads the sink locations
detailed_placement
estimate_parasitics -placement

# TREE BUILDER
# Only the tap nets get a tree. The kit's fanout limit of 8 binds the leaves,
# and a buffer every 400 um suits the upper layers.
set ::env(CTS_ARGS) [list -clk_nets $tap_nets -sink_clustering_enable \
  -sink_clustering_size 8 -distance_between_buffers 400 -balance_levels -repair_clock_nets]
puts "CTS_ARGS $::env(CTS_ARGS)"
