# Port budgets follow the built tree, so the SDC is read again with the clocks
# propagated before timing is repaired.
set ::clock_tree_built 1
source $::env(MEZDRA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_pins.tcl]
check_clock_pins cts

set block [ord::get_db_block]

proc pin_location { pin } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

proc tap_buffer { prefix } {
  set cells {}
  foreach cell [get_cells -quiet ${prefix}_*] {
    if { [regexp "^${prefix}_\\d+\$" [get_full_name $cell]] } {
      lappend cells $cell
    }
  }
  if { [llength $cells] != 1 } {
    error "expected one tap buffer $prefix, found [llength $cells]"
  }
  return [lindex $cells 0]
}

# CLOCK GROUPS
# The sinks behind a driver, each with its edge: a sink behind an odd number
# of inverters acts on the falling edge of the port clock.
proc group_sinks { driver } {
  set sinks {}
  set queue [list [list $driver 0]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] pin inverted
    set queue [lrange $queue 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
        lappend queue [list $output $inverted]
      } elseif { [string match sg13g2_inv_* $master] } {
        lappend queue [list $output [expr { !$inverted }]]
      } else {
        lappend sinks [list $load $inverted]
      }
    }
  }
  if { [llength $sinks] == 0 } {
    error "no clock sinks behind [get_full_name $driver]"
  }
  return $sinks
}

# Insertion at the slow corner, the latest of the loaded corners, counted from
# the edge of the port clock that the sink acts on
proc insertion { sink period } {
  lassign $sink pin inverted
  set arrival [get_property $pin arrival_max_rise]
  if { $inverted } {
    set arrival [expr { $arrival - $period / 2.0 }]
  }
  return $arrival
}

proc group_mean { sinks period } {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr { $sum + [insertion $sink $period] }]
  }
  return [expr { $sum / [llength $sinks] }]
}

proc group_range { sinks period } {
  set values [lmap sink $sinks { insertion $sink $period }]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Delay cells in front of a pin until the measure reaches the target. The
# measure is a command that returns the present value in ns.
proc add_delay { pin target measure name } {
  set cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_4 0.10}
  set count 0
  while { $count < 12 } {
    set short [expr { $target - [{*}$measure] }]
    set chosen ""
    foreach {cell delay} $cells {
      if { $delay <= $short + 0.03 } {
        set chosen $cell
        break
      }
    }
    if { $chosen eq "" } {
      break
    }
    insert_buffer -buffer_cell $chosen -load_pins [list $pin] -location [pin_location $pin] \
      -buffer_name ${name}_ -net_name ${name}_net_
    estimate_parasitics -placement
    incr count
  }
  puts [format "Clock delay %s: %d cells, %.3f ns for a target of %.3f" $name $count \
    [{*}$measure] $target]
}

proc report_group { name sinks period } {
  lassign [group_range $sinks $period] low high
  puts [format "clock group %-14s sinks %5d  min %6.3f  max %6.3f  mean %6.3f" $name \
    [llength $sinks] $low $high [group_mean $sinks $period]]
}

# FANOUT
# The tree builder left up to 32 loads on the root of a small tree. The
# kit's fanout limit of 8 holds for clocks too, so such loads are split by
# place into groups of at most 8, each behind a buffer of its own.
proc location_groups { pins } {
  if { [llength $pins] <= 8 } {
    return [list $pins]
  }
  set places {}
  foreach pin $pins {
    lappend places [list $pin {*}[pin_location $pin]]
  }
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lmap place [lsort -real -index $axis $places] { lindex $place 0 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [location_groups [lrange $sorted 0 $half-1]] \
    [location_groups [lrange $sorted $half end]]]
}

proc centre { pins } {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $pins] }] [expr { $sum_y / [llength $pins] }]]
}

