# =============================================================================
# eco.tcl
# Timing repair on the routed database
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# The whole block is routed again after the changes, which moved the fast
# hold slack by 0.049 ns (+0.042 to -0.007 ns, run of 7c93879), so hold is
# repaired to a margin that covers that step. Setup takes a margin for the
# same reason: a second round that changed four cells moved setup from
# +0.037 to -0.023 ns (run route_sixth).
set eco_setup_margin        0.08
set eco_hold_margin         0.08
set eco_max_passes          200
set eco_max_repairs_per_pass 5
set eco_repair_tns          20
set eco_max_utilization     $max_utilization
set eco_hold_cell           sg13g2_dlygate4sd3_1
set eco_hold_setup_room     1.00
set eco_mend_buffer         sg13g2_buf_4
set eco_weak_fanout          4
set eco_weak_paths           200
set eco_design_attempts     4
set eco_route_attempts      3
set eco_slack_tolerance     0.002
set eco_full_route          1

# The corners' resistance and capacitance factors are sign-off's. With 1.11
# on both at the slow corner, func_a slow setup read 25 ps better than
# sign-off (run route_ninth), because 1% less capacitance outweighs 11% more
# resistance.
source $::env(TICAL_ROOT)/flow/tical_corners.tcl
set eco_rc_factors {}
foreach corner {slow fast} {
  dict set eco_rc_factors $corner [list [tical_corner_view $corner res] [tical_corner_view $corner cap]]
}

# The thread count can be lowered for a shared machine
if {[info exists ::env(TICAL_THREADS)]} {
  set threads $::env(TICAL_THREADS)
  set_thread_count $threads
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# Extraction rewrites every wire of the database in its own order, and the
# detailed router then reads the old routes with hundreds of thousands of
# violations. Each extraction therefore runs in a separate session on a
# database file, which is this script again with TICAL_ECO_EXTRACT set.
set eco_script [file normalize [info script]]
set spef_dir   $::env(TICAL_FLOW_DIR)/eco
file mkdir $spef_dir

if {[info exists ::env(TICAL_ECO_EXTRACT)]} {
  set ::clock_tree_built 1
  tical_load $::env(TICAL_ECO_EXTRACT_ODB)

  set corner $::env(TICAL_ECO_EXTRACT_CORNER)
  lassign [dict get $eco_rc_factors $corner] res_factor cap_factor
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -res_factor $res_factor -cc_factor $cap_factor -gndc_factor $cap_factor
  write_spef $spef_dir/tical_${corner}_$::env(TICAL_ECO_EXTRACT).spef
  exit
}

# A second extraction in the same session takes its capacitance factor
# relative to the first (the fast file came out at 0.80 of the kit's
# capacitance, not 0.89, on run route_ninth), so each corner is extracted in
# a session of its own.
proc extract_corners {odb tag} {
  global eco_script spef_dir eco_rc_factors threads
  foreach {corner factors} $eco_rc_factors {
    exec env TICAL_ECO_EXTRACT=$tag TICAL_ECO_EXTRACT_ODB=$odb TICAL_ECO_EXTRACT_CORNER=$corner \
      openroad -threads $threads -no_init -exit $eco_script >@ stdout 2>@ stderr
    read_spef -corner $corner $spef_dir/tical_${corner}_$tag.spef
  }
}

# -----------------------------------------------------------------------------
# Load
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
tical_load $::env(TICAL_IN_ODB)
set_dont_use $dont_use_cells
tical_routing_layers

set block      [ord::get_db_block]
set report_dir $::env(TICAL_FLOW_DIR)/reports
file mkdir $report_dir

set step_times {}
set step_start [clock seconds]
proc step_done {name} {
  global step_times step_start
  set now [clock seconds]
  lappend step_times $name [expr {$now - $step_start}]
  puts "eco: $name done in [expr {$now - $step_start}] s"
  set step_start $now
}

# -----------------------------------------------------------------------------
# Measurement
# -----------------------------------------------------------------------------

# Every line of the check report must be a heading or a violator, so that a
# changed report format stops the stage instead of counting zero
proc violators {check corner} {
  sta::redirect_string_begin
  set failed [catch {report_check_types $check -violators -corner $corner} message]
  set text [sta::redirect_string_end]
  if {$failed} { error "eco: $check report failed: $message" }
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+$)} $line]} continue
    if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line match pin]} {
      lappend pins $pin
      continue
    }
    error "eco: unparsed line in $check report: $line"
  }
  return $pins
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc measure {} {
  global eco_rc_factors
  set result [dict create]
  foreach {corner factor} $eco_rc_factors {
    foreach {check value} [list \
        setup_wns [worst_slack -corner $corner -max] \
        setup_tns [total_negative_slack -corner $corner -max] \
        hold_wns  [worst_slack -corner $corner -min] \
        hold_tns  [total_negative_slack -corner $corner -min] \
        slew      [llength [violators -max_slew $corner]] \
        cap       [llength [violators -max_capacitance $corner]]] {
      if {![string is double -strict $value] || abs($value) > 1e20} {
        error "eco: no $check figure for corner $corner ($value)"
      }
      dict set result $corner $check $value
    }
  }
  return $result
}

