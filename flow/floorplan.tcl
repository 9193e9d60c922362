# PAD RING
# From each die edge: 70 um for the seal ring, the 70 um bond pad, the 180 um
# pad cell. The core ring needs 30 um (5 um offset, two 10 um conductors with
# 5 um between them), so the pad row ends at 320 um and the core starts at 360,
# which leaves 10 um between ring and pads for the feeds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset 140

# Pads by edge
# Instance names carry the edge (u_pad_w_cam_data_3, u_pad_e_vdd_0). Signal
# pads follow their port's name and bit; clock pads go to the middle of their
# edge, next to the registers that they clock.
array set rows {w IO_WEST e IO_EAST n IO_NORTH s IO_SOUTH}
array set supply_masters {
  sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss
}
foreach edge {w e n s} {
  set signals($edge) {}
  foreach kind {vdd vss iovdd iovss} {
    set supplies($edge,$kind) {}
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_IOPad* $master] } {
    continue
  }
  if { ![regexp {u_pad_([wens])_[^/.]*$} [$inst getName] -> edge] } {
    error "pad [$inst getName] has no edge in its name"
  }
  if { [info exists supply_masters($master)] } {
    lappend supplies($edge,$supply_masters($master)) [$inst getName]
    continue
  }
  set port ""
  foreach bterm [[[$inst findITerm pad] getNet] getBTerms] {
    set port [$bterm getName]
  }
  if { ![regexp {^([^\[]+)(?:\[(\d+)\])?$} $port -> base bit] } {
    error "pad [$inst getName] reaches no port"
  }
  if { $bit eq "" } {
    set bit 0
  }
  lappend signals($edge) [list $base $bit [$inst getName]]
}

proc order_signals { pads } {
  set pads [lsort -index 1 -integer $pads]
  set pads [lsort -index 0 $pads]
  set clocks {}
  set others {}
  foreach pad $pads {
    if { [string match *_clk [lindex $pad 0]] } {
      lappend clocks [lindex $pad 2]
    } else {
      lappend others [lindex $pad 2]
    }
  }
  set middle [expr { [llength $others] / 2 }]
  return [linsert $others $middle {*}$clocks]
}

# Supply pads go in power/ground pairs, the core pairs spread among the I/O
# pairs, and the pairs spread evenly among the signal pads.
proc order_supplies { vdd vss iovdd iovss } {
  set io_pairs {}
  foreach power [lsort -dictionary $iovdd] ground [lsort -dictionary $iovss] {
    lappend io_pairs [list $power $ground]
  }
  set core_pairs {}
  foreach power [lsort -dictionary $vdd] ground [lsort -dictionary $vss] {
    lappend core_pairs [list $power $ground]
  }
  set pairs $io_pairs
  set count [expr { [llength $io_pairs] + [llength $core_pairs] }]
  set index 0
  foreach pair $core_pairs {
    set slot [expr { int(($index + 0.5) * $count / [llength $core_pairs]) }]
    set pairs [linsert $pairs $slot $pair]
    incr index
  }
  set result {}
  foreach pair $pairs {
    foreach pad $pair {
      if { $pad ne "" } {
        lappend result $pad
      }
    }
  }
  return $result
}

foreach edge {w e n s} {
  set signal_pads [order_signals $signals($edge)]
  set supply_pads [order_supplies $supplies($edge,vdd) $supplies($edge,vss) \
    $supplies($edge,iovdd) $supplies($edge,iovss)]
  set total [expr { [llength $signal_pads] + [llength $supply_pads] }]
  set sequence $signal_pads
  set index 0
  foreach pad $supply_pads {
    set slot [expr { int(($index + 0.5) * $total / [llength $supply_pads]) }]
    set sequence [linsert $sequence $slot $pad]
    incr index
  }

  # Packed at the middle of the row. Some of the kit's supply pads break the
  # contact and TopVia2 spacing rules where they abut another pad, so every
  # supply pad gets a 1 um filler on each side that faces a pad.
  foreach row [$block getRows] {
    if { [$row getName] eq $rows($edge) } {
      set bbox [$row getBBox]
    }
  }
  if { $edge eq "w" || $edge eq "e" } {
    set start [expr { [$bbox yMin] / $dbu }]
    set length [expr { ([$bbox yMax] - [$bbox yMin]) / $dbu }]
  } else {
    set start [expr { [$bbox xMin] / $dbu }]
    set length [expr { ([$bbox xMax] - [$bbox xMin]) / $dbu }]
  }
  set offsets {}
  set width 0
  set previous ""
  foreach pad $sequence {
    if { $previous ne "" && ([lsearch -exact $supply_pads $pad] >= 0
                              || [lsearch -exact $supply_pads $previous] >= 0) } {
      incr width
    }
    lappend offsets $width
    set width [expr { $width + [[[$block findInst $pad] getMaster] getWidth] / $dbu }]
    set previous $pad
  }
  if { $width > $length } {
    error "edge $edge: [llength $sequence] pads need $width um of $length um"
  }
  set first [expr { $start + int(($length - $width) / 2) }]
  foreach pad $sequence offset $offsets {
    place_pad -row $rows($edge) -location [expr { $first + $offset }] $pad
  }
  puts "Pads $rows($edge): [llength $sequence] over $width um: $sequence"
}

