set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

set max_insertion 3.5
set max_skew 0.6
set divider_offset 0.3
set divider_tolerance 0.15
set max_branch_skew 0.15

# CORNER VIEWS
# Standard cells, pads and SRAM. The SRAM has no view at -40 C, so the fast
# corner takes its -55 C view, as the flow does.
set views {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set controllers {^u_core\.u_(cam|core)_occ\.}
set spare_flops {^spare_[^/]*_flop$}

# Clocks of each mode, and those of them that must reach registers
set expected_clocks {
  func    {cam_clk core_clk scan_clk cam_clk_occ core_clk_occ hgt_clk}
  capture {cam_clk core_clk scan_clk cam_clk_occ core_clk_occ hgt_clk}
  shift   {cam_clk core_clk scan_clk}
}
set expected_domains {
  func    {cam_clk core_clk}
  capture {cam_clk core_clk}
  shift   {scan_clk}
}

proc setting {name {default ""}} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set out [file normalize [setting CLOCK_TREE_OUT [file join $root build layout_checks clock_tree]]]
file mkdir $out

# ALL CORNERS AND MODES
if { [setting CLOCK_TREE_RUN] eq "" } {
  set corners [setting CLOCK_TREE_CORNERS [dict keys $views]]
  set modes [setting CLOCK_TREE_MODES [dict keys $expected_domains]]
  set jobs [setting CLOCK_TREE_JOBS 3]
  set openroad [setting OPENROAD openroad]

  set runs {}
  foreach corner $corners {
    foreach mode $modes {
      lappend runs [list $corner $mode]
    }
  }

  # SESSIONS
  # One corner a session, because with several loaded the latency of a
  # generated clock mixes them.
  set running {}
  set queue $runs
  while { [llength $queue] > 0 || [llength $running] > 0 } {
    while { [llength $queue] > 0 && [llength $running] < $jobs } {
      lassign [lindex $queue 0] corner mode
      set queue [lrange $queue 1 end]
      set ::env(CLOCK_TREE_RUN) "$corner $mode"
      set log [file join $out "$corner.$mode.log"]
      lappend running [open "|$openroad -no_init -no_splash -threads 1 -exit $script >& $log" w]
    }
    # openroad exits non-zero after a failed item, which the log shows
    catch { close [lindex $running 0] }
    set running [lrange $running 1 end]
  }
  unset ::env(CLOCK_TREE_RUN)

  # TABLES
  set passed 0
  set failed 0
  set report {}
  set summary {}
  foreach run $runs {
    lassign $run corner mode
    set log [file join $out "$corner.$mode.log"]
    set text ""
    if { [file exists $log] } {
      set handle [open $log]
      set text [read $handle]
      close $handle
    }
    set start [string first "=== clock tree $corner $mode" $text]
    if { $start < 0 || ![regexp -line {^clock_tree_run: (\d+) passed, (\d+) failed$} $text -> run_passed run_failed] } {
      # Keep the session's last lines, which hold the reason
      lappend report "=== clock tree $corner $mode"
      lappend report "FAIL  $corner/$mode/session  did not finish, see $log"
      foreach line [lrange [split [string trim $text] "\n"] end-5 end] {
        lappend report "      $line"
      }
      lappend report ""
      lappend summary [format "%-16s %-8s did not finish" $corner $mode]
      incr failed
      continue
    }
    # The tool's messages stay in the log, apart from a count of SPEF nodes
    # that the reader could not place
    set section [string range $text $start end]
    set section [string range $section 0 [string first "\nsummary " $section]-1]
    set lost [regexp -all -line {^\[WARNING STA-1652\] .* not found\.$} $section]
    set lines {}
    foreach line [split $section "\n"] {
      if { ![regexp {^\[(WARNING|INFO|ERROR) } $line] } {
        lappend lines $line
      }
    }
    if { $lost > 0 } {
      set lines [linsert $lines 1 "note        $lost or more SPEF nodes not found (STA-1652), see $log"]
    }
    incr passed $run_passed
    incr failed $run_failed

    # A session that printed no all-sink figure for a domain of its mode fails
    set found {}
    foreach {line domain sinks insertion skew spread registers srams spares other} \
      [regexp -all -inline -line {^summary (\S+) (\d+) (\S+) (\S+) (\S+) (\d+) (\d+) (\d+) (\d+)$} [string range $text $start end]] {
      lappend found $domain
      lappend summary [format "%-16s %-8s %-9s %6d %12s %8s %13s %9d %6d %7d %6d" \
        $corner $mode $domain $sinks $insertion $skew $spread $registers $srams $spares $other]
    }
    foreach domain [dict get $expected_domains $mode] {
      if { $domain ni $found } {
        lappend lines "FAIL  $corner/$mode/$domain/summary  no all-sink figure in $log"
        incr run_failed
        incr failed
      }
    }
    lappend report [string trimright [join $lines "\n"]] ""
    lappend summary [format "%-16s %-8s %d passed, %d failed" $corner $mode $run_passed $run_failed]
  }

  lappend report "Summary (late arrivals; skew over the registers behind the controllers, all-sink spread over every clocked sink, not bounded)"
  lappend report [format "%-16s %-8s %-9s %6s %12s %8s %13s %9s %6s %7s %6s" \
    corner mode domain sinks insertion_ns skew_ns all_sinks_ns registers srams spares other]
  lappend report {*}$summary
  set handle [open [file join $out clock_tree.txt] w]
  puts $handle [join $report "\n"]
  puts $handle "clock_tree: $passed passed, $failed failed"
  close $handle
  # openroad garbles one long puts, so the report goes out by lines
  foreach line [split [join $report "\n"] "\n"] {
    puts $line
  }
  puts "tables and arrival lists in $out"
  puts "clock_tree: $passed passed, $failed failed"
  exit [expr { $failed != 0 || $passed == 0 }]
}

# ONE CORNER AND MODE
lassign [setting CLOCK_TREE_RUN] corner mode
set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed corner mode
  if { $ok } {
    incr passed
    puts "PASS  $corner/$mode/$name  $detail"
  } else {
    incr failed
    puts "FAIL  $corner/$mode/$name  $detail"
  }
}
proc give_up {name detail} {
  result $name 0 $detail
  puts "clock_tree_run: $::passed passed, $::failed failed"
  exit 1
}
proc ns {value} {
  format %.3f $value
}
proc mean {values} {
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}

puts "=== clock tree $corner $mode"

# INPUTS
if { ![dict exists $views $corner] } {
  give_up inputs "unknown corner $corner"
}
if { ![dict exists $expected_domains $mode] } {
  give_up inputs "unknown mode $mode"
}
set odb [setting CLOCK_TREE_ODB]
if { $odb eq "" || ![file exists $odb] } {
  give_up inputs "database '$odb' not found"
}

lassign [dict get $views $corner] cell_view pad_view sram_view
set kit [file join [setting PDK_ROOT] ihp-sg13g2 libs.ref]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
set libs [list \
  [file join $platform lib sg13g2_stdcell_$cell_view.lib] \
  [file join $kit sg13g2_io lib sg13g2_io_$pad_view.lib] \
  [file join $kit sg13g2_sram lib ${sram_master}_$sram_view.lib]]
foreach lib $libs {
  if { ![file exists $lib] } {
    give_up inputs "Liberty $lib not found"
  }
}

set parasitics [setting CLOCK_TREE_PARASITICS spef]
if { $parasitics eq "spef" } {
  set spef [file normalize [file join [setting CLOCK_TREE_SPEF_DIR] $corner.spef]]
  if { ![file exists $spef] } {
    give_up inputs "parasitics $spef not found"
  }
} elseif { $parasitics ne "placement" } {
  give_up inputs "CLOCK_TREE_PARASITICS is '$parasitics', not spef or placement"
}

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]

