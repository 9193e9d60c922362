# Run in openroad: checks a placed database against the floorplan and scan targets
# and the flow's own failure conditions. Inputs come from the environment:
#   CHECK_ODB       placed database (3_place.odb)
#   CHECK_SDC       the flow's constraints
#   CHECK_LOGS      folder of the flow's logs
#   CHECK_CHAINS    chain list written by the stitch (scan_chains.txt)
#   CHECK_CONFIG    flow/config.mk
#   CHECK_LIBS      Liberty files of the slow corner
#   CHECK_PENDING   signoff/pending (optional)

set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS  $name  $detail"
  } else {
    incr failed
    puts "FAIL  $name  $detail"
  }
}

foreach variable {CHECK_ODB CHECK_SDC CHECK_LOGS CHECK_CHAINS CHECK_CONFIG CHECK_LIBS} {
  if { ![info exists ::env($variable)] || ![file exists [lindex $::env($variable) 0]] } {
    puts "FAIL  inputs  $variable is not set or does not exist"
    puts "check_placed: 0 passed, 1 failed"
    exit 1
  }
}

set pending ""
if { [info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)] } {
  set handle [open $::env(CHECK_PENDING)]
  set pending [read $handle]
  close $handle
}
proc is_pending {key} {
  global pending
  return [regexp -line "^${key}\\s" $pending]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr { $value / double($dbu) }]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr { $die_height / $die_width }]
result outline_aspect [expr { abs($aspect - 1.5) < 0.005 }] [format "die %.1f x %.1f um, aspect %.4f" $die_width $die_height $aspect]

# UTILIZATION
# Standard cells and SRAMs over the core area, pads, fill and taps left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
# The 52% target holds on the final layout (make outline and sign-off's die
# goal). The clock trees, hold buffers and repair are still to come here and
# add about a point (r04: 51.1% placed, 52.1% final), so the placed design
# must reach 50.5% inside a die no larger than the goal.
set placed_target 50.5
set die_goal 8750000.0
set die_area [expr { $die_width * $die_height }]
set detail [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), at least %.1f%% placed for 52%% final" \
  $utilization $cell_area $macro_area $core_area $placed_target]
if { $utilization >= $placed_target } {
  result utilization 1 $detail
} elseif { [is_pending utilization_pct] } {
  puts "OPEN  utilization  $detail, listed in signoff/pending"
} else {
  result utilization 0 $detail
}
result die_area [expr { $die_area <= $die_goal }] [format "%.0f um2, goal at most %.0f" $die_area $die_goal]

# MACROS
# Eight SRAMs inside the core, apart, with their halo free of cells, and their
# pin edge facing the other row of their own lane across its channel.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist" } {
    lappend srams $inst
  }
}
result sram_count [expr { [llength $srams] == 8 }] "[llength $srams] SRAMs"

set halo 10.0
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] }]
  result "macro_inside $name" [expr { $inside && [$inst isFixed] }] \
    "[$inst getOrient] at [um [$box xMin]] [um [$box yMin]], [$inst getPlacementStatus]"

  set overlaps 0
  foreach other $srams {
    if { $other eq $inst } {
      continue
    }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] \
      && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      incr overlaps
    }
  }
  result "macro_overlap $name" [expr { $overlaps == 0 }] "$overlaps overlaps"

  # R0 has the pins on the bottom edge, MX on the top edge
  set orient [$inst getOrient]
  if { $orient eq "R0" } {
    set pin_y [$box yMin]
    set facing_sign -1
  } elseif { $orient eq "MX" } {
    set pin_y [$box yMax]
    set facing_sign 1
  } else {
    set pin_y ""
  }
  regexp {u_lane(\d+)} $name -> lane
  set faces 0
  if { $pin_y ne "" } {
    foreach other $srams {
      if { $other eq $inst || ![string match "*u_lane${lane}*" [$other getName]] } {
        continue
      }
      set obox [$other getBBox]
      set gap [expr { $facing_sign * (($facing_sign > 0 ? [$obox yMin] : [$obox yMax]) - $pin_y) }]
      set other_orient [$other getOrient]
      if { $gap > 0 && [um $gap] <= 300.0 && $other_orient ne $orient } {
        set faces 1
      }
    }
  }
  result "macro_pins_face_channel $name" $faces "$orient"

  set near 0
  set x1 [expr { [$box xMin] - $halo * $dbu }]
  set x2 [expr { [$box xMax] + $halo * $dbu }]
  set y1 [expr { [$box yMin] - $halo * $dbu }]
  set y2 [expr { [$box yMax] + $halo * $dbu }]
  foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if { ![$master isCore] || [$master isFiller] } {
      continue
    }
    set cbox [$cell getBBox]
    if { [$cbox xMin] < $x2 && $x1 < [$cbox xMax] && [$cbox yMin] < $y2 && $y1 < [$cbox yMax] } {
      incr near
    }
  }
  result "macro_keepout $name" [expr { $near == 0 }] "$near cells within ${halo} um"
}

