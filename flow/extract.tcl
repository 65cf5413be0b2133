# =============================================================================
# extract.tcl
# Parasitics of one corner from the final database
# =============================================================================

# A second extraction in one session takes its capacitance factor relative
# to the first (the fast file came out at 0.80 of the rules' capacitance for
# 0.89, run route_ninth), so every corner is extracted in a session of its own.
source $::env(TICAL_ROOT)/flow/tical_corners.tcl

set corner $::env(TICAL_CORNER)
set res_factor [tical_corner_view $corner res]
set cap_factor [tical_corner_view $corner cap]

read_db $::env(TICAL_IN_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor $res_factor -cc_factor $cap_factor -gndc_factor $cap_factor
write_spef $::env(TICAL_OUT_SPEF)
puts "extract: $corner, resistance $res_factor, capacitance $cap_factor, $::env(TICAL_OUT_SPEF)"
