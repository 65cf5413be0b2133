# =============================================================================
# write_netlist.tcl
# Netlist of a stage's database
# =============================================================================

read_db $::env(TICAL_IN_ODB)
write_verilog -remove_cells {sg13g2_fill_*} $::env(TICAL_OUT_V)
