# =============================================================================
# cts_repair.tcl
# Timing repair with the clock trees propagated
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl
source $::env(TICAL_ROOT)/flow/tical_repair.tcl

# The port budgets count from the clock at the port, so the constraints are
# read again with the trees built and every clock propagated.
set ::clock_tree_built 1
tical_load $::env(TICAL_IN_ODB)
tical_routing_layers
set_dont_use $dont_use_cells

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_utilization
tical_remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_slack_margin -max_utilization $max_utilization

detailed_placement
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

tical_save $::env(TICAL_OUT_ODB)
