# =============================================================================
# report_paths.tcl
# Worst setup path of each start and end group
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

set mode   $::env(TICAL_MODE)
set corner $::env(TICAL_CORNER)
tical_read_libraries [list $corner]
read_db $::env(TICAL_IN_ODB)
if {[info exists ::env(TICAL_SPEF)] && $::env(TICAL_SPEF) ne ""} {
  read_spef $::env(TICAL_SPEF)
  set parasitics "SPEF $::env(TICAL_SPEF)"
} elseif {[info exists ::env(TICAL_GLOBAL_ROUTE)]} {
  source $platform_dir/setRC.tcl
  tical_routing_layers
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc $tical_root/sdc/tical_$mode.sdc
puts "paths: $mode $corner, parasitics from $parasitics"

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Start and end cells of the paths that bound the fit-sum accumulates and
# the register read data
set groups {
  overrange_to_sums   {u_fit.overrange_* u_fit.g_four.overrange_*} {u_fit.u_sums.g_lane*value*}
  selects_to_sums     {u_fit.u_sums.g_current*lane* u_fit.u_sums.g_adder*second_turn*} {u_fit.u_sums.g_lane*value*}
  command_to_sums     {u_regs.u_cmd.q*}                            {u_fit.u_sums.g_lane*value*}
  banks_to_sums       {u_fit.u_sums.g_lane*value*}                 {u_fit.u_sums.g_lane*value*}
  terms_to_sums       {u_fit.g_multiplier*product* u_fit.cos_4* u_fit.sin_4* u_fit.square_* u_fit.cos_sin_5* u_fit.g_four.residual_10*} {u_fit.u_sums.g_lane*value*}
  overrange_to_read   {u_fit.overrange_* u_fit.g_four.overrange_*} {u_regs.u_core_rdata.q*}
  command_to_read     {u_regs.u_cmd.q*}                            {u_regs.u_core_rdata.q*}
  selects_to_read     {u_fit.u_sums.read_*_copy*}                  {u_fit.u_sums.read_data*}
  banks_to_read       {u_fit.u_sums.g_lane*value*}                 {u_regs.u_core_rdata.q*}
}

# Half perimeter of the box around a net's pins in um, a stand-in for its
# routed length, which the database keeps only as encoded wire shapes
proc pin_span {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} { return 0.0 }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  return [expr {$span / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

puts [format "%-20s %8s %8s %8s %8s %6s %9s  %s" group slack launch capture data fanout span_um "startpoint -> endpoint"]
foreach {group from to} $groups {
  set from_cells [get_cells -quiet $from]
  set to_cells   [get_cells -quiet $to]
  if {![llength $from_cells] || ![llength $to_cells]} {
    puts [format "%-20s no cells matched" $group]
    continue
  }
  set path_end [lindex [find_timing_paths -from $from_cells -to $to_cells -path_delay max -group_path_count 1] 0]
  if {$path_end eq ""} {
    puts [format "%-20s no path" $group]
    continue
  }
  # Everything is read off the path before any other query, which can
  # update timing and free the path
  set slack    [sta::time_sta_ui [$path_end slack]]
  set capture  [sta::time_sta_ui [$path_end target_clk_delay]]
  set arrival  [sta::time_sta_ui [$path_end data_arrival_time]]
  set start    [get_full_name [get_property $path_end startpoint]]
  set end      [get_full_name [$path_end pin]]
  set pins     {}
  foreach point [get_property $path_end points] {
    lappend pins [get_full_name [get_property $point pin]]
  }

  set launch   0.0
  set clock_pin [sta::find_pin [file dirname $start]/CLK]
  if {$clock_pin ne "NULL" && $clock_pin ne ""} { set launch [get_property $clock_pin arrival_max_rise] }
  set data     [expr {$arrival - $launch}]
  set fanout   0
  set length   0.0
  set seen     {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_full_name $net] in $seen} continue
    lappend seen [get_full_name $net]
    set fanout [expr {max($fanout, [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])}]
    set length [expr {$length + [pin_span [get_full_name $net]]}]
  }
  puts [format "%-20s %8.3f %8.3f %8.3f %8.3f %6d %9.1f  %s -> %s" $group \
    $slack $launch $capture $data $fanout $length $start $end]
}