# PADS
# Each signal pad on the edge that the plan gives its port.
set edges {
  w {cam_clk cam_data* cam_lv cam_fv}
  e {hgt_clk hgt_data* hgt_valid}
  n {core_clk scan_clk core_rst_n cam_rst_n test_mode scan_en scan_in*}
  s {scan_out*}
}
set wrong {}
set pads 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pad ""
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "pad" } {
      set pad [$iterm getInst]
    }
  }
  if { $pad eq "" } {
    lappend wrong "$port:no_pad"
    continue
  }
  incr pads
  set box [$pad getBBox]
  set cx [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set cy [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set distances [dict create w $cx e [expr { $die_width - $cx }] s $cy n [expr { $die_height - $cy }]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set expected ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if { [string match $pattern $port] } {
        set expected $edge
      }
    }
  }
  if { $expected ne $side } {
    lappend wrong "$port:$side"
  }
}
result pad_sides [expr { [llength $wrong] == 0 && $pads == 67 }] "$pads signal pads, misplaced: $wrong"

# Some of the kit's supply pads break its spacing rules where they abut another
# pad, so each has a filler on every side that faces one.
set ring_pads {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend ring_pads $inst
  }
}
set supply_pads 0
set abutting {}
foreach pad $ring_pads {
  if { [[$pad getMaster] getName] ni {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} } {
    continue
  }
  incr supply_pads
  set a [$pad getBBox]
  foreach other $ring_pads {
    set b [$other getBBox]
    set side_x [expr { [$a xMax] == [$b xMin] || [$a xMin] == [$b xMax] }]
    set side_y [expr { [$a yMax] == [$b yMin] || [$a yMin] == [$b yMax] }]
    set overlap_x [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
    set overlap_y [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
    if { ($side_x && $overlap_y > 0) || ($side_y && $overlap_x > 0) } {
      lappend abutting "[$pad getName]:[$other getName]"
    }
  }
}
result pad_fillers [expr { [llength $abutting] == 0 && $supply_pads > 0 }] \
  "$supply_pads supply pads, abutting another pad: $abutting"

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
result placed [expr { $unplaced == 0 }] "$unplaced instances not placed"

# SUPPLIES
# Every supply pin of a placed instance on a supply net.
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ni {POWER GROUND} } {
        incr open_supply
      }
    }
  }
}
result supplies [expr { $open_supply == 0 }] "$open_supply supply pins off a supply net"

# ROUTING LAYERS
set handle [open $::env(CHECK_CONFIG)]
set config [read $handle]
close $handle
set top_layer ""
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer
result routing_layers [expr { $top_layer eq "Metal5" }] "MAX_ROUTING_LAYER $top_layer"