place_corners sg13g2_Corner

set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200
}
foreach edge {w e n s} {
  place_io_fill -row $rows($edge) {*}$io_fillers
}

connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
remove_io_rows

# Port pins
# The bond pad's pin spans Metal2 to TopMetal2 and the port pin is drawn on
# its top layer, where it counts as signal wiring above the routing layers.
# Each signal port's pin moves to Metal5 over the same bond pad, which the
# pad's own stack joins to TopMetal2.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set port_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus $status
    incr port_pins
  }
}
if { $port_pins == 0 } {
  error "no signal port pin found on the bond pads"
}
puts "Port pins on Metal5: $port_pins"

# SRAMS
# Four rows of two, flush with the core's north and south edges, 100 um spine
# between the two of a row. Signal pins are all on the macro's bottom edge, so
# R0 faces them down and MX faces them up, toward the lane's channel:
#   L0.0 L0.1  R0   north edge
#   lane 0 channel
#   L0.2 L0.3  MX
#   central band
#   L1.2 L1.3  R0
#   lane 1 channel
#   L1.0 L1.1  MX   south edge
set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set channel 220.0
set spine 100.0
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

set core [$block getCoreArea]
set core_x1 [expr { [$core xMin] / double($dbu) }]
set core_y1 [expr { [$core yMin] / double($dbu) }]
set core_x2 [expr { [$core xMax] / double($dbu) }]
set core_y2 [expr { [$core yMax] / double($dbu) }]

set sram_width [expr { [[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu) }]
set sram_height [expr { [[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu) }]

# Side columns equal, west edge of a row on the site grid
set row_width [expr { 2 * $sram_width + $spine }]
set column [expr { floor(($core_x2 - $core_x1 - $row_width) / 2 / 0.48) * 0.48 }]
set x_west [expr { $core_x1 + $column }]
set x_east [expr { $x_west + $sram_width + $spine }]

set y_top [expr { $core_y2 - $sram_height }]
set y_upper [expr { $y_top - $channel - $sram_height }]
set y_bottom $core_y1
set y_lower [expr { $y_bottom + $sram_height + $channel }]

# lane sram -> x y orientation
array set sram_places [list \
  0,0 [list $x_west $y_top R0] 0,1 [list $x_east $y_top R0] \
  0,2 [list $x_west $y_upper MX] 0,3 [list $x_east $y_upper MX] \
  1,2 [list $x_west $y_lower R0] 1,3 [list $x_east $y_lower R0] \
  1,0 [list $x_west $y_bottom MX] 1,1 [list $x_east $y_bottom MX]]

set placed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $sram_master } {
    continue
  }
  if { ![regexp {u_lane(\d+)[./]u_sram(\d+)[./]u_macro$} [$inst getName] -> lane sram] } {
    error "SRAM [$inst getName] has no lane and index in its name"
  }
  if { ![info exists sram_places($lane,$sram)] } {
    error "SRAM [$inst getName] has no place"
  }
  lassign $sram_places($lane,$sram) x y orientation
  set x [expr { round($x * 200) / 200.0 }]
  set y [expr { round($y * 200) / 200.0 }]
  # Exact, because no offset puts more than a few of its Metal2 pins on the
  # track grid
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation \
    -exact

  # Halo
  set bbox [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr { max($core_x1, [$bbox xMin] / double($dbu) - $halo) }] \
    [expr { max($core_y1, [$bbox yMin] / double($dbu) - $halo) }] \
    [expr { min($core_x2, [$bbox xMax] / double($dbu) + $halo) }] \
    [expr { min($core_y2, [$bbox yMax] / double($dbu) + $halo) }]]
  puts "SRAM L$lane.$sram [$inst getName] at [expr { [$bbox xMin] / double($dbu) }]\
    [expr { [$bbox yMin] / double($dbu) }] $orientation"
  incr placed
}
if { $placed != 8 } {
  error "found $placed SRAMs, expected 8"
}

# Routing room
# Vertical traffic between the band and the lane channels uses the spines and
# the side columns beside the SRAM rows. The spines hold no cells. The columns
# stay open to the logic behind the pads, because the detailed placer treats a
# partial blockage as a full one.
set spine_x1 [expr { $x_west + $sram_width + $halo }]
set spine_x2 [expr { $x_east - $halo }]
foreach y [list $y_top $y_upper $y_lower $y_bottom] {
  set y1 [expr { max($core_y1, $y - $halo) }]
  set y2 [expr { min($core_y2, $y + $sram_height + $halo) }]
  create_blockage -region [list $spine_x1 $y1 $spine_x2 $y2]
}
