# =============================================================================
# eco.tcl
# Timing repair on the routed database
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

set ::clock_tree_built 1
tical_load $::env(TICAL_IN_ODB)
set_dont_use $dont_use_cells

set block      [ord::get_db_block]
set report_dir $::env(TICAL_FLOW_DIR)/reports
set spef_dir   $::env(TICAL_FLOW_DIR)/eco
file mkdir $spef_dir

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# The slow and fast corners take the kit's rules 11% up and down, as the
# finish stage writes them
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.11 fast 0.89} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $spef_dir/tical_$corner.spef
}

# Nets that repair changes are estimated from placement. Without this the
# estimate falls back on global routes, which a routed database no longer
# holds complete (RSZ-0074).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/tical_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells are recorded with their master, place and nets, so that every net of
# a new, resized, moved or removed cell loses its wires and is routed again
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Repair runs before the router takes the database, since the resizer
# estimates changed nets from global routes whenever the router holds them,
# and a routed database no longer holds them complete (RSZ-0074). The touched
# nets are then reconnected under the incremental router, which marks them
# for a new global route.
set before [cell_states]
repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_slack_margin -max_utilization $max_utilization
detailed_placement
set after [cell_states]

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}

# A removed buffer leaves its merged net with wires to a pin that is gone
dict for {name state} $before {
  if {[dict exists $after $name]} continue
  foreach net_name [lindex $state 3] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net_name $net }
  }
}

# The router's layer settings go in only now: once the router is set up,
# every cell change calls it back, and it crashes on a database whose routes
# it has not loaded (grt::GlobalRouter::addDirtyNet)
tical_routing_layers
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# -----------------------------------------------------------------------------
# Detailed route of the touched nets
# -----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/eco_drc.rpt \
  -or_seed 1 -verbose 1
check_antennas -report_file $report_dir/eco_antenna.rpt
global_connect

tical_save $::env(TICAL_OUT_ODB)