# Nets that repair changes are estimated from placement, and every other
# net keeps its extracted parasitics
estimate_parasitics -placement
extract_corners $::env(TICAL_IN_ODB) before
set before_timing [measure]

# The pins over their slew or load limits on extracted wires. A repaired
# net reads placement estimates later, under which a long routed net can
# look within its limit, so the mend below takes these pins as well.
set extracted_slow_pins {}
set extracted_heavy_pins {}
foreach {corner factor} $eco_rc_factors {
  lappend extracted_slow_pins {*}[violators -max_slew $corner]
  lappend extracted_heavy_pins {*}[violators -max_capacitance $corner]
}
puts "eco: [llength $extracted_slow_pins] slew and [llength $extracted_heavy_pins] load violations on extracted wires"
step_done extraction

# -----------------------------------------------------------------------------
# Cell states
# -----------------------------------------------------------------------------

# Master, place, placement status and the net of every pin, so that the nets
# of new, resized, moved and reconnected cells can be found after repair
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $pins]
  }
  return $states
}

# Next stronger size of a cell's family that may be used
proc stronger_master {inst} {
  global dont_use_cells
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(.*)_(\d+)$} [$master getName] match family drive]} {
    return ""
  }
  foreach size {1 2 4 8 16} {
    set name ${family}_$size
    if {$size <= $drive || [[ord::get_db] findMaster $name] eq "NULL"} continue
    set usable 1
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} { set usable 0 }
    }
    if {$usable} { return $name }
  }
  return ""
}

# Fill is placed again by the finish stage
remove_fillers
set before_cells [cell_states]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The router is started first, so that its callbacks see every change.
# Buffer removal, pin swap and gate cloning stay off, since the router
# crashes on removed nets (grt::GlobalRouter::removeNet). The resizer runs
# on one thread, because with more its sizing moves were seen to stop on
# timing graph assertions.
global_route -start_incremental
set_thread_count 1

# Setup is repaired by sizing alone. Rebuffering builds its tree from the
# router's routes, which on a routed database miss pins on many nets, and
# each such net stops the repair (RSZ-0074).
repair_timing -setup -setup_margin $eco_setup_margin \
  -max_passes $eco_max_passes -max_repairs_per_pass $eco_max_repairs_per_pass \
  -repair_tns $eco_repair_tns -max_utilization $eco_max_utilization \
  -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
step_done repair_setup

# Sizing moves one cell at a time, so a drive-1 cell whose stronger size
# loads a drive-1 register stays on the path (run grade_seventh: a buf_1 with
# eight loads after u_fit.lane_4[0], 0.69 ns, +0.014 ns at the grade). Every
# drive-1 driver with eco_weak_fanout loads or more on a path under the
# margin is sized up, together with the drive-1 cell ahead of it, and the
# change is kept only where the path's endpoint gains.
set weak_paths {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $eco_weak_paths \
    -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  set drivers {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver] || [$pin instance] eq "NULL"} continue
    lappend drivers [get_full_name [$pin instance]]
    if {[regexp {/Q$} [get_full_name $pin]]} break
  }
  lappend weak_paths [list [get_full_name [$path_end pin]] [get_property $path_end slack] $drivers]
}

# The database keeps the brackets of a bus register's name escaped
proc find_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

