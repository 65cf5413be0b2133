# =============================================================================
# views.tcl
# Timing model of one mode and corner
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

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
  tical_read_libraries [list $corner]
  read_db $in_odb
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  read_spef $in_spef
}

set slew_file [file rootname $out_lib].slews.sdc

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
set handle [open $out_lib.tmp]
set text [read $handle]
close $handle

proc replace_once {pattern replacement name} {
  upvar text text
  if {[regsub -line $pattern $text $replacement text] != 1} {
    error "views: no single $name in the timing model"
  }
}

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

set handle [open $out_lib.tmp w]
puts -nonewline $handle $text
close $handle
file rename -force $out_lib.tmp $out_lib
puts "views: $out_lib from $in_odb, $in_spef and $sdc_file"
