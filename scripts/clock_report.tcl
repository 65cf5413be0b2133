# =============================================================================
# clock_report.tcl
# Clock insertion delay, skew and stage budget
# =============================================================================

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set odb    $::env(CLOCK_ODB)
set spef   ""
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef $::env(CLOCK_SPEF)
}

# -----------------------------------------------------------------------------
# Limits and budget
# -----------------------------------------------------------------------------

set insertion_limit  3.0
set skew_limit       0.6
# The stages are reported against the budget at the slow corner. Only the
# insertion and skew limits decide the verdict.
# The budget is that of the specification, section 7.1.
set budget_corner    slow
set budget_total     3.0
set budget {
  port_to_switch     0.10
  switch             0.25
  trunk              0.75
  tree_and_leaf      1.90
}

set trees {
  core               u_clocks.u_core_switch
  conf               u_clocks.u_conf_switch
}

set failures {}
proc fail {reason} {
  lappend ::failures $reason
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The constraints propagate the clocks only when this is set before reading
set ::clock_tree_built 1
source $::env(TICAL_ROOT)/flow/tical_corners.tcl

# The shared settings ask for 8 threads, reports are held to 4 at most
set threads 4
if {[info exists ::env(TICAL_THREADS)]} {
  set threads [expr {min(4, $::env(TICAL_THREADS))}]
}
set_thread_count $threads

foreach file_name [list $odb $spef] {
  if {$file_name ne "" && ![file readable $file_name]} {
    puts "clock: FAIL $file_name is not readable"
    exit 1
  }
}

tical_load_corners $odb $mode [list $corner]
if {$spef eq ""} {
  estimate_parasitics -placement
  puts "parasitics: $mode $corner estimate_parasitics -placement, no SPEF given"
} else {
  read_spef $spef
  puts "parasitics: $mode $corner SPEF $spef"
}
puts "database: $mode $corner $odb"

# Ideal clocks would give zero insertion and skew, so they fail the report
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    fail "clock [get_name $clock] is ideal"
  }
}
sta::find_timing

# -----------------------------------------------------------------------------
# Timer queries
# -----------------------------------------------------------------------------

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Paths at a pin launched by one edge at one clock port. Arrivals are taken
# from the timer's own paths and counted from the clock edge at the port.
proc edge_paths {pin port edge min_max} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach rise_fall {rise fall} {
      set iterator [$vertex path_iterator $rise_fall $min_max]
      while {[$iterator has_next]} {
        set path  [$iterator next]
        set start [$path start_path]
        if {$start eq "NULL"} continue
        if {$port ne "" && [get_full_name [$start pin]] ne $port} continue
        if {[$start edge] ne $edge} continue
        lappend found $path [expr {[ns [$path arrival]] - [ns [$start arrival]]}]
      }
      $iterator finish
    }
  }
  return $found
}

# Latest (max) or earliest (min) path among them, as {path latency}
proc extreme_path {pin port edge min_max} {
  set best {}
  foreach {path latency} [edge_paths $pin $port $edge $min_max] {
    if {$best eq ""
        || ($min_max eq "max" && $latency > [lindex $best 1])
        || ($min_max eq "min" && $latency < [lindex $best 1])} {
      set best [list $path $latency]
    }
  }
  return $best
}

# The timer lists a path's pins from the end back to the port
proc path_names {path} {
  set names {}
  foreach pin [$path pins] {
    set names [linsert $names 0 [get_full_name $pin]]
  }
  return $names
}

# Antenna diodes on a clock net have no output and are not counted as loads
proc load_count {pin} {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} {
    set net [get_nets -quiet -of_objects [get_ports -quiet $pin]]
  }
  set count 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] > 0} {
      incr count
    }
  }
  return $count
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

set rising {}
foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
  dict set rising [get_full_name $pin] 1
}
set falling {}
foreach pin [all_registers -clock_pins -fall_clock [all_clocks]] {
  dict set falling [get_full_name $pin] 1
}

set sram_count 0
foreach cell [get_cells -quiet *] {
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    incr sram_count
  }
}

foreach tree [dict keys $trees] {
  dict set sinks $tree {}
}
set outside   {}
set unclocked {}
set clock_drivers {}

foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $rising $name]} {
    set edge ^
  } elseif {[dict exists $falling $name]} {
    set edge v
  } else {
    lappend unclocked $name
    continue
  }
  set late  [extreme_path $pin "" $edge max]
  set early [extreme_path $pin "" $edge min]
  if {$late eq "" || $early eq ""} {
    lappend unclocked $name
    continue
  }
  set names [path_names [lindex $late 0]]
  set kind flop
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set kind sram
  }

  # Drivers of every net on the path, for the annotation check
  foreach {driver load} $names {
    dict set clock_drivers $driver 1
  }

  set member ""
  dict for {tree switch} $trees {
    if {[lsearch -exact $names $switch.root.u_combine/Y] >= 0} {
      set member $tree
    }
  }
  if {$member eq ""} {
    lappend outside $name
    continue
  }
  dict lappend sinks $member [list $name $kind [lindex $late 1] [lindex $early 1] [lindex $late 0]]
}

# -----------------------------------------------------------------------------
# Parasitics of the clock nets
# -----------------------------------------------------------------------------

# Every clock net must be annotated when a SPEF is read, or its delay is a
# lumped pin load and the figures are optimistic.
if {$spef ne ""} {
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} continue
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s+(\S+)$} $line -> driver]} {
      fail "unparsed annotation line '$line'"
      continue
    }
    if {[dict exists $clock_drivers $driver]} {
      lappend missing $driver
    }
  }
  puts "parasitics: $mode $corner unannotated_clock_drivers=[llength $missing]"
  foreach driver $missing {
    puts "parasitics: unannotated clock driver $driver"
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] clock nets without parasitics"
  }
}

# -----------------------------------------------------------------------------
# Insertion delay and skew by tree
# -----------------------------------------------------------------------------

# Larger (max) or smaller (min) value under a key, with its pin
proc keep {figures_name key value pin min_max} {
  upvar 1 $figures_name figures
  if {![dict exists $figures $key]
      || ($min_max eq "max" && $value > [dict get $figures $key])
      || ($min_max eq "min" && $value < [dict get $figures $key])} {
    dict set figures $key $value
    dict set figures ${key}_pin $pin
  }
}

# Every sink of a tree, flop or SRAM clock pin, counts at both ends of the
# skew, once over the late arrivals and once over the early ones
proc spread {sink_list} {
  set figures [dict create flops 0 srams 0]
  foreach sink $sink_list {
    lassign $sink pin kind late early
    dict incr figures ${kind}s
    keep figures insertion_max $late  $pin max
    keep figures late_min      $late  $pin min
    keep figures early_max     $early $pin max
    keep figures insertion_min $early $pin min
    keep figures ${kind}_max   $late  $pin max
    keep figures ${kind}_min   $early $pin min
  }
  if {[dict get $figures flops] == 0} {
    return $figures
  }
  set skew_late  [expr {[dict get $figures insertion_max] - [dict get $figures late_min]}]
  set skew_early [expr {[dict get $figures early_max] - [dict get $figures insertion_min]}]
  dict set figures skew_late  $skew_late
  dict set figures skew_early $skew_early
  if {$skew_late >= $skew_early} {
    dict set figures skew      $skew_late
    dict set figures skew_from [dict get $figures late_min_pin]
    dict set figures skew_to   [dict get $figures insertion_max_pin]
  } else {
    dict set figures skew      $skew_early
    dict set figures skew_from [dict get $figures insertion_min_pin]
    dict set figures skew_to   [dict get $figures early_max_pin]
  }
  return $figures
}

proc figure {figures key} {
  if {![dict exists $figures $key]} {
    return none
  }
  return [format %.3f [dict get $figures $key]]
}

proc report_spread {label figures} {
  global mode corner
  set fields [list insertion_max_ns [figure $figures insertion_max] \
    insertion_min_ns [figure $figures insertion_min] skew_ns [figure $figures skew] \
    skew_late_ns [figure $figures skew_late] skew_early_ns [figure $figures skew_early] \
    sinks [expr {[dict get $figures flops] + [dict get $figures srams]}] \
    flops [dict get $figures flops] srams [dict get $figures srams] \
    flop_max_ns [figure $figures flop_max] flop_min_ns [figure $figures flop_min] \
    sram_max_ns [figure $figures sram_max] sram_min_ns [figure $figures sram_min] \
    latest [dict get $figures insertion_max_pin] earliest [dict get $figures insertion_min_pin] \
    earliest_flop [dict get $figures flop_min_pin]]
  set line "clock: $mode $corner $label"
  foreach {key value} $fields {
    append line " $key=$value"
  }
  puts $line
}

