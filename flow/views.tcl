# =============================================================================
# views.tcl
# Timing model and delays of one mode and corner
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

# One mode and corner a session, so that no view mixes two corners' delays
set mode      $::env(TICAL_MODE)
set corner    $::env(TICAL_CORNER)
set final_dir $::env(TICAL_FINAL_DIR)

set ::clock_tree_built 1
tical_load $final_dir/tical.odb $mode [list $corner]
read_spef $final_dir/tical_$corner.spef

write_timing_model -library_name tical_${mode}_$corner -cell_name tical \
  $final_dir/tical_${mode}_$corner.lib

