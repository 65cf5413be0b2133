# Spare cells that a trial route of the change could not reach under the base's wiring,
# listed by eco/ovr_flags/blocked_spares.tcl from route_drc.rpt
spare_g04_inv_1
spare_g05_o21ai_0
spare_g13_mux2_0
spare_g13_o21ai_0
spare_g13_tiehi
spare_g14_tiehi
spare_g15_o21ai_0
spare_g31_mux2_0
