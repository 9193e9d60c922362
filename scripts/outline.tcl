set passed 0
set failed 0
set open 0
proc result {key ok detail} {
  global passed failed open pending
  if { $ok } {
    incr passed
    puts "PASS  $key  $detail"
  } elseif { [regexp -line "^${key}\\s" $pending] } {
    incr open
    puts "OPEN  $key  $detail, listed in signoff/pending"
  } else {
    incr failed
    puts "FAIL  $key  $detail"
  }
}

# The die edges are whole microns, so the aspect can be held to 0.001. The
# die was sized from the cell area of an earlier layout, and spare cells, the
# trees and repair move the final cell area by a few percent, which is up to
# half a point of utilization on this core, so 52% is met within 0.5 points.
set target_aspect 1.5
set aspect_tolerance 0.001
set target_utilization 52.0
set utilization_tolerance 0.5

set odb ""
if { [info exists ::env(OUTLINE_ODB)] } {
  set odb $::env(OUTLINE_ODB)
}
if { $odb eq "" || ![file exists $odb] } {
  puts "FAIL  inputs  database '$odb' not found"
  puts "outline: 0 passed, 1 failed"
  exit 1
}

set pending ""
if { [info exists ::env(OUTLINE_PENDING)] && $::env(OUTLINE_PENDING) ne "" } {
  if { ![file exists $::env(OUTLINE_PENDING)] } {
    puts "FAIL  inputs  pending list '$::env(OUTLINE_PENDING)' not found"
    puts "outline: 0 passed, 1 failed"
    exit 1
  }
  set handle [open $::env(OUTLINE_PENDING)]
  set pending [read $handle]
  close $handle
}

read_db $odb
set block [ord::get_db_block]
if { $block eq "NULL" } {
  puts "FAIL  inputs  no block in $odb"
  puts "outline: 0 passed, 1 failed"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr { $value / double($dbu) }]
}

# AREAS
# Fill, decap, tap and end cells are left out of the cell area, as are the
# pads and bond pads outside the core.
set cell_area 0.0
set cell_count 0
set sram_area 0.0
set sram_count 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  set type [$master getType]
  if { [$master isBlock] } {
    set sram_area [expr { $sram_area + $area }]
    incr sram_count
  } elseif { [$master isCore] && $type ni {CORE_SPACER CORE_WELLTAP} \
      && ![string match "*decap*" [$master getName]] && ![string match "*fill*" [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  } elseif { [$master isCore] || [$master isEndCap] } {
    incr left_out
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr { $core_width * $core_height }]
set aspect [expr { $die_height / $die_width }]
set utilization [expr { 100.0 * ($cell_area + $sram_area) / $core_area }]

puts "database      $odb"
puts [format "die           %.2f x %.2f um, %.3f mm2" $die_width $die_height [expr { $die_width * $die_height / 1e6 }]]
puts [format "core          %.2f x %.2f um, %.3f mm2, margins %.2f %.2f %.2f %.2f um (west south east north)" \
  $core_width $core_height [expr { $core_area / 1e6 }] \
  [um [expr { [$core xMin] - [$die xMin] }]] [um [expr { [$core yMin] - [$die yMin] }]] \
  [um [expr { [$die xMax] - [$core xMax] }]] [um [expr { [$die yMax] - [$core yMax] }]]]
puts [format "cells         %d, %.3f mm2 (%d fill, decap and tap cells left out)" $cell_count [expr { $cell_area / 1e6 }] $left_out]
puts [format "SRAMs         %d, %.3f mm2" $sram_count [expr { $sram_area / 1e6 }]]
puts ""

result outline_aspect [expr { abs($aspect - $target_aspect) <= $aspect_tolerance }] \
  [format "height over width %.4f, target %.1f within %.3f" $aspect $target_aspect $aspect_tolerance]
result utilization_pct [expr { abs($utilization - $target_utilization) <= $utilization_tolerance }] \
  [format "%.2f%% of the core, target %.0f%% within %.1f points" $utilization $target_utilization \
    $utilization_tolerance]

puts "outline: $passed passed, $failed failed, $open open"
exit [expr { $failed != 0 }]
