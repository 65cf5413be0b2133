# =============================================================================
# congestion.tcl
# Trial global route of the placed design
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl
tical_load $::env(TICAL_IN_ODB)

# The clock nets are still ideal here, so they route as plain signals
tical_routing_layers
global_route -congestion_iterations 30 \
  -congestion_report_file $::env(TICAL_REPORT_DIR)/congestion.rpt \
  -allow_congestion -verbose

report_wire_length -global_route -summary
