# Reads the database of one stage (REPORT_STAGE: place, cts, grt, route or
# final).
set stage place
if { [info exists ::env(REPORT_STAGE)] } {
  set stage $::env(REPORT_STAGE)
}
array set databases {place 3_place cts 4_cts grt 5_1_grt route 5_route final 6_final}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $databases($stage).odb $databases($stage).sdc
if { $stage ne "place" } {
  set ::clock_tree_built 1
  source $::env(MEZDRA_FLOW_SDC)
  source [file join [file dirname [info script]] clock_wires.tcl]
  source [file join [file dirname [info script]] clock_pins.tcl]
  check_clock_pins $stage
}
if { $stage in {route final} } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif { $stage eq "grt" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# PLACEMENT
report_design_area
check_placement -verbose
if { $stage ni {place} } {
  source [file join [file dirname [info script]] block_diodes.tcl]
  set missing [missing_block_diodes]
  if { [llength $missing] > 0 } {
    puts "Block diodes missing: [lrange $missing 0 19]"
  }
}

# SUPPLIES
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# TIMING
# Setup at the slow corner, hold at the fast one. Clocks are ideal until the
# tree is built.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst {}
  foreach delay {max min} corner {slow fast} {
    set slack ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -to $clock] {
      set value [get_property $path slack]
      if { $slack eq "" || $value < $slack } {
        set slack $value
      }
    }
    if { $slack eq "" } {
      lappend worst -
    } else {
      lappend worst [format %.3f $slack]
    }
  }
  puts [format "Worst slack %-12s setup %8s  hold %8s" $name {*}$worst]
}
report_tns -digits 3
foreach clock [all_clocks] {
  report_checks -path_delay max -corner slow -to $clock -fields {slew cap fanout} -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PICTURE
# Display settings only apply inside the GUI, which runs the script headless.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 600 $::env(WORK_HOME)/mezdra_$stage.png
} false
