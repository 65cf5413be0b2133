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

# Thirty rounds left one net over a gcell at the edge of the record row's
# centre gap (total overflow 3, run grade_third)
pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $report_dir/congestion_route.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair on global route parasitics
# -----------------------------------------------------------------------------

# Every repair runs inside the router's incremental mode, so that the nets
# of new buffers are routed before their parasitics are read. Outside it they
# read as bare pins, and setup repair strung dozens of buf_1 onto critical
# paths. The placer is run once on the legal design first, because a buffer
# inserted before it has built its grid crashes in dpl::Opendp::pointOffMacro.
global_route -start_incremental
detailed_placement

# Leaves are balanced again on the routed clock wires, which spread the
# arrivals that the tree stage balanced on placement estimates
tical_balance_subtrees $route_skew_window -global_routing
tical_balance_leaves $route_skew_window -global_routing
tical_balance_outputs -global_routing

# The margins cover the step to extracted wires, which placement estimates
# fell short of at the SRAM pins
estimate_parasitics -global_routing
repair_design -max_utilization $max_utilization \
  -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# Removing a buffer while the router holds the design crashes in
# grt::GlobalRouter::removeNet, so setup repair may add and size but not
# remove buffers here
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_utilization -skip_buffer_removal
repair_timing -hold -hold_margin $hold_slack_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_antenna.rpt

# -----------------------------------------------------------------------------
# Setup repair on the routes after the antenna repair
# -----------------------------------------------------------------------------

# The repair above ended at +0.051 ns on its own estimates, and the same
# design read -0.33 ns once the antenna repair had rerouted it (run
# route_fifth): the first round's new nets and the diodes' rerouted nets are
# judged here on their final global routes. Antennas that this round makes
# are mended by the detailed route's antenna loop.
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_utilization -skip_buffer_removal
repair_timing -hold -hold_margin $hold_slack_margin -max_utilization $max_utilization

# A clock buffer swapped inside the router's incremental mode leaves the
# resizer's parasitics out of step, and the next repair_design stopped with
# EST-0104 (an SRAM clock pin's buf_8 to buf_16, run grade_second). The clock
# pin slew is therefore mended after the last repair.
tical_clock_slew_upsize -global_routing
detailed_placement

# The incremental route of this last round ended with congestion once, on a
# design that routed in full without overflow. It is then routed in full.
if {[catch {global_route -end_incremental -congestion_report_file $report_dir/congestion_final.rpt} message]} {
  puts "grt: incremental route failed ($message), global route in full"
  global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion_full.rpt -verbose
}
# The balances above read new nets before the router had them; on the final
# routes the latest sink and the output registers are reported again
estimate_parasitics -global_routing
lassign [tical_output_window] earliest latest_output latest
puts [format "grt: on the final routes, output registers %.3f to %.3f ns, latest other sink %.3f ns, %.3f ns after the earliest" \
  $earliest $latest_output $latest [expr {$latest - $earliest}]]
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