# LEAF NETS
# A leaf net drives register or SRAM clock pins. Its span is the longest
# distance from its driver to a load. A leaf whose pins lie on both sides of
# an SRAM row has to be routed around the row, and its far pins get slow
# edges, so each tree must stay on its side of every row.
set dbu [$block getDbUnitsPerMicron]
set sram_rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $sram_master } {
    set box [$inst getBBox]
    dict lappend sram_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
dict for {row_low boxes} $sram_rows {
  set x_values [concat {*}[lmap box $boxes { lrange $box 0 1 }]]
  lappend rows [list [tcl::mathfunc::min {*}$x_values] [tcl::mathfunc::max {*}$x_values] $row_low \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]]
}
set leaf_count 0
set longest 0
set longest_net -
set crossing {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver {}
  set points {}
  set clocked 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { [$iterm isOutputSignal] } {
      set driver [list $x $y]
    } else {
      lappend points [list $x $y]
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] || [$master getName] eq $sram_master } {
        set clocked 1
      }
    }
  }
  if { !$clocked || $driver eq {} } {
    continue
  }
  incr leaf_count
  lappend points $driver
  lassign $driver driver_x driver_y
  set span 0
  foreach point $points {
    lassign $point x y
    set span [expr { max($span, abs($x - $driver_x) + abs($y - $driver_y)) }]
  }
  if { $span > $longest } {
    set longest $span
    set longest_net [$net getName]
  }
  set x_values [lmap point $points { lindex $point 0 }]
  set y_values [lmap point $points { lindex $point 1 }]
  set net_left [tcl::mathfunc::min {*}$x_values]
  set net_right [tcl::mathfunc::max {*}$x_values]
  foreach row $rows {
    lassign $row row_left row_right row_low row_high
    if { $net_right <= $row_left || $net_left >= $row_right } {
      continue
    }
    if { [tcl::mathfunc::min {*}$y_values] < $row_low && [tcl::mathfunc::max {*}$y_values] > $row_high } {
      lappend crossing [format "%s (%d pins, span %.0f um)" [$net getName] [llength $points] [expr { $span / double($dbu) }]]
      break
    }
  }
}
result leaf_nets [expr { $leaf_count > 0 && [llength $rows] == 4 && [llength $crossing] == 0 }] \
  [format "%d leaf nets, longest span %.0f um on %s, %d of %d SRAM rows found, %d cross a row {%s}" \
    $leaf_count [expr { $longest / double($dbu) }] $longest_net [llength $rows] 4 [llength $crossing] \
    [join [lrange $crossing 0 2] ", "]]

