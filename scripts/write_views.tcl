proc input {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "Error: write_views: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_files {name} {
  set paths [input $name]
  foreach path $paths {
    if { ![file exists $path] } {
      puts "Error: write_views: $path ($name) not found"
      exit 1
    }
  }
  return $paths
}

proc fail {message} {
  puts "Error: write_views: $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# STANDALONE CONSTRAINTS
# A mode file sources its parts through constraints_dir. Each source line is
# replaced by the file it names, so that the result reads without the folder.
proc inline_sdc {path parents} {
  if { $path in $parents } {
    fail "$path sources itself"
  }
  set folder [file dirname $path]
  set lines {}
  foreach line [split [string trimright [read_text $path] "\n"] "\n"] {
    if { [regexp {^set constraints_dir \[file dirname \[info script\]\]$} $line] } {
      continue
    }
    if { [regexp {^source \[file join \$constraints_dir ([A-Za-z0-9_]+\.sdc)\]$} $line -> name] } {
      set part [file join $folder $name]
      if { ![file exists $part] } {
        fail "$path sources $name, which is not in $folder"
      }
      if { [lindex $lines end] ne "" } {
        lappend lines ""
      }
      lappend lines "# $name" {*}[inline_sdc $part [linsert $parents end $path]] ""
      continue
    }
    if { [regexp {(^|[;\[\{])\s*source\s} $line] || [regexp {constraints_dir|info script} $line] } {
      fail "$path: cannot inline '$line'"
    }
    lappend lines $line
  }
  return $lines
}

# LIBERTY READER
# Enough of the format for the models that write_timing_model writes. Every
# statement is a group, a complex attribute or a simple attribute, and
# anything else stops the step.
proc liberty_tokens {path} {
  set text [read_text $path]
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  return [regexp -all -inline {"[^"]*"|[{}();:,]|[^\s{}();:,"]+} $text]
}

proc liberty_statements {tokens index_name depth path} {
  upvar $index_name index
  set statements {}
  set count [llength $tokens]
  while { $index < $count } {
    set name [lindex $tokens $index]
    if { $name eq "\}" } {
      if { $depth == 0 } {
        fail "$path: unbalanced '\}' at token $index"
      }
      incr index
      return $statements
    }
    if { [regexp {^[{}();:,]$} $name] } {
      fail "$path: unexpected '$name' at token $index"
    }
    set next [lindex $tokens [incr index]]
    if { $next eq ":" } {
      set value [lindex $tokens [incr index]]
      if { [incr index] < $count && [lindex $tokens $index] eq ";" } {
        incr index
      }
      lappend statements [list attribute $name [string trim $value \"]]
    } elseif { $next eq "(" } {
      set arguments {}
      while { [set token [lindex $tokens [incr index]]] ne ")" } {
        if { $index >= $count } {
          fail "$path: unterminated arguments of $name"
        }
        if { $token ne "," } {
          lappend arguments [string trim $token \"]
        }
      }
      set after [lindex $tokens [incr index]]
      if { $after eq "\{" } {
        incr index
        lappend statements [list group $name $arguments \
          [liberty_statements $tokens index [expr { $depth + 1 }] $path]]
      } else {
        if { $after eq ";" } {
          incr index
        }
        lappend statements [list complex $name $arguments]
      }
    } else {
      fail "$path: unexpected '$next' after $name"
    }
  }
  if { $depth > 0 } {
    fail "$path: the file ends inside a group"
  }
  return $statements
}

proc liberty_read {path} {
  set index 0
  return [liberty_statements [liberty_tokens $path] index 0 $path]
}

proc groups {statements kind} {
  set found {}
  foreach statement $statements {
    if { [lindex $statement 0] eq "group" && [lindex $statement 1] eq $kind } {
      lappend found $statement
    }
  }
  return $found
}

proc attribute {statements name} {
  foreach statement $statements {
    if { [lindex $statement 0] eq "attribute" && [lindex $statement 1] eq $name } {
      return [lindex $statement 2]
    }
  }
  return ""
}

proc complex_values {statements name} {
  foreach statement $statements {
    if { [lindex $statement 0] eq "complex" && [lindex $statement 1] eq $name } {
      return [split [string map {" " ""} [join [lindex $statement 2] ","]] ","]
    }
  }
  return {}
}

# Pins sit in the cell or in its bus groups.
proc model_pins {statements} {
  set pins {}
  foreach statement $statements {
    if { [lindex $statement 0] ne "group" } {
      continue
    }
    if { [lindex $statement 1] eq "pin" } {
      dict set pins [lindex $statement 2 0] [lindex $statement 3]
    } elseif { [lindex $statement 1] eq "bus" } {
      set pins [dict merge $pins [model_pins [lindex $statement 3]]]
    }
  }
  return $pins
}

# A scalar constraint, or a delay table on the output load read at the load.
proc table_value {table load where} {
  set body [lindex $table 3]
  set values [complex_values $body values]
  set index [complex_values $body index_1]
  if { [llength $values] == 1 && $index eq {} } {
    return [lindex $values 0]
  }
  if { [llength $values] < 2 || [llength $values] != [llength $index] } {
    fail "$where: [lindex $table 1] is not a table on one axis"
  }
  for {set point 1} {$point < [llength $index]} {incr point} {
    set low [lindex $index [expr { $point - 1 }]]
    set high [lindex $index $point]
    if { $load >= $low && $load <= $high } {
      set share [expr { ($load - $low) / ($high - $low) }]
      set from [lindex $values [expr { $point - 1 }]]
      return [expr { $from + $share * ([lindex $values $point] - $from) }]
    }
  }
  fail "$where: the load $load lies outside the table ($index)"
}

# Both values of each arc from the clock, keyed by timing type.
proc pin_arcs {pins pin clock load model} {
  if { ![dict exists $pins $pin] } {
    fail "$model has no pin $pin"
  }
  set arcs {}
  foreach timing [groups [dict get $pins $pin] timing] {
    set body [lindex $timing 3]
    if { [attribute $body related_pin] ne $clock } {
      continue
    }
    set type [attribute $body timing_type]
    foreach kind {rise_constraint fall_constraint cell_rise cell_fall} {
      foreach table [groups $body $kind] {
        dict lappend arcs $type [table_value $table $load "$model $pin $type"]
      }
    }
  }
  return $arcs
}

proc sdc_number {text pattern what path} {
  set found [regexp -all -inline -line $pattern $text]
  if { [llength $found] != 2 } {
    fail "$path: expected one $what, found [expr { [llength $found] / 2 }]"
  }
  return [lindex $found 1]
}

proc format_ns {value} {
  return [format %.3f $value]
}

switch [input VIEWS_STEP] {
  abstract {
    read_db [input_files VIEWS_ODB]
    write_abstract_lef -bloat_occupied_layers [input VIEWS_LEF]
  }

  model {
    foreach library [input_files VIEWS_LIBERTY] {
      read_liberty $library
    }
    read_db [input_files VIEWS_ODB]
    read_spef [input_files VIEWS_SPEF]

    # FUNC CONSTRAINTS
    # The model counts an input's driving cell into every arc from it, clock
    # ports included, so the board's driver is left out while the SDC is read.
    set ::clock_tree_built 1
    rename set_driving_cell board_driving_cell
    proc set_driving_cell {args} {}
    read_sdc [input_files VIEWS_SDC]
    rename set_driving_cell {}
    rename board_driving_cell set_driving_cell

    # The model only keeps arcs to clocks that are defined on ports. The
    # controllers' copies and hgt_clk sit on internal pins or on an output, so
    # they are removed to refer the camera and height ports to cam_clk and
    # core_clk.
    set generated {}
    foreach clock [all_clocks] {
      if { [$clock is_generated] } {
        lappend generated $clock
      }
    }
    if { $generated ne {} } {
      delete_generated_clock $generated
    }

    write_timing_model -library_name mezdra_[input VIEWS_CORNER] -cell_name mezdra \
      [input VIEWS_MODEL]
  }

  standalone {
    set source [input_files VIEWS_MODE_SDC]
    set lines [linsert [inline_sdc $source {}] 0 [input VIEWS_HEADER]]
    regsub -all {\n{3,}} [string trimright [join $lines \n] \n] "\n\n" text
    write_text [input VIEWS_STANDALONE] "$text\n"
  }

  constraints {
    foreach library [input_files VIEWS_LIBERTY] {
      read_liberty $library
    }
    read_db [input_files VIEWS_ODB]
    set ::clock_tree_built 1
    read_sdc [input_files VIEWS_SDC]
    write_sdc -no_timestamp [input VIEWS_DUMP]
  }

  check {
    # ABSTRACT
    read_lef [input_files VIEWS_TECH_LEF]
    read_lef [input_files VIEWS_LEF]
    set master [[ord::get_db] findMaster mezdra]
    if { $master eq "NULL" } {
      fail "[input VIEWS_LEF] has no macro mezdra"
    }
    set lef_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
    puts "mezdra.lef: [llength $lef_pins] pins,\
      [expr { [$master getWidth] / 1000.0 }] x [expr { [$master getHeight] / 1000.0 }] um"

    # TIMING MODELS
    # Every camera input needs setup and hold against cam_clk, and every
    # height output a clock-to-output arc from core_clk.
    set camera_inputs {cam_lv cam_fv}
    for {set bit 0} {$bit < 20} {incr bit} {
      lappend camera_inputs "cam_data\[$bit\]"
    }
    set height_outputs {hgt_clk hgt_valid}
    for {set bit 0} {$bit < 20} {incr bit} {
      lappend height_outputs "hgt_data\[$bit\]"
    }

    foreach model [input_files VIEWS_MODELS] {
      set library [file rootname [file tail $model]]
      read_liberty $model
      set cell [get_lib_cells -quiet $library/mezdra]
      if { $cell eq "" } {
        fail "$model has no cell $library/mezdra"
      }

      set ports {}
      foreach port [$cell find_liberty_ports_matching * 0 0] {
        if { ![$port is_bus] } {
          lappend ports [get_name $port]
        }
      }
      if { [lsort $ports] ne $lef_pins } {
        fail "$model and the abstract have different pins"
      }

      set arcs {}
      foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if { $from ne "NULL" } {
          dict set arcs "[get_name $from] [get_name [$arc_set to]] [$arc_set role]" 1
        }
      }
      set missing {}
      foreach port $camera_inputs {
        foreach role {setup hold} {
          if { ![dict exists $arcs "cam_clk $port $role"] } {
            lappend missing "$port $role"
          }
        }
      }
      foreach port $height_outputs {
        if { ![dict exists $arcs "core_clk $port Reg Clk to Q"] } {
          lappend missing "$port clock to output"
        }
      }
      if { $missing ne {} } {
        fail "$model lacks [llength $missing] interface arcs: [lrange $missing 0 4]"
      }
      puts "[file tail $model]: [llength $ports] pins, [dict size $arcs] arcs"
    }
  }

  pins {
    # BOARD
    # The output load and the core_clk period come from the func constraints.
    set sdc [input_files VIEWS_SDC]
    set sdc_text [read_text $sdc]
    set load [sdc_number $sdc_text {^set_load ([0-9.]+) \[all_outputs\]$} "set_load on all outputs" $sdc]
    set period [sdc_number $sdc_text \
      {^create_clock -name core_clk -period ([0-9.]+) \[get_ports core_clk\]$} "core_clk without a waveform" $sdc]

    set camera_inputs {cam_lv cam_fv}
    set data_outputs {hgt_valid}
    for {set bit 0} {$bit < 20} {incr bit} {
      lappend camera_inputs "cam_data\[$bit\]"
      lappend data_outputs "hgt_data\[$bit\]"
    }

    # PER CORNER
    # Setup and hold are the worst over the camera pins and both data edges.
    # Clock-to-output is given as the least and greatest over the height pins
    # and both output edges.
    set rows {}
    set previous {}
    foreach model [input_files VIEWS_MODELS] {
      set library [liberty_read $model]
      set library_group [groups $library library]
      if { [llength $library_group] != 1 } {
        fail "$model holds [llength $library_group] libraries"
      }
      set library_body [lindex $library_group 0 3]
      if { ![regexp {^mezdra_(.+)$} [lindex $library_group 0 2 0] -> corner] } {
        fail "$model: library [lindex $library_group 0 2 0] is not named after a corner"
      }
      if { [attribute $library_body time_unit] ne "1ns" \
           || [complex_values $library_body capacitive_load_unit] ne {1 pF} } {
        fail "$model is not in ns and pF"
      }
      set cells [groups $library_body cell]
      if { [llength $cells] != 1 || [lindex $cells 0 2 0] ne "mezdra" } {
        fail "$model does not hold exactly the cell mezdra"
      }
      set pins [model_pins [lindex $cells 0 3]]

      set checks {}
      foreach pin $camera_inputs {
        set arcs [pin_arcs $pins $pin cam_clk $load $model]
        foreach type {setup_rising hold_rising setup_falling hold_falling} {
          if { ![dict exists $arcs $type] || [llength [dict get $arcs $type]] != 2 } {
            fail "$model: $pin lacks $type against cam_clk for both data edges"
          }
          dict lappend checks $type {*}[dict get $arcs $type]
        }
      }

      set data_delays {}
      set delays {}
      foreach pin [linsert $data_outputs 0 hgt_clk] {
        set arcs [pin_arcs $pins $pin core_clk $load $model]
        set type [expr { $pin eq "hgt_clk" ? "falling_edge" : "rising_edge" }]
        if { [dict keys $arcs] ne $type || [llength [dict get $arcs $type]] != 2 } {
          fail "$model: $pin needs exactly a $type arc from core_clk with both output edges,\
            because the window assumes data and hgt_clk launched half a core period apart"
        }
        dict set delays $pin [dict get $arcs $type]
        if { $pin ne "hgt_clk" } {
          lappend data_delays {*}[dict get $arcs $type]
        }
      }

      # The models are listed from the slowest corner to the fastest, so
      # every height arc must shrink from one to the next.
      if { $previous ne {} } {
        foreach pin [dict keys $delays] {
          foreach slower [dict get $previous $pin] faster [dict get $delays $pin] {
            if { $faster >= $slower } {
              fail "$model: $pin clock-to-output [format_ns $faster] ns is not below\
                [format_ns $slower] ns of the slower corner"
            }
          }
        }
      }
      set previous $delays

      # WINDOW AT HGT_CLK
      # hgt_clk edges follow the core_clk falling edges and the data change
      # after every rising edge, half a period away on either side.
      set data_min [tcl::mathfunc::min {*}$data_delays]
      set data_max [tcl::mathfunc::max {*}$data_delays]
      set clock_min [tcl::mathfunc::min {*}[dict get $delays hgt_clk]]
      set clock_max [tcl::mathfunc::max {*}[dict get $delays hgt_clk]]
      set before [expr { $period / 2.0 + $clock_min - $data_max }]
      set after [expr { $period / 2.0 + $data_min - $clock_max }]

      lappend rows [list $corner \
        [tcl::mathfunc::max {*}[dict get $checks setup_rising]] \
        [tcl::mathfunc::max {*}[dict get $checks hold_rising]] \
        [tcl::mathfunc::max {*}[dict get $checks setup_falling]] \
        [tcl::mathfunc::max {*}[dict get $checks hold_falling]] \
        $data_min $data_max $clock_min $clock_max $before $after]
    }

    # TABLE
    set table "Camera inputs against cam_clk, worst of cam_data, cam_lv and cam_fv (ns)\n\n"
    append table [format "%-18s %15s %15s\n" "" "rising edge" "falling edge"]
    append table [format "%-18s %7s %7s %7s %7s\n" corner setup hold setup hold]
    foreach row $rows {
      append table [format "%-18s %7s %7s %7s %7s\n" [lindex $row 0] \
        {*}[lmap value [lrange $row 1 4] { format_ns $value }]]
    }
    append table "\nHeight outputs into $load pF from core_clk, hgt_data and hgt_valid from\n"
    append table "the rising edge and hgt_clk from the falling edge (ns)\n\n"
    append table [format "%-18s %17s %17s %15s\n" "" "hgt_data/valid" "hgt_clk" "data valid"]
    append table [format "%-18s %8s %8s %8s %8s %7s %7s\n" corner min max min max before after]
    foreach row $rows {
      append table [format "%-18s %8s %8s %8s %8s %7s %7s\n" [lindex $row 0] \
        {*}[lmap value [lrange $row 5 10] { format_ns $value }]]
    }
    write_text [input VIEWS_TABLE] $table
    puts -nonewline $table
  }

  default {
    fail "unknown step [input VIEWS_STEP]"
  }
}
