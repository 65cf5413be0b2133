# =============================================================================
# route_global.tcl
# Global route, repair on its parasitics and antennas
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl
source $::env(TICAL_ROOT)/flow/tical_repair.tcl

set ::clock_tree_built 1
tical_load $::env(TICAL_IN_ODB)
tical_routing_layers
set_dont_use $dont_use_cells

set report_dir $::env(TICAL_FLOW_DIR)/reports

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 30 \
  -congestion_report_file $report_dir/congestion_route.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair on global route parasitics
# -----------------------------------------------------------------------------

# Repair runs on the global route's parasitics. Only the nets of cells that
# legalization then moves are routed again.
repair_design -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_design.rpt

# Setup is repaired by sizing alone here. Removing a rebuffer chain once the
# router holds the design crashes in grt::GlobalRouter::removeNet, so new
# buffers wait for the routed repair, which also reads extracted parasitics.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_utilization -skip_buffering
repair_timing -hold -hold_margin $hold_slack_margin -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_timing.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_antenna.rpt
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_wire_length -global_route -summary

tical_save $::env(TICAL_OUT_ODB)
