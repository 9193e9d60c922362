# The divider tap sets where hgt_clk falls in the height window. Every choice
# of masters for the tap's delay cells is timed here at one corner, in a
# session of its own, because a generated clock's latency mixes corners when
# several are loaded. The slow session also picks the choice.
#   TAP_ODB     routed database
#   TAP_SPEF    its extraction, written by the fast session
#   TAP_CORNER  fast or slow (fast first)
#   TAP_TABLE   the corner's table, written here
#   TAP_CHOICE  the masters picked, written by the slow session

set corner $::env(TAP_CORNER)
set libs [expr { $corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(TAP_ODB)

set ::clock_tree_built 1
source $::env(MEZDRA_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $corner eq "fast" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(TAP_SPEF)
}
read_spef $::env(TAP_SPEF)

# TAP CELLS
# The delay cells that the clock-tree stage put ahead of the divider's buffer,
# and that buffer, which drives the divider alone. A delay cell moves the
# window by 0.05 to 0.15 ns a step, too coarse to balance it on every layout,
# and the buffer's size moves it by a few tens of ps.
set chain {}
foreach cell [get_cells -quiet clock_delay_divider_*] {
  if { [regexp {^clock_delay_divider_\d+$} [get_full_name $cell]] } {
    lappend chain $cell
  }
}
if { [llength $chain] == 0 || [llength $chain] > 3 } {
  error "expected one to three divider tap cells, found [llength $chain]"
}
set divider_buffer {}
foreach cell [get_cells -quiet clock_divider_*] {
  if { [regexp {^clock_divider_\d+$} [get_full_name $cell]] } {
    lappend divider_buffer $cell
  }
}
if { [llength $divider_buffer] != 1 } {
  error "expected one divider buffer, found [llength $divider_buffer]"
}
lappend chain [lindex $divider_buffer 0]
set current [lmap cell $chain { get_property $cell ref_name }]
puts "tap cells: [lmap cell $chain { get_full_name $cell }] ($current)"

# Each choice keeps the cell's A and X pins, so the extracted wiring stays valid
set delay_masters {
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
set buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set choices [list {}]
for { set index 0 } { $index < [llength $chain] } { incr index } {
  set masters [expr { $index == [llength $chain] - 1 ? $buffer_masters : $delay_masters }]
  set longer {}
  foreach choice $choices {
    foreach master $masters {
      lappend longer [concat $choice [list $master]]
    }
  }
  set choices $longer
}

# HEIGHT WINDOW
# Worst slack of the height bus against each edge of hgt_clk
proc window { } {
  set slacks {}
  foreach delay {max min} {
    foreach edge {rise fall} {
      set path [find_timing_paths -path_delay $delay -${edge}_to [get_clocks hgt_clk] \
        -group_path_count 1]
      if { [llength $path] != 1 } {
        error "no height path to the $edge edge of hgt_clk ($delay)"
      }
      lappend slacks [get_property $path slack]
    }
  }
  return $slacks
}

# The timer keeps a generated clock's latency from before a cell is replaced,
# so the constraints are read again after each swap.
proc choose { chain choice } {
  foreach cell $chain master $choice {
    replace_cell $cell [get_lib_cells $master]
  }
  source $::env(MEZDRA_FLOW_SDC)
}

set table [open $::env(TAP_TABLE) w]
foreach choice $choices {
  choose $chain $choice
  puts $table [concat $choice [window]]
}
close $table
choose $chain $current
lassign [window] setup_rise setup_fall hold_rise hold_fall
puts [format "tap %s now: setup rise %.3f fall %.3f, hold rise %.3f fall %.3f" $corner \
  $setup_rise $setup_fall $hold_rise $hold_fall]
if { $corner ne "slow" } {
  exit
}

# CHOICE
# Each side of the window is its worst slack at either corner and edge. The
# choice with the best worse side wins, and the current masters win a tie.
proc read_table { file } {
  set rows {}
  set stream [open $file]
  while { [gets $stream line] >= 0 } {
    set count [expr { [llength $line] - 4 }]
    dict set rows [lrange $line 0 [expr { $count - 1 }]] [lrange $line $count end]
  }
  close $stream
  return $rows
}
set fast [read_table [file join [file dirname $::env(TAP_TABLE)] tap_fast.txt]]
set slow [read_table $::env(TAP_TABLE)]
if { [dict size $fast] != [llength $choices] || [dict size $slow] != [llength $choices] } {
  error "the corner tables do not hold every choice"
}

proc sides { choice } {
  lassign [dict get $::fast $choice] fast_setup_rise fast_setup_fall fast_hold_rise fast_hold_fall
  lassign [dict get $::slow $choice] slow_setup_rise slow_setup_fall slow_hold_rise slow_hold_fall
  set setup [expr { min($fast_setup_rise, $fast_setup_fall, $slow_setup_rise, $slow_setup_fall) }]
  set hold [expr { min($fast_hold_rise, $fast_hold_fall, $slow_hold_rise, $slow_hold_fall) }]
  return [list $setup $hold]
}

set best $current
lassign [sides $current] setup hold
set best_side [expr { min($setup, $hold) }]
foreach choice $choices {
  lassign [sides $choice] setup hold
  if { min($setup, $hold) > $best_side + 0.001 } {
    set best $choice
    set best_side [expr { min($setup, $hold) }]
  }
}
lassign [sides $current] setup hold
puts [format "tap window now:    setup %.3f hold %.3f (%s)" $setup $hold $current]
lassign [sides $best] best_setup best_hold
puts [format "tap window chosen: setup %.3f hold %.3f (%s)" $best_setup $best_hold $best]

# With the current masters still the best and the sides apart, another round
# would change nothing.
if { abs($setup - $hold) > 0.05 && $best eq $current } {
  error [format "tap: no choice of masters brings the window within 0.05 ns, best setup %.3f hold %.3f" \
    $setup $hold]
}

set output [open $::env(TAP_CHOICE) w]
puts $output [list [lmap cell $chain { get_full_name $cell }] $best \
  [expr { abs($setup - $hold) <= 0.05 }]]
close $output