proc check_limits {label figures {insertion 1}} {
  global insertion_limit skew_limit
  if {$insertion && [dict get $figures insertion_max] > $insertion_limit} {
    fail [format "%s insertion %.3f ns over %.1f ns at %s" $label \
      [dict get $figures insertion_max] $insertion_limit [dict get $figures insertion_max_pin]]
  }
  if {[dict get $figures skew] > $skew_limit} {
    fail [format "%s skew %.3f ns over %.1f ns from %s to %s" $label [dict get $figures skew] \
      $skew_limit [dict get $figures skew_from] [dict get $figures skew_to]]
  }
}

set tree_srams 0
set tree_figures {}
foreach tree [dict keys $trees] {
  set figures [spread [dict get $sinks $tree]]
  incr tree_srams [dict get $figures srams]
  if {[dict get $figures flops] == 0} {
    puts "clock: $mode $corner $tree sinks=0"
    fail "$tree tree reaches no flop"
    continue
  }
  report_spread $tree $figures
  check_limits $tree $figures
  dict set tree_figures $tree $figures
}

# The registers that drive cor_* take the early end of the core tree on a
# subtree of their own. Their spread is reported beside that of every other
# core sink, and their latest arrival against the grade's budget of 2.24 ns
# at the slow corner. The core skew above already counts them.
# The budget's derivation (specification, section 7.2) applies the 5% late
# derate to the insertion itself, so the budget holds the underated
# insertion: the late arrival over the late derate of the mode's SDC, which
# applies to cell and wire delays alike. A budget miss fails the report.
set output_budget 2.24
set sdc_file $::env(TICAL_ROOT)/sdc/tical_$mode.sdc
set late_derates {}
set channel [open $sdc_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_timing_derate\s+-late\s+([0-9.]+)\s*$} $line -> value]} {
    lappend late_derates $value
  } elseif {[regexp {^\s*set_timing_derate.*-late} $line]} {
    fail "late derate line not read: $line"
  }
}
close $channel
if {[llength $late_derates] == 1} {
  set late_derate [lindex $late_derates 0]
} else {
  fail "[llength $late_derates] late derates in $sdc_file, one expected"
  set late_derate 1.0
}
set output_names {}
foreach pin [get_fanin -to [get_ports {cor_data[*] cor_ovr[*] cor_valid}] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set output_names [get_full_name [get_cells -of_objects $pin]] 1
}
set output_sinks {}
set other_sinks {}
foreach sink [dict get $sinks core] {
  if {[dict exists $output_names [file dirname [lindex $sink 0]]]} {
    lappend output_sinks $sink
  } else {
    lappend other_sinks $sink
  }
}
if {$mode eq "shift" && [dict size $output_names] == 0} {
  # scan_en holds cor_* low in shift, so no register drives them there
  puts "clock: $mode $corner outputs none, cor_* held low by scan_en"
} elseif {[llength $output_sinks] != [dict size $output_names] || [llength $output_sinks] == 0} {
  fail "[llength $output_sinks] of [dict size $output_names] output registers on the core tree"
} else {
  set outputs [spread $output_sinks]
  set others [spread $other_sinks]
  report_spread outputs $outputs
  report_spread core_other $others
  set latest [dict get $outputs insertion_max]
  set nominal [expr {$latest / $late_derate}]
  if {$corner ne $budget_corner} {
    set status reference
  } elseif {$nominal <= $output_budget} {
    set status within
  } else {
    set status over
    fail [format "outputs insertion %.3f ns underated (%.3f ns at late derate %s) over the %.2f ns budget at %s" \
      $nominal $latest $late_derate $output_budget [dict get $outputs insertion_max_pin]]
  }
  puts [format "budget: %s %s outputs insertion_max_ns=%.3f late_derate=%s underated_ns=%.3f budget_ns=%.2f status=%s others_from_ns=%.3f others_to_ns=%.3f gap_ns=%.3f" \
    $mode $corner $latest $late_derate $nominal $output_budget $status [dict get $others insertion_min] [dict get $others insertion_max] \
    [expr {[dict get $others insertion_max] - [dict get $outputs insertion_min]}]]
}

# clk_test drives both trees in shift, so their skew is held across them too
if {$mode eq "shift"} {
  set both [concat {*}[dict values $sinks]]
  set figures [spread $both]
  if {[dict get $figures flops] > 0} {
    report_spread across $figures
    check_limits across $figures 0
  }
}