set weak_sized 0
set weak_tried [dict create]
foreach path $weak_paths {
  lassign $path endpoint slack drivers
  for {set index 0} {$index < [llength $drivers]} {incr index} {
    set name [lindex $drivers $index]
    if {[dict exists $weak_tried $name]} continue
    set inst [find_cell $name]
    if {$inst eq "NULL" || ![regexp {_1$} [[$inst getMaster] getName]]} continue
    set net [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}] 0]
    if {$net eq ""} continue
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads < $eco_weak_fanout} continue
    dict set weak_tried $name 1

    set changes {}
    set ahead [find_cell [lindex $drivers [expr {$index + 1}]]]
    foreach cell [list $inst $ahead] {
      if {$cell eq "NULL" || ![regexp {_1$} [[$cell getMaster] getName]]} continue
      set stronger [stronger_master $cell]
      if {$stronger eq ""} continue
      lappend changes [$cell getName] [[$cell getMaster] getName]
      replace_cell [$cell getName] $stronger
    }
    if {![llength $changes]} continue
    set gained [get_property [get_pins $endpoint] slack_max]
    if {$gained > $slack + $eco_slack_tolerance} {
      incr weak_sized [expr {[llength $changes] / 2}]
      puts [format "eco: %s sized up for %s, %+.3f to %+.3f ns" $name $endpoint $slack $gained]
      set slack $gained
    } else {
      foreach {cell master} $changes { replace_cell $cell $master }
    }
  }
}
puts "eco: $weak_sized weak drivers sized up"
step_done repair_weak

repair_timing -hold -hold_margin $eco_hold_margin \
  -max_utilization $eco_max_utilization \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
step_done repair_hold

# Hold repair can give up on a few endpoints (RSZ-0064). Each one left with
# setup room gets a delay cell in front of its pin. The cell and net names
# are given because insert_buffer crashes without them.
set hold_cells 0
foreach path_end [find_timing_paths -path_delay min \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_property $path_end endpoint]
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $eco_hold_setup_room} {
    puts "eco: hold left at [get_full_name $pin], setup slack $setup_slack ns"
    continue
  }
  insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin \
    -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
  incr hold_cells
}
step_done hold_cells

# Slew and capacitance come last, because a setup repair that follows
# repair_design stops on timing graph assertions in its sizing moves.
# repair_design builds its trees from the router's routes, and a net whose
# routes miss a pin stops it (RSZ-0074). That net is kept out and the repair
# runs again, a limited number of times. After that the remaining slew and
# capacitance violations are left and the report says so.
set kept_nets {}
set design_result complete
for {set design_attempt 1} {1} {incr design_attempt} {
  set repair_log ""
  set failed [catch {
    tee -variable repair_log [list repair_design -max_utilization $eco_max_utilization]
  } message]
  if {!$failed} break
  if {![regexp {RSZ-0074\].* net '([^']+)'} $repair_log match net_name]} {
    error "eco: repair_design failed: $message"
  }
  if {$design_attempt >= $eco_design_attempts} {
    set design_result "stopped after $design_attempt attempts on RSZ-0074"
    puts "eco: repair_design $design_result"
    break
  }
  puts "eco: net $net_name kept out of repair_design"
  set_dont_touch [get_nets $net_name]
  lappend kept_nets $net_name
}
foreach net_name $kept_nets { unset_dont_touch [get_nets $net_name] }
step_done repair_design

# What repair_design leaves is mended pin by pin. A slow load pin gets the
# next stronger driver, or a buffer in front of it when the driver is a
# macro or already the strongest of its family. An overloaded driver gets a
# buffer right after it.
proc net_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return $other }
  }
  return NULL
}

set mend_counts [dict create upsized 0 buffered 0]
set slow_pins [dict create]
set heavy_pins [dict create]
foreach {corner factor} $eco_rc_factors {
  foreach pin_name [violators -max_slew $corner] { dict set slow_pins $pin_name 1 }
  foreach pin_name [violators -max_capacitance $corner] { dict set heavy_pins $pin_name 1 }
}
foreach pin_name $extracted_slow_pins { dict set slow_pins $pin_name 1 }
foreach pin_name $extracted_heavy_pins { dict set heavy_pins $pin_name 1 }
set mended_drivers [dict create]
foreach pin_name [concat [dict keys $heavy_pins] [dict keys $slow_pins]] {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    # The database keeps the brackets of a bus register's name escaped
    set iterm [$block findITerm [string map {\[ \\[ \] \\]} $pin_name]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "eco: $pin_name left, not a connected cell pin"
    continue
  }
  set driver [expr {[$iterm isOutputSignal] ? $iterm : [net_driver $iterm]}]
  if {$driver eq "NULL"} {
    puts "eco: $pin_name left, its net has no cell driver"
    continue
  }
  set driver_name [[$driver getInst] getName]
  if {[dict exists $mended_drivers $driver_name]} continue
  dict set mended_drivers $driver_name 1
  set stronger [stronger_master [$driver getInst]]
  if {$stronger ne ""} {
    replace_cell $driver_name $stronger
    dict incr mend_counts upsized
  } elseif {$driver eq $iterm || [dict exists $heavy_pins $pin_name]} {
    set index [dict get $mend_counts buffered]
    insert_buffer -buffer_cell $eco_mend_buffer -net [get_nets [[$driver getNet] getName]] \
      -buffer_name eco_mend_$index -net_name eco_mend_net_$index
    dict incr mend_counts buffered
  } else {
    set index [dict get $mend_counts buffered]
    insert_buffer -buffer_cell $eco_mend_buffer -load_pins [get_pins $pin_name] \
      -buffer_name eco_mend_$index -net_name eco_mend_net_$index
    dict incr mend_counts buffered
  }
}
puts "eco: slew and capacitance mend $mend_counts"
step_done mend

