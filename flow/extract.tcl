# =============================================================================
# extract.tcl
# Parasitics of one corner from the final database
# =============================================================================

# The same extraction as flow/finish.tcl, for a corner that the flow does
# not write (the typical corner). Given the slow or fast corner, it must
# reproduce the flow's file.
source $::env(TICAL_ROOT)/flow/tical_corners.tcl

set corner $::env(TICAL_CORNER)
set factor [tical_corner_view $corner rc]

read_db $::env(TICAL_IN_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $::env(TICAL_OUT_SPEF)
puts "extract: $corner, factor $factor, $::env(TICAL_OUT_SPEF)"
