# =============================================================================
# views.tcl
# Timing model of one mode and corner
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_corners.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

if {[info exists ::env(TICAL_THREADS)]} { set_thread_count $::env(TICAL_THREADS) }

set mode      $::env(TICAL_MODE)
set corner    $::env(TICAL_CORNER)
set final_dir [env_or TICAL_FINAL_DIR ""]
set in_odb    [env_or TICAL_IN_ODB  $final_dir/tical.odb]
set in_spef   [env_or TICAL_IN_SPEF $final_dir/tical_$corner.spef]
set out_lib   [env_or TICAL_OUT_LIB $final_dir/tical_${mode}_$corner.lib]

proc load_block {sdc} {
  global corner in_odb in_spef platform_dir
  set ::clock_tree_built 1
  tical_read_corner_libraries [list $corner]
  read_db $in_odb
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  read_spef $in_spef
}

set slew_file [file rootname $out_lib].slews.sdc

# -----------------------------------------------------------------------------
# Early view
# -----------------------------------------------------------------------------

# A Liberty arc holds one delay, and write_timing_model gives each
# clock-to-output arc the latest path to the port. Where an earlier path
# also reaches the port, through another register or another input of the
# last gates, the model reads hold at the top later than the block has it.
# The early view is the same model with each clock-to-output table moved
# by the block's own difference between its latest and earliest arrival at
# the port, for each transition and at each load of the table. A top reads
# it as the min library (read_liberty -min) beside the model
# (read_liberty -max). Setup and hold arcs of the inputs are kept, as the
# model already takes hold from the earliest path. It is computed in a
# child session on the same constraints, since the timer crashes on path
# queries in the session that wrote the model.
proc early_tables {text} {
  set lines [split $text \n]
  set pin ""
  set direction ""
  set related ""
  set type ""
  set table ""
  set index {}
  set tables {}
  set number 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line - name]} {
      set pin $name
      set direction ""
      set related ""
      set type ""
    } elseif {[regexp {^\s*direction : (\w+);} $line - value]} {
      set direction $value
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line - value]} {
      set related $value
    } elseif {[regexp {^\s*timing_type : (\w+);} $line - value]} {
      set type $value
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line - value]} {
      set table $value
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line - value]} {
      set index [lmap load [split $value ,] {string trim $load}]
    } elseif {[regexp {^\s*values\("([^"]+)"\);} $line - value] && $table ne ""} {
      if {$direction eq "output" && $type in {rising_edge falling_edge}} {
        if {$related eq ""} { error "views: no related pin for the $table table of $pin" }
        set values [lmap delay [split $value ,] {string trim $delay}]
        if {[llength $values] != [llength $index]} {
          error "views: the $table table of $pin has [llength $values] values for [llength $index] loads"
        }
        lappend tables [list $number $pin $related $type $table $index $values]
      }
      set table ""
    }
    incr number
  }
  return [list $lines $tables]
}

