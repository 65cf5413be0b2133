# =============================================================================
# place_global.tcl
# Global placement and the scan stitching hook
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

tical_load $::env(TICAL_IN_ODB)
tical_routing_layers
set_dont_use $dont_use_cells

global_placement -density $place_density -timing_driven -routability_driven

# Chains are stitched by location once cells have their places
if {[info exists ::env(TICAL_SCAN_STITCH_TCL)] && $::env(TICAL_SCAN_STITCH_TCL) ne ""} {
  source $::env(TICAL_SCAN_STITCH_TCL)
}

# Repair buffers join the supplies by the grid stage's rules
global_connect

tical_save $::env(TICAL_OUT_ODB)
