# =============================================================================
# route_detail.tcl
# Detailed route and antenna check
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

set ::clock_tree_built 1
tical_load $::env(TICAL_IN_ODB)
tical_routing_layers

set report_dir $::env(TICAL_FLOW_DIR)/reports
if {![grt::have_routes]} { error "route: the database holds no global route" }

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt \
  -or_seed 1 -drc_report_iter_step 5 -verbose 1

# Each repair of antennas reroutes the touched nets
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas]} break
  if {![repair_antennas -ratio_margin 30]} break
  detailed_route -output_drc $report_dir/route_drc.rpt \
    -or_seed 1 -verbose 1
}
check_antennas -report_file $report_dir/antenna.rpt

tical_save $::env(TICAL_OUT_ODB)