# Latest minus earliest arrival (or slew) at a port for one transition.
# Both paths must start at one clock and within one period's skew of each
# other, so that the difference is the block's and not two clock edges'.
proc early_shift {port rf kind} {
  # Each query frees the paths of the one before, so each is read at once
  set clocks {}
  set starts {}
  set arrivals {}
  foreach delay {max min} {
    set end [find_timing_paths -path_delay $delay -${rf}_to $port -group_path_count 1 -endpoint_path_count 1]
    if {[llength $end] != 1} { error "views: no $delay path to the $rf edge of [get_full_name $port]" }
    set points [get_property $end points]
    lappend clocks [get_full_name [get_property $end startpoint_clock]]
    lappend starts [get_property [lindex $points 0] arrival]
    lappend arrivals [get_property [lindex $points end] arrival]
  }
  if {[lindex $clocks 0] ne [lindex $clocks 1]} {
    error "views: the paths to [get_full_name $port] start at clocks $clocks"
  }
  set clock [get_clocks [lindex $clocks 0]]
  if {abs([lindex $starts 0] - [lindex $starts 1]) >= [get_property $clock period] / 2.0} {
    error "views: the paths to the $rf edge of [get_full_name $port] start at $starts, on two clock edges"
  }
  if {$kind eq "delay"} {
    return [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
  }
  return [expr {[get_property $port slew_max_$rf] - [get_property $port slew_min_$rf]}]
}

proc early_view {text} {
  lassign [early_tables $text] lines tables
  if {[llength $tables] == 0} { error "views: no clock-to-output table in the timing model" }
  set loads {}
  set pins {}
  foreach entry $tables {
    lappend loads {*}[lindex $entry 5]
    lappend pins [lindex $entry 1]
  }
  set ports [get_ports [lsort -unique $pins]]
  set shifts {}
  foreach load [lsort -unique -real $loads] {
    set_load $load $ports
    foreach port $ports {
      foreach rf {rise fall} {
        dict set shifts [get_full_name $port] $rf delay [format %.6f $load] [early_shift $port $rf delay]
        dict set shifts [get_full_name $port] $rf slew [format %.6f $load] [early_shift $port $rf slew]
      }
    }
  }
  set moved 0
  set largest 0.0
  foreach entry $tables {
    lassign $entry number pin related type table index values
    if {![dict exists $shifts $pin]} { error "views: no shifts for $pin" }
    regexp {(rise|fall)} $table - rf
    set kind [expr {[string match cell_* $table] ? "delay" : "slew"}]
    set early {}
    foreach load $index value $values {
      set shift [dict get $shifts $pin $rf $kind [format %.6f $load]]
      if {$shift < -1e-6} { error "views: the latest $kind at the $rf edge of $pin is earlier than the earliest by $shift ns" }
      if {$shift > $largest} { set largest $shift }
      lappend early [format %.5f [expr {$value - $shift}]]
    }
    set line [lindex $lines $number]
    regsub {values\("[^"]+"\)} $line "values(\"[join $early ,]\")" line
    lset lines $number $line
    incr moved
  }
  puts "views: early view moves $moved clock-to-output tables of [llength $ports] ports, by up to [format %.4f $largest] ns"
  return [join $lines \n]
}

proc write_view {path text} {
  set handle [open $path.tmp w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $path.tmp $path
}

proc read_view {path} {
  if {![file readable $path]} { error "views: cannot read $path" }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

if {[env_or TICAL_VIEW_STEP model] eq "early"} {
  load_block $::env(TICAL_VIEW_SDC)
  unset_timing_derate
  write_view $out_lib.early.raw [early_view [read_view $out_lib.tmp]]
  exit
}

# -----------------------------------------------------------------------------
# Clock port slews
# -----------------------------------------------------------------------------

# A child session times the mode as signed off and keeps the slew that the
# driving cell gives each clock port, because the timer cannot remove a
# driving cell once it is read.
if {[env_or TICAL_VIEW_STEP model] eq "slews"} {
  load_block $tical_root/sdc/tical_$mode.sdc
  set handle [open $slew_file.tmp w]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      foreach {edge limit} {rise max fall max rise min fall min} {
        set slew [get_property $port slew_${limit}_$edge]
        if {![string is double -strict $slew]} { error "views: no $limit $edge slew at [get_full_name $port]" }
        puts $handle [format "set_input_transition -%s -%s %.4f \[get_ports %s\]" $edge $limit $slew [get_full_name $port]]
      }
    }
  }
  close $handle
  file rename -force $slew_file.tmp $slew_file
  exit
}

file delete $slew_file
set ::env(TICAL_VIEW_STEP) slews
exec [info nameofexecutable] -threads [thread_count] -no_init -exit [info script] >& [file rootname $out_lib].slews.log
unset ::env(TICAL_VIEW_STEP)
if {![file readable $slew_file]} { error "views: the clock slew session wrote no $slew_file" }

# -----------------------------------------------------------------------------
# Constraints without a clock port driver
# -----------------------------------------------------------------------------

# The model counts the driving cell of a clock port into every arc, where
# the chip's own clock driver adds it a second time. The driving cell is
# kept on the data inputs only, and each clock port is given the slew that
# the driving cell gave it.
set handle [open $tical_root/sdc/tical_$mode.sdc]
set text [read $handle]
close $handle
set rewritten [regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
set drivers   [regexp -all -line {^\s*set_driving_cell\s} $text]
if {$drivers != $rewritten} {
  error "views: $drivers set_driving_cell lines in tical_$mode.sdc, $rewritten of them on \[all_inputs\]"
}
set handle [open $slew_file]
append text "\n" [read $handle]
close $handle
set sdc_file [file rootname $out_lib].sdc
set handle [open $sdc_file w]
puts -nonewline $handle $text
close $handle

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

# One corner a session. With both corners loaded the fast model is written
# with the slow clock-to-output delays, which hides hold misses at the top.
load_block $sdc_file

# The model is written without derates, because the top applies its own to
# the model's arcs like a cell's. write_timing_model ignores them anyway, so
# they are removed here to keep the model the same if that changes.
unset_timing_derate

write_timing_model -library_name tical_${mode}_$corner -cell_name tical $out_lib.tmp

# -----------------------------------------------------------------------------
# Supply pins and area
# -----------------------------------------------------------------------------

# The model lists VDD and VSS as signal inputs and leaves the area line
# without its semicolon. Both are rewritten, and the area is set to the die.
proc replace_once {pattern replacement name} {
  upvar text text
  if {[regsub -line $pattern $text $replacement text] != 1} {
    error "views: no single $name in the timing model"
  }
}

proc finish_view {text} {
  if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text - voltage]} {
    error "views: no nom_voltage in the timing model"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]

  replace_once {^(\s*nom_voltage\s*:.*)$} "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" nom_voltage
  replace_once {^(\s*)area : [0-9.]+\s*;?\s*$} "\\1area : $die_area;" area
  foreach {net type} {VDD primary_power VSS primary_ground} {
    set pattern [string map [list NET $net] {\n(\s*)pin\("NET"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}]
    set replacement "\n\\1pg_pin(\"$net\") \{\n\\1  pg_type : $type;\n\\1  voltage_name : \"$net\";\n\\1\}"
    if {[regsub $pattern $text $replacement text] != 1} {
      error "views: no single signal pin $net in the timing model"
    }
  }
  return $text
}

file delete $out_lib.early.raw
set ::env(TICAL_VIEW_STEP) early
set ::env(TICAL_VIEW_SDC) $sdc_file
exec [info nameofexecutable] -threads [thread_count] -no_init -exit [info script] >& [file rootname $out_lib].early.log
unset ::env(TICAL_VIEW_STEP)
set early [read_view $out_lib.early.raw]
puts [lindex [regexp -inline -line {^views: early view .*$} [read_view [file rootname $out_lib].early.log]] 0]
set text [read_view $out_lib.tmp]
file delete $out_lib.tmp $out_lib.early.raw

set text [finish_view $text]
set early [finish_view $early]
set library tical_${mode}_$corner
set count [regsub -line "^library \\($library\\) " $early "library (${library}_early) " early]
if {$count != 1} {
  error "views: no library line $library in the timing model"
}

set out_early [env_or TICAL_OUT_EARLY [file rootname $out_lib]_early.lib]
write_view $out_lib $text
write_view $out_early $early
puts "views: $out_lib and $out_early from $in_odb, $in_spef and $sdc_file"