# CHAINS
# Eight chains from the stitch's list, each traced through the database from
# element to element across repair buffers. Chain 0 holds only the camera
# domain, chains 1 to 7 only the core domain, found by tracing each clock pin
# back to its controller.
proc through_buffers {net} {
  # Loads of a net, looking through buffers that repair added
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match "sg13g2_buf_*" [[$inst getMaster] getName]] } {
      set out [$inst findITerm X]
      if { [$out getNet] ne "NULL" } {
        lappend loads {*}[through_buffers [$out getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_controller {inst} {
  # Walk back from a clock pin through buffers, inverters and clock gates
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" } {
    set iterm [$inst findITerm GATE_N]
  }
  for {set step 0} {$step < 50} {incr step} {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [regexp {u_core[./](u_cam_occ|u_core_occ)[./]} [$driver getName] -> controller] } {
      return $controller
    }
    set master [[$driver getMaster] getName]
    if { [string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master] } {
      set iterm [$driver findITerm A]
    } elseif { [string match "sg13g2_*lgcp_*" $master] } {
      set iterm [$driver findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

set handle [open $::env(CHECK_CHAINS)]
set chain_lines [split [string trim [read $handle]] "\n"]
close $handle
array set chains {}
foreach line $chain_lines {
  if { [string match "#*" $line] || $line eq "" } {
    continue
  }
  lassign $line chain position instance master edge
  lappend chains($chain) [list $position $instance $master $edge]
}
result chain_count [expr { [array size chains] == 8 }] "[array size chains] chains"
foreach chain [lsort -integer [array names chains]] {
  set elements [lsort -integer -index 0 $chains($chain)]
  set edge_order [join [lmap element $elements { lindex $element 3 }] " "]
  set first_edge [lindex $elements 0 3]
  set last_name [lindex $elements end 1]
  # rise, then the latch and the falling-edge flops, then rise
  set legal [regexp {^rise( low( fall)+)?( rise)*$} $edge_order]
  set ends_on_sync [string match "*sync*" $last_name]
  set traced 1
  set domain_ok 1
  set expected_domain [expr { $chain == 0 ? "u_cam_occ" : "u_core_occ" }]
  set previous ""
  foreach element $elements {
    # The database keeps bus brackets escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $element 1]]]
    if { $inst eq "NULL" } {
      set traced 0
      puts "      chain $chain: no instance [lindex $element 1]"
      break
    }
    if { [lindex $element 2] ne "sg13g2_dllrq_1" && [clock_controller $inst] ne $expected_domain } {
      set domain_ok 0
    }
    if { $previous ne "" } {
      set data_pin [expr { [lindex $element 2] eq "sg13g2_dllrq_1" ? "D" : "SCD" }]
      set target [$inst findITerm $data_pin]
      set loads [through_buffers [[$previous findITerm Q] getNet]]
      if { $target ni $loads } {
        set traced 0
        puts "      chain $chain breaks before [lindex $element 1]"
        break
      }
    }
    set previous $inst
  }
  result "chain $chain" [expr { $legal && !$ends_on_sync && $traced && $domain_ok }] \
    "[llength $elements] elements, first $first_edge, last $last_name, order legal $legal, traced $traced, domain $domain_ok"
}

# CONSTRAINTS
# The flow's logs hold no constraint that matched nothing, and timing has no
# unconstrained endpoint.
set unmatched {}
foreach log [glob -nocomplain [file join $::env(CHECK_LOGS) *.log]] {
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {WARNING STA-\d+.*not found} $line] } {
      lappend unmatched $line
    }
  }
  close $handle
}
result sdc_matches [expr { [llength $unmatched] == 0 }] "[llength $unmatched] unmatched: [lrange $unmatched 0 2]"

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_sdc $::env(CHECK_SDC)
# The hgt_clk port is the forwarded clock's source, timed as the reference of
# the height outputs rather than as an endpoint of its own.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# no_input_delay no_output_delay multiple_clock no_clock unconstrained loops generated
set findings {}
foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  foreach object [lrange $error 1 end] {
    set name $object
    if { $name ni $clock_ports } {
      lappend findings $name
    }
  }
}
result unconstrained_endpoints [expr { [llength $findings] == 0 }] \
  "[llength $findings] unconstrained or unclocked: [lrange $findings 0 4]"

puts "check_placed: $passed passed, $failed failed"
exit [expr { $failed != 0 }]
