# Swaps the divider tap's delay cells to the masters that height_tap.tcl chose
# and routes their nets again, with every other cell held in place.
#   TAP_ODB     routed database
#   TAP_CHOICE  cells, masters and whether the window was already within bounds
#   TAP_OUTPUT  database written here

read_db $::env(TAP_ODB)
source [file join [file dirname [info script]] eco_steps.tcl]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set stream [open $::env(TAP_CHOICE)]
lassign [gets $stream] cells masters
close $stream

set block [ord::get_db_block]
set db [ord::get_db]

# SWAP
set changed {}
foreach name $cells master $masters {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "tap cell $name not found"
  }
  set old [[$inst getMaster] getName]
  if { $old eq $master } {
    continue
  }
  if { ![$inst swapMaster [$db findMaster $master]] } {
    error "cannot swap $name from $old to $master"
  }
  puts "tap $name: $old -> $master"
  lappend changed $inst
}
if { [llength $changed] == 0 } {
  error "tap: no cell changed"
}
global_connect

# PLACEMENT
place_alone $changed

# ROUTING
global_route -start_incremental
puts "tap: [unroute_cells $changed] nets routed again"
route_removed tap

write_db $::env(TAP_OUTPUT)
