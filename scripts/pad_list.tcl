proc fail {message} {
  puts "Error: pad_list: $message"
  exit 1
}

foreach name {PAD_LIST_ODB PAD_LIST_RST} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
if { ![file exists $::env(PAD_LIST_ODB)] } {
  fail "$::env(PAD_LIST_ODB) not found"
}

read_db $::env(PAD_LIST_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  set text [format %.3f [expr { double($value) / $::units }]]
  regsub {0+$} $text "" text
  regsub {\.$} $text ".0" text
  return $text
}

proc centre {box} {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc connected_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if { [$term getNet] ne "NULL" } {
      dict set nets [[$term getMTerm] getName] [[$term getNet] getName]
    }
  }
  return $nets
}

# PADS AND BOND PADS
# I/O fillers and corners are spacers. Bond pads are cover cells, each on the
# net that it bonds out.
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { [string match PAD* $type] && $type ne "PAD_SPACER" } {
    lappend pads $inst
  } elseif { [string match COVER* $type] } {
    set nets [dict values [connected_nets $inst]]
    if { [llength $nets] != 1 } {
      fail "cover cell [$inst getName] is on [llength $nets] nets, and a bond pad is on one"
    }
    dict set bond_pads [$inst getName] [list $inst [lindex $nets 0]]
  }
}
if { $pads eq {} } {
  fail "the layout has no pads"
}

# EDGE AND BOND PAD OF EACH PAD
set rows {}
set used {}
foreach pad $pads {
  set name [$pad getName]
  set box [$pad getBBox]
  set gaps [dict create \
    north [expr { [$die yMax] - [$box yMax] }] \
    east [expr { [$die xMax] - [$box xMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] \
    west [expr { [$box xMin] - [$die xMin] }]]
  set nearest [lsort -integer -stride 2 -index 1 $gaps]
  if { [lindex $nearest 1] == [lindex $nearest 3] } {
    fail "$name is as close to the [lindex $nearest 0] edge as to the [lindex $nearest 2] edge"
  }
  set edge [lindex $nearest 0]

  # The bond pad touches the pad and has its centre within the pad's span
  # along the edge.
  set matches {}
  dict for {bond_name bond} $bond_pads {
    set bond_box [[lindex $bond 0] getBBox]
    lassign [centre $bond_box] x y
    set touches [expr { [$bond_box xMin] <= [$box xMax] && [$bond_box xMax] >= [$box xMin]
                        && [$bond_box yMin] <= [$box yMax] && [$bond_box yMax] >= [$box yMin] }]
    if { $edge in {north south} } {
      set within [expr { $x > [$box xMin] && $x < [$box xMax] }]
    } else {
      set within [expr { $y > [$box yMin] && $y < [$box yMax] }]
    }
    if { $touches && $within } {
      lappend matches $bond_name
    }
  }
  if { [llength $matches] != 1 } {
    fail "$name has [llength $matches] bond pads ([join $matches {, }])"
  }
  set bond_name [lindex $matches 0]
  dict incr used $bond_name
  lassign [dict get $bond_pads $bond_name] bond net

  # NET
  # A signal pad bonds out a port. A supply pad bonds out the net on its
  # terminal of the same name as the cell's ending (vdd for sg13g2_IOPadVdd).
  set master [[$pad getMaster] getName]
  set pad_nets [connected_nets $pad]
  if { $net ni [dict values $pad_nets] } {
    fail "bond pad $bond_name is on $net, which $name does not connect"
  }
  set db_net [$block findNet $net]
  set kind [$db_net getSigType]
  if { [[$pad getMaster] getType] eq "PAD_POWER" } {
    set terminal ""
    foreach candidate [dict keys $pad_nets] {
      if { [string match -nocase *$candidate $master]
           && [string length $candidate] > [string length $terminal] } {
        set terminal $candidate
      }
    }
    if { $terminal eq "" } {
      fail "cannot tell which supply $name ($master) bonds out"
    }
    if { [dict get $pad_nets $terminal] ne $net || $kind ni {POWER GROUND} } {
      fail "supply pad $name ($master) bonds out $net ($kind), not its $terminal net"
    }
  } elseif { $kind in {POWER GROUND} } {
    fail "signal pad $name bonds out the supply $net"
  }
  if { [$db_net getBTerms] eq {} } {
    fail "$name bonds out $net, which is no port of [$block getName]"
  }

  lassign [centre [[lindex [dict get $bond_pads $bond_name] 0] getBBox]] x y
  set x [expr { $x - [$die xMin] }]
  set y [expr { $y - [$die yMin] }]
  set along [dict get {north 0 east 1 south 2 west 3} $edge]
  set position [dict get [dict create north $x east [expr { -$y }] south [expr { -$x }] west $y] $edge]
  lappend rows [list $along $position $edge $name $master $net $kind $x $y]
}

dict for {bond_name bond} $bond_pads {
  if { ![dict exists $used $bond_name] } {
    fail "bond pad $bond_name belongs to no pad"
  }
  if { [dict get $used $bond_name] > 1 } {
    fail "bond pad $bond_name is claimed by [dict get $used $bond_name] pads"
  }
}

# PORTS
# Every signal port has exactly one pad and every supply port at least one.
set bonded {}
foreach row $rows {
  dict incr bonded [lindex $row 5]
}
foreach bterm [$block getBTerms] {
  set net [[$bterm getNet] getName]
  set count [expr { [dict exists $bonded $net] ? [dict get $bonded $net] : 0 }]
  set supply [expr { [[$bterm getNet] getSigType] in {POWER GROUND} }]
  if { $count == 0 || (!$supply && $count > 1) } {
    fail "port [$bterm getName] has $count pads"
  }
}

# RING ORDER
# From the north-west corner clockwise: north from west to east, east from
# north to south, south from east to west and west from south to north.
set rows [lsort -command {apply {{a b} {
  foreach index {0 1} {
    set order [expr { [lindex $a $index] - [lindex $b $index] }]
    if { $order != 0 } {
      return [expr { $order < 0 ? -1 : 1 }]
    }
  }
  return 0
}}} $rows]

proc simple_table {caption header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr { max($width, [string length $cell]) } }]
  }
  set rule "   [join [lmap width $widths { string repeat = $width }] {  }]"
  set lines [list ".. table:: $caption" "" $rule]
  foreach row [linsert $rows 0 $header] {
    lappend lines [string trimright "   [join [lmap width $widths cell $row { format %-*s $width $cell }] {  }]"]
    if { $row eq $header } {
      lappend lines $rule
    }
  }
  lappend lines $rule ""
  return [join $lines \n]
}