set split 0
foreach cell [get_cells {clkbuf_* clock_*}] {
  set loads [get_pins -of_objects [get_nets -of_objects \
    [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
  if { [llength $loads] <= 8 } {
    continue
  }
  foreach group [location_groups $loads] {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $group -location [centre $group] \
      -buffer_name clock_split_ -net_name clock_split_net_
    incr split
  }
}

# DISPLACED BUFFERS
# A tree buffer whose loads lie beyond an SRAM row was legalized on the near
# side of the row, 500 um from them, which gave the registers that it drives
# directly slow clock edges. Such a buffer goes to the middle of its loads,
# with its dummy load beside it, and the placer legalizes it there.
set moved 0
set dbu [$block getDbUnitsPerMicron]
foreach cell [get_cells clkbuf_*] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads {}
  set dummies {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if { [string match clkload* [get_full_name [get_cells -of_objects $load]]] } {
      lappend dummies [get_cells -of_objects $load]
    } else {
      lappend loads $load
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  lassign [centre $loads] x y
  lassign [pin_location $output] from_x from_y
  if { abs($x - $from_x) + abs($y - $from_y) > 200.0 } {
    foreach mover [concat [list $cell] $dummies] {
      [sta::sta_to_db_inst $mover] setLocation [expr { round($x * $dbu) }] \
        [expr { round($y * $dbu) }]
    }
    incr moved
  }
}
estimate_parasitics -placement
puts "Clock loads split into $split groups, $moved tree buffers moved to their loads"

set core_period [get_property [get_clocks core_clk] period]
set cam_period [get_property [get_clocks cam_clk] period]
foreach name {lane0 lane0_band lane1 lane1_band readout core height camera camera_fall} {
  set taps($name) [tap_buffer clock_tap_$name]
  set sinks($name) [group_sinks [get_pins [get_full_name $taps($name)]/X]]
}
set divider_buffer [tap_buffer clock_divider]
set sinks(divider) [group_sinks [get_pins [get_full_name $divider_buffer]/X]]

# CORE BALANCE
# Each branch is delayed at its tap to the latest branch. The height
# registers stay 0.1 ns ahead of the rest, and the divider follows them by
# about 0.2 ns, so that the forwarded clock sits near the middle of its
# window and the divider still lies within the domain's skew. The tap step on
# the routed layout then moves it either way, but it can only swap the masters
# of the cells placed here and of the divider's own buffer, so their number
# sets its range. The divider therefore gets exactly two buffers, the pair
# that the routed release 2.0 ended with. On release 2.1 three cells were still
# too late with their fastest masters.
set target -1e9
foreach name {lane0 lane0_band lane1 lane1_band readout core} {
  set target [expr { max($target, [group_mean $sinks($name) $core_period]) }]
}
set target [expr { max($target, [group_mean $sinks(height) $core_period] + 0.1) }]
foreach name {lane0 lane0_band lane1 lane1_band readout core} {
  add_delay [get_pins [get_full_name $taps($name)]/A] $target \
    [list group_mean $sinks($name) $core_period] clock_delay_$name
}
add_delay [get_pins [get_full_name $taps(height)]/A] [expr { $target - 0.1 }] \
  [list group_mean $sinks(height) $core_period] clock_delay_height
set divider_lag 0.2
set divider_target [expr { [group_mean $sinks(height) $core_period] + $divider_lag }]
set divider_input [get_pins [get_full_name $divider_buffer]/A]
foreach index {1 2} {
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $divider_input] \
    -location [pin_location $divider_input] -buffer_name clock_delay_divider_ \
    -net_name clock_delay_divider_net_
}
estimate_parasitics -placement
puts [format "Clock delay clock_delay_divider: 2 cells, %.3f ns for a target of %.3f" \
  [group_mean $sinks(divider) $core_period] $divider_target]
set divider_offset [expr { [group_mean $sinks(divider) $core_period] - $divider_target + $divider_lag }]
if { $divider_offset > 0.45 } {
  error [format "divider %.3f ns after the height registers, more than 0.45" $divider_offset]
}

# CAMERA BALANCE
# The falling-edge registers see the pad's slower falling edge. Whichever
# group is earlier is delayed to the other.
set rise_mean [group_mean $sinks(camera) $cam_period]
set fall_mean [group_mean $sinks(camera_fall) $cam_period]
if { $rise_mean < $fall_mean } {
  add_delay [get_pins [get_full_name $taps(camera)]/A] $fall_mean \
    [list group_mean $sinks(camera) $cam_period] clock_delay_camera
} else {
  add_delay [get_pins [get_full_name $taps(camera_fall)]/A] $rise_mean \
    [list group_mean $sinks(camera_fall) $cam_period] clock_delay_camera_fall
}

# SHIFT BALANCE
# In shift both trees hang from scan_clk behind the scan gates. Each tree
# adds what it adds behind its functional gate, so the scan feed of the
# controller whose tree ends first is delayed until both end together.
proc arrival { name } {
  return [get_property [get_pins $name] arrival_max_rise]
}
proc tree_delay { controller sinks period } {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr { $sum + [insertion $sink $period] }]
  }
  return [expr { $sum / [llength $sinks] - [arrival u_core.${controller}.u_func_gate.u_cell/CLK] }]
}
set core_sinks [concat $sinks(lane0) $sinks(lane1) $sinks(readout) $sinks(core) $sinks(height)]
set tree(u_core_occ) [tree_delay u_core_occ $core_sinks $core_period]
set tree(u_cam_occ) [tree_delay u_cam_occ [concat $sinks(camera) $sinks(camera_fall)] $cam_period]
foreach controller {u_core_occ u_cam_occ} {
  set scan_pin($controller) u_core.${controller}.u_scan_gate.u_cell/CLK
  set shift_end($controller) [expr { [arrival $scan_pin($controller)] + $tree($controller) }]
}
if { $shift_end(u_cam_occ) < $shift_end(u_core_occ) } {
  set early u_cam_occ
  set late u_core_occ
} else {
  set early u_core_occ
  set late u_cam_occ
}
add_delay [get_pins $scan_pin($early)] \
  [expr { [arrival $scan_pin($late)] + $tree($late) - $tree($early) }] \
  [list arrival $scan_pin($early)] clock_delay_scan_[string range $early 2 end-4]

# OUTPUT REGISTERS
# Each height register and the divider drive their pad through a buffer
# beside them, and all else on their output, the scan chain above all,
# through a second one. A long scan wire on a register's output slowed its
# rising edge by half a nanosecond, and the divider driving the 8 pF pad
# itself slowed the rising edge of hgt_clk by over a nanosecond.
foreach pad [get_cells u_pad_e_hgt_*] {
  set pad_pin [get_pins [get_full_name $pad]/c2p]
  set driver [get_pins -of_objects [get_nets -of_objects $pad_pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if { [string match sg13g2_buf_* [get_property $cell ref_name]] } {
    set pad_pin [get_pins [get_full_name $cell]/A]
    set driver [get_pins -of_objects [get_nets -of_objects $pad_pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
  } else {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pad_pin] \
      -location [pin_location $driver] -buffer_name output_pad_ -net_name output_pad_net_]
    set pad_pin [get_pins [get_full_name $buffer]/A]
  }
  if { ![regexp {^sg13g2_s?df} [get_property $cell ref_name]] } {
    error "[get_full_name $pad] is not driven by a register through at most one buffer"
  }
  set others {}
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    if { [get_full_name $load] ne [get_full_name $pad_pin] } {
      lappend others $load
    }
  }
  if { [llength $others] > 0 } {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $others -location [pin_location $driver] \
      -buffer_name output_local_ -net_name output_local_net_
  }
}
estimate_parasitics -placement

foreach name {lane0 lane1 readout core height divider} {
  report_group $name $sinks($name) $core_period
}
foreach name {camera camera_fall} {
  report_group $name $sinks($name) $cam_period
}

# SRAM CLOCKS
# Each SRAM clock must come ahead of the registers that capture its read data,
# by 0.2 ns against most and 0.15 ns against the earliest.
set sram_lead 1e9
set sram_mean_lead 1e9
foreach macro [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist"] {
  set name [get_full_name $macro]
  set clock [expr { max([arrival $name/A_CLK], [arrival $name/B_CLK]) }]
  set capture {}
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/B_DOUT*]] \
      -filter "direction == input"] {
    set pin [get_pins -quiet [get_full_name [get_cells -of_objects $load]]/CLK]
    if { [llength $pin] == 1 && [get_property $pin is_register_clock] } {
      lappend capture [arrival [get_full_name $pin]]
    }
  }
  if { [llength $capture] == 0 } {
    error "no capture registers found on the read data of $name"
  }
  set mean [expr { [tcl::mathop::+ {*}$capture] / [llength $capture] }]
  set sram_lead [expr { min($sram_lead, [tcl::mathfunc::min {*}$capture] - $clock) }]
  set sram_mean_lead [expr { min($sram_mean_lead, $mean - $clock) }]
}
puts [format "clock sram lead %.3f on the earliest, %.3f on the mean" $sram_lead $sram_mean_lead]
if { $sram_lead < 0.15 || $sram_mean_lead < 0.2 } {
  error "an SRAM clock is too close to its capture registers"
}

# TIMING REPAIR
# The forwarded height bus is left out: with both corners loaded, the
# generated clock's latency mixes them and the bus reads several ns short.
# It is balanced above and judged one corner at a time by the clock report.
set_false_path -to [get_ports {hgt_data[*] hgt_valid}]
repair_timing_helper
detailed_placement
check_placement -verbose
check_clock_pins repair

# ANTENNA DIODES
source [file join [file dirname [info script]] block_diodes.tcl]
add_block_diodes
global_connect
detailed_placement
check_placement -verbose
