# =============================================================================
# place.tcl
# Electrical repair, legalization and timing repair
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl
source $::env(TICAL_ROOT)/flow/tical_repair.tcl

tical_load $::env(TICAL_IN_ODB)
tical_routing_layers
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# Every switching port gets its own buffer, so that no port meets logic
buffer_ports -inputs -outputs -max_utilization $max_utilization
estimate_parasitics -placement
repair_design -max_utilization $max_utilization

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring

# -----------------------------------------------------------------------------
# Timing repair, slow and fast corners together
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_utilization

tical_remove_rebuffer_chains

repair_timing -hold -hold_margin $hold_slack_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# Repair buffers join the supplies by the grid stage's rules
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

tical_save $::env(TICAL_OUT_ODB)