# Hand edits, and the planted fault cases, go in after the repair
set edits_file none
if {[info exists ::env(TICAL_ECO_EDITS)]} {
  set edits_file $::env(TICAL_ECO_EDITS)
  source $edits_file
  step_done edits
}

set_thread_count $threads

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# Only new and resized cells are free to move. Every other placed cell is
# locked around legalization and released afterwards.
set free_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    dict set free_cells $name new
  } elseif {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set free_cells $name resized
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $free_cells [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
step_done legalization

# -----------------------------------------------------------------------------
# Touched nets
# -----------------------------------------------------------------------------

set after_cells [cell_states]
set touched [dict create]
set counts [dict create new 0 resized 0 moved 0 reconnected 0 removed 0]

dict for {name state} $after_cells {
  lassign $state master location orient status pins
  if {![dict exists $before_cells $name]} {
    dict incr counts new
    foreach {pin net} $pins { dict set touched $net 1 }
    continue
  }
  lassign [dict get $before_cells $name] old_master old_location old_orient old_status old_pins
  if {$master ne $old_master || $location ne $old_location || $orient ne $old_orient} {
    if {$master ne $old_master} { dict incr counts resized } else { dict incr counts moved }
    foreach {pin net} [concat $old_pins $pins] { dict set touched $net 1 }
  } elseif {$pins ne $old_pins} {
    dict incr counts reconnected
    foreach {pin net} $old_pins {
      if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} { dict set touched $net 1 }
    }
    foreach {pin net} $pins {
      if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} { dict set touched $net 1 }
    }
  }
}

# A removed cell leaves its nets with wires to a pin that is gone
dict for {name state} $before_cells {
  if {[dict exists $after_cells $name]} continue
  dict incr counts removed
  foreach {pin net} [lindex $state 4] { dict set touched $net 1 }
}

set reroute [dict create]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  dict set reroute $name 1
}

puts "eco: $counts, [dict size $reroute] nets routed again"

global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# The detailed router routes every net that holds guides, so only the nets
# to be routed again keep theirs
proc keep_guides {reroute} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $reroute [$net getName]]} continue
    if {[llength [$net getGuides]]} { $net clearGuides }
  }
}
# An incremental route among the old wires stalled at about 270 violations,
# so by default every signal net loses its wires and the router routes the
# whole block again along its guides
proc clear_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
if {$eco_full_route} { clear_wires } else { keep_guides $reroute }
step_done global_route

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# An incremental route can stop on nets that were not touched: on a pin
# without an access point (DRT-1231), or on an old wire with a diagonal jog
# (DRT-1010). Those nets lose their wires and the route runs again.
set drc_file $report_dir/eco_drc.rpt
file delete -force $drc_file
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $drc_file -or_seed 1 -verbose 1]
  } message]
  if {!$failed} break
  if {$attempt >= $eco_route_attempts || ![regexp {DRT-(1231|1010)} $route_log]} {
    error "eco: detailed route failed: $message"
  }
  set stale [dict create]
  foreach {match net_name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $route_log] {
    dict set stale $net_name 1
  }
  foreach {match inst_name term_name} [regexp -all -inline {DRT-1231\][^\n]*\s([^\s/]+)/([^\s/().]+)} $route_log] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $term_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set stale [[$iterm getNet] getName] 1 }
  }
  if {![dict size $stale]} { error "eco: no net found for $message" }

  # A pin reconnected under the incremental router gives its net a new
  # global route and so new guides
  global_route -start_incremental
  foreach net_name [dict keys $stale] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "eco: net $net_name from the router not found" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} { error "eco: net $net_name has no cell pin to mark for routing" }
    $iterm disconnect
    $iterm connect $net
    dict set reroute $net_name 1
  }
  global_route -end_incremental
  if {!$eco_full_route} { keep_guides $reroute }
  puts "eco: route attempt $attempt stopped, [dict size $stale] more nets cleared"
}
global_connect
step_done detailed_route

