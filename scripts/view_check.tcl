# =============================================================================
# view_check.tcl
# Port slacks of the flat block or of one timing model
# =============================================================================

# Runs in openroad for the flat side and in sta for the model side

set side    $::env(TICAL_CHECK_SIDE)
set mode    $::env(TICAL_MODE)
set corner  $::env(TICAL_CORNER)
set out_tsv $::env(TICAL_OUT_TSV)
set root    $::env(TICAL_ROOT)

proc fail {message} {
  puts "view_check: ERROR $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

set sdc_text [read_text $root/sdc/tical_$mode.sdc]

# -----------------------------------------------------------------------------
# Crossing bounds on ports
# -----------------------------------------------------------------------------

# A port bound by set_max_delay -ignore_clock_latency and cut for hold is a
# crossing bound. Every other exception from a port stops the check, as it
# has not been classified.
set bound_groups {}
set hold_cut {}
set constant_patterns {}
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*#} $line] || ![regexp {get_ports} $line]} continue
  if {[regexp {^\s*set_case_analysis\s} $line]} {
    if {![regexp {^\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line - patterns]} {
      fail "unclassified case analysis in tical_$mode.sdc: $line"
    }
    lappend constant_patterns {*}$patterns
  } elseif {[regexp {^\s*set_max_delay\s} $line]} {
    if {![regexp {^\s*set_max_delay\s+([0-9.]+|\$max_delay)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{([^\}]+)\}\]\s*$} \
        $line - bound patterns]} {
      fail "unclassified port bound in tical_$mode.sdc: $line"
    }
    # The constraints take every bound from TICAL_MAX_DELAY, through the
    # variable max_delay (specification, section 5.1)
    if {$bound eq {$max_delay}} {
      if {![regexp -line {^set max_delay \$::env\(TICAL_MAX_DELAY\)$} $sdc_text] \
          || ![info exists ::env(TICAL_MAX_DELAY)] || ![string is double -strict $::env(TICAL_MAX_DELAY)]} {
        fail "port bound \$max_delay in tical_$mode.sdc not resolved from TICAL_MAX_DELAY: $line"
        continue
      }
      set bound $::env(TICAL_MAX_DELAY)
    }
    lappend bound_groups $patterns $bound
  } elseif {[regexp {^\s*set_(false_path|multicycle_path|min_delay)\s} $line]} {
    if {![regexp {^\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{([^\}]+)\}\]\s*$} $line - patterns]} {
      fail "unclassified port exception in tical_$mode.sdc: $line"
    }
    lappend hold_cut {*}$patterns
  }
}
foreach {patterns bound} $bound_groups {
  foreach pattern $patterns {
    if {$pattern ni $hold_cut} { fail "$pattern is bounded in tical_$mode.sdc but not cut for hold" }
  }
}

# -----------------------------------------------------------------------------
# Flat block
# -----------------------------------------------------------------------------

proc load_flat {} {
  global mode corner root
  uplevel #0 [list source $root/flow/tical_corners.tcl]
  set_thread_count $::env(TICAL_THREADS)
  set ::clock_tree_built 1
  tical_load_corners $::env(TICAL_IN_ODB) $mode [list $corner]
  read_spef $::env(TICAL_IN_SPEF)

  # An antenna diode's input has no timing check, but a bound set with -from
  # alone ends paths there too, and the model has no such pin
  set diodes [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]]
  if {[llength $diodes]} { set_false_path -through $diodes }
}

# -----------------------------------------------------------------------------
# Timing model in a wrapper
# -----------------------------------------------------------------------------

