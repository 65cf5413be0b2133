# =============================================================================
# finish.tcl
# Fill, final database and netlist
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

set ::clock_tree_built 1
tical_load $::env(TICAL_IN_ODB)

set final_dir $::env(TICAL_FINAL_DIR)
file mkdir $final_dir

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Fill cells only: the kit's decap cells break Metal1 spacing beside some
# neighbours
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------

tical_save $final_dir/tical.odb
write_def $final_dir/tical.def
write_verilog -remove_cells {sg13g2_fill_*} $final_dir/tical.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $final_dir/tical_power.v
