# Shared by the steps that change a few cells on the routed database.

# Legalizes the changed cells with every other cell held, so that no other
# wire is disturbed
proc place_alone { changed } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Routes the nets whose wiring was removed since global_route -start_incremental,
# and fails on an unrouted net or a routing violation
proc route_removed { step } {
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/5_${step}_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  detailed_route {*}$route_args
  for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$route_args
  }
  if { ![design_is_routed] } {
    error "$step: the design has unrouted nets"
  }
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  if { $violations > 0 } {
    error "$step: $violations routing violations left"
  }
}

# Removes the wiring of every signal net on the given cells, so that
# route_removed routes them again. Returns the number of nets.
proc unroute_cells { insts } {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0 } {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  return [llength $nets]
}
