# Global-route congestion by floorplan region and layer. The router is run
# again on the global-route database with the flow's settings, and the viewer's
# congestion map is read back one layer at a time. The viewer needs a display,
# so this runs under xvfb-run with -gui. Cells over the SRAMs are left out.
proc input {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" || ![file exists $::env($name)] } {
    puts "FAIL  inputs  $name missing"
    exit 1
  }
  return $::env($name)
}

read_db [input CONGESTION_ODB]
set map_file [file normalize $::env(CONGESTION_MAP)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route

# One map a layer, on the router's 7.2 um grid
set layers {Metal2 Metal3 Metal4 Metal5}
gui::set_heatmap Routing GridX 7.2
gui::set_heatmap Routing GridY 7.2
foreach layer $layers {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $map_file.$layer
}

# REGIONS
set core [$block getCoreArea]
set core_x1 [expr { [$core xMin] / double($dbu) }]
set core_x2 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMin] / double($dbu) }]
set core_y2 [expr { [$core yMax] / double($dbu) }]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend srams [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}
if { [llength $srams] != 8 } {
  puts "FAIL  inputs  [llength $srams] SRAMs, expected 8"
  exit 1
}
set west_x1 [tcl::mathfunc::min {*}[lmap sram $srams { lindex $sram 0 }]]
set east_x2 [tcl::mathfunc::max {*}[lmap sram $srams { lindex $sram 2 }]]
set west_x2 [tcl::mathfunc::min {*}[lmap sram $srams { lindex $sram 2 }]]
set east_x1 [tcl::mathfunc::max {*}[lmap sram $srams { lindex $sram 0 }]]
set rows [lsort -unique -real -index 0 [lmap sram $srams { list [lindex $sram 1] [lindex $sram 3] }]]
lassign [lindex $rows 0] row0_y1 row0_y2
lassign [lindex $rows 1] row1_y1 row1_y2
lassign [lindex $rows 2] row2_y1 row2_y2
lassign [lindex $rows 3] row3_y1 row3_y2

proc region_of {x y} {
  global core_x1 core_x2 west_x1 west_x2 east_x1 east_x2 rows
  global row0_y2 row1_y1 row1_y2 row2_y1 row2_y2 row3_y1
  if { $x < $west_x1 } {
    return "west column"
  }
  if { $x >= $east_x2 } {
    return "east column"
  }
  foreach row $rows {
    lassign $row low high
    if { $y >= $low && $y < $high } {
      if { $x >= $west_x2 && $x < $east_x1 } {
        return "spine"
      }
      return ""
    }
  }
  if { $y >= $row0_y2 && $y < $row1_y1 } {
    return "lane 1 channel"
  }
  if { $y >= $row1_y2 && $y < $row2_y1 } {
    return "central band"
  }
  if { $y >= $row2_y2 && $y < $row3_y1 } {
    return "lane 0 channel"
  }
  return ""
}

# USAGE BY REGION
set regions {"west column" "spine" "east column" "lane 0 channel" "central band" "lane 1 channel"}
foreach layer $layers {
  foreach region $regions {
    set cells($region,$layer) 0
    set sum($region,$layer) 0.0
    set peak($region,$layer) 0.0
    set full($region,$layer) 0
  }
  set handle [open $map_file.$layer]
  gets $handle header
  if { ![string match "x0,y0,x1,y1,value*" $header] } {
    puts "FAIL  inputs  $layer map header '$header'"
    exit 1
  }
  set entries 0
  while { [gets $handle line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] != 5 || ![string is double -strict [lindex $fields 4]] } {
      puts "FAIL  inputs  unparsed $layer map line '$line'"
      exit 1
    }
    lassign $fields x1 y1 x2 y2 value
    incr entries
    set x [expr { ($x1 + $x2) / 2.0 }]
    set y [expr { ($y1 + $y2) / 2.0 }]
    if { $x < $core_x1 || $x >= $core_x2 || $y < $core_y1 || $y >= $core_y2 } {
      continue
    }
    set region [region_of $x $y]
    if { $region eq "" } {
      continue
    }
    set key $region,$layer
    incr cells($key)
    set sum($key) [expr { $sum($key) + $value }]
    if { $value > $peak($key) } {
      set peak($key) $value
    }
    if { $value >= 100.0 } {
      incr full($key)
    }
  }
  close $handle
  if { $entries == 0 } {
    puts "FAIL  inputs  empty $layer map"
    exit 1
  }
}

puts [format "%-16s %-7s %7s %8s %8s %8s" region layer cells "mean %" "peak %" "full"]
foreach region $regions {
  foreach layer $layers {
    set key $region,$layer
    if { $cells($key) == 0 } {
      puts "FAIL  region  $region has no routing cell"
      exit 1
    }
    puts [format "%-16s %-7s %7d %8.1f %8.1f %8d" $region $layer $cells($key) \
      [expr { $sum($key) / $cells($key) }] $peak($key) $full($key)]
  }
}
exit 0
