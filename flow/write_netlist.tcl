# =============================================================================
# write_netlist.tcl
# Netlist of a stage's database
# =============================================================================

read_db $::env(TICAL_IN_ODB)

set view logical
if {[info exists ::env(TICAL_NETLIST_VIEW)]} { set view $::env(TICAL_NETLIST_VIEW) }

# Fill, decap and antenna cells carry no logic
switch $view {
  logical  { write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(TICAL_OUT_V) }
  physical { write_verilog -include_pwr_gnd $::env(TICAL_OUT_V) }
  default  { error "write_netlist: unknown view $view" }
}