# CONSTRAINTS
# The mode's own SDC, from the project's root, with the tree taken as built.
set sdc [file normalize [file join [setting CLOCK_TREE_CONSTRAINTS [file join $root constraints]] $mode.sdc]]
set ::clock_tree_built 1
cd $root
if { [catch { source $sdc } message] } {
  give_up constraints "$sdc: $message"
}
set_propagated_clock [all_clocks]

puts "database    $odb"
puts "constraints $sdc"

# PARASITICS
if { $parasitics eq "spef" } {
  puts "parasitics  $spef"
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  if { [catch { read_spef $spef } message] } {
    give_up parasitics "$spef: $message"
  }
  sta::set_path_divider /

  # Every driver on the clock network needs its whole extracted net. Port
  # nets end on a pad pin without wire and are left out. The report lists
  # drivers with one space ahead and their loads with two.
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach line [split $annotation "\n"] {
    if { ![regexp {^ (\S+)$} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 || [[lindex $pin 0] net] eq "NULL" } {
      continue
    }
    set net [sta::sta_to_db_net [[lindex $pin 0] net]]
    if { [dict exists $clock_nets [$net getName]] && [llength [$net getBTerms]] == 0 } {
      lappend bare $name
    }
  }
  set counts [regexp -all -inline {Found (\d+) } $annotation]
  result parasitics [expr { [llength $bare] == 0 }] \
    "[llength $bare] clock net drivers without whole parasitics {[lrange $bare 0 2]}, drivers without and partly without: [lindex $counts 1] and [lindex $counts 3]"
} else {
  puts "parasitics  placement estimate, not extracted"
  source [file join $platform setRC.tcl]
  estimate_parasitics -placement
}

# CLOCKS
# A clock on a port is its own domain. A clock made inside takes its port
# clock's name as a prefix, which puts it in that domain.
set port_clocks {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    if { [sta::Pin_is_top_level_port $pin] && ![$clock is_generated] } {
      lappend port_clocks [get_name $clock]
    }
  }
}
array set domain_of {}
array set edge_times {}
# Generated clocks have no waveform until they are updated
sta::update_generated_clks
foreach clock [all_clocks] {
  set name [get_name $clock]
  set domain ""
  foreach port_clock $port_clocks {
    if { $name eq $port_clock || [string match "${port_clock}_*" $name] } {
      set domain $port_clock
    }
  }
  set domain_of($name) $domain
  lassign [$clock waveform] rise fall
  set edge_times($name,^) [sta::time_sta_ui $rise]
  set edge_times($name,v) [sta::time_sta_ui $fall]
}
set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach clock [dict get $expected_clocks $mode] {
  if { $clock ni $clock_names } {
    give_up clocks "no clock $clock in $sdc, only {$clock_names}"
  }
}
foreach domain [dict get $expected_domains $mode] {
  if { $domain ni $port_clocks } {
    give_up clocks "$domain is not a clock on its port"
  }
}

