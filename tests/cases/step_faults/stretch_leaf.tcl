# Prepared input for the clock-slew step: one clock net is stretched across the
# core. Of the nets with four or more register loads, the one nearest the core's
# centre has its first and last load moved to opposite corners of the core, in
# the side columns beside the SRAM rows, so the one buffer that the step puts at
# their centroid drives two wires of about 2,200 um and cannot bring either pin
# under the limit. Moved only to the left and right edges, about 800 um from the
# centre, the pins of the release 2.1 layout stayed under the limit on their own.
#   FAULT_ODB     routed database after the tap step
#   FAULT_OUTPUT  prepared database

read_db $::env(FAULT_ODB)
source [file join [file dirname [info script]] .. .. .. flow eco_steps.tcl]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]

# NET
proc register_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] } {
      lappend loads [$iterm getInst]
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $loads]
}

set stretched NULL
set nearest inf
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads [register_loads $net]
  if { [llength $loads] < 4 } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach inst $loads {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set distance [expr { abs($sum_x / [llength $loads] - $centre_x) + abs($sum_y / [llength $loads] - $centre_y) }]
  if { $distance < $nearest } {
    set nearest $distance
    set stretched $net
  }
}
if { $stretched eq "NULL" } {
  error "stretch: no clock net with four register loads"
}
set loads [register_loads $stretched]
set moved [list [lindex $loads 0] [lindex $loads end]]
puts "stretch: net [$stretched getName] with [llength $loads] register loads"

# MOVE
global_route -start_incremental
set margin [expr { 40 * $dbu }]
foreach inst $moved \
    x [list [expr { [$core xMin] + $margin }] [expr { [$core xMax] - $margin }]] \
    y [list [expr { [$core yMin] + $margin }] [expr { [$core yMax] - $margin }]] {
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "stretch: %s from %.1f %.1f to %.1f %.1f um" [$inst getName] \
    [expr { double($old_x) / $dbu }] [expr { double($old_y) / $dbu }] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
place_alone $moved

puts "stretch: [unroute_cells $moved] nets routed again"
route_removed stretch

write_db $::env(FAULT_OUTPUT)
