# =============================================================================
# abstract.tcl
# Abstract LEF of the routed block
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

read_db $::env(TICAL_IN_ODB)
write_abstract_lef -bloat_occupied_layers $::env(TICAL_OUT_LEF)