set pad_rows {}
set supplies {}
set number 0
foreach row $rows {
  lassign $row along position edge name master net kind x y
  lappend pad_rows [list [incr number] $edge $name $master $net [microns $x] [microns $y]]
  if { $kind in {POWER GROUND} } {
    dict set supplies $net $edge [expr { [dict exists $supplies $net $edge] ? [dict get $supplies $net $edge] + 1 : 1 }]
  }
}

set supply_nets [lsort [dict keys $supplies]]
set supply_rows {}
foreach edge {north east south west} {
  set row [list $edge]
  foreach net $supply_nets {
    lappend row [expr { [dict exists $supplies $net $edge] ? [dict get $supplies $net $edge] : 0 }]
  }
  lappend supply_rows $row
}

set text ".. Generated by scripts/pad_list.tcl from the final layout by make views; do not edit.\n\n"
set width [microns [expr { [$die xMax] - [$die xMin] }]]
set height [microns [expr { [$die yMax] - [$die yMin] }]]
append text "The pad ring of [$block getName] holds [llength $rows] pads on a die of $width x $height um.\n"
append text "They are listed in ring order, starting at the north-west corner and going\n"
append text "clockwise. Each position is the centre of the pad's bond pad in um, from the\n"
append text "lower left corner of the die.\n\n"
append text [simple_table "Pads in ring order" {No. edge instance "pad cell" "port or supply" x y} $pad_rows]
append text "\n"
append text [simple_table "Supply pads per edge" [linsert $supply_nets 0 edge] $supply_rows]

set channel [open $::env(PAD_LIST_RST) w]
puts -nonewline $channel $text
close $channel
puts "pad_list: [llength $rows] pads, [dict size $bond_pads] bond pads"
