# SPARE CELLS
# Clusters of spare gates and a scan flop with reset, for fixes by metal
# changes alone. One cluster goes to each of the 53 tiles of the lane channels
# and the central band that hold the most logic, at the centre of that logic,
# so that a fix finds spares close to the registers it changes. The count stays
# that of release 1.0 whatever the placement. Every input is tied low
# by a tie cell of the cluster and every output is left open. The flop is held
# in reset, and its clock pin joins the local clock net (the lane's gated clock
# in a lane channel, the core clock in the central band), so that it is a sink
# of the tree like any register. The detailed placer legalizes the clusters.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_kinds {
  nand2 sg13g2_nand2_2
  nor2 sg13g2_nor2_2
  inv_a sg13g2_inv_2
  inv_b sg13g2_inv_2
  buf sg13g2_buf_2
  mux2 sg13g2_mux2_2
  a21oi sg13g2_a21oi_1
  flop sg13g2_sdfrbpq_1
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_loads 7
set tile_size 140.0
set cluster_count 53

foreach { kind master_name } $spare_kinds {
  if { [$db findMaster $master_name] eq "NULL" } {
    error "spare cells: no master $master_name"
  }
}

proc output_net { inst_name pin } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    error "spare cells: no instance $inst_name"
  }
  return [[$inst findITerm $pin] getNet]
}

# Regions
# The lane channels and the central band are the gaps between the SRAM rows,
# from the south: lane 1, the band, lane 0.
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend rows [list [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}
set rows [lsort -unique -real -index 0 $rows]
if { [llength $rows] != 4 } {
  error "spare cells: [llength $rows] SRAM rows, expected 4"
}
set regions {}
for { set index 1 } { $index < [llength $rows] } { incr index } {
  set low [lindex $rows [expr { $index - 1 }] 1]
  set high [lindex $rows $index 0]
  lappend regions [list $low $high]
}

set region_clocks [list \
  [output_net u_core.u_lane1_gate.u_cell GCLK] \
  [output_net u_core.u_core_occ.u_clock_or.u_cell X] \
  [output_net u_core.u_lane0_gate.u_cell GCLK]]
set supply_nets [list [$block findNet VDD] [$block findNet VSS]]

set core [$block getCoreArea]
set core_x1 [expr { [$core xMin] / double($dbu) }]
set core_x2 [expr { [$core xMax] / double($dbu) }]
set tile_count [expr { int(ceil(($core_x2 - $core_x1) / $tile_size)) }]

# Logic by tile
array set tile_sum_x {}
array set tile_sum_y {}
array set tile_total {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master getType] ne "CORE" || [string match *tie* [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set region_index 0
  foreach region $regions {
    lassign $region low high
    if { $y >= $low && $y < $high } {
      set column [expr { min($tile_count - 1, int(($x - $core_x1) / $tile_size)) }]
      set row [expr { int(($y - $low) / $tile_size) }]
      set key $region_index,$row,$column
      if { ![info exists tile_total($key)] } {
        set tile_total($key) 0
        set tile_sum_x($key) 0.0
        set tile_sum_y($key) 0.0
      }
      incr tile_total($key)
      set tile_sum_x($key) [expr { $tile_sum_x($key) + $x }]
      set tile_sum_y($key) [expr { $tile_sum_y($key) + $y }]
    }
    incr region_index
  }
}

# Clusters
# A stable sort of the tiles in name order keeps ties in that order.
set tiles {}
foreach key [lsort -dictionary [array names tile_total]] {
  lappend tiles $key $tile_total($key)
}
set ranked [lsort -stride 2 -index 1 -integer -decreasing $tiles]
if { [llength $ranked] < 2 * $cluster_count } {
  error "spare cells: only [expr { [llength $ranked] / 2 }] tiles hold logic, $cluster_count needed"
}
set chosen {}
foreach { key total } [lrange $ranked 0 [expr { 2 * $cluster_count - 1 }]] {
  lappend chosen $key
}
puts "Spare cells: the chosen tiles hold $total logic cells or more"

set cluster 0
set spare_count 0
foreach key [lsort -dictionary $chosen] {
  set x [expr { $tile_sum_x($key) / $tile_total($key) }]
  set y [expr { $tile_sum_y($key) / $tile_total($key) }]
  set clock_net [lindex $region_clocks [lindex [split $key ,] 0]]
  set prefix [format "spare_%02d" $cluster]

  set inputs {}
  set cluster_insts {}
  set offset 0
  foreach { kind master_name } $spare_kinds {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setLocation [expr { round(($x + $offset) * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus PLACED
    lappend cluster_insts $inst
    set offset [expr { $offset + [$master getWidth] / double($dbu) }]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type eq "POWER" } {
        $iterm connect [lindex $supply_nets 0]
      } elseif { $type eq "GROUND" } {
        $iterm connect [lindex $supply_nets 1]
      } elseif { $type eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK" } {
        $iterm connect $clock_net
      } elseif { [$iterm getIoType] eq "INPUT" } {
        lappend inputs $iterm
      }
    }
    incr spare_count
  }

  set tie_index 0
  for { set first 0 } { $first < [llength $inputs] } { incr first $tie_loads } {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
    $tie setLocation [expr { round(($x + $offset) * $dbu) }] [expr { round($y * $dbu) }]
    $tie setPlacementStatus PLACED
    lappend cluster_insts $tie
    set offset [expr { $offset + [$tie_master getWidth] / double($dbu) }]
    set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
    $net setSigType SIGNAL
    [$tie findITerm L_LO] connect $net
    [$tie findITerm VDD] connect [lindex $supply_nets 0]
    [$tie findITerm VSS] connect [lindex $supply_nets 1]
    foreach iterm [lrange $inputs $first [expr { $first + $tie_loads - 1 }]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr tie_index
  }

  # Repair must neither buffer nor remove them. The flop stays free, because
  # the tree builder stops on a register that it may not touch.
  foreach inst $cluster_insts {
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
  }
  incr cluster
}

puts "Spare cells: $spare_count in $cluster clusters, [llength $regions] regions"