# The wrapper carries the model's own ports, so the mode's port constraints
# apply unchanged. Constraints on internal pins and cells are left out, as
# the model has none.
proc load_model {} {
  global mode corner root sdc_text lib_text
  set lib_file $::env(TICAL_IN_LIB)
  set work_dir [file dirname $::env(TICAL_OUT_TSV)]
  set stdcell  [dict get {slow sg13g2_stdcell_slow_1p08V_125C typical sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]

  set text [read_text $lib_file]
  set lib_text $text
  set declarations {}
  set connections {}
  set bits 0
  foreach {- kind name direction} [regexp -all -inline \
      {\n    (pin|bus)\("([A-Za-z_][A-Za-z0-9_]*)"\) \{\s*(?:bus_type : \S+;\s*)?direction : (\w+);} $text] {
    if {$kind eq "bus"} {
      set pattern [string map [list NAME $name] {type \("NAME"\) \{[^\}]*bit_from : (\d+);\s*bit_to : (\d+);}]
      if {![regexp $pattern $text - from to]} {
        fail "no bus type for $name in $lib_file"
      }
      lappend declarations "  $direction \[$from:$to\] $name;"
      incr bits [expr {abs($from - $to) + 1}]
    } else {
      lappend declarations "  $direction $name;"
      incr bits
    }
    lappend connections ".$name\($name\)"
  }
  set lib_bits [regexp -all {\n\s*pin\("[^"]+"\) \{} $text]
  if {$bits == 0 || $bits != $lib_bits} {
    fail "wrapper has $bits port bits, $lib_file has $lib_bits pins"
  }
  set wrapper $work_dir/tical_top_${mode}_$corner.v
  set handle [open $wrapper w]
  puts $handle "module tical_top ([join [lmap connection $connections {regsub {^\.(\w+)\(.*} $connection {\1}}] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  tical u_tical ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle

  set kept {}
  set dropped 0
  foreach line [split $sdc_text \n] {
    if {[regexp {get_pins|get_cells} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set port_sdc $work_dir/tical_top_${mode}_$corner.sdc
  set handle [open $port_sdc w]
  puts $handle [join $kept \n]
  close $handle
  puts "view_check: $dropped constraint lines on internal pins or cells left out of $port_sdc"

  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$stdcell.lib
  # The model gives each clock-to-output arc its latest path and the early
  # view its earliest (flow/views.tcl), so a top reads the pair as the max
  # and min libraries of the block
  set early_file $::env(TICAL_IN_EARLY)
  if {![file readable $early_file]} { fail "cannot read the early view $early_file" }
  if {![regexp {\n\s*cell\s*\(\s*"?tical"?\s*\)} [read_text $early_file]]} {
    fail "no cell tical in the early view $early_file"
  }
  read_liberty -max $lib_file
  read_liberty -min $early_file
  read_verilog $wrapper
  link_design tical_top
  set ::clock_tree_built 1
  read_sdc $port_sdc
}

# -----------------------------------------------------------------------------
# Port slacks
# -----------------------------------------------------------------------------

if {$side eq "flat"} {
  load_flat
} elseif {$side eq "model"} {
  load_model
} else {
  fail "unknown side $side"
}

# A timing model is placed at the top like a cell, and the top's own
# derates then apply to its arcs. write_timing_model leaves the derates out
# (flow/views.tcl), so both sides are timed without them.
unset_timing_derate

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set bounds {}
foreach {patterns bound} $bound_groups {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} { fail "bound on $patterns matches no port" }
  foreach port $ports { dict set bounds [get_full_name $port] $bound }
}

# The constraints cut every bounded port for hold, so a hold or removal arc
# on one in the model claims a relation that the block does not have
set model_arcs {}
if {$side eq "model"} {
  foreach name [dict keys $bounds] {
    set pattern [string map [list NAME [regsub -all {[][]} $name {\\&}]] {\n    pin\("NAME"\) \{\n(.*?)\n    \}}]
    if {![regexp $pattern $lib_text - body]} { fail "no pin $name in $::env(TICAL_IN_LIB)" }
    set types [lsort -unique [lmap {- type} [regexp -all -inline {timing_type : (\w+);} $body] {set type}]]
    dict set model_arcs $name setup [lsearch -all -inline -regexp $types {^(setup|recovery)_}]
    dict set model_arcs $name hold  [lsearch -all -inline -regexp $types {^(hold|removal)_}]
  }
}

# The timer gives a port held by case analysis a slack of zero, so such a
# port is written as constant and never compared
set constants {}
foreach pattern $constant_patterns {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} { fail "case analysis on $pattern matches no port" }
  foreach port $ports { lappend constants [get_full_name $port] }
}

proc port_slack {port property} {
  global constants
  if {[get_full_name $port] in $constants} { return constant }
  set slack [get_property $port $property]
  if {$slack eq ""} { fail "no $property on [get_full_name $port]" }
  if {![string is double -strict $slack]} { fail "$property of [get_full_name $port] is $slack" }
  if {abs($slack) >= 1e20} { return untimed }
  return [format %.4f $slack]
}

proc port_slacks {} {
  global clock_ports
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction in {power ground}} continue
    if {$direction ni {input output}} { fail "port $name has direction $direction" }
    dict set slacks "$name\t$direction\tsetup" [port_slack $port slack_max]
    dict set slacks "$name\t$direction\thold"  [port_slack $port slack_min]
  }
  return $slacks
}

set slacks [port_slacks]

# -----------------------------------------------------------------------------
# Crossing bounds from the clock edge
# -----------------------------------------------------------------------------

# A model's setup arc is referred to the clock edge at the model's pin, with
# the insertion delay folded in, so a bound that ignores clock latency
# cannot be expressed by it. Both sides are timed once more with each bound
# counted from the clock edge, which the model's arc can express.
set edge_slacks {}
if {[dict size $bounds] > 0} {
  foreach {patterns bound} $bound_groups {
    set ports [get_ports $patterns]
    unset_path_exceptions -from $ports
    set_max_delay $bound -from $ports
    set_false_path -hold -from $ports
  }
  set edge_slacks [port_slacks]
  dict for {key slack} $slacks {
    lassign [split $key \t] name
    if {![dict exists $bounds $name] && [dict get $edge_slacks $key] ne $slack} {
      fail "retiming the bounds moved [join [split $key \t] { }] from $slack to [dict get $edge_slacks $key]"
    }
  }
}

# One line per port and check, slacks in ns
set out [open $out_tsv.tmp w]
puts $out "# view_check $side $mode $corner"
puts $out "# port\tdirection\tcheck\tbound_ns\tslack_ns\tedge_slack_ns\tmodel_arcs"
dict for {key slack} $slacks {
  lassign [split $key \t] name direction check
  if {![dict exists $bounds $name]} {
    puts $out "$key\t-\t$slack\t-\t-"
    continue
  }
  set arcs -
  if {$side eq "model"} {
    set arcs [join [dict get $model_arcs $name $check] ,]
    if {$arcs eq ""} { set arcs none }
  }
  puts $out "$key\t[dict get $bounds $name]\t$slack\t[dict get $edge_slacks $key]\t$arcs"
}
close $out
file rename -force $out_tsv.tmp $out_tsv
puts "view_check: $side $mode $corner, [dict size $slacks] port checks, [dict size $bounds] bounded ports, in $out_tsv"