puts "clock: $mode $corner outside_trees registers=[llength $outside]"
foreach name $outside {
  puts "clock: outside $name"
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register clock pins without a clock arrival"
  foreach name $unclocked {
    puts "clock: unclocked $name"
  }
}
if {$sram_count == 0 || $tree_srams != $sram_count} {
  fail "$tree_srams of $sram_count SRAM clock pins on the trees"
}

# -----------------------------------------------------------------------------
# Stage budget of the latest sink
# -----------------------------------------------------------------------------

# Stage ends on the path: the switch input pin, the switch output, the end of
# the trunk, and the leaf. The trunk runs from the switch through any cells
# whose output net has a single load, or whose next cell is a trunk buffer
# (the first trunk stage also feeds the output branch), and ends at the first
# cell after it, the top of the tree.
proc stage_pins {names switch} {
  set last [expr {[llength $names] - 1}]
  set input -1
  set output [lsearch -exact $names $switch.root.u_combine/Y]
  for {set index 0} {$index < $output} {incr index} {
    if {[regexp {\.u_gate_[0-9]+/A$} [lindex $names $index]]
        && [string first $switch. [lindex $names $index]] == 0} {
      set input $index
    }
  }
  if {$input < 0 || $output < 0} {
    return {}
  }
  set driver $output
  while {$driver + 2 < $last && ([load_count [lindex $names $driver]] == 1
         || [string match *_trunk* [lindex $names [expr {$driver + 2}]]])} {
    incr driver 2
  }
  set trunk [expr {$driver + 1 < $last ? $driver + 1 : $driver}]
  return [list 0 $input $output $trunk $last]
}

dict for {tree figures} $tree_figures {
  set switch [dict get $trees $tree]
  set leaf [dict get $figures insertion_max_pin]
  foreach sink [dict get $sinks $tree] {
    if {[lindex $sink 0] eq $leaf} {
      set path [lindex $sink 4]
    }
  }
  set names [path_names $path]
  set points [stage_pins $names $switch]
  if {$points eq ""} {
    fail "$tree latest path misses the switch pins"
    continue
  }

  set start [$path start_path]
  set port  [get_full_name [$start pin]]
  set edge  [$start edge]
  set arrivals {}
  foreach index $points {
    if {$index == 0} {
      lappend arrivals 0.0
      continue
    }
    set pin [get_pins [lindex $names $index]]
    set best [extreme_path $pin $port $edge max]
    if {$best eq ""} {
      fail "$tree no arrival at [lindex $names $index]"
      set best {NULL 0.0}
    }
    lappend arrivals [lindex $best 1]
  }

  set levels [expr {([lindex $points 4] - [lindex $points 3]) / 2}]
  set root_net [get_full_name [get_nets -of_objects [get_pins $switch.root.u_combine/Y]]]
  puts [format "budget: %s %s %s leaf=%s port=%s root_net=%s tree_levels=%d path_cells=%d" \
    $mode $corner $tree $leaf $port $root_net $levels [expr {([llength $names] - 1) / 2}]]
  set stage 0
  foreach {name limit} $budget {
    set from  [lindex $names [lindex $points $stage]]
    set to    [lindex $names [lindex $points [expr {$stage + 1}]]]
    set delay [expr {[lindex $arrivals [expr {$stage + 1}]] - [lindex $arrivals $stage]}]
    if {$corner ne $budget_corner} {
      set status reference
    } elseif {$delay <= $limit} {
      set status within
    } else {
      set status over
    }
    puts [format "budget: %s %s %s stage=%s delay_ns=%.3f arrival_ns=%.3f budget_ns=%.2f status=%s from=%s to=%s" \
      $mode $corner $tree $name $delay [lindex $arrivals [expr {$stage + 1}]] $limit $status $from $to]
    incr stage
  }
  set total [lindex $arrivals end]
  if {$corner ne $budget_corner} {
    set status reference
  } elseif {$total <= $budget_total} {
    set status within
  } else {
    set status over
  }
  puts [format "budget: %s %s %s stage=total delay_ns=%.3f budget_ns=%.2f status=%s" \
    $mode $corner $tree $total $budget_total $status]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures] == 0} {
  puts "clock: PASS"
  exit 0
}
puts "clock: FAIL [join $failures {; }]"
exit 1
