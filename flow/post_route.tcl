# POST-ROUTE REPAIR
# The routed tree moves its branches against each other by more than the
# hold margin that global routing left, so design rules and timing are
# repaired once more on the extracted wiring. Changed and moved cells are
# then placed again and their nets routed incrementally.
source [file join [file dirname [info script]] block_diodes.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Pins, places and masters of every signal net, to find the nets that the
# repair touched
proc net_signatures { } {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]
global_route -start_incremental
repair_design_helper

# CAPACITANCE
# The resizer judges capacitance on its own wire estimate, which put long
# nets over the SRAMs 40% below their extracted load. A driver whose
# extracted load is within 15% of its limit gets a buffer beside it that
# drives the net instead. The kit gives its smallest cells 0.3 pF and
# doubles that with each size.
proc buffer_loaded_nets { } {
  set slow [sta::find_scene slow]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffered 0
  foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      continue
    }
    set cell [get_cells -of_objects $drivers]
    if { ![regexp {^sg13g2_.*_(\d+)$} [get_property $cell ref_name] -> size] } {
      continue
    }
    if { [$net capacitance $slow max] * 1e12 > 0.85 * 0.3 * $size } {
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name wire_drive_ -net_name wire_drive_net_
      incr buffered
    }
  }
  return $buffered
}
puts "Post-route repair: [buffer_loaded_nets] long nets buffered at their driver"

# The route stage clears the flow's margins, so they are given here. The
# extraction is nominal while sign-off scales capacitance by 12% either way.
repair_timing -setup_margin 0 -hold_margin 0.08 -repair_tns 100 -match_cell_footprint -verbose

# A buffer in front of an SRAM pin leaves its diode on the driver's side
add_block_diodes
global_connect
detailed_placement
check_placement -verbose

proc route_changes { before } {
  set after [net_signatures]
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
  puts "Post-route repair: $touched routed nets touched"
  global_route -end_incremental
  detailed_route {*}$::all_args
  # The rerouted nets can break antenna rules again
  for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$::all_args
  }
}
route_changes $before

# LOADS ON THE ROUTED WIRING
# The extraction above came before repair_design, so the nets that it created
# were judged without their wires. Two of its fanout buffers (buf_1) ended at
# 332 and 306 fF at sign-off against their 300 fF. The routed layout is
# extracted again and the same rule applied once more.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set before [net_signatures]
global_route -start_incremental
set buffered [buffer_loaded_nets]
puts "Post-route repair: $buffered long nets buffered on the routed wiring"
set diodes [llength [add_block_diodes]]
global_connect
if { $buffered > 0 || $diodes > 0 } {
  detailed_placement
  check_placement -verbose
  route_changes $before
} else {
  global_route -end_incremental
}
file delete $spef
