# =============================================================================
# sdf.tcl
# Cell and wire delays of one corner
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_corners.tcl

# No constraints are read. A mode's case analysis and disabled arcs would
# write the unused switch inputs with zero delay.
set corner    $::env(TICAL_CORNER)
set final_dir $::env(TICAL_FINAL_DIR)

tical_read_corner_libraries [list $corner]
read_db $final_dir/tical.odb
read_spef $final_dir/tical_$corner.spef
write_sdf -divider . -digits 4 $final_dir/tical_$corner.sdf
