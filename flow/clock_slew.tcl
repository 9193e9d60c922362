# Sign-off holds every clock pin of a register or SRAM to 150 ps of slew at the
# typical corner, which the flow's slow and fast corners never see. A leaf net
# that the tree builder stretched across a channel can end above it at its far
# pins. Those pins get a buffer beside them, which moves their arrival later by
# the buffer's delay; the clock-tree report and sign-off judge the skew after.
# Wider wires were tried first and took one such pin only from 0.160 to 0.157 ns.
#   SLEW_STEP    measure, which lists the pins over the limit in SLEW_PINS, or
#                buffer, which buffers them into SLEW_OUTPUT. The extraction
#                leaves the wires in a form that the router refuses, so each
#                step is a session of its own.
#   SLEW_ODB     routed database
#   SLEW_SPEF    scratch extraction
#   SLEW_PINS    clock pins over the limit, by net
#   SLEW_OUTPUT  database written by the buffer step

# The flow's nominal extraction reads up to a few ps below sign-off's.
set limit 0.135

set step $::env(SLEW_STEP)
if { $step ne "measure" && $step ne "buffer" } {
  error "clock slew: SLEW_STEP is '$step', not measure or buffer"
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SLEW_ODB)

# Clock pins of registers, latches and SRAMs over the limit, by net
proc slow_pins { limit } {
  set nets {}
  set worst 0.0
  set count 0
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      if { ![get_property $pin is_register_clock] && ![regexp {/[AB]_CLK$} [get_full_name $pin]] } {
        continue
      }
      incr count
      set slew [get_property $pin slew_max]
      set worst [expr { max($worst, $slew) }]
      if { $slew > $limit } {
        puts [format "clock slew %s %.3f ns on %s" [get_full_name $pin] $slew [$net getName]]
        dict lappend nets [$net getName] [get_full_name $pin]
      }
    }
  }
  puts [format "clock slew: %d clock pins, worst %.3f ns, %d nets over %.3f ns" $count $worst \
    [dict size $nets] $limit]
  return $nets
}

# MEASURE
if { $step eq "measure" } {
  set ::clock_tree_built 1
  source $::env(MEZDRA_FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SLEW_SPEF)
  read_spef $::env(SLEW_SPEF)
  set output [open $::env(SLEW_PINS) w]
  puts $output [slow_pins $limit]
  close $output
  exit
}

# BUFFERS
source [file join [file dirname [info script]] eco_steps.tcl]
source [file join [file dirname [info script]] block_diodes.tcl]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set stream [open $::env(SLEW_PINS)]
set pins_by_net [gets $stream]
close $stream
if { [dict size $pins_by_net] == 0 } {
  error "clock slew: no pin to buffer"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental

set changed {}
dict for { name pins } $pins_by_net {
  set sum_x 0.0
  set sum_y 0.0
  # The pins' own places, since an SRAM's origin lies hundreds of microns from
  # its clock pins
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    set box [[$inst findITerm [get_property [get_pins $pin] lib_pin_name]] getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set place [list [expr { $sum_x / [llength $pins] / $dbu }] [expr { $sum_y / [llength $pins] / $dbu }]]

  # An SRAM's input hold is paid by its clock's lead, so its clock pins get the
  # strongest buffer, whose delay takes the least of that lead. With a buf_4
  # the bit-mask pins of lane 1's SRAM 3 missed hold by 1 ps at the typical
  # corner.
  set cell sg13g2_buf_4
  if { [lsearch -regexp $pins {/[AB]_CLK$}] >= 0 } {
    set cell sg13g2_buf_16
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $place \
    -buffer_name clock_slew_ -net_name clock_slew_net_]
  puts "clock slew: [get_full_name $buffer] drives [llength $pins] pins of $name"
  lappend changed [sta::sta_to_db_inst $buffer]
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set diodes [add_block_diodes]
unroute_cells $diodes
lappend changed {*}$diodes
global_connect

place_alone $changed
route_removed slew

write_db $::env(SLEW_OUTPUT)