if {![file exists $drc_file]} { error "eco: no DRC report from detailed route" }
set drc_count [regexp -all -line {^\s*violation type:} [read_file $drc_file]]
# A full reroute breaks antenna rules again (7 nets in run route_fourth), so
# they are repaired and the touched nets routed again, as the route stage does
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas]} break
  if {![repair_antennas -ratio_margin 30]} break
  detailed_route -output_drc $drc_file -or_seed 1 -verbose 1
}
set drc_count [regexp -all -line {^\s*violation type:} [read_file $drc_file]]
set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]
step_done checks

# -----------------------------------------------------------------------------
# Measurement after the route
# -----------------------------------------------------------------------------

# The routed database is written under a temporary name, extracted from that
# file, and takes its own name only once the checks pass
set unchecked_odb $::env(TICAL_OUT_ODB).unchecked
tical_save $unchecked_odb
extract_corners $unchecked_odb after
set after_timing [measure]
step_done extraction_after

# Negative slack and violation counts must not grow. A met check that keeps
# a positive slack is not compared, so a hold slack of 0.06 ns that falls to
# 0.04 ns is not taken as worse.
set worse {}
foreach {corner factor} $eco_rc_factors {
  foreach check {setup_wns setup_tns hold_wns hold_tns slew cap} {
    set old [dict get $before_timing $corner $check]
    set new [dict get $after_timing $corner $check]
    if {$check in {slew cap}} {
      if {$new > $old} { lappend worse "$corner $check $old -> $new" }
    } elseif {min($new, 0.0) < min($old, 0.0) - $eco_slack_tolerance} {
      lappend worse "$corner $check $old -> $new"
    }
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $report_dir/eco.rpt w]
puts $report "ECO on [file tail $::env(TICAL_IN_ODB)], extracted parasitics, constraints sdc/tical_flow.sdc"
puts $report ""
puts $report [format "%-6s %-10s %12s %12s" Corner Check Before After]
foreach {corner factor} $eco_rc_factors {
  foreach check {setup_wns setup_tns hold_wns hold_tns slew cap} {
    set old [dict get $before_timing $corner $check]
    set new [dict get $after_timing $corner $check]
    if {$check in {slew cap}} {
      puts $report [format "%-6s %-10s %12d %12d" $corner $check $old $new]
    } else {
      puts $report [format "%-6s %-10s %12.3f %12.3f" $corner $check $old $new]
    }
  }
}
puts $report ""
puts $report [format "%-22s %8d" "Cells added" [dict get $counts new]]
puts $report [format "%-22s %8d" "  of them hold cells" $hold_cells]
puts $report [format "%-22s %8d" "Cells resized" [dict get $counts resized]]
puts $report [format "%-22s %8d" "Cells moved" [dict get $counts moved]]
puts $report [format "%-22s %8d" "Cells reconnected" [dict get $counts reconnected]]
puts $report [format "%-22s %8d" "Cells removed" [dict get $counts removed]]
puts $report [format "%-22s %8d" "Nets routed again" [dict size $reroute]]
puts $report "repair_design          $design_result"
puts $report [format "%-22s %8d" "Drivers upsized" [dict get $mend_counts upsized]]
puts $report [format "%-22s %8d" "Mend buffers" [dict get $mend_counts buffered]]
puts $report "Hand edits             [file tail $edits_file]"
puts $report [format "%-22s %8d" "Route attempts" $attempt]
puts $report [format "%-22s %8d" "DRC violations" $drc_count]
puts $report [format "%-22s %8d" "Antenna violations" $antenna_count]
puts $report ""
foreach {name seconds} $step_times {
  puts $report [format "%-22s %6d s" $name $seconds]
}
puts $report ""
if {$drc_count || $antenna_count || [llength $worse]} {
  puts $report "Result: FAIL"
  foreach line $worse { puts $report "  worse: $line" }
} else {
  puts $report "Result: PASS"
}
close $report

if {$drc_count} { error "eco: $drc_count DRC violations after the route" }
if {$antenna_count} { error "eco: $antenna_count antenna violations after the route" }
if {[llength $worse]} { error "eco: timing worse after the ECO: [join $worse {, }]" }

file rename -force $unchecked_odb $::env(TICAL_OUT_ODB)
