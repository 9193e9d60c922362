# SRAM DIODES
# check_antennas counts a net's driver as protecting its gates from the first
# metal, while it protects them only from the layer that joins it. Address
# nets that reached an SRAM on long Metal2 runs passed it and broke the ratio
# limit in the GDS, with the SRAM's own wire and gates counted. Every input of
# an SRAM and every gate that one drives therefore gets an antenna diode beside
# it. A pin that already has one on its net within reach is skipped, so the
# step can run again after a repair that splits nets.
#
# The clock pins A_CLK and B_CLK are left out. With diodes beside them the
# router took each lane's SRAM clock net onto other layers, and its pins went
# from 0.10-0.12 to 0.14-0.17 ns of slew at the typical corner, over the
# clock-pin limit that the slew step holds.
set ::block_diode_master sg13g2_antennanp
set ::block_diode_reach 40.0

proc block_diode_targets { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height 3.78

  # Keep-outs: each SRAM with the halo that the floorplan gave it
  array set keepout {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      set keepout([$inst getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set inst [$blockage getInstance]
    if { $inst ne "NULL" && [info exists keepout([$inst getName])] } {
      set box [$blockage getBBox]
      lassign $keepout([$inst getName]) x1 y1 x2 y2
      set keepout([$inst getName]) [list [expr { min($x1, [$box xMin]) }] [expr { min($y1, [$box yMin]) }] \
        [expr { max($x2, [$box xMax]) }] [expr { max($y2, [$box yMax]) }]]
    }
  }

  set targets {}
  foreach name [lsort [array names keepout]] {
    set inst [$block findInst $name]
    lassign [lmap value $keepout($name) { expr { $value / double($dbu) } }] x1 y1 x2 y2
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
        continue
      }

      # Gates driven by the SRAM
      if { [$iterm getIoType] eq "OUTPUT" } {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if { [$sink getIoType] ne "INPUT" || ![[$sink_inst getMaster] isCore]
               || [[$sink_inst getMaster] getName] eq $::block_diode_master } {
            continue
          }
          set box [$sink_inst getBBox]
          lappend targets [list $net [$sink_inst getName]/[[$sink getMTerm] getName] \
            [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
            [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
        }
        continue
      }
      if { [$iterm getIoType] ne "INPUT" || [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] } {
        continue
      }

      # Inputs, in the first row outside the halo
      set pin [$iterm getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu }]
      set y [expr { ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu }]
      if { $y - $y1 < $y2 - $y } {
        set y [expr { $y1 - $row_height / 2 }]
      } else {
        set y [expr { $y2 + $row_height / 2 }]
      }
      lappend targets [list $net $name/[[$iterm getMTerm] getName] $x $y]
    }
  }
  return $targets
}

# Diodes already on a net, by net name
proc block_diode_places { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $::block_diode_master } {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set box [$inst getBBox]
    dict lappend places [$net getName] [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
  return $places
}

proc has_block_diode { places net x y } {
  if { ![dict exists $places [$net getName]] } {
    return 0
  }
  foreach place [dict get $places [$net getName]] {
    lassign $place diode_x diode_y
    if { abs($diode_x - $x) + abs($diode_y - $y) <= $::block_diode_reach } {
      return 1
    }
  }
  return 0
}

# Adds the missing diodes, placed at their targets for the detailed placer to
# legalize. Returns the new instances.
proc add_block_diodes { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::block_diode_master]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  set targets [block_diode_targets]
  set places [block_diode_places]

  set index 0
  while { [$block findInst block_diode_$index] ne "NULL" } {
    incr index
  }
  set added {}
  foreach target $targets {
    lassign $target net pin x y
    if { [has_block_diode $places $net $x $y] } {
      continue
    }
    while { [$block findInst block_diode_$index] ne "NULL" } {
      incr index
    }
    set diode [odb::dbInst_create $block $master block_diode_$index]
    $diode setLocation [expr { round(($x - $width / 2) * $dbu) }] [expr { round(($y - $height / 2) * $dbu) }]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict lappend places [$net getName] [list $x $y]
    lappend added $diode
  }
  puts "Block diodes: [llength $targets] pins, [llength $added] diodes added"
  return $added
}

# Pins without a diode within reach, for the stage reports
proc missing_block_diodes { } {
  set targets [block_diode_targets]
  set places [block_diode_places]
  set missing {}
  foreach target $targets {
    lassign $target net pin x y
    if { ![has_block_diode $places $net $x $y] } {
      lappend missing $pin
    }
  }
  puts "Block diodes: [llength $targets] pins, [llength $missing] without a diode within\
    $::block_diode_reach um"
  return $missing
}