puts ""

# ARRIVALS
# Insertion is the late arrival of the edge that a pin acts on, less the
# time of that edge at the port. Flip-flops and SRAMs act on a rising clock
# pin, a high-transparent latch closes on a falling one and a low-transparent
# latch on a rising one.
proc arrivals {pin} {
  sta::redirect_string_begin
  report_arrival $pin -digits 4
  set text [sta::redirect_string_end]
  return [regexp -all -inline -line {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $text]
}

set records {}
set summary {}
set unclocked {}
set unknown {}
array set late {}
array set register_clock {}
array set register_inst {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set register_clock($name) 1
  set inst [$pin instance]
  set register_inst([get_full_name $inst]) 1
  set master [get_property $inst ref_name]
  set port [$pin port_name]
  if { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
    set kind sram
    set active r
  } elseif { $port eq "CLK" } {
    set kind flop
    set active r
  } elseif { $port eq "GATE_N" } {
    set kind latch
    set active r
  } elseif { $port eq "GATE" } {
    set kind latch
    set active f
  } else {
    lappend unknown $name
    continue
  }

  set found 0
  foreach {line clock edge rise_early rise_late fall_early fall_late} [arrivals $pin] {
    set latest [expr { $active eq "r" ? $rise_late : $fall_late }]
    if { $latest eq "---" } {
      continue
    }
    set domain $domain_of($clock)
    if { $domain eq "" } {
      give_up clocks "clock $clock at $name belongs to no port clock"
    }
    set insertion [expr { $latest - $edge_times($clock,$edge) }]
    if { $kind eq "sram" } {
      set group srams
    } elseif { [regexp $controllers $name] } {
      set group controller
    } elseif { [regexp $spare_flops [get_full_name $inst]] } {
      set group spares
    } else {
      set group registers
    }
    lappend records [list $domain $clock $edge $kind $group $name $master $insertion]
    set late($domain,$name) $insertion
    set found 1
  }
  if { !$found } {
    lappend unclocked $name
  }
}

# DOMAINS
puts [format "%-10s %-10s %6s %8s %8s %8s %9s" domain pins count min_ns max_ns mean_ns spread_ns]
set domains [lsort -unique [lmap record $records { lindex $record 0 }]]
foreach domain $domains {
  foreach group {registers spares controller srams} {
    set values {}
    foreach record $records {
      lassign $record record_domain - - - record_group
      if { $record_domain eq $domain && $record_group eq $group } {
        lappend values [lindex $record 7]
      }
    }
    set stats($domain,$group) $values
    if { [llength $values] == 0 } {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-10s %-10s %6d %8s %8s %8s %9s" $domain $group [llength $values] \
      [ns $low] [ns $high] [ns [mean $values]] [ns [expr { $high - $low }]]]
  }
  set values [concat $stats($domain,registers) $stats($domain,spares) $stats($domain,controller) $stats($domain,srams)]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-10s %-10s %6d %8s %8s %8s %9s" $domain "all sinks" [llength $values] \
    [ns $low] [ns $high] [ns [mean $values]] [ns [expr { $high - $low }]]]
}
puts ""

result clock_pins [expr { [llength $unclocked] == 0 && [llength $unknown] == 0 }] \
  "[llength $unclocked] without an active clock edge {[lrange $unclocked 0 2]}, [llength $unknown] of no known kind {[lrange $unknown 0 2]}"

foreach domain [dict get $expected_domains $mode] {
  if { ![info exists stats($domain,registers)] || [llength $stats($domain,registers)] == 0 } {
    result $domain/registers 0 "no register on $domain"
  }
}

# Skew counts the flip-flops and latches behind the clock controllers, spare
# flops included. The controllers' own registers sit ahead of their gates, and
# SRAM clock pins may be early on purpose and are judged against their capture
# registers below. Both must stay within the insertion limit.
foreach domain $domains {
  set registers [concat $stats($domain,registers) $stats($domain,spares)]
  set all [concat $registers $stats($domain,controller) $stats($domain,srams)]
  set high [tcl::mathfunc::max {*}$all]
  result $domain/insertion [expr { $high <= $max_insertion }] "max [ns $high] ns, limit $max_insertion"
  set domain_skew($domain) -
  if { [llength $registers] > 0 } {
    set domain_skew($domain) [ns [expr { [tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers] }]]
    result $domain/skew [expr { $domain_skew($domain) <= $max_skew }] \
      "$domain_skew($domain) ns over [llength $registers] registers ([llength $stats($domain,spares)] spare flops among them), limit $max_skew"
  }
  set domain_insertion($domain) [ns $high]
}

# TREE SINKS
# Every load of a clock net in the core, by kind. A load whose cell drives a
# clock net itself is part of the tree. Dummy loads and antenna diodes end the
# tree without a clock pin, so they count as other loads and stay out of the
# spread.
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
set spare_count 0
foreach inst [$block getInsts] {
  if { [regexp $spare_flops [$inst getName]] } {
    incr spare_count
  }
}

set clock_net_names {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_net_names [$net getName] [expr { [llength [$net getBTerms]] == 0 }]
}
proc drives_clock {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [$pin net]
    if { $net ne "NULL" && [dict exists $::clock_net_names [[sta::sta_to_db_net $net] getName]] } {
      return 1
    }
  }
  return 0
}

set sinks {}
foreach record $records {
  lassign $record domain - - kind group name
  dict set sinks $domain $group $name 1
  if { $kind eq "latch" } {
    dict set sinks $domain latches $name 1
  }
}
set lost_nets {}
set unclocked_loads {}
dict for {net_name internal} $clock_net_names {
  if { !$internal } {
    continue
  }
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
  if { [llength $net] != 1 } {
    lappend lost_nets $net_name
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    set inst [$pin instance]
    if { [info exists register_clock($name)] } {
      continue
    }
    if { ![info exists register_inst([get_full_name $inst])] && [drives_clock $inst] } {
      continue
    }
    set found 0
    foreach {line clock edge rise_early rise_late fall_early fall_late} [arrivals $pin] {
      if { $rise_late eq "---" } {
        continue
      }
      set domain $domain_of($clock)
      if { $domain eq "" } {
        give_up clocks "clock $clock at $name belongs to no port clock"
      }
      lappend records [list $domain $clock $edge load other $name [get_property $inst ref_name] \
        [expr { $rise_late - $edge_times($clock,$edge) }]]
      dict set sinks $domain other $name 1
      set found 1
    }
    if { !$found } {
      lappend unclocked_loads $name
    }
  }
}

proc sink_count {domain group} {
  if { [dict exists $::sinks $domain $group] } {
    return [dict size [dict get $::sinks $domain $group]]
  }
  return 0
}
set found {srams {} spares {}}
foreach domain $domains {
  foreach group {srams spares} {
    if { [dict exists $sinks $domain $group] } {
      dict set found $group [dict merge [dict get $found $group] [dict get $sinks $domain $group]]
    }
  }
}
set sram_pins [dict size [dict get $found srams]]
set spares_found [dict size [dict get $found spares]]
set ok [expr { [llength $srams] > 0 && $sram_pins == 2 * [llength $srams] && $spare_count > 0 && $spares_found == $spare_count
  && [llength $lost_nets] == 0 && [llength $unclocked_loads] == 0 }]
result sinks $ok "$sram_pins SRAM clock pins of [expr { 2 * [llength $srams] }] on [llength $srams] $sram_master,\
  $spares_found spare flops of $spare_count, [llength $lost_nets] clock nets not found {[lrange $lost_nets 0 2]},\
  [llength $unclocked_loads] loads without a clock {[lrange $unclocked_loads 0 2]}"

# The all-sink spread is reported next to the skew and is not bounded
foreach domain [lsort -unique [concat $domains [dict get $expected_domains $mode]]] {
  set values {}
  foreach group {registers spares controller srams} {
    if { [info exists stats($domain,$group)] } {
      lappend values {*}$stats($domain,$group)
    }
  }
  set registers [expr { [sink_count $domain registers] + [sink_count $domain controller] }]
  set kinds "$registers registers (controllers [sink_count $domain controller], latches [sink_count $domain latches]),\
    [sink_count $domain srams] SRAM clock pins, [sink_count $domain spares] spare flops, [sink_count $domain other] other loads"
  if { [llength $values] == 0 } {
    result $domain/all_sinks 0 "no clocked sink on $domain, $kinds"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set spread [ns [expr { $high - $low }]]
  result $domain/all_sinks 1 "spread $spread ns ([ns $low] to [ns $high]) over [llength $values] clocked sinks, not bounded, $kinds"
  lappend summary [list $domain [llength $values] $domain_insertion($domain) $domain_skew($domain) $spread \
    $registers [sink_count $domain srams] [sink_count $domain spares] [sink_count $domain other]]
}

set handle [open [file join $out "$corner.$mode.tsv"] w]
puts $handle "domain\tclock\tedge\tkind\tgroup\tpin\tmaster\tinsertion_ns"
foreach record [lsort -index 7 -real -decreasing $records] {
  puts $handle [join [lreplace $record 7 7 [ns [lindex $record 7]]] "\t"]
}
close $handle

# SRAM READ CAPTURE
# The capture registers of an SRAM are the registers that its B_DOUT pins
# reach.
if { [llength $srams] == 0 } {
  result srams 0 "no $sram_master instance"
}
foreach sram $srams {
  set name [get_full_name $sram]
  set lane ?
  regexp {u_lane(\d+)} $name -> lane
  set captures {}
  foreach data_pin [get_fanout -from [get_pins $name/B_DOUT*] -endpoints_only -flat] {
    set capture_inst [$data_pin instance]
    foreach clock_pin [get_pins -of_objects $capture_inst] {
      if { [info exists register_clock([get_full_name $clock_pin])] } {
        lappend captures [get_full_name $clock_pin]
      }
    }
  }
  set captures [lsort -unique $captures]

  # The SRAM's input hold and its read path, reported beside the lead that
  # pays for them. A pin's slack is that of the worst path through it.
  set hold_slacks {}
  set mask_slacks {}
  foreach pin [get_pins $name/* -filter "direction == input"] {
    if { ![regexp {/[AB]_CLK$} [get_full_name $pin]] } {
      lappend hold_slacks [get_property $pin slack_min]
    }
    if { [regexp {/A_BM\[\d+\]$} [get_full_name $pin]] } {
      lappend mask_slacks [get_property $pin slack_min]
    }
  }
  set mask_slacks [lsearch -all -inline -regexp $mask_slacks {^-?[0-9.]+(e-?[0-9]+)?$}]
  set read_slacks [lmap pin [get_pins $name/B_DOUT*] { get_property $pin slack_max }]
  set hold_slacks [lsearch -all -inline -regexp $hold_slacks {^-?[0-9.]+(e-?[0-9]+)?$}]
  set read_slacks [lsearch -all -inline -regexp $read_slacks {^-?[0-9.]+(e-?[0-9]+)?$}]
  if { [llength $hold_slacks] == 0 || [llength $read_slacks] == 0 } {
    set slacks "input hold or read path not timed in $mode"
  } else {
    set slacks "input hold slack [ns [tcl::mathfunc::min {*}$hold_slacks]] ns,\
      read slack [ns [tcl::mathfunc::min {*}$read_slacks]] ns"
  }
  # The bit mask is tied high on every SRAM but the one that takes masked writes
  if { [llength $mask_slacks] > 0 } {
    append slacks ", mask hold slack [ns [tcl::mathfunc::min {*}$mask_slacks]] ns"
  } else {
    append slacks ", mask pins tied"
  }

  foreach domain $domains {
    set capture_values {}
    foreach capture $captures {
      if { [info exists late($domain,$capture)] } {
        lappend capture_values $late($domain,$capture)
      }
    }
    set sram_values {}
    foreach port {A_CLK B_CLK} {
      if { [info exists late($domain,$name/$port)] } {
        lappend sram_values $late($domain,$name/$port)
      }
    }
    if { [llength $sram_values] == 0 } {
      continue
    }
    if { [llength $capture_values] == 0 } {
      result sram/$name 0 "no capture register on $domain ([llength $captures] found)"
      continue
    }
    set capture_mean [mean $capture_values]
    set sram_late [tcl::mathfunc::max {*}$sram_values]
    result sram/$name [expr { $sram_late <= $capture_mean }] \
      "lane $lane, clock pins [ns $sram_late] ns, capture mean [ns $capture_mean] ns over [llength $capture_values] registers, margin [ns [expr { $capture_mean - $sram_late }]], $slacks"
  }
}

# HEIGHT OUTPUTS AND DIVIDER
# The divider acts on the falling core_clk edge and the output registers on
# the rising one, so both are compared by their insertion.
if { "hgt_clk" in [dict get $expected_clocks $mode] } {
  set outputs [get_fanin -to [get_ports {hgt_data[*] hgt_valid}] -startpoints_only -flat]
  set dividers [get_fanin -to [get_ports hgt_clk] -startpoints_only -flat]
  set output_values {}
  foreach pin $outputs {
    if { [info exists late(core_clk,[get_full_name $pin])] } {
      lappend output_values $late(core_clk,[get_full_name $pin])
    }
  }
  set divider_name ""
  if { [llength $dividers] > 0 } {
    set divider_name [get_full_name [lindex $dividers 0]]
  }
  if { [llength $output_values] != 21 || [llength $dividers] != 1 || ![info exists late(core_clk,$divider_name)] } {
    result hgt_clk/registers 0 "[llength $output_values] output registers on core_clk (21 expected), [llength $dividers] dividers"
  } else {
    set output_mean [mean $output_values]
    set offset [expr { $late(core_clk,$divider_name) - $output_mean }]
    set low [expr { $divider_offset - $divider_tolerance }]
    set high [expr { $divider_offset + $divider_tolerance }]
    # The tap is set at the slow corner, where the pad's falling edge lags
    # most. Elsewhere the offset is reported, and the pin window that
    # sign-off times at every corner is the binding check.
    set detail "[format %+.3f $offset] ns (divider [ns $late(core_clk,$divider_name)], output mean [ns $output_mean]), target [ns $low] to [ns $high] at the slow corner"
    if { [string match "slow*" $corner] } {
      result hgt_clk/divider_offset [expr { $offset >= $low && $offset <= $high }] $detail
    } else {
      puts "INFO  $corner/$mode/hgt_clk/divider_offset  $detail"
    }
    set branch_skew [expr { [tcl::mathfunc::max {*}$output_values] - [tcl::mathfunc::min {*}$output_values] }]
    result hgt_clk/output_skew [expr { $branch_skew <= $max_branch_skew }] \
      "[ns $branch_skew] ns over 21 output registers, limit $max_branch_skew"
  }
}

foreach line $summary {
  puts "summary $line"
}
puts "clock_tree_run: $passed passed, $failed failed"
exit [expr { $failed != 0 }]
